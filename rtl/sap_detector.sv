// ============================================================================
// sap_detector.sv : amplitude, bottom-echo gate and ping sweeps
// ============================================================================

module sap_detector (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,

  input  logic [17:0] det_on,
  input  logic [17:0] det_off,
  input  logic [7:0]  det_blank,
  input  logic [7:0]  window,

  input  logic        pair_valid,
  output logic        pair_ready,
  input  logic [5:0]  pair_beam,
  input  logic [63:0] pair_data,
  input  logic [3:0]  pair_ping,
  input  logic [7:0]  pair_sidx,
  input  logic [4:0]  pair_slot,

  input  logic        sweep_start,
  input  logic        sweep_empty,
  input  logic [3:0]  sweep_ping,
  output logic        sweep_done,
  output logic        idle,

  output logic        read_request,
  output logic        read_low_priority,
  output logic [5:0]  read_beam,
  input  logic        read_grant,
  output logic        write_request,
  output logic [5:0]  write_beam,
  output logic [18:0] write_data,
  input  logic        write_grant,
  output logic        table_lock,
  input  logic [31:0] table_rdata,

  output logic        push_valid,
  output logic [29:0] push_entry,
  input  logic        queue_full
);

  typedef enum logic [3:0] {
    IDLE,
    AMPLITUDE,
    READ,
    DATA,
    DECIDE,
    WRITE,
    SWEEP_SCAN,
    SWEEP_READ,
    SWEEP_DATA,
    SWEEP_PUSH,
    PUSH_WAIT
  } state_t;

  // Queue entry fields
  function automatic logic [29:0] entry(
    input logic       detected,
    input logic       truncated,
    input logic [5:0] beam,
    input logic [3:0] ping,
    input logic [4:0] slot0,
    input logic [7:0] t0,
    input logic [4:0] len
  );
    entry = {detected, truncated, beam, ping, slot0, t0, len};
  endfunction

  state_t      state;
  logic [5:0]  beam;
  logic [3:0]  ping;
  logic [7:0]  sidx;
  logic [4:0]  slot;
  logic        sweep_kind_empty;
  logic [16:0] sum_i;
  logic [16:0] sum_q;
  logic [17:0] amplitude;
  logic        blank_passed;
  logic        window_end;
  logic [18:0] word;
  logic [63:0] gate_valid;
  logic [63:0] done;
  logic        push_owed;

  logic        word_open;
  logic [7:0]  word_t0;
  logic [4:0]  word_len;
  logic [4:0]  word_slot0;
  logic        in_window;

  assign word_t0    = word[7:0];
  assign word_len   = word[12:8];
  assign word_slot0 = word[17:13];
  assign word_open  = word[18];
  assign in_window  = (window == 8'd0) | (sidx < window);

  assign pair_ready = (state == IDLE) & ~sweep_start;
  assign idle       = (state == IDLE);

  // --------------------------------------------------------------------------
  // Gate step
  // --------------------------------------------------------------------------

  logic       opens;
  logic       open_after;
  logic       close_detected;
  logic       close_truncated;
  logic       close_empty;
  logic [7:0] t0_after;
  logic [4:0] len_after;
  logic [4:0] slot0_after;
  logic [4:0] len_next;

  assign len_next = word_len + 5'd1;

  always_comb begin
    opens           = 1'b0;
    open_after      = 1'b0;
    close_detected  = 1'b0;
    close_truncated = 1'b0;
    close_empty     = 1'b0;
    t0_after        = word_t0;
    len_after       = word_len;
    slot0_after     = word_slot0;
    if (!word_open) begin
      if (blank_passed && amplitude >= det_on) begin
        opens       = 1'b1;
        t0_after    = sidx;
        len_after   = 5'd1;
        slot0_after = slot;
        if (window_end) begin
          close_truncated = 1'b1;
        end else begin
          open_after = 1'b1;
        end
      end else if (window_end) begin
        close_empty = 1'b1;
      end
    end else if (amplitude < det_off) begin
      close_detected = 1'b1;
    end else begin
      len_after = len_next;
      if (len_next == 5'd24) begin
        close_detected = 1'b1;
      end else if (window_end) begin
        close_truncated = 1'b1;
      end else begin
        open_after = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sweep step
  // --------------------------------------------------------------------------

  logic sweep_needs_read;
  logic sweep_skip;
  logic scan_push;
  logic final_push;
  logic sweep_advance;
  logic sweep_finish;

  assign sweep_needs_read = ~sweep_kind_empty & ~done[beam] & gate_valid[beam];
  assign sweep_skip       = ~sweep_kind_empty & done[beam];
  assign scan_push        = (state == SWEEP_SCAN) & ~sweep_skip & ~sweep_needs_read & ~queue_full;
  assign final_push       = (state == SWEEP_PUSH) & ~queue_full;
  assign sweep_advance    = ((state == SWEEP_SCAN) & sweep_skip) | scan_push | final_push;
  assign sweep_finish     = sweep_advance & (beam == 6'd63);

  // --------------------------------------------------------------------------
  // State machine
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      sweep_kind_empty <= 1'b0;
      sweep_done       <= 1'b0;
      gate_valid       <= '0;
      done             <= '0;
      push_valid       <= 1'b0;
      push_owed        <= 1'b0;
    end else begin
      sweep_done <= 1'b0;
      push_valid <= 1'b0;

      case (state)
        IDLE: begin
          if (sweep_start) begin
            state            <= SWEEP_SCAN;
            sweep_kind_empty <= sweep_empty;
          end else if (pair_valid) begin
            state <= AMPLITUDE;
          end
        end

        // The stored word counts only while the gate-valid flop is set
        AMPLITUDE: begin
          if (!in_window || done[beam]) begin
            state <= IDLE;
          end else if (gate_valid[beam]) begin
            state <= READ;
          end else begin
            state <= DECIDE;
          end
        end

        READ: begin
          if (read_grant) begin
            state <= DATA;
          end
        end

        DATA: begin
          state <= DECIDE;
        end

        // A closing gate with the queue full keeps its entry until there
        // is space, and no new pair is taken meanwhile
        DECIDE: begin
          if (close_detected || close_truncated || close_empty) begin
            push_valid <= ~queue_full;
            push_owed  <= queue_full;
            done[beam] <= 1'b1;
          end
          if (word_open || opens) begin
            gate_valid[beam] <= 1'b1;
            state            <= WRITE;
          end else if ((close_detected || close_truncated || close_empty) && queue_full) begin
            state <= PUSH_WAIT;
          end else begin
            state <= IDLE;
          end
        end

        WRITE: begin
          if (write_grant) begin
            state <= push_owed ? PUSH_WAIT : IDLE;
          end
        end

        PUSH_WAIT: begin
          if (!queue_full) begin
            push_valid <= 1'b1;
            push_owed  <= 1'b0;
            state      <= IDLE;
          end
        end

        SWEEP_SCAN: begin
          if (sweep_needs_read) begin
            state <= SWEEP_READ;
          end else if (sweep_finish) begin
            state <= IDLE;
          end
          if (scan_push) begin
            push_valid <= 1'b1;
          end
        end

        SWEEP_READ: begin
          if (read_grant) begin
            state <= SWEEP_DATA;
          end
        end

        SWEEP_DATA: begin
          state <= SWEEP_PUSH;
        end

        SWEEP_PUSH: begin
          if (final_push) begin
            push_valid <= 1'b1;
            state      <= sweep_finish ? IDLE : SWEEP_SCAN;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // Every beam passes into the new ping at the end of a closing sweep
      if (sweep_finish && !sweep_kind_empty) begin
        gate_valid <= '0;
        done       <= '0;
      end
      if (sweep_finish) begin
        sweep_done <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beam, tag and sweep position
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam <= '0;
    end else if (state == IDLE) begin
      beam <= sweep_start ? 6'd0 : pair_beam;
    end else if (sweep_advance) begin
      beam <= beam + 6'd1;
    end
  end

  logic tag_clk;

  sap_clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (state == IDLE),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    ping  <= sweep_start ? sweep_ping : pair_ping;
    sidx  <= pair_sidx;
    slot  <= pair_slot;
    sum_i <= 17'($signed(pair_data[15:0])) + 17'($signed(pair_data[47:32]));
    sum_q <= 17'($signed(pair_data[31:16])) + 17'($signed(pair_data[63:48]));
  end

  // --------------------------------------------------------------------------
  // Amplitude
  // --------------------------------------------------------------------------

  logic [16:0] abs_i;
  logic [16:0] abs_q;

  assign abs_i = sum_i[16] ? -sum_i : sum_i;
  assign abs_q = sum_q[16] ? -sum_q : sum_q;

  logic amplitude_clk;

  sap_clock_gate u_amplitude_gate (
    .clk       (clk),
    .enable    (state == AMPLITUDE),
    .scan_en   (scan_en),
    .gated_clk (amplitude_clk)
  );

  always_ff @(posedge amplitude_clk) begin
    amplitude    <= {1'b0, abs_i} + {1'b0, abs_q};
    blank_passed <= sidx >= det_blank;
    window_end   <= sidx == window - 8'd1;
  end

  // --------------------------------------------------------------------------
  // Detector word
  // --------------------------------------------------------------------------

  logic word_clk;

  sap_clock_gate u_word_gate (
    .clk       (clk),
    .enable    ((state == AMPLITUDE) | (state == DATA) | (state == SWEEP_DATA)),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= (state == AMPLITUDE) ? '0 : table_rdata[18:0];
  end

  assign read_request      = (state == READ) | (state == SWEEP_READ);
  assign read_low_priority = (state == SWEEP_READ);
  assign read_beam         = beam;
  assign write_request     = (state == WRITE);
  assign write_beam        = beam;
  assign table_lock        = (state == DATA) | (state == DECIDE) | (state == WRITE);

  // Write data and queue entry share the fields registered at the decision.
  // A push leaves in the next cycle, before the beam and ping registers
  // move on; a sweep has already stepped its beam by then.
  logic        held_open;
  logic [17:0] held_fields;
  logic        push_detected;
  logic        push_truncated;
  logic        push_from_sweep;
  logic [5:0]  push_beam;

  logic held_clk;

  sap_clock_gate u_held_gate (
    .clk       (clk),
    .enable    ((state == DECIDE) | (state == SWEEP_SCAN) | (state == SWEEP_PUSH)),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (state == DECIDE) begin
      held_open       <= open_after;
      held_fields     <= {slot0_after, len_after, t0_after};
      push_detected   <= ~close_empty;
      push_truncated  <= close_truncated & ~close_empty;
      push_from_sweep <= 1'b0;
    end else if (state == SWEEP_SCAN) begin
      push_detected   <= 1'b0;
      push_truncated  <= 1'b0;
      push_from_sweep <= 1'b1;
    end else if (state == SWEEP_PUSH) begin
      held_fields     <= {word_slot0, word_len, word_t0};
      push_detected   <= word_open;
      push_truncated  <= word_open;
      push_from_sweep <= 1'b1;
    end
  end

  assign write_data = {held_open, held_fields};
  assign push_beam  = push_from_sweep ? beam - 6'd1 : beam;
  assign push_entry = push_detected
                    ? entry(1'b1, push_truncated, push_beam, ping, held_fields[17:13], held_fields[7:0], held_fields[12:8])
                    : entry(1'b0, 1'b0, push_beam, ping, 5'd0, 8'd0, 5'd0);

endmodule
