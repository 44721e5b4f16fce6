// ============================================================================
// scan_shift_tb.sv : scan chain shift through a final netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

`ifdef SCAN_TOP
  localparam int  CHAINS     = 56;
`else
  localparam int  CHAINS     = 12;
`endif

  localparam int  MAX_LENGTH = 600;
  localparam int  MARGIN     = 128;
  localparam int  CYCLES     = MAX_LENGTH + MARGIN;
  localparam int  LOCATE     = 32;
  localparam real PERIOD     = 40.0;

  int seed;
  int flops;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic              clk = 1'b0;
  logic              reset_n = 1'b1;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  logic [3:0]  sec_ready;
  logic        snd_tvalid;
  logic        snd_tlast;
  logic [63:0] snd_tdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // Both clocks shift together, in phase
  sap_top dut (
    .core_clk   (clk),
    .core_rst_n (reset_n),
    .reg_clk    (clk),
    .reg_rst_n  (reset_n),
    .sec0_valid (1'b0),
    .sec0_ready (sec_ready[0]),
    .sec0_data  (64'd0),
    .sec1_valid (1'b0),
    .sec1_ready (sec_ready[1]),
    .sec1_data  (64'd0),
    .sec2_valid (1'b0),
    .sec2_ready (sec_ready[2]),
    .sec2_data  (64'd0),
    .sec3_valid (1'b0),
    .sec3_ready (sec_ready[3]),
    .sec3_data  (64'd0),
    .txs_strobe (4'd0),
    .snd_tvalid (snd_tvalid),
    .snd_tready (1'b0),
    .snd_tdata  (snd_tdata),
    .snd_tlast  (snd_tlast),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (12'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  logic        sec_ready;
  logic        cfg_ready;
  logic        cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic        sdg_valid;
  logic [63:0] sdg_data;

  sap_sector dut (
    .core_clk   (clk),
    .core_rst_n (reset_n),
    .sec_valid  (1'b0),
    .sec_ready  (sec_ready),
    .sec_data   (64'd0),
    .txs_strobe (1'b0),
    .txs_ping   (4'd0),
    .cfg_valid  (1'b0),
    .cfg_ready  (cfg_ready),
    .cfg_write  (1'b0),
    .cfg_addr   (9'd0),
    .cfg_wdata  (32'd0),
    .cfg_rvalid (cfg_rvalid),
    .cfg_rdata  (cfg_rdata),
    .sdg_valid  (sdg_valid),
    .sdg_ready  (1'b0),
    .sdg_data   (sdg_data),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  always #(PERIOD / 2.0) clk = ~clk;

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // A hash of chain and cycle, so that no chain repeats and no two agree
  function automatic logic pattern_bit(int chain, int cycle);
    logic [31:0] hash;
    hash = 32'(chain) * 32'h9E37_79B1 ^ 32'(cycle) * 32'h85EB_CA77 ^ 32'(seed) * 32'hC2B2_AE3D;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B_3C6D;
    hash = hash ^ (hash >> 12);
    hash = hash * 32'h297A_2D39;
    hash = hash ^ (hash >> 15);
    return hash[7];
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Bit t enters on rising edge t and reaches scan_out after as many edges as
  // the chain holds flops, so it is seen at falling edge t + length
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  initial begin
    seed = $urandom;
    if (!$value$plusargs("flops=%d", flops)) begin
      $error("FAIL scan shift: no flip-flop count of the netlist given (+flops=N)");
      $finish;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++)
        sent[cycle][chain] = pattern_bit(chain, cycle);
      scan_in = sent[cycle];
    end
    check_chains();
    $finish;
  end

  // ==========================================================================
  // Lengths and checks
  // ==========================================================================

  function automatic bit located(int chain, int length);
    for (int bit_index = 0; bit_index < LOCATE; bit_index++)
      if (seen[length + bit_index][chain] !== sent[bit_index][chain])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int mismatch(int chain, int length);
    for (int cycle = length; cycle < CYCLES; cycle++)
      if (seen[cycle][chain] !== sent[cycle - length][chain])
        return cycle;
    return -1;
  endfunction

  task automatic check_chains();
    int failures = 0;
    int total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = 0;
      int first_bad;
      for (int candidate = 1; candidate <= MAX_LENGTH && length == 0; candidate++)
        if (located(chain, candidate))
          length = candidate;
      if (length == 0) begin
        $display("FAIL chain %0d: its pattern never reaches scan_out[%0d] within %0d shifts",
                 chain, chain, MAX_LENGTH);
        failures++;
        continue;
      end
      first_bad = mismatch(chain, length);
      if (first_bad >= 0) begin
        $display("FAIL chain %0d: length %0d, scan_out[%0d] departs from the pattern at shift %0d (seen %b, sent %b)",
                 chain, length, chain, first_bad, seen[first_bad][chain], sent[first_bad - length][chain]);
        failures++;
        continue;
      end
      $display("chain %0d length %0d, %0d bits compared", chain, length, CYCLES - length);
      total += length;
    end
    if (failures > 0)
      $error("FAIL scan shift: %0d of %0d chains broken", failures, CHAINS);
    else if (total != flops)
      $error("FAIL scan shift: the chains hold %0d of the netlist's %0d flip-flops", total, flops);
    else
      $display("PASS scan shift: %0d chains hold all %0d flip-flops", CHAINS, total);
  endtask

endmodule
