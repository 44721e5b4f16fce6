// ============================================================================
// sap_mac_lane.sv : complex multiply-accumulate of one half-aperture
// ============================================================================

module sap_mac_lane (
  input  logic        clk,
  input  logic        scan_en,

  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  input  logic [15:0] weight_re,
  input  logic [16:0] weight_sum,
  input  logic [16:0] weight_difference,

  input  logic        accumulate_valid,
  input  logic        accumulate_first,
  input  logic        result_load,
  output logic [15:0] beam_i,
  output logic [15:0] beam_q
);

  // --------------------------------------------------------------------------
  // Sample sum
  // --------------------------------------------------------------------------

  logic signed [15:0] sample_i_x2;
  logic signed [15:0] sample_q_x2;
  logic signed [16:0] sample_sum_x2;

  always_ff @(posedge clk) begin
    sample_i_x2   <= sample_i;
    sample_q_x2   <= sample_q;
    sample_sum_x2 <= 17'($signed(sample_i)) + 17'($signed(sample_q));
  end

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------

  // The complex product uses three real products,
  //   k1 = w_re * (x_i + x_q), k2 = x_i * (w_im - w_re), k3 = x_q * (w_re + w_im),
  // with p_re = k1 - k3 and p_im = k1 + k2.
  logic signed [15:0] weight_re_s;
  logic signed [16:0] weight_sum_s;
  logic signed [16:0] weight_difference_s;
  logic signed [32:0] k1;
  logic signed [32:0] k2;
  logic signed [32:0] k3;

  assign weight_re_s         = weight_re;
  assign weight_sum_s        = weight_sum;
  assign weight_difference_s = weight_difference;

  always_ff @(posedge clk) begin
    k1 <= weight_re_s * sample_sum_x2;
    k2 <= sample_i_x2 * weight_difference_s;
    k3 <= sample_q_x2 * weight_sum_s;
  end

  // --------------------------------------------------------------------------
  // Accumulator
  // --------------------------------------------------------------------------

  logic signed [37:0] accumulator_re;
  logic signed [37:0] accumulator_im;
  logic signed [37:0] base_re;
  logic signed [37:0] base_im;

  assign base_re = accumulate_first ? 38'sd0 : accumulator_re;
  assign base_im = accumulate_first ? 38'sd0 : accumulator_im;

  logic accumulate_clk;

  sap_clock_gate u_accumulate_gate (
    .clk       (clk),
    .enable    (accumulate_valid),
    .scan_en   (scan_en),
    .gated_clk (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    accumulator_re <= base_re + 38'(k1) - 38'(k3);
    accumulator_im <= base_im + 38'(k1) + 38'(k2);
  end

  // --------------------------------------------------------------------------
  // Beam output
  // --------------------------------------------------------------------------

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      saturate = 16'h7FFF;
    end else if (value < -18'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  logic result_clk;

  sap_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (result_load),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    beam_i <= saturate(accumulator_re[37:20]);
    beam_q <= saturate(accumulator_im[37:20]);
  end

endmodule
