// ============================================================================
// handoff_sdc_tiny.v : three flops behind a two-level clock tree
// ============================================================================

module handoff_sdc_tiny (clk,
    rst_n,
    din,
    dout);
 input clk;
 input rst_n;
 input din;
 output dout;

 wire clk_a;
 wire clk_b;
 wire first_q;
 wire first_q_n;
 wire second_q;
 wire third_q;

 sg13g2_buf_4 clock_root (.A(clk),
    .X(clk_a));
 sg13g2_buf_1 clock_leaf (.A(clk_a),
    .X(clk_b));
 sg13g2_dfrbpq_1 first (.CLK(clk_a),
    .D(din),
    .RESET_B(rst_n),
    .Q(first_q));
 sg13g2_inv_1 invert (.A(first_q),
    .Y(first_q_n));
 sg13g2_dfrbpq_1 second (.CLK(clk_b),
    .D(first_q_n),
    .RESET_B(rst_n),
    .Q(second_q));
 sg13g2_dfrbpq_1 third (.CLK(clk_b),
    .D(second_q),
    .RESET_B(rst_n),
    .Q(third_q));
 sg13g2_buf_2 output_driver (.A(third_q),
    .X(dout));
endmodule
