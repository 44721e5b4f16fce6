module area_tiny(clk, rst_n, a, b, y);
  input clk;
  input rst_n;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire q;
  sg13g2_nand2_1 _1_ (.A(a), .B(b), .Y(n1));
  sg13g2_buf_2 _2_ (.A(n1), .X(n2));
  sg13g2_dfrbpq_1 \u_reg.q_reg  (.CLK(clk), .RESET_B(rst_n), .D(n2), .Q(q));
  sg13g2_inv_1 _3_ (.A(q), .Y(y));
endmodule
