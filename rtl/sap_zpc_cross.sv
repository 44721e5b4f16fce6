// ============================================================================
// sap_zpc_cross.sv : cross product and normalization of a beam pair
// ============================================================================

module sap_zpc_cross (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_last,
  input  logic [98:0]        in_data,
  output logic               out_valid,
  output logic               out_last,
  output logic signed [15:0] out_x,
  output logic signed [15:0] out_y
);

  // --------------------------------------------------------------------------
  // Cross-product register
  // --------------------------------------------------------------------------

  // The conjugate product a * conj(b) takes three real products,
  //   k1 = b_i * (a_i + a_q), k2 = a_i * (b_i + b_q), k3 = a_q * (b_i - b_q),
  // with re = k1 - k3 and im = k1 - k2. The sums come with the word.
  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [15:0] b_i;
  logic signed [16:0] a_sum;
  logic signed [16:0] b_sum;
  logic signed [16:0] b_difference;

  assign a_i          = in_data[15:0];
  assign a_q          = in_data[31:16];
  assign b_i          = in_data[47:32];
  assign a_sum        = in_data[64:48];
  assign b_sum        = in_data[81:65];
  assign b_difference = in_data[98:82];

  logic signed [32:0] product_k1;
  logic signed [32:0] product_k2;
  logic signed [32:0] product_k3;
  logic               product_valid;
  logic               product_last;

  always_ff @(posedge clk) begin
    product_k1 <= b_i * a_sum;
    product_k2 <= a_i * b_sum;
    product_k3 <= a_q * b_difference;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_last  <= 1'b0;
    end else begin
      product_valid <= in_valid;
      product_last  <= in_last;
    end
  end

  // --------------------------------------------------------------------------
  // Cross product sums
  // --------------------------------------------------------------------------

  logic signed [32:0] cross_re;
  logic signed [32:0] cross_im;

  assign cross_re = product_k1 - product_k3;
  assign cross_im = product_k1 - product_k2;

  // --------------------------------------------------------------------------
  // Normalization
  // --------------------------------------------------------------------------

  // Only the top 17 magnitude bits matter, since the shift is capped at 17
  logic [16:0] sign_change;
  logic [4:0]  shift;

  assign sign_change = (cross_re[31:15] ^ {17{cross_re[32]}})
                     | (cross_im[31:15] ^ {17{cross_im[32]}});

  always_comb begin
    shift = 5'd17;
    for (int b = 0; b < 17; b++) begin
      if (sign_change[b]) begin
        shift = 5'(16 - b);
      end
    end
  end

  always_ff @(posedge clk) begin
    out_x <= 16'((cross_re <<< shift) >>> 17);
    out_y <= 16'((cross_im <<< shift) >>> 17);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      out_valid <= product_valid;
      out_last  <= product_last;
    end
  end

endmodule
