// ============================================================================
// sap_search_queue.sv : 64-entry queue from detector to search
// ============================================================================

module sap_search_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push_valid,
  input  logic [29:0] push_entry,
  output logic        full,
  output logic        overflow,

  output logic        entry_valid,
  input  logic        entry_ready,
  output logic        entry_detected,
  output logic        entry_truncated,
  output logic [5:0]  entry_beam,
  output logic [3:0]  entry_ping,
  output logic [4:0]  entry_slot0,
  output logic [7:0]  entry_t0,
  output logic [4:0]  entry_len
);

  // Entries enter at stage 63 and move one stage a cycle towards the head at
  // stage 0 whenever the stage ahead is empty. Each stage is written only as
  // an entry passes, so it sits behind its own clock gate and needs neither
  // a hold multiplexer nor a read multiplexer.

  localparam int DEPTH = 64;
  localparam int TAIL  = DEPTH - 1;

  logic [DEPTH-1:0] stage_valid;
  logic [DEPTH-1:0] load;
  logic [DEPTH-1:0] leave;
  logic             take;

  assign take = stage_valid[0] & entry_ready;

  // --------------------------------------------------------------------------
  // Movement
  // --------------------------------------------------------------------------

  always_comb begin
    load[0]  = stage_valid[1] & (~stage_valid[0] | take);
    leave[0] = take;
    for (int i = 1; i < TAIL; i++) begin
      load[i]  = stage_valid[i+1] & ~stage_valid[i];
      leave[i] = load[i-1];
    end
    leave[TAIL] = load[TAIL-1];
    load[TAIL]  = push_valid & (~stage_valid[TAIL] | leave[TAIL]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      overflow    <= 1'b0;
    end else begin
      stage_valid <= load | (stage_valid & ~leave);
      if (push_valid && !load[TAIL]) begin
        overflow <= 1'b1;
      end
    end
  end

  // A push already on its way holds the tail for the next cycle
  assign full = (stage_valid[TAIL] & ~leave[TAIL]) | push_valid;

  // --------------------------------------------------------------------------
  // Ping runs
  // --------------------------------------------------------------------------

  // Every ping gives 64 consecutive entries, so the queue holds entries of
  // two pings at most. A stage keeps one bit that tells the two apart, and
  // the ping of each run is held here.
  logic [1:0][3:0] run_ping;
  logic            tail_run;
  logic            push_run;
  logic [3:0]      push_ping;
  logic [26:0]     push_stored;

  assign push_ping   = push_entry[21:18];
  assign push_run    = tail_run ^ (push_ping != run_ping[tail_run]);
  assign push_stored = {push_entry[29:22], push_run, push_entry[17:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_ping <= '0;
      tail_run <= 1'b0;
    end else if (load[TAIL]) begin
      run_ping[push_run] <= push_ping;
      tail_run           <= push_run;
    end
  end

  // --------------------------------------------------------------------------
  // Stages
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < DEPTH; i++) begin : g_stage
    logic        stage_clk;
    logic [26:0] held;

    sap_clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (load[i]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    if (i == TAIL) begin : g_tail
      always_ff @(posedge stage_clk) begin
        held <= push_stored;
      end
    end else begin : g_body
      always_ff @(posedge stage_clk) begin
        held <= g_stage[i+1].held;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------

  assign entry_valid = stage_valid[0];
  logic head_run;

  assign {entry_detected, entry_truncated, entry_beam, head_run,
          entry_slot0, entry_t0, entry_len} = g_stage[0].held;
  assign entry_ping = run_ping[head_run];

endmodule
