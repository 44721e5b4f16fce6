// ============================================================================
// sap_zpc_cross.sv : cross product and normalization of a beam pair
// ============================================================================

module sap_zpc_cross (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_last,
  input  logic [63:0]        in_data,
  output logic               out_valid,
  output logic               out_last,
  output logic signed [15:0] out_x,
  output logic signed [15:0] out_y
);

  // --------------------------------------------------------------------------
  // Cross-product register
  // --------------------------------------------------------------------------

  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [15:0] b_i;
  logic signed [15:0] b_q;

  assign a_i = in_data[15:0];
  assign a_q = in_data[31:16];
  assign b_i = in_data[47:32];
  assign b_q = in_data[63:48];

  logic signed [31:0] product_ii;
  logic signed [31:0] product_qq;
  logic signed [31:0] product_qi;
  logic signed [31:0] product_iq;
  logic               product_valid;
  logic               product_last;

  always_ff @(posedge clk) begin
    product_ii <= a_i * b_i;
    product_qq <= a_q * b_q;
    product_qi <= a_q * b_i;
    product_iq <= a_i * b_q;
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

  assign cross_re = 33'(product_ii) + 33'(product_qq);
  assign cross_im = 33'(product_qi) - 33'(product_iq);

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
