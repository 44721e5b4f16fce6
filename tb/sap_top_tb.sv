// ============================================================================
// sap_top_tb.sv : self-checking top-level testbench of sap_top
// ============================================================================

module sap_top_tb;

  import sap_tb_reference::*;

  // Delays carry their own units, and the clock periods come from plusargs
  /* verilator lint_off ZERODLY */

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam real REG_PERIOD      = 40.0;
  localparam int  CORE_RESET_MIN  = 40;
  localparam int  REG_RESET_MIN   = 32;
  localparam int  ACCESS_LIMIT    = 32;
  localparam int  STIMULUS_WORDS  = 1 << 17;
  localparam int  EXPECT_WORDS    = 1 << 14;

  string test_name;
  int    seed;
  int    max_errors;
  real   core_period;
  real   reg_phase;
  real   watchdog_us;
  bit    running = 1'b0;
  bit    finished = 1'b0;
  int    errors_reported;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        core_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        core_rst_n;
  logic        reg_rst_n;
  logic [3:0]  sec_valid;
  logic [3:0]  sec_ready;
  logic [63:0] sec_data [SECTORS];
  logic [3:0]  txs_strobe;
  logic        snd_tvalid;
  logic        snd_tready;
  logic [63:0] snd_tdata;
  logic        snd_tlast;
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic        test_mode;
  logic [55:0] scan_in;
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
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  sap_scoreboard board;

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  function automatic void fail(string message);
    board.fail(message);
  endfunction

  // An $error stops the simulator, so it is issued once enough failures are
  // on the log
  always @(posedge core_clk or posedge reg_clk) begin
    if (board != null && board.errors > errors_reported) begin
      errors_reported = board.errors;
      if (errors_reported >= max_errors)
        $error("%0d testbench checks failed", errors_reported);
    end
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    wait (running);
    while (running) begin
      #(core_period / 2.0 * 1ns);
      core_clk = ~core_clk;
    end
  end

  initial begin
    wait (running);
    #(reg_phase * 1ns);
    while (running) begin
      #(REG_PERIOD / 2.0 * 1ns);
      reg_clk = ~reg_clk;
    end
  end

  // ==========================================================================
  // Scenes
  // ==========================================================================

  typedef struct {
    int  sector;
    int  ping;
    real step;
    int  onset;
    int  length;
    real level;
    real crossing;
    real slope;
    real bend;
  } echo_t;

  echo_t echoes [$];
  int    noise_level;
  int    fan_spacing;
  int    fan_centre;
  bit    tapered;

  function automatic void add_echo(int sector, int ping, real step, int onset, int length,
                                   real level, real crossing, real slope);
    add_bent_echo(sector, ping, step, onset, length, level, crossing, slope, 0.0);
  endfunction

  // The phase difference between the halves gains bend * (snapshot - crossing)^2
  function automatic void add_bent_echo(int sector, int ping, real step, int onset, int length,
                                        real level, real crossing, real slope, real bend);
    echo_t echo;
    echo.sector   = sector;
    echo.ping     = ping;
    echo.step     = step;
    echo.onset    = onset;
    echo.length   = length;
    echo.level    = level;
    echo.crossing = crossing;
    echo.slope    = slope;
    echo.bend     = bend;
    echoes.push_back(echo);
  endfunction

  // Step of a beam position on the configured fan
  function automatic real beam_step(real beam);
    return (beam - real'(fan_centre)) * real'(fan_spacing);
  endfunction

  function automatic int scene_noise(int sector, int ping, int index, int lane);
    logic [31:0] hash;
    if (noise_level == 0)
      return 0;
    hash = 32'(sector * 97 + ping * 7919 + index * 131 + lane * 17 + seed * 104729);
    hash = hash ^ (hash >> 16);
    hash = hash * 32'h7FEB352D;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h846CA68B;
    hash = hash ^ (hash >> 16);
    return int'(hash % 32'(2 * noise_level + 1)) - noise_level;
  endfunction

  function automatic logic [15:0] quantize(real value);
    int level;
    level = $rtoi(value + ((value < 0.0) ? -0.5 : 0.5));
    if (level > 32767)
      level = 32767;
    if (level < -32768)
      level = -32768;
    return 16'(level);
  endfunction

  localparam real TURN = 6.28318530717958647692;

  function automatic logic [63:0] scene_beat(int sector, int ping, int index);
    int  snapshot;
    int  element;
    real a_re;
    real a_im;
    real b_re;
    real b_im;
    real offset;
    real envelope;
    real lag;
    real delta;
    real phase;
    snapshot = index / ELEMENTS;
    element  = index % ELEMENTS;
    a_re     = real'(scene_noise(sector, ping, index, 0));
    a_im     = real'(scene_noise(sector, ping, index, 1));
    b_re     = real'(scene_noise(sector, ping, index, 2));
    b_im     = real'(scene_noise(sector, ping, index, 3));
    foreach (echoes[e]) begin
      if (echoes[e].sector != sector || echoes[e].ping != ping)
        continue;
      if (snapshot < echoes[e].onset || snapshot >= echoes[e].onset + echoes[e].length)
        continue;
      offset   = (real'(snapshot - echoes[e].onset) + 0.5) / real'(echoes[e].length) - 0.5;
      envelope = echoes[e].level * (1.0 - 0.3 * offset * offset);
      lag      = real'(snapshot) - echoes[e].crossing;
      delta    = echoes[e].slope * lag + echoes[e].bend * lag * lag;
      phase    = real'(element) * echoes[e].step / 65536.0 + 0.0917 * real'(snapshot) + 0.31 * real'(e);
      a_re     = a_re + envelope * $cos(TURN * (phase + delta / 2.0));
      a_im     = a_im + envelope * $sin(TURN * (phase + delta / 2.0));
      b_re     = b_re + envelope * $cos(TURN * (phase - delta / 2.0));
      b_im     = b_im + envelope * $sin(TURN * (phase - delta / 2.0));
    end
    return {quantize(b_im), quantize(b_re), quantize(a_im), quantize(a_re)};
  endfunction

  // ==========================================================================
  // Golden vectors
  // ==========================================================================

  logic [63:0] golden_config [4096];
  logic [63:0] golden_dims [8];
  logic [63:0] golden_stimulus [STIMULUS_WORDS];
  logic [63:0] golden_expect [EXPECT_WORDS];
  bit          use_golden;
  int          golden_pings;
  int          golden_snapshots;
  int          golden_expect_words;
  int          golden_checked;

  function automatic logic [63:0] beat_source(int sector, int ping, int index);
    int address;
    if (use_golden) begin
      if (ping < 0 || ping >= golden_pings || index >= golden_snapshots * ELEMENTS)
        return '0;
      address = ((ping * SECTORS + sector) * golden_snapshots) * ELEMENTS + index;
      return golden_stimulus[address];
    end
    return scene_beat(sector, ping, index);
  endfunction

  // ==========================================================================
  // Sector drivers
  // ==========================================================================

  localparam int DRIVE_BEATS  = 0;
  localparam int DRIVE_STREAM = 1;
  localparam int DRIVE_STROBE = 2;
  localparam int DRIVE_IDLE   = 3;
  localparam int DRIVE_WAIT   = 4;

  typedef struct packed {
    int kind;
    int count;
    int gap;
  } drive_step_t;

  drive_step_t drive_queue [SECTORS][$];
  bit          beat_pending [SECTORS];
  bit          beat_taken [SECTORS];
  bit          streaming [SECTORS];
  bit          waiting [SECTORS];
  bit          proceed [SECTORS];
  int          beats_left [SECTORS];
  int          beat_gap [SECTORS];
  int          gap_left [SECTORS];
  int          idle_left [SECTORS];
  int          strobe_left [SECTORS];
  int          drive_ping [SECTORS];
  int          drive_index [SECTORS];
  int          beats_taken [SECTORS];

  function automatic void push_step(int sector, int kind, int count, int gap);
    drive_step_t step;
    step.kind  = kind;
    step.count = count;
    step.gap   = gap;
    drive_queue[sector].push_back(step);
  endfunction

  function automatic void push_beats(int sector, int count, int gap);
    push_step(sector, DRIVE_BEATS, count, gap);
  endfunction

  function automatic void push_stream(int sector, int gap);
    push_step(sector, DRIVE_STREAM, 0, gap);
  endfunction

  // A strobe marked to wait for sec_ready rises in the cycle that accepts
  // the next beat, relying on sec_ready coming from a register
  function automatic void push_strobe(int sector, int width, bit with_ready);
    push_step(sector, DRIVE_STROBE, width, with_ready ? 1 : 0);
  endfunction

  function automatic void push_idle(int sector, int cycles);
    if (cycles > 0)
      push_step(sector, DRIVE_IDLE, cycles, 0);
  endfunction

  function automatic void push_wait(int sector);
    push_step(sector, DRIVE_WAIT, 0, 0);
  endfunction

  function automatic void drive_reset();
    for (int s = 0; s < SECTORS; s++) begin
      drive_queue[s].delete();
      beat_pending[s] = 0;
      beat_taken[s]   = 0;
      streaming[s]    = 0;
      waiting[s]      = 0;
      proceed[s]      = 0;
      beats_left[s]   = 0;
      beat_gap[s]     = 0;
      gap_left[s]     = 0;
      idle_left[s]    = 0;
      strobe_left[s]  = 0;
      drive_ping[s]   = -1;
      drive_index[s]  = 0;
      beats_taken[s]  = 0;
    end
  endfunction

  function automatic bit drive_idle(int sector);
    return drive_queue[sector].size() == 0 && !beat_pending[sector] && beats_left[sector] == 0
           && !streaming[sector] && idle_left[sector] == 0 && strobe_left[sector] == 0;
  endfunction

  function automatic void drive_sector(int s);
    drive_step_t step;
    bit          settled;

    if (beat_pending[s] && beat_taken[s]) begin
      beat_pending[s] = 0;
      drive_index[s]  = drive_index[s] + 1;
      if (beats_left[s] > 0)
        beats_left[s] = beats_left[s] - 1;
      gap_left[s] = beat_gap[s];
    end
    if (strobe_left[s] > 0)
      strobe_left[s] = strobe_left[s] - 1;

    settled = 0;
    for (int guard = 0; guard < 16 && !settled; guard++) begin
      if (beat_pending[s]) begin
        settled = 1;
      end else if (idle_left[s] > 0) begin
        idle_left[s] = idle_left[s] - 1;
        settled      = 1;
      end else if (streaming[s] && proceed[s]) begin
        streaming[s] = 0;
        proceed[s]   = 0;
      end else if (beats_left[s] > 0 || streaming[s]) begin
        if (gap_left[s] > 0) begin
          gap_left[s] = gap_left[s] - 1;
        end else begin
          sec_data[s]     <= beat_source(s, drive_ping[s], drive_index[s]);
          beat_pending[s] = 1;
        end
        settled = 1;
      end else if (waiting[s]) begin
        if (proceed[s]) begin
          waiting[s] = 0;
          proceed[s] = 0;
        end else begin
          settled = 1;
        end
      end else if (drive_queue[s].size() == 0) begin
        settled = 1;
      end else begin
        step = drive_queue[s][0];
        case (step.kind)
          DRIVE_STROBE: begin
            if (step.gap != 0 && !sec_ready[s]) begin
              settled = 1;
            end else begin
              void'(drive_queue[s].pop_front());
              strobe_left[s] = step.count;
              drive_ping[s]  = drive_ping[s] + 1;
              drive_index[s] = 0;
            end
          end
          DRIVE_BEATS: begin
            void'(drive_queue[s].pop_front());
            beats_left[s] = step.count;
            beat_gap[s]   = step.gap;
            gap_left[s]   = 0;
          end
          DRIVE_STREAM: begin
            void'(drive_queue[s].pop_front());
            streaming[s] = 1;
            beat_gap[s]  = step.gap;
            gap_left[s]  = 0;
          end
          DRIVE_IDLE: begin
            void'(drive_queue[s].pop_front());
            idle_left[s] = step.count;
          end
          default: begin
            void'(drive_queue[s].pop_front());
            waiting[s] = 1;
          end
        endcase
      end
    end
    sec_valid[s]  <= beat_pending[s];
    txs_strobe[s] <= (strobe_left[s] > 0);
  endfunction

  always @(negedge core_clk) begin
    if (running)
      for (int s = 0; s < SECTORS; s++)
        drive_sector(s);
  end

  // ==========================================================================
  // Core-domain monitors
  // ==========================================================================

  longint      cycle;
  int          core_reset_age;
  bit          monitor_armed;
  bit          strobe_seen [SECTORS];
  longint      strobe_cycle [SECTORS][$];
  longint      ping_start_cycle [SECTORS][$];
  word_t       stream_words [$];
  bit          stalled;
  logic [63:0] stalled_data;
  logic        stalled_last;

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (!core_rst_n)
      core_reset_age = core_reset_age + 1;
    else
      core_reset_age = 0;

    // Sector ports
    for (int s = 0; s < SECTORS; s++) begin
      beat_taken[s] = sec_valid[s] && sec_ready[s];
      if (monitor_armed) begin
        if (txs_strobe[s] && !strobe_seen[s]) begin
          strobe_cycle[s].push_back(cycle);
          board.strobe(s);
        end
        if (beat_taken[s]) begin
          if (drive_index[s] == 0 && drive_ping[s] >= 0)
            ping_start_cycle[s].push_back(cycle);
          beats_taken[s] = beats_taken[s] + 1;
          board.beat(s, sec_data[s]);
        end
      end
      strobe_seen[s] = txs_strobe[s];
    end

    // Outputs held in reset
    if (monitor_armed && core_reset_age >= 3) begin
      if (sec_ready != 4'b0)
        fail($sformatf("sec_ready %b while core_rst_n is asserted", sec_ready));
      if (snd_tvalid)
        fail("snd_tvalid while core_rst_n is asserted");
    end

    // Stream
    if (!core_rst_n) begin
      stream_words.delete();
      stalled = 0;
    end else if (monitor_armed) begin
      if (stalled && (!snd_tvalid || snd_tdata !== stalled_data || snd_tlast !== stalled_last))
        fail("snd_tvalid, snd_tdata or snd_tlast changed while snd_tready was low");
      stalled      = snd_tvalid && !snd_tready;
      stalled_data = snd_tdata;
      stalled_last = snd_tlast;
      if (snd_tvalid && snd_tready) begin
        if (stream_words.size() == 0 && board.pending() == 0)
          fail($sformatf("stream word %016h (%s) starts a ping that the scoreboard has not closed",
                         snd_tdata, describe(snd_tdata)));
        stream_words.push_back(snd_tdata);
        if (snd_tlast !== (stream_words.size() == PING_WORDS)) begin
          fail($sformatf("snd_tlast %0d on word %0d of a ping", snd_tlast, stream_words.size() - 1));
          stream_words.delete();
        end else if (stream_words.size() == PING_WORDS) begin
          check_golden(stream_words);
          board.stream_ping(stream_words);
          stream_words.delete();
        end
      end
    end
  end

  function automatic void check_golden(word_t words [$]);
    int base;
    if (!use_golden)
      return;
    if (golden_checked + PING_WORDS > golden_expect_words) begin
      fail("stream carries more pings than the golden stream holds");
      return;
    end
    base = golden_checked;
    for (int i = 0; i < PING_WORDS; i++) begin
      if (words[i] !== golden_expect[base + i]) begin
        fail($sformatf("golden word %0d: expected %016h (%s), streamed %016h (%s)", base + i,
                       golden_expect[base + i], describe(golden_expect[base + i]),
                       words[i], describe(words[i])));
        break;
      end
    end
    golden_checked = golden_checked + PING_WORDS;
  endfunction

  // ==========================================================================
  // Stream ready
  // ==========================================================================

  int  tready_percent;
  bit  tready_hold_low;
  bit  tready_last_stall;
  bit  last_stall_done;
  int  last_stall_left;

  // A stall taken when word 254 of a ping is due leaves the last word in
  // the formatter's skid register, which must carry snd_tlast as well
  always @(negedge core_clk) begin
    if (stream_words.size() != PING_WORDS - 2) begin
      last_stall_done = 0;
    end else if (tready_last_stall && !last_stall_done) begin
      last_stall_done = 1;
      last_stall_left = 4;
    end
    if (last_stall_left > 0) begin
      last_stall_left = last_stall_left - 1;
      snd_tready <= 1'b0;
    end else if (tready_hold_low)
      snd_tready <= 1'b0;
    else if (tready_percent >= 100)
      snd_tready <= 1'b1;
    else
      snd_tready <= ($urandom_range(99, 0) < tready_percent);
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  int  reg_reset_age;
  bit  reg_monitor_armed;
  bit  ack_before;
  bit  req_before;
  int  acks_this_request;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_reset_age = reg_reset_age + 1;
      if (reg_monitor_armed && reg_reset_age >= 3 && reg_ack)
        fail("reg_ack high while reg_rst_n is asserted");
      ack_before = 0;
      req_before = 0;
    end else begin
      reg_reset_age = 0;
      if (reg_monitor_armed) begin
        if (reg_req && !req_before)
          acks_this_request = 0;
        if (reg_ack && !ack_before) begin
          if (!reg_req)
            fail("reg_ack rose without a request");
          else if (acks_this_request > 0)
            fail("reg_ack rose twice for one request");
          acks_this_request = acks_this_request + 1;
        end
        if (!reg_ack && ack_before && reg_req)
          fail("reg_ack fell while reg_req was still high");
      end
      ack_before = reg_ack;
      req_before = reg_req;
    end
  end

  // The master belongs to the register-port reset domain and drops its request
  always @(negedge reg_rst_n)
    reg_req = 1'b0;

  localparam int ACCESS_DONE    = 0;
  localparam int ACCESS_ABORTED = 1;
  localparam int ACCESS_TIMEOUT = 2;

  bit access_at_once;
  int master_hold;

  // Four-phase access; aborts when reg_rst_n is asserted. An access flagged
  // at once raises its request while reg_clk is low instead of waiting for
  // the next falling edge, so that it starts in the first cycle after a reset.
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input int limit, output logic [31:0] read_data, output int status);
    int cycles;
    read_data = '0;
    status    = ACCESS_DONE;
    if (!access_at_once || reg_clk)
      @(negedge reg_clk);
    access_at_once = 0;
    while (reg_ack && reg_rst_n)
      @(negedge reg_clk);
    if (!reg_rst_n) begin
      status = ACCESS_ABORTED;
      return;
    end
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    cycles = 0;
    forever begin
      @(posedge reg_clk);
      cycles++;
      if (!reg_rst_n) begin
        status = ACCESS_ABORTED;
        return;
      end
      if (reg_ack)
        break;
      if (cycles > limit) begin
        fail($sformatf("%s of 0x%03h got no reg_ack within %0d reg_clk cycles",
                       write ? "write" : "read", address, limit));
        reg_req = 1'b0;
        status = ACCESS_TIMEOUT;
        return;
      end
    end
    read_data = reg_rdata;
    repeat (1 + ((master_hold > 0) ? $urandom_range(master_hold, 0) : 0))
      @(negedge reg_clk);
    if (!reg_rst_n) begin
      status = ACCESS_ABORTED;
      return;
    end
    reg_req = 1'b0;
    cycles = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        status = ACCESS_ABORTED;
        return;
      end
      if (!reg_ack)
        break;
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("reg_ack stayed high after the request of 0x%03h was withdrawn", address));
        status = ACCESS_TIMEOUT;
        return;
      end
    end
  endtask

  task automatic reg_write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    int          status;
    reg_access(1'b1, address, data, ACCESS_LIMIT, ignored, status);
    if (status == ACCESS_DONE)
      board.register_write(address, data);
    else
      fail($sformatf("write of 0x%03h did not complete", address));
  endtask

  task automatic reg_read_word(input logic [11:0] address, output logic [31:0] data);
    int status;
    reg_access(1'b0, address, '0, ACCESS_LIMIT, data, status);
    if (status != ACCESS_DONE)
      fail($sformatf("read of 0x%03h did not complete", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read_word(address, data);
    if (data !== expected)
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", name, address, data, expected));
  endtask

  function automatic logic [11:0] sector_address(int sector, int offset);
    return {1'b0, 2'(sector), 9'(offset)};
  endfunction

  function automatic logic [11:0] top_address(int offset);
    return {4'h8, 8'(offset)};
  endfunction

  localparam int TOP_ID        = 'h00;
  localparam int TOP_CONTROL   = 'h01;
  localparam int TOP_DROPPED   = 'h02;
  localparam int TOP_DISCARDED = 'h03;
  localparam int TOP_STATUS    = 'h04;
  localparam int TOP_SENT      = 'h05;

  localparam int SEC_STEP      = 'h000;
  localparam int SEC_DETSTATE  = 'h040;
  localparam int SEC_SPARE     = 'h080;
  localparam int SEC_SHADE     = 'h100;
  localparam int SEC_DET_ON    = 'h120;
  localparam int SEC_DET_OFF   = 'h121;
  localparam int SEC_DET_BLANK = 'h122;
  localparam int SEC_WINDOW    = 'h123;
  localparam int SEC_STATUS    = 'h124;
  localparam int SEC_STALLS    = 'h125;
  localparam int SEC_SNAPSHOTS = 'h126;
  localparam int SEC_ID        = 'h127;

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic pulse_core_reset(input int cycles);
    core_rst_n = 1'b0;
    board.reset();
    #(core_period * real'(cycles) * 1ns);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(input int cycles);
    reg_rst_n = 1'b0;
    #(REG_PERIOD * real'(cycles) * 1ns);
    reg_rst_n = 1'b1;
  endtask

  task automatic initial_reset(input int core_cycles, input int reg_cycles);
    fork
      begin
        repeat (core_cycles)
          @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (reg_cycles)
          @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    repeat (4)
      @(posedge reg_clk);
    reg_monitor_armed = 1;
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================

  int window_setting;
  int blank_setting;
  int on_setting;
  int off_setting;

  task automatic configure();
    int shade;
    for (int s = 0; s < SECTORS; s++) begin
      for (int b = 0; b < BEAMS; b++)
        reg_write_word(sector_address(s, SEC_STEP + b), 32'($rtoi(beam_step(real'(b))) & 'hFFFF));
      if (tapered) begin
        for (int n = 0; n < ELEMENTS; n++) begin
          shade = $rtoi(65535.0 * (0.6 + 0.4 * $sin(3.14159265358979 * (real'(n) + 0.5) / 32.0)));
          reg_write_word(sector_address(s, SEC_SHADE + n), 32'(shade));
        end
      end
      reg_write_word(sector_address(s, SEC_DET_ON), 32'(on_setting));
      reg_write_word(sector_address(s, SEC_DET_OFF), 32'(off_setting));
      reg_write_word(sector_address(s, SEC_DET_BLANK), 32'(blank_setting));
      reg_write_word(sector_address(s, SEC_WINDOW), 32'(window_setting));
    end
  endtask

  // Every configuration word against the scoreboard's shadow
  task automatic check_configuration(input string when);
    logic [31:0] data;
    for (int s = 0; s < SECTORS; s++) begin
      for (int b = 0; b < BEAMS; b++) begin
        reg_read_word(sector_address(s, SEC_STEP + b), data);
        if (data[15:0] !== 16'(board.sectors[s].steps[b]))
          fail($sformatf("%s: STEP[%0d] of sector %0d reads 0x%04h, expected 0x%04h",
                         when, b, s, data[15:0], board.sectors[s].steps[b]));
      end
      for (int n = 0; n < ELEMENTS; n++)
        reg_expect(sector_address(s, SEC_SHADE + n), 32'(board.sectors[s].shade[n]),
                   $sformatf("%s: SHADE[%0d] of sector %0d", when, n, s));
      reg_expect(sector_address(s, SEC_DET_ON), 32'(board.sectors[s].det_on), $sformatf("%s: DET_ON of sector %0d", when, s));
      reg_expect(sector_address(s, SEC_DET_OFF), 32'(board.sectors[s].det_off), $sformatf("%s: DET_OFF of sector %0d", when, s));
      reg_expect(sector_address(s, SEC_DET_BLANK), 32'(board.sectors[s].det_blank), $sformatf("%s: DET_BLANK of sector %0d", when, s));
      reg_expect(sector_address(s, SEC_WINDOW), 32'(board.sectors[s].window), $sformatf("%s: WINDOW of sector %0d", when, s));
    end
    reg_expect(top_address(TOP_CONTROL), 32'(board.enabled), $sformatf("%s: CONTROL", when));
  endtask

  task automatic enable_strobes();
    reg_write_word(top_address(TOP_CONTROL), 32'h1);
    repeat (4)
      @(posedge reg_clk);
  endtask

  // ==========================================================================
  // Waiting and closing checks
  // ==========================================================================

  task automatic core_cycles(input int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  task automatic wait_beats(input int sector, input int count);
    while (beats_taken[sector] < count)
      @(posedge core_clk);
  endtask

  task automatic wait_drained(input int sector);
    while (!drive_idle(sector))
      @(posedge core_clk);
  endtask

  task automatic wait_stream(input int limit_cycles);
    int waited;
    waited = 0;
    while (board.pending() > 0 && waited < limit_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    if (board.pending() > 0)
      fail($sformatf("ping %0d did not reach the stream within %0d cycles",
                     board.next_expected_ping(), limit_cycles));
  endtask

  task automatic check_counters(input int streamed, input int dropped, input int discarded = 0);
    logic [31:0] data;
    if (board.streamed != streamed)
      fail($sformatf("%0d pings streamed, %0d expected", board.streamed, streamed));
    if (board.skipped != dropped)
      fail($sformatf("%0d pings missing from the stream, %0d expected", board.skipped, dropped));
    reg_read_word(top_address(TOP_DROPPED), data);
    if (data !== 32'(dropped))
      fail($sformatf("DROPPED reads %0d, expected %0d", data, dropped));
    reg_read_word(top_address(TOP_DISCARDED), data);
    if (data !== 32'(discarded))
      fail($sformatf("DISCARDED reads %0d, expected %0d", data, discarded));
    reg_read_word(top_address(TOP_SENT), data);
    if (data !== 32'(board.streamed))
      fail($sformatf("SENT reads %0d, expected %0d", data, board.streamed));
  endtask

  task automatic finish_pass();
    core_cycles(4);
    check_handover_scenes();
    board.report_handover();
    $display("BENCH NOTE soundings checked: %0d detected, %0d truncated, %0d fits, %0d handover flags",
             board.detected, board.truncated, board.fitted, board.handovers);
    if (board.errors > 0) begin
      $display("BENCH FAIL %0d checks failed", board.errors);
      $error("%0d testbench checks failed", board.errors);
    end
    $display("BENCH PASS");
    finished = 1;
    running  = 0;
  endtask

  // ==========================================================================
  // Scene helpers
  // ==========================================================================

  // Bottom echo on a beam position, crossing zero phase inside the gate
  function automatic void add_bottom(int sector, int ping, real beam, int onset, int length, real level);
    add_echo(sector, ping, beam_step(beam), onset, length, level,
             real'(onset) + 0.45 * real'(length) + 0.13 * real'(sector), 0.05 + 0.01 * real'(sector));
  endfunction

  function automatic void set_detector(int window, int blank);
    window_setting = window;
    blank_setting  = blank;
    on_setting     = 'h1000;
    off_setting    = 'h800;
  endfunction

  // A ping of whole snapshots and some spare beats, opened by a strobe
  function automatic void push_ping(int sector, int snapshots, int extra, int gap, int lead, int width);
    push_strobe(sector, width, 1'b1);
    push_idle(sector, lead);
    push_beats(sector, snapshots * ELEMENTS + extra, gap);
  endfunction

  // ==========================================================================
  // Handover scenes
  // ==========================================================================

  localparam int EDGE_QUIET     = 0;
  localparam int EDGE_FAILED    = 1;
  localparam int EDGE_FIT_ZERO  = 2;
  localparam int EDGE_FIT_SHORT = 3;
  localparam int EDGE_FIT       = 4;

  typedef struct {
    int ping;
    int pair;
    int left;
    int right;
  } handover_scene_t;

  handover_scene_t handover_scenes [$];

  // A gate of one snapshot fails its fit and one of two has quality 4096
  // exactly. A bend of 0.07 turn gives the three samples of the last kind a
  // second difference of 0.14 turn (9,175), more than 3 x 2048, while their
  // crossing stays inside the gate, so that a good fit reports quality 0.
  function automatic void add_edge_echo(int sector, int ping, real beam, int kind, int onset);
    real step;
    step = beam_step(beam);
    case (kind)
      EDGE_FAILED:    add_echo(sector, ping, step, onset, 1, 5500.0, real'(onset) + 0.5, 0.05);
      EDGE_FIT_ZERO:  add_bent_echo(sector, ping, step, onset, 3, 5500.0, real'(onset) + 1.0, 0.05, 0.07);
      EDGE_FIT_SHORT: add_echo(sector, ping, step, onset, 2, 5500.0, real'(onset) + 0.5, 0.05);
      EDGE_FIT:       add_echo(sector, ping, step, onset, 3, 5500.0, real'(onset) + 1.0, 0.05);
      default: ;
    endcase
  endfunction

  // Each echo is aimed 1.1 beams inside its edge beam, which keeps the other
  // edge beam of the sector, 2.1 beams away, well below DET_OFF. Pair 1 starts
  // three snapshots later than pairs 0 and 2, so that the two edge beams of
  // sectors 1 and 2 never carry echoes at once.
  function automatic void add_handover(int ping, int pair, int left, int right, int onset);
    handover_scene_t scene;
    int              start;
    start = (pair == 1) ? onset + 3 : onset;
    add_edge_echo(pair, ping, real'(BEAMS) - 2.1, left, start);
    add_edge_echo(pair + 1, ping, 1.1, right, start);
    scene.ping  = ping;
    scene.pair  = pair;
    scene.left  = left;
    scene.right = right;
    handover_scenes.push_back(scene);
    board.keep_history = 1;
  endfunction

  function automatic string edge_kind(int kind);
    case (kind)
      EDGE_QUIET:     return "no detection";
      EDGE_FAILED:    return "a failed fit of one sample";
      EDGE_FIT_ZERO:  return "a fit of quality 0";
      EDGE_FIT_SHORT: return "a fit of two samples";
      default:        return "a fit of three samples";
    endcase
  endfunction

  function automatic bit edge_holds(word_t word, int kind);
    case (kind)
      EDGE_QUIET:     return !word[53];
      EDGE_FAILED:    return word[53] && !word[51] && word[4:0] == 5'd1;
      EDGE_FIT_ZERO:  return word[51] && word[31:16] == 16'd0;
      EDGE_FIT_SHORT: return word[51] && word[4:0] == 5'd2 && word[31:16] == 16'd4096;
      default:        return word[51] && word[4:0] == 5'd3 && word[31:16] > 16'd4096;
    endcase
  endfunction

  // The scoreboard's soundings must hold what each scene intends, or the
  // pair would test another row of the rule than the one it was built for
  function automatic void check_handover_scenes();
    int    base;
    word_t left;
    word_t right;
    foreach (handover_scenes[i]) begin
      base = handover_scenes[i].ping * PING_WORDS + handover_scenes[i].pair * BEAMS;
      if (base + BEAMS >= board.history.size()) begin
        fail($sformatf("handover scene: ping %0d was never closed", handover_scenes[i].ping));
        continue;
      end
      left  = board.history[base + BEAMS - 1];
      right = board.history[base + BEAMS];
      if (!edge_holds(left, handover_scenes[i].left) || !edge_holds(right, handover_scenes[i].right))
        fail($sformatf("handover scene of ping %0d pair %0d: intended %s beside %s, the scoreboard gives\n  %s\n  %s",
                       handover_scenes[i].ping, handover_scenes[i].pair, edge_kind(handover_scenes[i].left),
                       edge_kind(handover_scenes[i].right), describe(left), describe(right)));
    end
  endfunction

  // ==========================================================================
  // Test: sustained workload
  // ==========================================================================

  int  stalls_max;
  bit  workload_busy;

  task automatic poll_stalls();
    logic [31:0] data;
    int          spare_index;
    spare_index = 0;
    while (workload_busy) begin
      for (int s = 0; s < SECTORS; s++) begin
        reg_read_word(sector_address(s, SEC_STALLS), data);
        if (data > stalls_max)
          stalls_max = int'(data);
        if (data > 32)
          fail($sformatf("STALLS of sector %0d reads %0d, more than 32", s, data));
        reg_read_word(sector_address(s, SEC_SPARE + spare_index), data);
        if (data !== 32'hC0DE_0000 + 32'(s * 256 + spare_index))
          fail($sformatf("SPARE %0d of sector %0d reads 0x%08h during the workload", spare_index, s, data));
        spare_index = (spare_index + 1) % 8;
      end
      core_cycles(1500);
    end
  endtask

  task automatic test_workload();
    localparam int     PINGS     = 5;
    localparam longint SNAPSHOTS = 32;
    longint span;
    longint worst;
    longint figure;

    tapered = 1;
    set_detector(8, 2);
    for (int p = 0; p <= PINGS; p++) begin
      for (int s = 0; s < SECTORS; s++) begin
        add_bottom(s, p, real'((5 + 11 * s + 7 * p) % 56) + 3.3, 2 + (s + p) % 3, 4 + (s + 2 * p) % 3, 6000.0);
        add_echo(s, p, beam_step(real'((40 + 5 * s + 3 * p) % 60) + 1.5), 3, 3, 3500.0, 4.2, -0.06);
      end
    end

    for (int s = 0; s < SECTORS; s++)
      push_stream(s, 0);
    configure();
    for (int s = 0; s < SECTORS; s++)
      for (int i = 0; i < 8; i++)
        reg_write_word(sector_address(s, SEC_SPARE + i), 32'hC0DE_0000 + 32'(s * 256 + i));
    enable_strobes();

    for (int s = 0; s < SECTORS; s++) begin
      for (int p = 0; p < PINGS; p++) begin
        push_strobe(s, 1, 1'b0);
        push_beats(s, 8 * ELEMENTS, 0);
      end
      push_strobe(s, 1, 1'b0);
      push_stream(s, 0);
      proceed[s] = 1;
    end

    workload_busy = 1;
    fork
      poll_stalls();
      begin
        for (int s = 0; s < SECTORS; s++)
          while (ping_start_cycle[s].size() < PINGS + 1)
            @(posedge core_clk);
        workload_busy = 0;
      end
    join

    for (int s = 0; s < SECTORS; s++)
      proceed[s] = 1;
    wait_stream(20000);

    // Ping 0 is left out, as the empty buffer takes its first beats early.
    // The figure spans pings 1 to 4, 32 snapshots.
    worst = 0;
    for (int s = 0; s < SECTORS; s++) begin
      span   = ping_start_cycle[s][PINGS] - ping_start_cycle[s][1];
      figure = (span + SNAPSHOTS - 1) / SNAPSHOTS;
      $display("BENCH NOTE sector %0d: %0d cycles for %0d snapshots", s, span, SNAPSHOTS);
      if (figure > worst)
        worst = figure;
    end
    $display("BENCH NOTE STALLS at most %0d", stalls_max);
    $display("FIGURE snapshot_cycles %0d", worst);
    if (worst > 2560)
      fail($sformatf("snapshot_cycles %0d exceeds 2560", worst));
    check_counters(PINGS, 0);
  endtask

  // ==========================================================================
  // Test: golden vectors
  // ==========================================================================

  function automatic int count_words(string path);
    int    handle;
    int    words;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0)
      return -1;
    words = 0;
    while (!$feof(handle)) begin
      line = "";
      if ($fgets(line, handle) == 0)
        break;
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] != " " && line[i] != "\n" && line[i] != "\r" && line[i] != "\t") begin
          words++;
          break;
        end
      end
    end
    $fclose(handle);
    return words;
  endfunction

  task automatic test_vectors();
    string files [4];
    int    sizes [4];
    int    ping_words;

    files[0] = "tests/cases/golden_config.hex";
    files[1] = "tests/cases/golden_dims.hex";
    files[2] = "tests/cases/golden_stim.hex";
    files[3] = "tests/cases/golden_expect.hex";
    foreach (files[i]) begin
      sizes[i] = count_words(files[i]);
      if (sizes[i] < 0) begin
        fail($sformatf("golden vector file %s is missing", files[i]));
        return;
      end
    end
    if (sizes[0] > 4096 || sizes[1] < 2 || sizes[1] > 8 || sizes[2] > STIMULUS_WORDS || sizes[3] > EXPECT_WORDS) begin
      fail("golden vector files exceed the testbench's arrays");
      return;
    end
    $readmemh(files[0], golden_config, 0, sizes[0] - 1);
    $readmemh(files[1], golden_dims, 0, sizes[1] - 1);
    $readmemh(files[2], golden_stimulus, 0, sizes[2] - 1);
    $readmemh(files[3], golden_expect, 0, sizes[3] - 1);
    golden_pings        = int'(golden_dims[0]);
    golden_snapshots    = int'(golden_dims[1]);
    golden_expect_words = sizes[3];
    ping_words          = golden_snapshots * ELEMENTS;
    if (golden_pings * SECTORS * ping_words != sizes[2]) begin
      fail($sformatf("golden stimulus holds %0d words, %0d pings of %0d snapshots need %0d",
                     sizes[2], golden_pings, golden_snapshots, golden_pings * SECTORS * ping_words));
      return;
    end
    if (golden_expect_words != golden_pings * PING_WORDS) begin
      fail($sformatf("golden stream holds %0d words, %0d expected", golden_expect_words, golden_pings * PING_WORDS));
      return;
    end
    use_golden         = 1;
    board.keep_history = 1;

    for (int i = 0; i < sizes[0] && golden_config[i] !== '1; i++)
      reg_write_word(golden_config[i][43:32], golden_config[i][31:0]);
    enable_strobes();

    for (int s = 0; s < SECTORS; s++) begin
      for (int p = 0; p < golden_pings; p++)
        push_ping(s, golden_snapshots, 0, 0, 0, 1);
      push_wait(s);
    end
    for (int s = 0; s < SECTORS; s++)
      wait_drained(s);

    // The scoreboard and the golden stream are independent references
    if (board.history.size() != golden_expect_words)
      fail($sformatf("the scoreboard closed %0d pings from the golden stimulus, %0d expected",
                     board.history.size() / PING_WORDS, golden_pings));
    for (int i = 0; i < board.history.size() && i < golden_expect_words; i++) begin
      if (board.history[i] !== golden_expect[i]) begin
        fail($sformatf("scoreboard and golden stream differ at word %0d: %016h (%s) against %016h (%s)", i,
                       board.history[i], describe(board.history[i]), golden_expect[i], describe(golden_expect[i])));
        break;
      end
    end

    wait_stream(30000);
    if (golden_checked != golden_expect_words)
      fail($sformatf("%0d of %0d golden stream words were checked", golden_checked, golden_expect_words));
    check_counters(golden_pings, 0);
  endtask

  // ==========================================================================
  // Test: strobe alignment
  // ==========================================================================

  task automatic test_strobe_align();
    localparam int PINGS = 4;
    int leads [4];
    int widths [4];
    leads  = '{0, 1, 2, 5};
    widths = '{1, 3, 40, 1};

    tapered = 1;
    set_detector(8, 2);
    for (int p = 0; p < PINGS; p++)
      for (int s = 0; s < SECTORS; s++) begin
        add_bottom(s, p, real'((9 + 13 * s + 5 * p) % 58) + 2.4, 2, 3 + (s + p) % 4, 6500.0);
        add_echo(s, p, beam_step(real'((33 + 7 * s + 9 * p) % 60) + 0.7), 3, 4, 5000.0, 4.9, 0.07);
      end

    // Handover: a fit of quality 0 beside no good fit at every pair on
    // both stores, then the rows between two good fits or with the right failed
    add_handover(0, 0, EDGE_QUIET, EDGE_FIT_ZERO, 2);
    add_handover(0, 1, EDGE_FAILED, EDGE_FIT_ZERO, 2);
    add_handover(0, 2, EDGE_QUIET, EDGE_FIT_ZERO, 2);
    add_handover(1, 0, EDGE_FAILED, EDGE_FIT_ZERO, 2);
    add_handover(1, 1, EDGE_QUIET, EDGE_FIT_ZERO, 2);
    add_handover(1, 2, EDGE_FAILED, EDGE_FIT_ZERO, 2);
    add_handover(2, 0, EDGE_FIT, EDGE_QUIET, 2);
    add_handover(2, 1, EDGE_FIT_SHORT, EDGE_FIT, 2);
    add_handover(2, 2, EDGE_FIT_SHORT, EDGE_FIT_SHORT, 2);
    add_handover(3, 0, EDGE_FIT_ZERO, EDGE_FAILED, 2);
    add_handover(3, 1, EDGE_FIT, EDGE_FIT_SHORT, 2);
    add_handover(3, 2, EDGE_FIT_ZERO, EDGE_FIT_ZERO, 2);
    configure();
    enable_strobes();

    for (int s = 0; s < SECTORS; s++) begin
      for (int p = 0; p < PINGS; p++)
        push_ping(s, 8, 7 + 5 * s, (p < 2) ? 0 : 3, leads[(s + p) % 4], widths[(s + 2 * p) % 4]);
      push_wait(s);
    end
    for (int s = 0; s < SECTORS; s++)
      wait_drained(s);
    for (int s = 0; s < SECTORS; s++)
      for (int p = 0; p < PINGS; p++)
        if (ping_start_cycle[s][p] - strobe_cycle[s][p] != longint'(leads[(s + p) % 4]))
          fail($sformatf("sector %0d ping %0d: element 0 came %0d cycles after the strobe, %0d intended",
                         s, p, ping_start_cycle[s][p] - strobe_cycle[s][p], leads[(s + p) % 4]));
    wait_stream(20000);
    check_counters(PINGS, 0);
  endtask

  // ==========================================================================
  // Test: ping edges
  // ==========================================================================

  task automatic test_ping_edges();
    int between [4];
    between = '{0, 5, 31, 12};

    tready_percent    = 70;
    tready_last_stall = 1;
    set_detector(8, 2);

    // Echo across the window end, mid-water target, a gate opening on the last snapshot
    add_bottom(0, 0, 12.3, 6, 6, 6000.0);
    add_bottom(0, 0, 40.6, 3, 3, 6000.0);
    add_bottom(1, 0, 20.2, 2, 2, 6000.0);
    add_bottom(1, 0, 20.2, 5, 3, 7000.0);
    add_bottom(2, 0, 33.0, 3, 3, 6000.0);
    add_bottom(3, 0, 50.5, 7, 3, 6000.0);

    // Early strobe with gates still open or idle
    add_bottom(0, 1, 8.8, 3, 5, 6000.0);
    add_bottom(1, 1, 25.4, 2, 2, 6000.0);
    add_bottom(3, 1, 60.1, 4, 3, 6000.0);

    // After the doubled strobe
    for (int s = 0; s < SECTORS; s++) begin
      add_bottom(s, 3, real'(10 + 14 * s) + 0.5, 3, 4, 6000.0);
      add_bottom(s, 4, real'(17 + 9 * s) + 0.2, 2, 5, 6000.0);
    end

    // Handover between good fits and beside a failed right beam; pings 1
    // and 2 keep every edge beam without detection
    add_handover(0, 0, EDGE_FIT, EDGE_FIT_SHORT, 2);
    add_handover(0, 1, EDGE_FIT_ZERO, EDGE_FIT_ZERO, 2);
    add_handover(0, 2, EDGE_FIT_ZERO, EDGE_FAILED, 2);
    add_handover(3, 0, EDGE_FIT_SHORT, EDGE_FIT_SHORT, 2);
    add_handover(3, 1, EDGE_FIT, EDGE_QUIET, 2);
    add_handover(3, 2, EDGE_FIT_SHORT, EDGE_FIT, 2);
    add_handover(4, 0, EDGE_FIT_SHORT, EDGE_FIT_SHORT, 2);
    add_handover(4, 1, EDGE_FIT_SHORT, EDGE_QUIET, 2);
    add_handover(4, 2, EDGE_FIT_ZERO, EDGE_FIT, 2);
    configure();
    enable_strobes();

    for (int s = 0; s < SECTORS; s++) begin
      push_ping(s, 8, 9, 0, 0, 1);
      push_ping(s, 5, 10, 0, 0, 1);
      push_strobe(s, 1, 1'b1);
      push_beats(s, between[s], 0);
      push_idle(s, 2 + s);
      push_ping(s, 8, 3, 0, 0, 1);
      push_ping(s, 8, 0, 1, 0, 1);
      push_wait(s);
    end
    for (int s = 0; s < SECTORS; s++)
      wait_drained(s);
    wait_stream(30000);
    check_counters(5, 0);

    // A ping longer than a window of 256 snapshots, closed by the window end
    for (int s = 0; s < SECTORS; s++) begin
      reg_write_word(sector_address(s, SEC_WINDOW), 32'h0);
      add_bottom(s, 5, real'(21 + 11 * s) + 0.3, 251, 9, 6000.0);
      add_bottom(s, 5, real'(44 + 5 * s) + 0.6, 240, 6, 6000.0);
    end
    add_handover(5, 0, EDGE_FIT, EDGE_FIT_ZERO, 100);
    add_handover(5, 1, EDGE_FIT_SHORT, EDGE_FIT_SHORT, 100);
    add_handover(5, 2, EDGE_FIT_SHORT, EDGE_FAILED, 100);
    for (int s = 0; s < SECTORS; s++) begin
      push_ping(s, 258, 0, 0, 0, 1);
      push_wait(s);
      proceed[s] = 1;
    end
    for (int s = 0; s < SECTORS; s++)
      wait_drained(s);
    wait_stream(30000);
    check_counters(6, 0);
    for (int s = 0; s < SECTORS; s++)
      reg_expect(sector_address(s, SEC_STATUS), 32'h0000_FF15, "sector STATUS after 258 snapshots");
  endtask

  // ==========================================================================
  // Test: stream back-pressure
  // ==========================================================================

  localparam int EMPTY_PINGS = 16;

  task automatic test_backpressure();
    localparam int PINGS = 6;
    longint period;

    set_detector(8, 0);
    for (int p = 0; p < PINGS; p++)
      for (int s = 0; s < SECTORS; s++) begin
        add_echo(s, p, beam_step(real'(3 + 7 * s + p)), 0, 1, 6000.0, 0.4, 0.05);
        add_bottom(s, p, real'((20 + 9 * s + 4 * p) % 60) + 0.8, 3, 4, 6000.0);
      end
    configure();
    enable_strobes();

    for (int s = 0; s < SECTORS; s++) begin
      for (int p = 0; p < PINGS; p++)
        push_ping(s, 8, 0, 0, 0, 1);
      push_wait(s);
    end

    // Ready low from just after the strobe of ping 2 for one and a half pings
    while (strobe_cycle[0].size() < 3)
      @(posedge core_clk);
    period = strobe_cycle[0][1] - strobe_cycle[0][0];
    core_cycles(int'(period / 16));
    tready_hold_low = 1;
    core_cycles(int'(period * 3 / 2));
    tready_hold_low = 0;

    for (int s = 0; s < SECTORS; s++)
      wait_drained(s);
    wait_stream(30000);
    check_counters(PINGS - 1, 1);

    // Sixteen pings in a row without a complete snapshot, some with a few
    // beats, closed when the ping after them starts beamforming. The stores
    // cannot keep up with pings that close this fast, so some are dropped.
    for (int s = 0; s < SECTORS; s++) begin
      for (int p = 0; p < EMPTY_PINGS; p++) begin
        push_strobe(s, 1, 1'b0);
        push_beats(s, (p % 3 == 1) ? 5 + s : 0, 0);
        push_idle(s, 40);
      end
      push_ping(s, 8, 0, 0, 0, 1);
      push_wait(s);
      proceed[s] = 1;
    end
    for (int s = 0; s < SECTORS; s++)
      wait_drained(s);
    wait_stream(30000);
    check_counters(board.streamed, board.skipped);
  endtask

  // ==========================================================================
  // Register resets in flight
  // ==========================================================================

  logic [31:0] spare_shadow [SECTORS][16];
  bit          spare_unsure [SECTORS][16];
  logic [31:0] spare_other [SECTORS][16];
  logic [31:0] sector_id;

  localparam int OP_WRITE_SPARE = 0;
  localparam int OP_READ_SPARE  = 1;
  localparam int OP_READ_TOP_ID = 2;
  localparam int OP_READ_SEC_ID = 3;

  task automatic fill_spares();
    for (int s = 0; s < SECTORS; s++)
      for (int i = 0; i < 16; i++) begin
        spare_shadow[s][i] = 32'h5A00_0000 | 32'(s << 16) | 32'(i << 8) | 32'($urandom_range(255, 0));
        spare_unsure[s][i] = 0;
        reg_write_word(sector_address(s, SEC_SPARE + i), spare_shadow[s][i]);
      end
  endtask

  task automatic check_spare(input int sector, input int index, input string when);
    logic [31:0] data;
    reg_read_word(sector_address(sector, SEC_SPARE + index), data);
    if (spare_unsure[sector][index]) begin
      if (data !== spare_shadow[sector][index] && data !== spare_other[sector][index])
        fail($sformatf("%s: SPARE %0d of sector %0d reads 0x%08h, neither 0x%08h nor the interrupted 0x%08h",
                       when, index, sector, data, spare_shadow[sector][index], spare_other[sector][index]));
      spare_shadow[sector][index] = data;
      spare_unsure[sector][index] = 0;
    end else if (data !== spare_shadow[sector][index]) begin
      fail($sformatf("%s: SPARE %0d of sector %0d reads 0x%08h, expected 0x%08h",
                     when, index, sector, data, spare_shadow[sector][index]));
    end
  endtask

  task automatic check_all_spares(input string when);
    for (int s = 0; s < SECTORS; s++)
      for (int i = 0; i < 16; i++)
        check_spare(s, i, when);
  endtask

  function automatic logic [11:0] operation_address(int operation, int sector, int index);
    case (operation)
      OP_WRITE_SPARE, OP_READ_SPARE: return sector_address(sector, SEC_SPARE + index);
      OP_READ_TOP_ID:                return top_address(TOP_ID);
      default:                       return sector_address(sector, SEC_ID);
    endcase
  endfunction

  // Checks a completed access and marks an interrupted write as unsure
  task automatic settle_operation(input int operation, input int sector, input int index,
                                  input logic [31:0] value, input int status, input logic [31:0] data,
                                  input string when);
    case (operation)
      OP_WRITE_SPARE: begin
        if (status == ACCESS_DONE) begin
          spare_shadow[sector][index] = value;
          spare_unsure[sector][index] = 0;
        end else begin
          spare_other[sector][index]  = value;
          spare_unsure[sector][index] = 1;
        end
      end
      OP_READ_SPARE: begin
        if (status == ACCESS_DONE && !spare_unsure[sector][index] && data !== spare_shadow[sector][index])
          fail($sformatf("%s: read of SPARE %0d of sector %0d returned 0x%08h, expected 0x%08h",
                         when, index, sector, data, spare_shadow[sector][index]));
      end
      OP_READ_TOP_ID: begin
        if (status == ACCESS_DONE && data !== 32'h5A70_0001)
          fail($sformatf("%s: read of the top ID returned 0x%08h", when, data));
      end
      default: begin
        if (status == ACCESS_DONE && data !== sector_id)
          fail($sformatf("%s: read of the ID of sector %0d returned 0x%08h, expected 0x%08h",
                         when, sector, data, sector_id));
      end
    endcase
  endtask

  task automatic run_operation(input int operation, input int sector, input int index, input logic [31:0] value,
                               input int limit, output int status, output logic [31:0] data);
    reg_access(operation == OP_WRITE_SPARE, operation_address(operation, sector, index), value, limit, data, status);
  endtask

  function automatic string operation_name(int operation);
    case (operation)
      OP_WRITE_SPARE: return "write SPARE";
      OP_READ_SPARE:  return "read SPARE";
      OP_READ_TOP_ID: return "read top ID";
      default:        return "read sector ID";
    endcase
  endfunction

  // Length of an undisturbed access, in reg_clk cycles from request to acknowledge low
  task automatic measure_operation(input int operation, output int cycles);
    logic [31:0] data;
    int          status;
    realtime     start;
    @(negedge reg_clk);
    start = $realtime;
    run_operation(operation, 1, 15, spare_shadow[1][15], ACCESS_LIMIT, status, data);
    settle_operation(operation, 1, 15, spare_shadow[1][15], status, data, "undisturbed access");
    cycles = int'(($realtime - start) / (REG_PERIOD * 1ns)) + 1;
  endtask

  task automatic reg_reset_case(input int operation, input int offset, input int sector, input int index);
    logic [31:0] value;
    logic [31:0] data;
    int          status;
    int          other;
    string       when;

    when  = $sformatf("reg_rst_n in cycle %0d of %s", offset, operation_name(operation));
    board.situation = when;
    value = 32'hE000_0000 | 32'(offset << 16) | 32'(sector << 8) | 32'(index);
    other = (sector + 1) % SECTORS;
    @(negedge reg_clk);
    fork
      run_operation(operation, sector, index, value, ACCESS_LIMIT, status, data);
      begin
        #((REG_PERIOD * real'(offset + 1) + 7.0) * 1ns);
        pulse_reg_reset(REG_RESET_MIN);
      end
    join
    settle_operation(operation, sector, index, value, status, data, when);

    access_at_once = 1;
    check_spare(other, index, when);
    check_spare(sector, index, when);
    value = ~value;
    reg_write_word(sector_address(sector, SEC_SPARE + index), value);
    spare_shadow[sector][index] = value;
    check_spare(sector, index, when);
    board.situation = "";
  endtask

  task automatic test_reg_reset();
    int length;

    set_detector(8, 2);
    for (int p = 0; p < 4; p++)
      for (int s = 0; s < SECTORS; s++)
        add_bottom(s, p, real'((7 + 15 * s + 11 * p) % 60) + 1.6, 2 + p % 2, 4, 6000.0);

    // Handover with the left beam failed or without detection
    add_handover(0, 0, EDGE_FAILED, EDGE_FIT, 2);
    add_handover(0, 1, EDGE_FAILED, EDGE_FAILED, 2);
    add_handover(0, 2, EDGE_QUIET, EDGE_FIT_SHORT, 2);
    add_handover(1, 0, EDGE_QUIET, EDGE_FIT, 2);
    add_handover(1, 1, EDGE_QUIET, EDGE_FAILED, 2);
    add_handover(1, 2, EDGE_FAILED, EDGE_FIT_SHORT, 2);
    add_handover(2, 1, EDGE_FAILED, EDGE_QUIET, 2);
    configure();
    reg_read_word(sector_address(0, SEC_ID), sector_id);
    fill_spares();
    enable_strobes();

    for (int s = 0; s < SECTORS; s++) begin
      for (int p = 0; p < 3; p++)
        push_ping(s, 8, 0, 0, 0, 1);
      push_ping(s, 2, 0, 0, 0, 1);
      push_wait(s);
    end

    for (int operation = OP_WRITE_SPARE; operation <= OP_READ_TOP_ID; operation++) begin
      length = 0;
      for (int i = 0; i < 3; i++) begin
        int cycles;
        measure_operation(operation, cycles);
        if (cycles > length)
          length = cycles;
      end
      $display("BENCH NOTE %s takes up to %0d reg_clk cycles", operation_name(operation), length);
      for (int offset = 0; offset <= length + 1; offset++)
        reg_reset_case(operation, offset, offset % SECTORS, offset % 16);
    end

    check_all_spares("after the register resets");
    check_configuration("after the register resets");
    for (int s = 0; s < SECTORS; s++)
      wait_drained(s);
    wait_stream(30000);
    check_counters(3, 0);
  endtask

  // ==========================================================================
  // Test: core reset
  // ==========================================================================

  task automatic core_reset_case(input int operation, input int offset, input int sector, input int index);
    logic [31:0] value;
    logic [31:0] data;
    int          status;
    int          acks;
    string       when;

    when  = $sformatf("core_rst_n in cycle %0d of %s", offset, operation_name(operation));
    board.situation = when;
    value = 32'hD000_0000 | 32'(offset << 16) | 32'(sector << 8) | 32'(index);
    @(negedge reg_clk);
    fork
      run_operation(operation, sector, index, value, 4 * ACCESS_LIMIT, status, data);
      begin
        #((REG_PERIOD * real'(offset + 1) + 13.0 + 6.0 * real'(offset % 4)) * 1ns);
        pulse_core_reset(CORE_RESET_MIN);
      end
    join
    if (status != ACCESS_DONE)
      fail($sformatf("%s: the access did not complete", when));
    settle_operation(operation, sector, index, value, status, data, when);

    // No second acknowledge may follow
    acks = acks_this_request;
    repeat (24)
      @(posedge reg_clk);
    if (acks_this_request != acks || reg_ack)
      fail($sformatf("%s: a further reg_ack followed", when));
    check_spare(sector, index, when);
    board.situation = "";
  endtask

  task automatic test_core_reset();
    int length;

    set_detector(8, 2);
    for (int p = 0; p < 8; p++)
      for (int s = 0; s < SECTORS; s++)
        add_bottom(s, p, real'((11 + 13 * s + 17 * p) % 60) + 2.1, 2 + (s + p) % 3, 4, 6000.0);
    configure();
    reg_read_word(sector_address(0, SEC_ID), sector_id);
    fill_spares();

    // Register accesses cut by core_rst_n
    for (int operation = OP_WRITE_SPARE; operation <= OP_READ_SEC_ID; operation++) begin
      if (operation == OP_READ_TOP_ID)
        continue;
      length = 0;
      for (int i = 0; i < 3; i++) begin
        int cycles;
        measure_operation(operation, cycles);
        if (cycles > length)
          length = cycles;
      end
      for (int offset = 0; offset <= length + 1; offset++)
        core_reset_case(operation, offset, offset % SECTORS, offset % 16);
    end

    // Accesses in the first reg_clk cycle after the core reset
    @(negedge reg_clk);
    #5ns;
    pulse_core_reset(CORE_RESET_MIN);
    access_at_once = 1;
    reg_expect(sector_address(3, SEC_DET_BLANK), 32'h2, "DET_BLANK of sector 3 after core_rst_n");
    reg_expect(top_address(TOP_CONTROL), 32'h0, "CONTROL after core_rst_n");
    @(negedge reg_clk);
    #5ns;
    pulse_core_reset(CORE_RESET_MIN);
    access_at_once = 1;
    reg_expect(top_address(TOP_ID), 32'h5A70_0001, "ID after core_rst_n");
    check_all_spares("after the core resets");
    check_configuration("after the core resets");

    // Core reset in the middle of ping 2
    configure();
    enable_strobes();
    for (int s = 0; s < SECTORS; s++) begin
      for (int p = 0; p < 3; p++)
        push_ping(s, 8, 0, 0, 0, 1);
      push_wait(s);
    end
    while (ping_start_cycle[0].size() < 3)
      @(posedge core_clk);
    wait_beats(0, beats_taken[0] + 4 * ELEMENTS + 17);
    if (board.streamed != 2)
      fail($sformatf("%0d pings streamed before the core reset, 2 expected", board.streamed));
    @(negedge core_clk);
    pulse_core_reset(CORE_RESET_MIN);
    core_cycles(200);

    // Strobes stay ignored until strobe_enable is set again
    for (int s = 0; s < SECTORS; s++) begin
      push_ping(s, 3, 0, 0, 0, 1);
      push_wait(s);
      proceed[s] = 1;
    end
    for (int s = 0; s < SECTORS; s++)
      wait_drained(s);
    reg_expect(top_address(TOP_CONTROL), 32'h0, "CONTROL after core_rst_n");
    configure();
    enable_strobes();
    for (int s = 0; s < SECTORS; s++) begin
      push_ping(s, 8, 0, 0, 0, 1);
      push_ping(s, 8, 0, 0, 0, 1);
      push_ping(s, 1, 0, 0, 0, 1);
      push_wait(s);
      proceed[s] = 1;
    end
    for (int s = 0; s < SECTORS; s++)
      wait_drained(s);
    wait_stream(30000);
    check_counters(2, 0);
  endtask

  // ==========================================================================
  // Test: register map
  // ==========================================================================

  function automatic logic [18:0] detector_junk(int sector, int beam);
    return {1'b1, 5'(beam + sector), 5'(1 + (beam % 23)), 8'(3 * beam + 1)};
  endfunction

  task automatic test_regmap();
    logic [31:0] data;
    int          snapshots;

    // Reset values
    reg_expect(top_address(TOP_ID), 32'h5A70_0001, "ID");
    reg_expect(top_address(TOP_CONTROL), 32'h0, "CONTROL");
    reg_expect(top_address(TOP_DROPPED), 32'h0, "DROPPED");
    reg_expect(top_address(TOP_DISCARDED), 32'h0, "DISCARDED");
    reg_expect(top_address(TOP_STATUS), 32'h0, "STATUS");
    reg_expect(top_address(TOP_SENT), 32'h0, "SENT");
    reg_expect(top_address('h06), 32'h0, "top offset 0x06");
    reg_expect(top_address('hFF), 32'h0, "top offset 0xFF");
    reg_expect(12'hF00, 32'h5A70_0001, "ID at 0xF00");
    for (int s = 0; s < SECTORS; s++) begin
      reg_read_word(sector_address(s, SEC_ID), data);
      if (data !== 32'h5A5C_0001 && data !== 32'h5A5C_0002)
        fail($sformatf("ID of sector %0d reads 0x%08h", s, data));
      if (s == 0)
        sector_id = data;
      else if (data !== sector_id)
        fail($sformatf("ID of sector %0d reads 0x%08h, sector 0 reads 0x%08h", s, data, sector_id));
      reg_expect(sector_address(s, SEC_SHADE), 32'hFFFF, "SHADE[0]");
      reg_expect(sector_address(s, SEC_SHADE + 31), 32'hFFFF, "SHADE[31]");
      reg_expect(sector_address(s, SEC_DET_ON), 32'h1000, "DET_ON");
      reg_expect(sector_address(s, SEC_DET_OFF), 32'h800, "DET_OFF");
      reg_expect(sector_address(s, SEC_DET_BLANK), 32'h2, "DET_BLANK");
      reg_expect(sector_address(s, SEC_WINDOW), 32'd64, "WINDOW");
      reg_expect(sector_address(s, SEC_STATUS), 32'h0, "sector STATUS");
      reg_expect(sector_address(s, SEC_STALLS), 32'h0, "STALLS");
      reg_expect(sector_address(s, SEC_SNAPSHOTS), 32'h0, "SNAPSHOTS");
      reg_expect(sector_address(s, 'h128), 32'h0, "sector address 0x128");
      reg_expect(sector_address(s, 'h1FF), 32'h0, "sector address 0x1FF");
    end

    // Beam table words and a register of every sector
    for (int s = 0; s < SECTORS; s++) begin
      reg_write_word(sector_address(s, 'h000), 32'h0000_1357 + 32'(s));
      reg_write_word(sector_address(s, 'h0FF), 32'hA5C3_0F00 + 32'(s));
      reg_write_word(sector_address(s, SEC_DET_BLANK), 32'(3 + s));
    end
    for (int s = 0; s < SECTORS; s++) begin
      reg_expect(sector_address(s, 'h000), 32'h0000_1357 + 32'(s), "STEP[0]");
      reg_expect(sector_address(s, 'h0FF), 32'hA5C3_0F00 + 32'(s), "beam table word 0xFF");
      reg_expect(sector_address(s, SEC_DET_BLANK), 32'(3 + s), "DET_BLANK");
    end

    // A detector word keeps bits 18:0 alone, the beam table words beside it all 32
    for (int s = 0; s < SECTORS; s++) begin
      reg_write_word(sector_address(s, SEC_STEP + 63), 32'h9E37_79B9 + 32'(s));
      reg_write_word(sector_address(s, SEC_DETSTATE + 5), 32'hFFFF_FFFF);
      reg_write_word(sector_address(s, SEC_SPARE), 32'hC6EF_3720 + 32'(s));
    end
    for (int s = 0; s < SECTORS; s++) begin
      reg_expect(sector_address(s, SEC_STEP + 63), 32'h9E37_79B9 + 32'(s), "STEP[63]");
      reg_expect(sector_address(s, SEC_DETSTATE + 5), 32'h0007_FFFF, "DETSTATE[5] written with ones");
      reg_expect(sector_address(s, SEC_SPARE), 32'hC6EF_3720 + 32'(s), "SPARE[0]");
    end

    // Unlisted bits and read-only registers
    reg_write_word(sector_address(2, SEC_DET_BLANK), 32'hFFFF_FFFF);
    reg_expect(sector_address(2, SEC_DET_BLANK), 32'hFF, "DET_BLANK written with ones");
    reg_write_word(sector_address(2, SEC_DET_ON), 32'hFFFF_FFFF);
    reg_expect(sector_address(2, SEC_DET_ON), 32'h3_FFFF, "DET_ON written with ones");
    reg_write_word(sector_address(2, SEC_SHADE + 5), 32'hFFFF_1234);
    reg_expect(sector_address(2, SEC_SHADE + 5), 32'h1234, "SHADE[5]");
    reg_write_word(sector_address(1, SEC_STALLS), 32'hFFFF_FFFF);
    reg_expect(sector_address(1, SEC_STALLS), 32'h0, "STALLS after a write");
    reg_write_word(sector_address(1, SEC_ID), 32'h0);
    reg_expect(sector_address(1, SEC_ID), sector_id, "sector ID after a write");
    reg_write_word(top_address(TOP_ID), 32'h0);
    reg_expect(top_address(TOP_ID), 32'h5A70_0001, "ID after a write");
    reg_write_word(top_address(TOP_DROPPED), 32'hFFFF);
    reg_expect(top_address(TOP_DROPPED), 32'h0, "DROPPED after a write");
    reg_write_word(top_address(TOP_CONTROL), 32'hFFFF_FFFE);
    reg_expect(top_address(TOP_CONTROL), 32'h0, "CONTROL written with bit 0 clear");
    reg_write_word(12'hA01, 32'h1);
    reg_expect(top_address(TOP_CONTROL), 32'h1, "CONTROL written at 0xA01");
    reg_write_word(top_address(TOP_CONTROL), 32'h0);
    reg_expect(12'h901, 32'h0, "CONTROL at 0x901");

    // Stale detector words, open gates included, must not reach the next ping
    for (int s = 0; s < SECTORS; s++)
      for (int b = 0; b < BEAMS; b++)
        reg_write_word(sector_address(s, SEC_DETSTATE + b), 32'(detector_junk(s, b)));
    for (int s = 0; s < SECTORS; s++) begin
      reg_read_word(sector_address(s, SEC_DETSTATE + 9 * s), data);
      if (data[18:0] !== detector_junk(s, 9 * s))
        fail($sformatf("DETSTATE[%0d] of sector %0d reads 0x%05h, expected 0x%05h",
                       9 * s, s, data[18:0], detector_junk(s, 9 * s)));
    end

    // One ping, then the counters and status
    set_detector(8, 2);
    for (int s = 0; s < SECTORS; s++)
      add_bottom(s, 0, real'(20 + 5 * s) + 0.5, 2, 4, 6000.0);
    configure();
    enable_strobes();
    for (int s = 0; s < SECTORS; s++) begin
      push_ping(s, 9, 5, 0, 0, 1);
      push_wait(s);
    end
    for (int s = 0; s < SECTORS; s++)
      wait_drained(s);
    wait_stream(30000);
    core_cycles(3000);
    check_counters(1, 0);
    reg_expect(top_address(TOP_CONTROL), 32'h1, "CONTROL");
    reg_expect(top_address(TOP_STATUS), 32'h1, "STATUS after one ping");
    for (int s = 0; s < SECTORS; s++) begin
      reg_read_word(sector_address(s, SEC_SNAPSHOTS), data);
      snapshots = int'(data);
      if (snapshots != 9)
        fail($sformatf("SNAPSHOTS of sector %0d reads %0d, 9 expected", s, snapshots));
      reg_expect(sector_address(s, SEC_STATUS), 32'h0000_0810, "sector STATUS after one ping");

      // The five spare beats wait for the half that snapshot 7 frees, so
      // each of them is written while snapshot 8 is formed
      reg_expect(sector_address(s, SEC_STALLS), 32'd5, "STALLS after one ping");
    end
  endtask

  // ==========================================================================
  // Test: full gates
  // ==========================================================================

  task automatic test_full_gates();
    word_t word;
    int    full;

    fan_spacing = 8;
    fan_centre  = 32;
    set_detector(28, 2);
    for (int s = 0; s < SECTORS; s++) begin
      add_echo(s, 0, 0.0, 2 + s % 3, 27, 5000.0, real'(2 + s % 3) + 11.3, 0.02);
      add_echo(s, 0, 300.0 + 40.0 * real'(s), 2 + s % 3, 27, 800.0, 9.0, -0.03);
    end
    configure();
    enable_strobes();
    for (int s = 0; s < SECTORS; s++) begin
      push_ping(s, 30, 0, 0, 0, 1);
      push_ping(s, 1, 0, 0, 0, 1);
      push_wait(s);
    end
    while (board.pending() == 0)
      @(posedge core_clk);
    full = 0;
    for (int i = 0; i < PING_WORDS; i++) begin
      word = board.expected_words[i];
      if (word[53] && !word[52] && word[4:0] == 5'd24)
        full++;
    end
    if (full != PING_WORDS)
      fail($sformatf("the scene fills %0d of %0d gates", full, PING_WORDS));
    for (int s = 0; s < SECTORS; s++)
      wait_drained(s);
    wait_stream(30000);
    check_counters(1, 0);
    step_offsets();
  endtask

  // Each snapshot of this ping completes one cycle later than the one before,
  // counted from the end of the previous snapshot's beamforming, which takes
  // 2,048 / LANES read cycles and one stall per element write. The first
  // beam of each snapshot therefore starts at every offset from the
  // detector's beam table accesses for the last beam of the snapshot before.
  // Beams 0 and 63 look at the echo and beam 1 at a null of it.
  localparam int OFFSET_TRIES = 16;

  task automatic step_offsets();
    logic [31:0] data;
    int          reads;
    int          spacing;
    int          last_delay;

    reg_read_word(sector_address(0, SEC_ID), data);
    reads      = (data[1:0] == 2'd2) ? 1024 : 2048;
    spacing    = reads / ELEMENTS - 4;
    last_delay = reads + ELEMENTS - 1 - 100 - (ELEMENTS - 2) * spacing;
    for (int s = 0; s < SECTORS; s++) begin
      reg_write_word(sector_address(s, SEC_STEP + 0), 32'h0000);
      reg_write_word(sector_address(s, SEC_STEP + 1), 32'h8000);
      reg_write_word(sector_address(s, SEC_STEP + 63), 32'h0000);
      reg_write_word(sector_address(s, SEC_DET_BLANK), 32'h0);
      add_echo(s, 2, 0.0, 0, OFFSET_TRIES + 2, 5000.0, 7.3 + 0.4 * real'(s), 0.03);
    end

    // The lanes wait for the third snapshot, since the sweep of the ping
    // before has delayed the first
    for (int s = 0; s < SECTORS; s++) begin
      push_strobe(s, 1, 1'b1);
      push_beats(s, 2 * ELEMENTS, 0);
      for (int j = 0; j <= OFFSET_TRIES; j++) begin
        push_idle(s, 100);
        push_beats(s, ELEMENTS - 1, spacing - 1);
        push_idle(s, (j == 0) ? last_delay + 300 : last_delay - 1 + j);
        push_beats(s, 1, 0);
      end
      push_ping(s, 1, 0, 0, 0, 1);
      push_wait(s);
      proceed[s] = 1;
    end
    for (int s = 0; s < SECTORS; s++)
      wait_drained(s);
    wait_stream(30000);
    check_counters(3, 0);
  endtask

  // ==========================================================================
  // Test: late strobe
  // ==========================================================================

  localparam int SWEEP_PINGS = 12;

  bit traffic_busy;

  // Beam table traffic on the spare words while the pings change, so that
  // configuration accesses meet the sweeps' reads of the detector words
  task automatic spare_traffic();
    logic [31:0] value;
    int          sector;
    int          index;
    int          count;
    count = 0;
    while (traffic_busy) begin
      sector = count % SECTORS;
      index  = (count / SECTORS) % 16;
      value  = 32'h3C00_0000 | 32'(count);
      reg_write_word(sector_address(sector, SEC_SPARE + index), value);
      spare_shadow[sector][index] = value;
      check_spare((sector + 1) % SECTORS, (index + 7) % 16, "during the ping changes");
      count++;
    end
  endtask

  task automatic late_strobe_pings();
    for (int s = 0; s < SECTORS; s++) begin
      push_ping(s, 18, 0, 0, 0, 1);
      push_beats(s, 2 * ELEMENTS, 79);
      push_wait(s);
    end
    for (int s = 0; s < SECTORS; s++)
      wait_drained(s);
    core_cycles(1000);

    // New ping back to back while the old ping's last snapshot is formed
    for (int s = 0; s < SECTORS; s++) begin
      push_strobe(s, 1, 1'b0);
      push_beats(s, 2 * ELEMENTS, 0);
      push_beats(s, 8 * ELEMENTS, 79);
      push_wait(s);
      proceed[s] = 1;
    end
    for (int s = 0; s < SECTORS; s++)
      wait_drained(s);
    core_cycles(1000);

    // The sweep of a ping ended by a strobe waits for the next ping's first snapshot
    for (int s = 0; s < SECTORS; s++) begin
      push_ping(s, 4, 0, 79, 0, 1);
      push_strobe(s, 1, 1'b0);
      push_beats(s, ELEMENTS + 3, 0);
      push_wait(s);
      proceed[s] = 1;
    end
    for (int s = 0; s < SECTORS; s++)
      wait_drained(s);
    wait_stream(30000);

    // Pings of one snapshot, each closed by a sweep that reads all 64 detector words
    for (int s = 0; s < SECTORS; s++) begin
      for (int p = 0; p <= SWEEP_PINGS; p++) begin
        push_strobe(s, 1, 1'b0);
        push_beats(s, ELEMENTS, 0);
      end
      push_wait(s);
      proceed[s] = 1;
    end
    for (int s = 0; s < SECTORS; s++)
      wait_drained(s);
    wait_stream(30000);
    traffic_busy = 0;
  endtask

  task automatic test_late_strobe();
    fan_spacing = 8;
    fan_centre  = 32;
    tapered     = 1;
    set_detector(24, 0);

    // Gates open from snapshot 0 to the next strobe on every beam, so that the
    // search still reads the old ping while the new ping's first snapshots are stored
    for (int s = 0; s < SECTORS; s++) begin
      add_echo(s, 0, 0.0, 0, 30, 5000.0, 9.3 + 0.2 * real'(s), 0.03);
      add_echo(s, 0, 420.0, 4, 3, 2500.0, 5.0, 0.05);
      add_echo(s, 1, 0.0, 0, 12, 5000.0, 5.1 + 0.3 * real'(s), -0.045);
      add_echo(s, 1, -380.0, 3, 4, 2500.0, 4.4, 0.06);
      add_echo(s, 2, 0.0, 1, 2, 6000.0, 1.6, 0.05);
      add_echo(s, 2, 640.0, 3, 3, 700.0, 4.0, 0.03);
      for (int p = 4; p < 4 + SWEEP_PINGS; p++)
        add_echo(s, p, 0.0, 0, 1, 5000.0, 0.4, 0.05);
    end
    configure();
    fill_spares();
    enable_strobes();
    traffic_busy = 1;
    fork
      spare_traffic();
      late_strobe_pings();
    join
    check_all_spares("after the register traffic");
    check_counters(4 + SWEEP_PINGS, 0);
    lagging_sector();
  endtask

  // Sector 0 gets no data in pings 0 to 2, so their sweeps wait for ping 3's
  // first snapshot. Ping 2 of sectors 1 to 3 arrives while ping 0 is the
  // oldest, so its 192 soundings are discarded and the ping is dropped.
  localparam int LAG_PINGS = 7;

  task automatic lagging_sector();
    int first [SECTORS];
    int beam;

    pulse_core_reset(CORE_RESET_MIN);
    core_cycles(20);
    for (int s = 0; s < SECTORS; s++) begin
      for (int b = 0; b < BEAMS; b++)
        reg_write_word(sector_address(s, SEC_STEP + b), $urandom);
      reg_write_word(sector_address(s, SEC_DET_ON), 32'd3000);
      reg_write_word(sector_address(s, SEC_DET_OFF), 32'd1200);
      reg_write_word(sector_address(s, SEC_DET_BLANK), 32'd0);
      reg_write_word(sector_address(s, SEC_WINDOW), 32'd2);
      first[s] = drive_ping[s] + 1;
      for (int p = 0; p < LAG_PINGS; p++) begin
        beam = (5 + 13 * s + 7 * p) % BEAMS;
        add_echo(s, first[s] + p, real'(board.sectors[s].steps[beam]), 0, 2, 5000.0, 0.6, 0.05);
      end
    end
    enable_strobes();

    for (int p = 0; p < LAG_PINGS; p++)
      for (int s = 0; s < SECTORS; s++) begin
        push_strobe(s, 1, 1'b0);
        if (s > 0 || p >= 3)
          push_beats(s, 2 * ELEMENTS, 0);
        push_wait(s);
      end
    for (int p = 0; p < LAG_PINGS; p++) begin
      for (int s = 0; s < SECTORS; s++)
        proceed[s] = 1;
      core_cycles((p < 3) ? 15000 : 5000);
    end
    for (int s = 0; s < SECTORS; s++)
      wait_drained(s);
    wait_stream(30000);

    if (board.missing.size() != 1 || board.missing[0] != 2)
      fail($sformatf("pings %p missing from the stream, ping 2 alone expected", board.missing));
    check_counters(LAG_PINGS - 1, 1, 3 * BEAMS);
    reg_expect(top_address(TOP_STATUS), 32'(LAG_PINGS), "STATUS after the lagging sector");
  endtask

  // ==========================================================================
  // Test: resets from random times
  // ==========================================================================

  task automatic random_reset_trial(input int trial);
    int          kind;
    int          operation;
    int          sector;
    int          index;
    int          status;
    logic [31:0] value;
    logic [31:0] data;
    bit          reg_cut;
    string       when;

    kind      = $urandom_range(2, 0);
    operation = $urandom_range(3, 0);
    sector    = $urandom_range(3, 0);
    index     = $urandom_range(15, 0);
    value     = $urandom;
    reg_cut   = 0;
    case (kind)
      0:       when = $sformatf("trial %0d (core reset during %s)", trial, operation_name(operation));
      1:       when = $sformatf("trial %0d (register reset during %s)", trial, operation_name(operation));
      default: when = $sformatf("trial %0d (core and register reset during %s)", trial, operation_name(operation));
    endcase
    board.situation = when;

    #(real'($urandom_range(40000, 0)) * 1ps);
    fork
      run_operation(operation, sector, index, value, 6 * ACCESS_LIMIT, status, data);
      if (kind != 1) begin
        #(real'($urandom_range(1000000, 0)) * 1ps);
        pulse_core_reset(CORE_RESET_MIN);
      end
      if (kind != 0) begin
        #(real'($urandom_range(1000000, 0)) * 1ps);
        reg_cut = 1;
        pulse_reg_reset(REG_RESET_MIN);
      end
    join
    if (status == ACCESS_TIMEOUT || (status == ACCESS_ABORTED && !reg_cut))
      fail($sformatf("%s: the access did not complete", when));
    settle_operation(operation, sector, index, value, status, data, when);
    if ($urandom_range(1, 0) == 1)
      access_at_once = 1;
    else
      repeat ($urandom_range(6, 1))
        @(negedge reg_clk);
    check_spare((sector + 2) % SECTORS, (index + 5) % 16, when);
    reg_expect(top_address(TOP_ID), 32'h5A70_0001, when);
    check_spare(sector, index, when);
    board.situation = "";
  endtask

  task automatic test_reset_random();
    set_detector(8, 2);
    for (int s = 0; s < SECTORS; s++)
      add_bottom(s, 0, real'(6 + 17 * s) + 0.4, 2 + s % 2, 4, 6000.0);
    configure();
    reg_read_word(sector_address(0, SEC_ID), sector_id);
    fill_spares();
    for (int trial = 0; trial < 40; trial++)
      random_reset_trial(trial);
    check_all_spares("after the random resets");
    check_configuration("after the random resets");

    configure();
    enable_strobes();
    for (int s = 0; s < SECTORS; s++) begin
      push_ping(s, 8, 3, 0, 0, 1);
      push_wait(s);
    end
    for (int s = 0; s < SECTORS; s++)
      wait_drained(s);
    wait_stream(30000);
    check_counters(1, 0);
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    wait (running);
    while (running && $realtime < watchdog_us * 1us)
      #1us;
    if (running && !finished) begin
      $display("BENCH FAIL watchdog: test %s still running at %0.0f us", test_name, watchdog_us);
      $error("watchdog expired");
    end
  end

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    int core_hold;
    int reg_hold;

    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    reg_req    = 1'b0;
    reg_write  = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
    sec_valid  = '0;
    txs_strobe = '0;
    snd_tready = 1'b1;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = '0;
    foreach (sec_data[s])
      sec_data[s] = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 9.765625;
    void'($urandom(seed));

    board             = new();
    errors_reported   = 0;
    cycle             = 0;
    core_reset_age    = 0;
    reg_reset_age     = 0;
    monitor_armed     = 0;
    reg_monitor_armed = 0;
    stalled           = 0;
    tready_percent    = 100;
    tready_hold_low   = 0;
    tready_last_stall = 0;
    last_stall_done   = 0;
    last_stall_left   = 0;
    use_golden        = 0;
    golden_checked    = 0;
    noise_level       = 24;
    fan_spacing       = 1024;
    fan_centre        = 0;
    tapered           = 0;
    stalls_max        = 0;
    workload_busy     = 0;
    acks_this_request = 0;
    access_at_once    = 0;
    master_hold       = (test_name == "regmap" || test_name == "reg_reset" || test_name == "core_reset"
                         || test_name == "reset_random") ? 4 : 0;
    ack_before        = 0;
    req_before        = 0;
    foreach (strobe_seen[s])
      strobe_seen[s] = 0;
    drive_reset();
    set_detector(8, 2);

    case (test_name)
      "workload", "backpressure", "core_reset", "full_gates", "late_strobe": watchdog_us = 3000.0;
      "ping_edges":                                                          watchdog_us = 8000.0;
      default:                                                               watchdog_us = 2000.0;
    endcase

    reg_phase = (test_name == "reset_random") ? real'($urandom_range(39000, 1000)) / 1000.0 : 3.3;
    core_hold = (test_name == "reset_random") ? CORE_RESET_MIN + $urandom_range(60, 0) : 50;
    reg_hold  = (test_name == "reset_random") ? REG_RESET_MIN + $urandom_range(10, 0) : 40;
    $display("BENCH NOTE test %s, seed %0d, core_clk period %0.6f ns", test_name, seed, core_period);

    running = 1;
    initial_reset(core_hold, reg_hold);
    monitor_armed = 1;

    case (test_name)
      "workload":     test_workload();
      "vectors":      test_vectors();
      "strobe_align": test_strobe_align();
      "ping_edges":   test_ping_edges();
      "backpressure": test_backpressure();
      "reg_reset":    test_reg_reset();
      "core_reset":   test_core_reset();
      "regmap":       test_regmap();
      "full_gates":   test_full_gates();
      "late_strobe":  test_late_strobe();
      "reset_random": test_reset_random();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_pass();
  end

endmodule
