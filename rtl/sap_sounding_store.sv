// ============================================================================
// sap_sounding_store.sv : ping assembly into two sounding stores
// ============================================================================

module sap_sounding_store (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            sounding_valid,
  input  logic [63:0]     sounding_data,
  input  logic [1:0]      sounding_sector,

  output logic            offer_valid,
  output logic            offer_store,
  input  logic            stream_start,
  input  logic            stream_done,
  input  logic            read_enable,
  input  logic            read_store,
  input  logic [7:0]      read_addr,
  output logic [63:0]     read_data,

  output logic            write_valid,
  output logic            write_store,
  output logic [7:0]      write_addr,
  output logic [63:0]     write_data,

  output logic [3:0]      oldest_ping,
  output logic [1:0][1:0] store_state,
  output logic            dropped_event,
  output logic            discarded_event
);

  localparam logic [1:0] EMPTY     = 2'd0;
  localparam logic [1:0] FILLING   = 2'd1;
  localparam logic [1:0] FULL      = 2'd2;
  localparam logic [1:0] STREAMING = 2'd3;

  logic [1:0][8:0]  slot_count;
  logic [1:0]       slot_started;
  logic [1:0]       slot_dropping;
  logic [1:0]       released;

  logic [3:0]       ping;
  logic             parity;
  logic             in_window;
  logic             accepted;
  logic             first;
  logic             store_busy;
  logic             dropping;
  logic             store_now;
  logic             last;
  logic             advance;
  logic             oldest_parity;
  logic             ahead;
  logic             ping_lost;
  logic [15:0]      lost;
  logic [3:0][5:0]  sector_count;
  logic [3:0][3:0]  sector_ping;
  logic [3:0]       sector_past;

  logic [1:0]       store_select;
  logic [1:0]       store_write;
  logic [1:0][7:0]  store_addr;
  logic [1:0][63:0] store_rdata;

  // --------------------------------------------------------------------------
  // Assembly decision
  // --------------------------------------------------------------------------

  assign ping          = sounding_data[63:60];
  assign parity        = ping[0];
  assign oldest_parity = oldest_ping[0];

  // Soundings of a ping beyond the two being assembled are discarded and
  // counted, and that ping is dropped when its turn comes
  assign in_window  = (ping == oldest_ping) || (ping == oldest_ping + 4'd1);
  assign ahead      = sounding_valid && !in_window;
  assign ping_lost  = lost[ping];
  assign accepted   = sounding_valid && in_window && !slot_count[parity][8];
  assign first      = accepted && !slot_started[parity];
  assign store_busy = (store_state[parity] == FULL) || (store_state[parity] == STREAMING);
  assign dropping   = first ? (store_busy || ping_lost) : slot_dropping[parity];
  assign store_now  = accepted && !dropping;
  assign last       = accepted && (slot_count[parity] == 9'd255);

  // Each sector delivers 64 soundings a ping in ping order, so the oldest
  // ping finishes once every sector has moved past it
  for (genvar s = 0; s < 4; s++) begin : g_sector
    assign sector_past[s] = (sector_ping[s] != oldest_ping);
  end

  assign advance = &sector_past;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sector_count <= '0;
      sector_ping  <= '0;
    end else if (sounding_valid) begin
      sector_count[sounding_sector] <= sector_count[sounding_sector] + 6'd1;
      if (sector_count[sounding_sector] == 6'd63) begin
        sector_ping[sounding_sector] <= sector_ping[sounding_sector] + 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost <= '0;
    end else begin
      if (ahead) begin
        lost[ping] <= 1'b1;
      end
      if (advance) begin
        lost[oldest_ping] <= 1'b0;
      end
    end
  end

  // Slots by ping parity
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest_ping   <= '0;
      slot_count    <= '0;
      slot_started  <= '0;
      slot_dropping <= '0;
    end else begin
      if (accepted) begin
        slot_count[parity]   <= slot_count[parity] + 9'd1;
        slot_started[parity] <= 1'b1;
      end
      if (first) begin
        slot_dropping[parity] <= store_busy;
      end
      if (advance) begin
        oldest_ping                  <= oldest_ping + 4'd1;
        slot_count[oldest_parity]    <= '0;
        slot_started[oldest_parity]  <= 1'b0;
        slot_dropping[oldest_parity] <= 1'b0;
      end
    end
  end

  // Store states
  // A ping that finishes ahead of the oldest one waits as FULL and is
  // released to the stream only when the oldest ping has finished.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_state <= {EMPTY, EMPTY};
      released    <= '0;
    end else begin
      if (first && !store_busy && !ping_lost) begin
        store_state[parity] <= FILLING;
      end
      if (last && !dropping) begin
        store_state[parity] <= FULL;
      end
      if (advance && !slot_dropping[oldest_parity] && !lost[oldest_ping]) begin
        released[oldest_parity] <= 1'b1;
      end
      if (stream_start) begin
        store_state[offer_store] <= STREAMING;
        released[offer_store]    <= 1'b0;
      end
      if (stream_done) begin
        store_state[read_store] <= EMPTY;
      end
    end
  end

  // Pings are released one per cycle and an idle formatter takes each at
  // once, so at most one store waits for the stream.
  assign offer_valid = |released;
  assign offer_store = released[1];

  // Events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_event   <= 1'b0;
      discarded_event <= 1'b0;
    end else begin
      dropped_event   <= (first && store_busy && !ping_lost) || (ahead && !ping_lost);
      discarded_event <= sounding_valid && !accepted;
    end
  end

  // --------------------------------------------------------------------------
  // Store ports
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= store_now;
    end
  end

  always_ff @(posedge clk) begin
    write_store <= parity;
    write_addr  <= {sounding_sector, sounding_data[59:54]};
    write_data  <= sounding_data;
  end

  // A store never takes a write while it is streaming, so the two ports
  // share each macro without arbitration.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      store_write[p]  = write_valid && (write_store == 1'(p));
      store_select[p] = store_write[p] || (read_enable && (read_store == 1'(p)));
      store_addr[p]   = store_write[p] ? write_addr : read_addr;
    end
  end

  sap_sram_1p #(
    .DEPTH (256),
    .WIDTH (64)
  ) u_sounding_store0_ram (
    .clk   (clk),
    .cs    (store_select[0]),
    .we    (store_write[0]),
    .addr  (store_addr[0]),
    .wdata (write_data),
    .rdata (store_rdata[0])
  );

  sap_sram_1p #(
    .DEPTH (256),
    .WIDTH (64)
  ) u_sounding_store1_ram (
    .clk   (clk),
    .cs    (store_select[1]),
    .we    (store_write[1]),
    .addr  (store_addr[1]),
    .wdata (write_data),
    .rdata (store_rdata[1])
  );

  assign read_data = store_rdata[read_store];

endmodule
