// ============================================================================
// lanes2_queue_tb.sv : search queue of a two-lane sector at full input
// ============================================================================

`timescale 1ns / 1ps

module lanes2_queue_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CORE_PERIOD    = 9.765625;
  localparam int  LANES          = 2;
  localparam int  RESET_CYCLES   = 48;
  localparam int  BEAMS          = 64;
  localparam int  ELEMENTS       = 32;
  localparam int  PINGS          = 6;
  localparam int  STROBE_GAP     = 5;
  localparam int  SNAPSHOT_LIMIT = 2560;
  localparam int  ACCESS_LIMIT   = 200;
  localparam int  READY_LIMIT    = 20000;
  localparam int  QUIET_CYCLES   = 5000;
  localparam int  RUN_LIMIT      = 300000;
  localparam logic [63:0] SEED   = 64'h9E37_79B9_7F4A_7C15;

  // Configuration addresses
  localparam logic [8:0] CFG_STEP      = 9'h000;
  localparam logic [8:0] CFG_DET_ON    = 9'h120;
  localparam logic [8:0] CFG_DET_OFF   = 9'h121;
  localparam logic [8:0] CFG_DET_BLANK = 9'h122;
  localparam logic [8:0] CFG_WINDOW    = 9'h123;
  localparam logic [8:0] CFG_STATUS    = 9'h124;
  localparam logic [8:0] CFG_SNAPSHOTS = 9'h126;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        sec_valid = 1'b0;
  logic        sec_ready;
  logic [63:0] sec_data = '0;
  logic        txs_strobe = 1'b0;
  logic [3:0]  txs_ping = '0;
  logic        cfg_valid = 1'b0;
  logic        cfg_ready;
  logic        cfg_write = 1'b0;
  logic [8:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic        sdg_valid;
  logic        sdg_ready = 1'b1;
  logic [63:0] sdg_data;
  logic [11:0] scan_out;

  sap_sector #(
    .LANES (LANES)
  ) dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .sec_valid  (sec_valid),
    .sec_ready  (sec_ready),
    .sec_data   (sec_data),
    .txs_strobe (txs_strobe),
    .txs_ping   (txs_ping),
    .cfg_valid  (cfg_valid),
    .cfg_ready  (cfg_ready),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid),
    .cfg_rdata  (cfg_rdata),
    .sdg_valid  (sdg_valid),
    .sdg_ready  (sdg_ready),
    .sdg_data   (sdg_data),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (12'd0),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Clock, reset and cycle count
  // ==========================================================================

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  longint cycle = 0;
  bit     released = 1'b0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    released   = 1'b1;
  end

  // ==========================================================================
  // Soundings
  // ==========================================================================

  int     soundings = 0;
  int     ping_count [16];
  bit     beam_seen [16][BEAMS];
  int     duplicates = 0;
  int     ping_backs = 0;
  int     beam_breaks = 0;
  int     unknown = 0;
  int     last_ping = 0;
  int     last_beam = -1;
  longint last_sounding = 0;

  initial begin
    foreach (ping_count[p])
      ping_count[p] = 0;
    foreach (beam_seen[p, b])
      beam_seen[p][b] = 1'b0;
  end

  always @(posedge core_clk) begin
    if (released && $isunknown(sdg_valid)) begin
      unknown++;
    end else if (sdg_valid === 1'b1 && sdg_ready === 1'b1) begin
      automatic int ping = sdg_data[63:60];
      automatic int beam = sdg_data[59:54];
      soundings++;
      last_sounding = cycle;
      if ($isunknown(sdg_data[63:54]))
        unknown++;
      if (ping < last_ping)
        ping_backs++;
      // Every beam closes in its ping's first snapshot, so queue order is beam order
      if ((ping == last_ping && beam != last_beam + 1) || (ping != last_ping && beam != 0))
        beam_breaks++;
      if (beam_seen[ping][beam])
        duplicates++;
      beam_seen[ping][beam] = 1'b1;
      ping_count[ping]++;
      last_ping = ping;
      last_beam = beam;
    end
  end

  // ==========================================================================
  // Configuration port
  // ==========================================================================

  task automatic config_access(input bit write, input logic [8:0] address,
                               input logic [31:0] data, output logic [31:0] rdata);
    int cycles = 0;
    @(negedge core_clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;
    do begin
      @(posedge core_clk);
      cycles++;
    end while (cfg_ready !== 1'b1 && cycles < ACCESS_LIMIT);
    if (cfg_ready !== 1'b1)
      finish_run($sformatf("timeout, configuration address 0x%03h not accepted in %0d cycles", address, ACCESS_LIMIT));
    @(negedge core_clk);
    cfg_valid = 1'b0;
    cycles = 0;
    do begin
      @(posedge core_clk);
      cycles++;
    end while (cfg_rvalid !== 1'b1 && cycles < ACCESS_LIMIT);
    if (cfg_rvalid !== 1'b1)
      finish_run($sformatf("timeout, no completion for configuration address 0x%03h in %0d cycles", address, ACCESS_LIMIT));
    rdata = cfg_rdata;
  endtask

  task automatic config_write(input logic [8:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    config_access(1'b1, address, data, ignored);
  endtask

  task automatic config_read(input logic [8:0] address, output logic [31:0] data);
    config_access(1'b0, address, '0, data);
  endtask

  // ==========================================================================
  // Sector stimulus
  // ==========================================================================

  // Element pairs from a fixed-seed xorshift, whatever the simulator's seed
  logic [63:0] state = SEED;

  function automatic logic [63:0] next_pair();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  longint snapshot_start [PINGS + 1];
  longint last_accept = 0;

  task automatic strobe(input int ping);
    @(negedge core_clk);
    txs_strobe = 1'b1;
    txs_ping   = 4'(ping);
    @(negedge core_clk);
    txs_strobe = 1'b0;
  endtask

  // Pairs go back to back, each held until sec_ready takes it
  task automatic snapshot(input int number);
    int accepted = 0;
    int waited = 0;
    sec_valid = 1'b1;
    sec_data  = next_pair();
    while (accepted < ELEMENTS) begin
      @(posedge core_clk);
      if (sec_ready === 1'b1) begin
        if (accepted == 0)
          snapshot_start[number] = cycle;
        accepted++;
        waited = 0;
        last_accept = cycle;
        @(negedge core_clk);
        if (accepted < ELEMENTS)
          sec_data = next_pair();
      end else if (++waited >= READY_LIMIT) begin
        finish_run($sformatf("timeout, sec_ready low for %0d cycles at pair %0d of snapshot %0d",
                             READY_LIMIT, accepted, number));
      end
    end
    sec_valid = 1'b0;
  endtask

  // The next strobe is sampled STROBE_GAP cycles after the last pair's edge
  task automatic ping_gap();
    while (cycle < last_accept + STROBE_GAP - 1)
      @(negedge core_clk);
  endtask

  // ==========================================================================
  // Verdict
  // ==========================================================================

  logic [31:0] status = 'x;
  logic [31:0] snapshots = 'x;
  int          longest = 0;

  function automatic string counts();
    string per_ping = "";
    int    early = 0;
    for (int p = 0; p < PINGS; p++) begin
      early += ping_count[p];
      per_ping = {per_ping, $sformatf("%s%0d", p == 0 ? "" : " ", ping_count[p])};
    end
    return $sformatf({"%0d soundings of pings 0..%0d (%s), %0d of ping %0d, %0d in all, ",
                      "STATUS 0x%04h (overflow %b), SNAPSHOTS %0d, longest snapshot %0d cycles"},
                     early, PINGS - 1, per_ping, ping_count[PINGS], PINGS, soundings,
                     status[15:0], status[5], snapshots, longest);
  endfunction

  task automatic finish_run(input string failures);
    if (failures == "") begin
      $display("LANES2 PASS %s", counts());
      $finish;
    end
    $display("LANES2 FAIL %s: %s", failures, counts());
    $error("search queue test failed");
    $finish;
  endtask

  function automatic string judge();
    string failures = "";
    int    early = 0;
    int    missing = 0;
    int    stray = 0;
    for (int p = 0; p < PINGS; p++) begin
      early += ping_count[p];
      if (ping_count[p] != BEAMS)
        failures = {failures, $sformatf("ping %0d has %0d soundings; ", p, ping_count[p])};
      for (int b = 0; b < BEAMS; b++)
        missing += !beam_seen[p][b];
    end
    for (int p = PINGS + 1; p < 16; p++)
      stray += ping_count[p];
    if (early != PINGS * BEAMS)
      failures = {failures, $sformatf("%0d soundings of pings 0..%0d, expected %0d; ", early, PINGS - 1, PINGS * BEAMS)};
    if (missing != 0)
      failures = {failures, $sformatf("%0d beams missing; ", missing)};
    if (duplicates != 0)
      failures = {failures, $sformatf("%0d beams twice in a ping; ", duplicates)};
    if (ping_backs != 0)
      failures = {failures, $sformatf("ping number went back %0d times; ", ping_backs)};
    if (beam_breaks != 0)
      failures = {failures, $sformatf("%0d soundings out of beam order; ", beam_breaks)};
    if (stray != 0)
      failures = {failures, $sformatf("%0d soundings of pings never sent; ", stray)};
    if (unknown != 0)
      failures = {failures, $sformatf("%0d unknown sdg_valid or sounding tags; ", unknown)};
    if (status[5] !== 1'b0)
      failures = {failures, "STATUS shows a queue overflow; "};
    if (longest > SNAPSHOT_LIMIT)
      failures = {failures, $sformatf("a snapshot took %0d cycles, over %0d; ", longest, SNAPSHOT_LIMIT)};
    if (failures != "")
      failures = failures.substr(0, failures.len() - 3);
    return failures;
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] readback;

    fork
      begin
        wait (cycle >= RUN_LIMIT);
        finish_run($sformatf("timeout, run not finished in %0d cycles", RUN_LIMIT));
      end
    join_none

    wait (released);

    // Steps, detector and window
    for (int beam = 0; beam < BEAMS; beam++)
      config_write(CFG_STEP + 9'(beam), 32'((beam - BEAMS / 2) * 1024) & 32'hFFFF);
    config_write(CFG_DET_ON, 32'd0);
    config_write(CFG_DET_OFF, 32'd0);
    config_write(CFG_DET_BLANK, 32'd0);
    config_write(CFG_WINDOW, 32'd1);
    config_read(CFG_WINDOW, readback);
    if (readback !== 32'd1)
      finish_run($sformatf("WINDOW reads 0x%08h after writing 1", readback));

    // Pings 0 to 5, and ping 6's snapshot to close ping 5
    repeat (8) @(negedge core_clk);
    for (int ping = 0; ping <= PINGS; ping++) begin
      if (ping > 0)
        ping_gap();
      strobe(ping);
      snapshot(ping);
    end

    for (int number = 1; number <= PINGS; number++) begin
      automatic int cycles = int'(snapshot_start[number] - snapshot_start[number - 1]);
      $display("snapshot %0d started %0d cycles after snapshot %0d", number, cycles, number - 1);
      if (cycles > longest)
        longest = cycles;
    end

    // Drain
    last_sounding = cycle;
    while (cycle < last_sounding + QUIET_CYCLES)
      @(posedge core_clk);

    config_read(CFG_STATUS, status);
    config_read(CFG_SNAPSHOTS, snapshots);
    $display("drained at cycle %0d, last sounding at cycle %0d, %0d soundings out of beam order",
             cycle, last_sounding, beam_breaks);

    finish_run(judge());
  end

endmodule
