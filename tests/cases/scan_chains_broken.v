// ============================================================================
// scan_chains_broken.v : two chains, the second cut between its flops
// ============================================================================

module chains_broken (core_clk,
    scan_en,
    scan_in,
    scan_out);
 input core_clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clock_leaf;
 wire reset_off;
 wire tied_low;
 wire \scan_in[0]_scan ;
 wire head_q;
 wire tail_q;
 wire tail_q_n;
 wire tail_q_p;
 wire cut_q;
 wire loose_q;
 wire d_0;
 wire d_1;

 // Clock through one buffer
 sg13g2_buf_4 clock_buffer (.A(core_clk),
    .X(clock_leaf));
 sg13g2_tiehi reset_tie (.L_HI(reset_off));
 sg13g2_tielo scan_tie (.L_LO(tied_low));

 // Chain 0: buffer, two flops, two inverters
 sg13g2_buf_2 scan_in_buffer_0 (.A(scan_in[0]),
    .X(\scan_in[0]_scan ));
 sg13g2_sdfrbpq_1 \head$_DFF_P_  (.Q(head_q),
    .CLK(clock_leaf),
    .RESET_B(reset_off),
    .SCD(\scan_in[0]_scan ),
    .D(d_0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \tail$_DFF_P_  (.Q(tail_q),
    .CLK(clock_leaf),
    .RESET_B(reset_off),
    .SCD(head_q),
    .D(d_1),
    .SCE(scan_en));
 sg13g2_inv_1 rebuffer1 (.A(tail_q),
    .Y(tail_q_n));
 sg13g2_inv_1 rebuffer2 (.A(tail_q_n),
    .Y(tail_q_p));
 sg13g2_buf_2 scan_out_buffer_0 (.A(tail_q_p),
    .X(scan_out[0]));

 // Chain 1: the second flop takes a constant in place of the first's output
 sg13g2_sdfrbpq_1 \cut$_DFF_P_  (.Q(cut_q),
    .CLK(clock_leaf),
    .RESET_B(reset_off),
    .SCD(scan_in[1]),
    .D(d_0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \loose$_DFF_P_  (.Q(loose_q),
    .CLK(clock_leaf),
    .RESET_B(reset_off),
    .SCD(tied_low),
    .D(cut_q),
    .SCE(scan_en));
 sg13g2_buf_2 scan_out_buffer_1 (.A(loose_q),
    .X(scan_out[1]));
 sg13g2_xor2_1 data_0 (.A(head_q),
    .B(loose_q),
    .X(d_0));
 sg13g2_inv_1 data_1 (.A(tail_q),
    .Y(d_1));
endmodule
