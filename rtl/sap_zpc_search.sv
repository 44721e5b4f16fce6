// ============================================================================
// sap_zpc_search.sv : zero-phase-crossing search over the series store
// ============================================================================

module sap_zpc_search (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        entry_valid,
  output logic        entry_ready,
  input  logic        entry_detected,
  input  logic        entry_truncated,
  input  logic [5:0]  entry_beam,
  input  logic [3:0]  entry_ping,
  input  logic [4:0]  entry_slot0,
  input  logic [7:0]  entry_t0,
  input  logic [4:0]  entry_len,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [5:0]  rd_beam,
  output logic [4:0]  rd_slot,
  input  logic        rd_data_valid,
  input  logic [98:0] rd_data,
  output logic        sdg_valid,
  input  logic        sdg_ready,
  output logic [63:0] sdg_data
);

  // --------------------------------------------------------------------------
  // Entries between the read issue and the fit
  // --------------------------------------------------------------------------

  // Up to two detected entries are in flight: one still in the sample
  // pipeline and the next one being read. An entry's reads start only when
  // the fit's holding register will be free by the time the entry ahead
  // completes, so the sums of two entries never meet.
  typedef struct packed {
    logic       truncated;
    logic [3:0] ping;
    logic [5:0] beam;
    logic [7:0] t0;
    logic [4:0] len;
  } flight_entry_t;

  flight_entry_t flight [2];
  logic          flight_write;
  logic          flight_read;
  logic [1:0]    flight_count;
  logic          flight_push;
  logic          flight_pop;
  flight_entry_t flight_head;

  logic fit_in_valid;
  logic fit_in_ready;
  logic sums_done;
  logic start;
  logic none_take;

  assign flight_head = flight[flight_read];

  assign start = entry_valid & entry_detected & ~rd_valid
               & ((flight_count == 2'd0) | ((flight_count == 2'd1) & fit_in_ready));

  // A no-detection entry waits until every detected entry ahead has its sums
  assign none_take = entry_valid & ~entry_detected & (flight_count == 2'd0) & fit_in_ready;

  assign entry_ready = start | none_take;
  assign flight_push = start;
  assign flight_pop  = sums_done & fit_in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_write <= 1'b0;
      flight_read  <= 1'b0;
      flight_count <= '0;
    end else begin
      if (flight_push) begin
        flight_write <= ~flight_write;
      end
      if (flight_pop) begin
        flight_read <= ~flight_read;
      end
      flight_count <= flight_count + 2'(flight_push) - 2'(flight_pop);
    end
  end

  // Each slot is a register of its own, behind its own gate, so that the
  // pair is not read as a memory written on two clocks
  for (genvar k = 0; k < 2; k++) begin : g_flight
    logic          slot_clk;
    flight_entry_t slot;

    sap_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (flight_push & (flight_write == 1'(k))),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot <= '{truncated: entry_truncated,
                ping:      entry_ping,
                beam:      entry_beam,
                t0:        entry_t0,
                len:       entry_len};
    end

    assign flight[k] = slot;
  end

  // --------------------------------------------------------------------------
  // Address register
  // --------------------------------------------------------------------------

  logic       read_issue;
  logic       read_last;
  logic [4:0] reads_left;

  assign read_issue = rd_valid & rd_ready;
  assign read_last  = read_issue & (reads_left == 5'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid   <= 1'b0;
      reads_left <= '0;
    end else if (start) begin
      rd_valid   <= 1'b1;
      reads_left <= entry_len;
    end else if (read_issue) begin
      rd_valid   <= ~read_last;
      reads_left <= reads_left - 5'd1;
    end
  end

  logic address_clk;

  sap_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (start | read_issue),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (start) begin
      rd_beam <= entry_beam;
      rd_slot <= entry_slot0;
    end else begin
      rd_slot <= rd_slot + 5'd1;
    end
  end

  // Last-sample tag, delayed to meet the store's merge register
  logic [2:0] last_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_pipe <= '0;
    end else begin
      last_pipe <= {last_pipe[1:0], read_last};
    end
  end

  // --------------------------------------------------------------------------
  // Sample pipeline
  // --------------------------------------------------------------------------

  logic               cross_valid;
  logic               cross_last;
  logic signed [15:0] cross_x;
  logic signed [15:0] cross_y;

  sap_zpc_cross u_cross (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rd_data_valid),
    .in_last   (last_pipe[2]),
    .in_data   (rd_data),
    .out_valid (cross_valid),
    .out_last  (cross_last),
    .out_x     (cross_x),
    .out_y     (cross_y)
  );

  logic               phase_valid;
  logic               phase_last;
  logic signed [15:0] phase;

  sap_zpc_cordic u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (cross_valid),
    .in_last   (cross_last),
    .in_x      (cross_x),
    .in_y      (cross_y),
    .out_valid (phase_valid),
    .out_last  (phase_last),
    .out_phase (phase)
  );

  logic signed [24:0] sum_u;
  logic signed [27:0] sum_running;
  logic [15:0]        quality;

  sap_zpc_sums u_sums (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst_n       (rst_n),
    .in_valid    (phase_valid),
    .in_last     (phase_last),
    .in_phase    (phase),
    .done        (sums_done),
    .take        (flight_pop),
    .sum_u       (sum_u),
    .sum_running (sum_running),
    .quality     (quality)
  );

  // --------------------------------------------------------------------------
  // Fit
  // --------------------------------------------------------------------------

  // The no-detection path runs only with no detected entry in flight, so it
  // never meets completed sums
  assign fit_in_valid = sums_done | none_take;

  sap_zpc_fit u_fit (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst_n          (rst_n),
    .in_valid       (fit_in_valid),
    .in_ready       (fit_in_ready),
    .in_detected    (sums_done),
    .in_truncated   (sums_done & flight_head.truncated),
    .in_ping        (sums_done ? flight_head.ping : entry_ping),
    .in_beam        (sums_done ? flight_head.beam : entry_beam),
    .in_t0          (sums_done ? flight_head.t0 : 8'd0),
    .in_len         (sums_done ? flight_head.len : 5'd0),
    .in_sum_u       (sum_u),
    .in_sum_running (sum_running),
    .in_quality     (quality),
    .sdg_valid      (sdg_valid),
    .sdg_ready      (sdg_ready),
    .sdg_data       (sdg_data)
  );

endmodule
