// ============================================================================
// sap_zpc_cordic.sv : pipelined CORDIC vectoring to a 16-bit phase
// ============================================================================

module sap_zpc_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_last,
  input  logic signed [15:0] in_x,
  input  logic signed [15:0] in_y,
  output logic               out_valid,
  output logic               out_last,
  output logic signed [15:0] out_phase
);

  // --------------------------------------------------------------------------
  // Iteration steps
  // --------------------------------------------------------------------------

  // x stays within 0 to 76312 and y shrinks with each iteration, as an
  // exhaustive run over all 2^32 inputs shows. Each y is therefore kept only
  // as wide as its bound, which gives the same results as 20 bits.
  function automatic logic [16:0] x_step(logic [16:0] x, logic signed [16:0] y, int i);
    logic [16:0] y_shifted;
    y_shifted = 17'(y >>> i);
    return (y >= 0) ? x + y_shifted : x - y_shifted;
  endfunction

  function automatic logic signed [16:0] y_step(logic [16:0] x, logic signed [16:0] y, int i);
    logic signed [16:0] x_shifted;
    x_shifted = signed'(x >> i);
    return (y >= 0) ? y - x_shifted : y + x_shifted;
  endfunction

  // --------------------------------------------------------------------------
  // Stage 0: half-plane fold and iteration 0
  // --------------------------------------------------------------------------

  logic               fold;
  logic [16:0]        x0;
  logic signed [16:0] y0;

  assign fold = in_x[15];
  assign x0   = fold ? -17'(in_x) : 17'(in_x);
  assign y0   = fold ? -17'(in_y) : 17'(in_y);

  logic [16:0]        x1;
  logic signed [16:0] y1;
  logic               fold_s0;
  logic [0:0]         direction_s0;

  always_ff @(posedge clk) begin
    x1           <= x_step(x0, y0, 0);
    y1           <= y_step(x0, y0, 0);
    direction_s0 <= ~y0[16];
    fold_s0      <= fold;
  end

  // --------------------------------------------------------------------------
  // Stage 1: iterations 1 and 2
  // --------------------------------------------------------------------------

  logic [16:0]        x2;
  logic signed [16:0] y2;
  logic [16:0]        x3;
  logic signed [15:0] y3;
  logic               fold_s1;
  logic [2:0]         direction_s1;

  assign x2 = x_step(x1, y1, 1);
  assign y2 = y_step(x1, y1, 1);

  always_ff @(posedge clk) begin
    x3           <= x_step(x2, y2, 2);
    y3           <= 16'(y_step(x2, y2, 2));
    direction_s1 <= {~y2[16], ~y1[16], direction_s0};
    fold_s1      <= fold_s0;
  end

  // --------------------------------------------------------------------------
  // Stage 2: iterations 3 and 4
  // --------------------------------------------------------------------------

  logic [16:0]        x4;
  logic signed [13:0] y4;
  logic [16:0]        x5;
  logic signed [13:0] y5;
  logic               fold_s2;
  logic [4:0]         direction_s2;

  assign x4 = x_step(x3, 17'(y3), 3);
  assign y4 = 14'(y_step(x3, 17'(y3), 3));

  always_ff @(posedge clk) begin
    x5           <= x_step(x4, 17'(y4), 4);
    y5           <= 14'(y_step(x4, 17'(y4), 4));
    direction_s2 <= {~y4[13], ~y3[15], direction_s1};
    fold_s2      <= fold_s1;
  end

  // --------------------------------------------------------------------------
  // Stage 3: iterations 5 and 6
  // --------------------------------------------------------------------------

  logic [16:0]        x6;
  logic signed [12:0] y6;
  logic [16:0]        x7;
  logic signed [11:0] y7;
  logic               fold_s3;
  logic [6:0]         direction_s3;

  assign x6 = x_step(x5, 17'(y5), 5);
  assign y6 = 13'(y_step(x5, 17'(y5), 5));

  always_ff @(posedge clk) begin
    x7           <= x_step(x6, 17'(y6), 6);
    y7           <= 12'(y_step(x6, 17'(y6), 6));
    direction_s3 <= {~y6[12], ~y5[13], direction_s2};
    fold_s3      <= fold_s2;
  end

  // --------------------------------------------------------------------------
  // Stage 4: iterations 7 and 8
  // --------------------------------------------------------------------------

  logic [16:0]        x8;
  logic signed [10:0] y8;
  logic [16:0]        x9;
  logic signed [9:0]  y9;
  logic               fold_s4;
  logic [8:0]         direction_s4;

  assign x8 = x_step(x7, 17'(y7), 7);
  assign y8 = 11'(y_step(x7, 17'(y7), 7));

  always_ff @(posedge clk) begin
    x9           <= x_step(x8, 17'(y8), 8);
    y9           <= 10'(y_step(x8, 17'(y8), 8));
    direction_s4 <= {~y8[10], ~y7[11], direction_s3};
    fold_s4      <= fold_s3;
  end

  // --------------------------------------------------------------------------
  // Stage 5: iterations 9 to 11, directions only
  // --------------------------------------------------------------------------

  logic [16:0]        x10;
  logic signed [8:0]  y10;
  logic signed [7:0]  y11;
  logic               fold_s5;
  logic [11:0]        direction_s5;

  assign x10 = x_step(x9, 17'(y9), 9);
  assign y10 = 9'(y_step(x9, 17'(y9), 9));
  assign y11 = 8'(y_step(x10, 17'(y10), 10));

  always_ff @(posedge clk) begin
    direction_s5 <= {y11 >= 0, ~y10[8], ~y9[9], direction_s4};
    fold_s5      <= fold_s4;
  end

  // --------------------------------------------------------------------------
  // Stage 6: phase from the directions
  // --------------------------------------------------------------------------

  // Each direction adds or subtracts atan[i], so the phase is the sum of
  // 2 * atan[i] over the positive directions, less the sum of the table
  // (18177), plus a half turn when the vector was folded.
  localparam logic [15:0] PHASE_BASE = 16'hB8FF;

  localparam logic [15:0] TWICE_ATAN [12] = '{
    16'd16384, 16'd9672, 16'd5110, 16'd2594, 16'd1302, 16'd652,
    16'd326,   16'd162,  16'd82,   16'd40,   16'd20,   16'd10
  };

  logic [15:0] phase_sum;

  always_comb begin
    phase_sum = {PHASE_BASE[15] ^ fold_s5, PHASE_BASE[14:0]};
    for (int i = 0; i < 12; i++) begin
      if (direction_s5[i]) begin
        phase_sum = phase_sum + TWICE_ATAN[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    out_phase <= phase_sum;
  end

  // --------------------------------------------------------------------------
  // Sample tags
  // --------------------------------------------------------------------------

  logic [6:0] valid_pipe;
  logic [6:0] last_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      last_pipe  <= '0;
    end else begin
      valid_pipe <= {valid_pipe[5:0], in_valid};
      last_pipe  <= {last_pipe[5:0], in_last};
    end
  end

  assign out_valid = valid_pipe[6];
  assign out_last  = last_pipe[6];

endmodule
