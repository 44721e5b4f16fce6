// ============================================================================
// fourstate_tb.sv : no unknown control output after reset and a ping
// ============================================================================

`timescale 1ns / 1ps

module fourstate_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CORE_PERIOD    = 9.765625;
  localparam real REG_PERIOD     = 40.0;
  localparam real REG_PHASE      = 3.1;
  localparam int  CORE_RESET_MIN = 40;
  localparam int  REG_RESET_MIN  = 32;
  localparam int  ACCESS_LIMIT   = 64;
  localparam int  POLL_LIMIT     = 2000;
  localparam int  STREAM_LIMIT   = 100000;
  localparam int  SETTLE_CYCLES  = 1000;

  // The configured sector and its ping
  localparam int  SECTOR         = 0;
  localparam int  WINDOW         = 6;
  localparam int  BEAMS          = 64;
  localparam int  ELEMENTS       = 32;
  localparam int  PING_WORDS     = 256;

  // Register map
  localparam logic [11:0] TOP_CONTROL = 12'h801;
  localparam logic [11:0] TOP_SENT    = 12'h805;
  localparam logic [8:0]  CFG_STEP    = 9'h000;
  localparam logic [8:0]  CFG_SHADE   = 9'h100;
  localparam logic [8:0]  CFG_WINDOW  = 9'h123;
  localparam logic [8:0]  CFG_STATUS  = 9'h124;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        core_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        core_rst_n;
  logic        reg_rst_n;
  logic [3:0]  sec_valid = '0;
  logic [3:0]  sec_ready;
  logic [63:0] sec_data [4] = '{default: '0};
  logic [3:0]  txs_strobe = '0;
  logic        snd_tvalid;
  logic        snd_tready = 1'b1;
  logic [63:0] snd_tdata;
  logic        snd_tlast;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [55:0] scan_out;

  sap_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .sec0_valid (sec_valid[0]),
    .sec0_ready (sec_ready[0]),
    .sec0_data  (sec_data[0]),
    .sec1_valid (sec_valid[1]),
    .sec1_ready (sec_ready[1]),
    .sec1_data  (sec_data[1]),
    .sec2_valid (sec_valid[2]),
    .sec2_ready (sec_ready[2]),
    .sec2_data  (sec_data[2]),
    .sec3_valid (sec_valid[3]),
    .sec3_ready (sec_ready[3]),
    .sec3_data  (sec_data[3]),
    .txs_strobe (txs_strobe),
    .snd_tvalid (snd_tvalid),
    .snd_tready (snd_tready),
    .snd_tdata  (snd_tdata),
    .snd_tlast  (snd_tlast),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (56'd0),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(REG_PHASE);
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  bit core_released = 1'b0;
  bit reg_released = 1'b0;

  // The resets start unknown like everything else, and each is then held
  // for exactly its minimum length
  initial begin
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (CORE_RESET_MIN) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n    = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (REG_RESET_MIN) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n    = 1'b1;
    reg_released = 1'b1;
  end

  // ==========================================================================
  // Unknown checks
  // ==========================================================================

  longint core_checks = 0;
  longint reg_checks = 0;

  initial $timeformat(-9, 1, " ns", 0);

  always @(posedge core_clk) begin
    if (core_released) begin
      core_checks++;
      if ($isunknown({sec_ready, snd_tvalid, snd_tlast})) begin
        $error("FAIL unknown control output at %0t: sec0..3_ready %b, snd_tvalid %b, snd_tlast %b",
               $realtime, sec_ready, snd_tvalid, snd_tlast);
        $finish;
      end
    end
  end

  always @(posedge reg_clk) begin
    if (reg_released) begin
      reg_checks++;
      if ($isunknown(reg_ack) || (reg_ack && $isunknown(reg_rdata))) begin
        $error("FAIL unknown register output at %0t: reg_ack %b, reg_rdata %h",
               $realtime, reg_ack, reg_rdata);
        $finish;
      end
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic register_access(input bit write, input logic [11:0] address,
                                 input logic [31:0] data, output logic [31:0] rdata);
    int cycles = 0;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < ACCESS_LIMIT);
    if (reg_ack !== 1'b1) begin
      $error("FAIL no reg_ack for address 0x%03h within %0d register cycles", address, ACCESS_LIMIT);
      $finish;
    end
    rdata   = reg_rdata;
    reg_req = 1'b0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b0 && cycles < 2 * ACCESS_LIMIT);
    if (reg_ack !== 1'b0) begin
      $error("FAIL reg_ack for address 0x%03h stays high", address);
      $finish;
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    register_access(1'b0, address, '0, data);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) begin
      $error("FAIL register 0x%03h reads %h, expected %h", address, data, expected);
      $finish;
    end
  endtask

  function automatic logic [11:0] sector_address(logic [8:0] offset);
    return {1'b0, 2'(SECTOR), offset};
  endfunction

  // ==========================================================================
  // Sector stimulus
  // ==========================================================================

  function automatic logic [15:0] beam_step(int beam);
    return 16'((beam - BEAMS / 2) * 1024);
  endfunction

  function automatic logic [15:0] element_shade(int element);
    int distance;
    distance = (element < ELEMENTS / 2) ? ELEMENTS / 2 - 1 - element : element - ELEMENTS / 2;
    return 16'(65535 - distance * 2048);
  endfunction

  task automatic strobe_all();
    @(negedge core_clk);
    txs_strobe = 4'hF;
    @(negedge core_clk);
    txs_strobe = 4'h0;
  endtask

  task automatic feed_sector(int sector, int beats);
    int accepted = 0;
    @(negedge core_clk);
    sec_valid[sector] = 1'b1;
    sec_data[sector]  = {$urandom, $urandom};
    while (accepted < beats) begin
      @(posedge core_clk);
      if (sec_ready[sector] === 1'b1) begin
        accepted++;
        @(negedge core_clk);
        sec_data[sector] = {$urandom, $urandom};
      end
    end
    sec_valid[sector] = 1'b0;
  endtask

  // ==========================================================================
  // Stream
  // ==========================================================================

  bit backpressure = 1'b0;
  int words = 0;
  int unknown_words = 0;
  int detected_words = 0;
  int fitted_words = 0;
  int lasts = 0;

  always @(negedge core_clk)
    snd_tready <= !backpressure || ($urandom_range(3) != 0);

  always @(posedge core_clk) begin
    if (snd_tvalid === 1'b1 && snd_tready === 1'b1) begin
      words++;
      if ($isunknown(snd_tdata))
        unknown_words++;
      if (snd_tdata[53] === 1'b1)
        detected_words++;
      if (snd_tdata[51] === 1'b1)
        fitted_words++;
      if (snd_tlast === 1'b1) begin
        lasts++;
        if (words != PING_WORDS) begin
          $error("FAIL snd_tlast on word %0d of the ping, expected on word %0d", words, PING_WORDS);
          $finish;
        end
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] status;
    int          polls;
    int          cycles;

    wait (core_released && reg_released);

    // Steering steps, shadings and window of one sector
    for (int beam = 0; beam < BEAMS; beam++)
      write_register(sector_address(CFG_STEP + 9'(beam)), 32'(beam_step(beam)));
    for (int element = 0; element < ELEMENTS; element++)
      write_register(sector_address(CFG_SHADE + 9'(element)), 32'(element_shade(element)));
    write_register(sector_address(CFG_WINDOW), WINDOW);
    expect_register(sector_address(CFG_STEP + 9'd5), 32'(beam_step(5)));
    expect_register(sector_address(CFG_SHADE + 9'd3), 32'(element_shade(3)));
    write_register(TOP_CONTROL, 32'd1);
    expect_register(TOP_CONTROL, 32'd1);

    // Ping 0 on the configured sector, one snapshot past its window
    strobe_all();
    backpressure = 1'b1;
    feed_sector(SECTOR, ELEMENTS * (WINDOW + 1));
    polls = 0;
    do begin
      read_register(sector_address(CFG_STATUS), status);
      polls++;
    end while (status[15:8] < 8'(WINDOW - 1) && polls < POLL_LIMIT);
    if (status[15:8] < 8'(WINDOW - 1)) begin
      $error("FAIL sector %0d beamformed only to snapshot %0d", SECTOR, status[15:8]);
      $finish;
    end

    // A sector closes a ping without snapshots only when the lanes start the
    // next ping's first snapshot, so the other sectors get one snapshot of
    // ping 1. It comes before DET_BLANK, where their unwritten steps can't
    // reach a gate.
    strobe_all();
    for (int sector = 0; sector < 4; sector++)
      if (sector != SECTOR)
        fork
          automatic int other = sector;
          feed_sector(other, ELEMENTS);
        join_none
    cycles = 0;
    while (lasts == 0 && cycles < STREAM_LIMIT) begin
      @(posedge core_clk);
      cycles++;
    end
    if (lasts == 0) begin
      $error("FAIL ping 0 did not stream within %0d core cycles (%0d words)", STREAM_LIMIT, words);
      $finish;
    end
    backpressure = 1'b0;

    repeat (SETTLE_CYCLES) @(posedge core_clk);
    expect_register(TOP_SENT, 32'd1);

    $display("stream: %0d words, %0d detected, %0d fitted, %0d with unknown data bits",
             words, detected_words, fitted_words, unknown_words);
    $display("PASS four-state: %0d core and %0d register cycles without unknown control outputs",
             core_checks, reg_checks);
    $finish;
  end

endmodule
