// ============================================================================
// sap_snapshot_buffer.sv : input delay, element count, snapshot RAM
// ============================================================================

module sap_snapshot_buffer (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            sec_valid,
  output logic            sec_ready,
  input  logic [63:0]     sec_data,
  input  logic            txs_strobe,
  input  logic [3:0]      txs_ping,

  output logic [1:0]      half_full,
  output logic [1:0][3:0] half_ping,
  output logic [1:0][7:0] half_sidx,
  output logic [1:0][7:0] half_empty_pings,
  input  logic            release_valid,
  input  logic            release_half,

  input  logic            read_valid,
  input  logic            read_half,
  input  logic [4:0]      read_element,
  output logic            write_next,
  output logic [63:0]     read_data,

  output logic [3:0]      strobe_ping,
  output logic            strobe_seen
);

  // --------------------------------------------------------------------------
  // Input delay line
  // --------------------------------------------------------------------------

  logic [3:0]       delay_valid;
  logic [3:0][63:0] delay_data;
  logic             accept;

  assign accept = sec_valid & sec_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[2:0], accept};
    end
  end

  always_ff @(posedge clk) begin
    delay_data <= {delay_data[2:0], sec_data};
  end

  // --------------------------------------------------------------------------
  // Element counter and ping tags
  // --------------------------------------------------------------------------

  logic       beat;
  logic       counting;
  logic       complete;
  logic [4:0] element;
  logic [4:0] write_element;
  logic       fill_half;
  logic       active;
  logic [3:0] ping;
  logic [7:0] sidx;
  logic       ping_has_snapshot;
  logic [7:0] empty_pings;

  assign beat          = delay_valid[3];
  assign counting      = beat & (active | txs_strobe);
  assign write_element = txs_strobe ? 5'd0 : element;
  assign complete      = counting & ~txs_strobe & (element == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active            <= 1'b0;
      element           <= '0;
      fill_half         <= 1'b0;
      ping              <= '0;
      sidx              <= '0;
      ping_has_snapshot <= 1'b0;
      empty_pings       <= '0;
    end else if (txs_strobe) begin
      active            <= 1'b1;
      element           <= {4'd0, beat};
      ping              <= txs_ping;
      sidx              <= '0;
      ping_has_snapshot <= 1'b0;
      if (active && !ping_has_snapshot && empty_pings != 8'd255) begin
        empty_pings <= empty_pings + 8'd1;
      end
    end else if (counting) begin
      element <= element + 5'd1;
      if (complete) begin
        fill_half         <= ~fill_half;
        ping_has_snapshot <= 1'b1;
        empty_pings       <= '0;
        if (sidx != 8'd255) begin
          sidx <= sidx + 8'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Half state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_full <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (complete && fill_half == h[0]) begin
          half_full[h] <= 1'b1;
        end else if (release_valid && release_half == h[0]) begin
          half_full[h] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (complete && fill_half == h[0]) begin
        half_ping[h]        <= ping;
        half_sidx[h]        <= sidx;
        half_empty_pings[h] <= empty_pings;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Input credit
  // --------------------------------------------------------------------------

  // Ready is computed from the state before this edge's updates. A release
  // or strobe at this edge only frees space, so the lag is on the safe side.
  logic [6:0] free_slots;
  logic [2:0] in_flight;

  always_comb begin
    free_slots = '0;
    if (!half_full[fill_half]) begin
      free_slots = 7'd32 - {2'd0, element};
    end
    if (!half_full[~fill_half]) begin
      free_slots = free_slots + 7'd32;
    end
    in_flight = 3'(delay_valid[0]) + 3'(delay_valid[1]) + 3'(delay_valid[2])
              + 3'(delay_valid[3]) + 3'(accept);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sec_ready <= 1'b0;
    end else begin
      sec_ready <= free_slots > {4'd0, in_flight};
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot RAM
  // --------------------------------------------------------------------------

  // Beats ahead of the first strobe are written at the counter's idle address
  // and never read, which keeps the strobe out of the write enable. Reads are
  // scheduled only in cycles without a write, as announced by write_next.
  logic        ram_select;
  logic [5:0]  ram_address;
  logic [63:0] ram_rdata;

  assign write_next  = delay_valid[2];
  assign ram_select  = beat | read_valid;
  assign ram_address = beat ? {fill_half, write_element} : {read_half, read_element};

  sap_sram_1p #(
    .DEPTH (64),
    .WIDTH (64)
  ) u_snapshot_ram (
    .clk   (clk),
    .cs    (ram_select),
    .we    (beat),
    .addr  (ram_address),
    .wdata (delay_data[3]),
    .rdata (ram_rdata)
  );

  assign read_data = ram_rdata;

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  assign strobe_ping = ping;
  assign strobe_seen = active;

endmodule
