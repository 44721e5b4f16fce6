// ============================================================================
// sap_beam_sequencer.sv : snapshot read order, ping sweeps, beam output
// ============================================================================

module sap_beam_sequencer #(
  parameter int LANES = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [1:0]              half_full,
  input  logic [1:0][3:0]         half_ping,
  input  logic [1:0][7:0]         half_sidx,
  input  logic [1:0][7:0]         half_empty_pings,
  output logic                    release_valid,
  output logic                    release_half,
  output logic                    read_valid,
  output logic                    read_half,
  output logic [4:0]              read_element,
  input  logic                    write_next,
  input  logic                    shade_read,

  output logic                    issue,
  output logic [4:0]              element,

  output logic [5:0]              fetch_beam,
  input  logic                    step_ready,

  output logic                    accumulate_valid,
  output logic                    accumulate_first,
  output logic                    result_load,
  input  logic [LANES-1:0][63:0]  result_data,

  output logic                    pair_valid,
  input  logic                    pair_ready,
  output logic [5:0]              pair_beam,
  output logic [63:0]             pair_data,
  output logic [3:0]              pair_ping,
  output logic [7:0]              pair_sidx,
  output logic [4:0]              pair_slot,

  output logic                    sweep_start,
  output logic                    sweep_empty,
  output logic [3:0]              sweep_ping,
  input  logic                    sweep_done,
  input  logic                    detector_idle,

  output logic [15:0]             stalls,
  output logic [15:0]             snapshots,
  output logic [7:0]              last_sidx
);

  localparam logic [5:0] BEAM_STEP = 6'(LANES);
  localparam logic [5:0] LAST_BEAM = 6'(64 - LANES);

  typedef enum logic [1:0] {
    WAIT,
    SWEEP,
    RUN
  } state_t;

  state_t      state;
  logic        half;
  logic [5:0]  beam;
  logic        last_issue;
  logic        drained;
  logic        ping_open;
  logic [3:0]  current_ping;
  logic        sweep_busy;
  logic        close_pending;
  logic [7:0]  empty_left;
  logic [15:0] stall_count;

  logic [5:0]  token_valid;
  logic [3:0]  token_first;
  logic [5:0]  token_last;
  logic        pending;

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------

  // The read is chosen a cycle ahead of the RAM access, from the delay-line
  // stage that becomes next cycle's write, so that the weight pipeline starts
  // a cycle before the data. A beam starts only with its steps fetched, and a
  // configuration read of SHADE borrows the shading multiplexer for a cycle.
  // A beam's last read waits while the beam before is still offered, since
  // its result would replace the lanes' held one.
  assign issue      = (state == RUN) & ~write_next & ~shade_read
                    & ((element != 5'd0) | step_ready)
                    & ((element != 5'd31) | ~pending);
  assign last_issue = issue & (element == 5'd31) & (beam == LAST_BEAM);
  assign fetch_beam = (element == 5'd0) ? beam : beam + BEAM_STEP;

  assign release_valid = last_issue;
  assign release_half  = half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    read_half    <= half;
    read_element <= element;
  end

  assign drained = ~|token_valid & ~pending & detector_idle & ~sweep_busy;

  // --------------------------------------------------------------------------
  // Snapshot and sweep control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= WAIT;
      half          <= 1'b0;
      beam          <= '0;
      element       <= '0;
      ping_open     <= 1'b0;
      current_ping  <= '0;
      sweep_busy    <= 1'b0;
      sweep_start   <= 1'b0;
      sweep_empty   <= 1'b0;
      sweep_ping    <= '0;
      close_pending <= 1'b0;
      empty_left    <= '0;
      stall_count   <= '0;
      stalls        <= '0;
    end else begin
      sweep_start <= 1'b0;
      if (sweep_done) begin
        sweep_busy <= 1'b0;
      end

      case (state)
        WAIT: begin
          if (half_full[half]) begin
            if (half_sidx[half] != 8'd0) begin
              state <= RUN;
            end else if (drained) begin
              state         <= SWEEP;
              close_pending <= ping_open;
              empty_left    <= half_empty_pings[half];
            end
          end
        end

        // The old ping closes first, then each ping that ended empty
        SWEEP: begin
          if (!sweep_busy) begin
            if (close_pending) begin
              sweep_start   <= 1'b1;
              sweep_busy    <= 1'b1;
              sweep_empty   <= 1'b0;
              sweep_ping    <= current_ping;
              close_pending <= 1'b0;
            end else if (empty_left != 8'd0) begin
              sweep_start <= 1'b1;
              sweep_busy  <= 1'b1;
              sweep_empty <= 1'b1;
              sweep_ping  <= half_ping[half] - empty_left[3:0];
              empty_left  <= empty_left - 8'd1;
            end else begin
              state        <= RUN;
              ping_open    <= 1'b1;
              current_ping <= half_ping[half];
            end
          end
        end

        RUN: begin
          if (write_next) begin
            stall_count <= stall_count + 16'd1;
          end
          if (issue) begin
            element <= element + 5'd1;
            if (element == 5'd31) begin
              beam <= beam + BEAM_STEP;
            end
          end
          if (last_issue) begin
            state       <= WAIT;
            half        <= ~half;
            stalls      <= stall_count;
            stall_count <= '0;
          end
        end

        default: begin
          state <= WAIT;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Token pipeline
  // --------------------------------------------------------------------------

  // Tokens follow each read through the weight and lane stages, so a
  // stalled read leaves a bubble instead of freezing the pipeline.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= '0;
    end else begin
      token_valid <= {token_valid[4:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    token_first <= {token_first[2:0], element == 5'd0};
    token_last  <= {token_last[4:0], element == 5'd31};
  end

  logic pair_load;

  // The lanes hold a beam a cycle before the pair is offered
  assign accumulate_valid = token_valid[3];
  assign accumulate_first = token_first[3];
  assign result_load      = token_valid[4] & token_last[4];
  assign pair_load        = token_valid[5] & token_last[5];

  // --------------------------------------------------------------------------
  // Beam pair output
  // --------------------------------------------------------------------------

  logic [5:0] out_beam;
  logic       out_half;
  logic [3:0] out_ping;
  logic [7:0] out_sidx;
  logic       out_lane;
  logic       pair_accept;
  logic       pair_last_lane;

  assign pair_accept    = pair_valid & pair_ready;
  assign pair_last_lane = (LANES == 1) | out_lane;

  // The tag is taken while the half is still held by the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending   <= 1'b0;
      out_lane  <= 1'b0;
      out_beam  <= '0;
      out_half  <= 1'b0;
      out_ping  <= '0;
      out_sidx  <= '0;
      snapshots <= '0;
      last_sidx <= '0;
    end else begin
      if (pair_load) begin
        pending  <= 1'b1;
        out_lane <= 1'b0;
        if (out_beam == 6'd0) begin
          out_ping <= half_ping[out_half];
          out_sidx <= half_sidx[out_half];
        end
      end else if (pair_accept) begin
        if (pair_last_lane) begin
          pending  <= 1'b0;
          out_beam <= out_beam + BEAM_STEP;
          if (out_beam == LAST_BEAM) begin
            out_half  <= ~out_half;
            snapshots <= snapshots + 16'd1;
            last_sidx <= out_sidx;
          end
        end else begin
          out_lane <= 1'b1;
        end
      end
    end
  end

  assign pair_valid = pending;
  assign pair_beam  = out_beam + 6'(out_lane);

  if (LANES == 1) begin : g_one_lane
    assign pair_data = result_data[0];
  end else begin : g_two_lanes
    assign pair_data = result_data[out_lane];
  end
  assign pair_ping  = out_ping;
  assign pair_sidx  = out_sidx;
  assign pair_slot  = snapshots[4:0];

endmodule
