// ============================================================================
// scan_chains_broken.v : three chains, the second and third cut
// ============================================================================

module chains_broken (core_clk,
    scan_en,
    scan_in,
    scan_out);
 input core_clk;
 input scan_en;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire clock_leaf;
 wire stage_clock;
 wire reset_off;
 wire tied_low;
 wire \scan_in[0]_scan ;
 wire head_q;
 wire shift_q;
 wire tail_q;
 wire tail_q_n;
 wire tail_q_p;
 wire cut_q;
 wire loose_q;
 wire entry_q;
 wire body_q;
 wire body_d;
 wire last_q;
 wire d_0;
 wire d_1;

 // Clock through one buffer, and a gate that scan enable opens
 sg13g2_buf_4 clock_buffer (.A(core_clk),
    .X(clock_leaf));
 sg13g2_slgcp_1 stage_gate (.GCLK(stage_clock),
    .CLK(clock_leaf),
    .GATE(tied_low),
    .SCE(scan_en));
 sg13g2_tiehi reset_tie (.L_HI(reset_off));
 sg13g2_tielo scan_tie (.L_LO(tied_low));

 // Chain 0: buffer, a scan flop with a segment of one plain flop, a scan
 // flop, two inverters
 sg13g2_buf_2 scan_in_buffer_0 (.A(scan_in[0]),
    .X(\scan_in[0]_scan ));
 sg13g2_sdfrbpq_1 \head$_DFF_P_  (.Q(head_q),
    .CLK(clock_leaf),
    .RESET_B(reset_off),
    .SCD(\scan_in[0]_scan ),
    .D(d_0),
    .SCE(scan_en));
 sg13g2_dfrbpq_1 \shift$_DFF_P_  (.Q(shift_q),
    .CLK(stage_clock),
    .RESET_B(reset_off),
    .D(head_q));
 sg13g2_sdfrbpq_1 \tail$_DFF_P_  (.Q(tail_q),
    .CLK(clock_leaf),
    .RESET_B(reset_off),
    .SCD(shift_q),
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

 // Chain 2: a segment whose second plain flop is fed through a gate
 sg13g2_sdfrbpq_1 \entry$_DFF_P_  (.Q(entry_q),
    .CLK(clock_leaf),
    .RESET_B(reset_off),
    .SCD(scan_in[2]),
    .D(d_1),
    .SCE(scan_en));
 sg13g2_dfrbpq_1 \body$_DFF_P_  (.Q(body_q),
    .CLK(stage_clock),
    .RESET_B(reset_off),
    .D(entry_q));
 sg13g2_xor2_1 body_gate (.A(body_q),
    .B(head_q),
    .X(body_d));
 sg13g2_dfrbpq_1 \last$_DFF_P_  (.Q(last_q),
    .CLK(stage_clock),
    .RESET_B(reset_off),
    .D(body_d));
 sg13g2_buf_2 scan_out_buffer_2 (.A(last_q),
    .X(scan_out[2]));

 sg13g2_xor2_1 data_0 (.A(head_q),
    .B(loose_q),
    .X(d_0));
 sg13g2_inv_1 data_1 (.A(tail_q),
    .Y(d_1));
endmodule
