// Small tile netlist whose chain loads a spare flop
module vsma_tile (core_clk,
    in_first,
    in_last,
    in_valid,
    out_valid,
    rst_n,
    scan_en,
    in_act,
    in_act_scale,
    in_chs,
    in_wgt,
    in_wgt_scale,
    out_data,
    scan_in,
    scan_out);
 input core_clk;
 input in_first;
 input in_last;
 input in_valid;
 output out_valid;
 input rst_n;
 input scan_en;
 input [63:0] in_act;
 input [3:0] in_act_scale;
 input [95:0] in_chs;
 input [383:0] in_wgt;
 input [23:0] in_wgt_scale;
 output [7:0] out_data;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a0_q;
 wire a1_q;
 wire a2_q;
 wire a3_q;
 wire b0_q;
 wire b1_q;
 wire b2_q;
 wire b3_q;
 wire a0_d;
 wire a0_state;
 wire a1_d;
 wire a2_d;
 wire a3_d;
 wire b0_d;
 wire b1_d;
 wire b2_d;
 wire b3_d;
 wire gated_clk;
 wire spare_0_low;
 wire spare_0_state;

 AND2x2_ASAP7_75t_L a0_and (.A(in_act[0]),
    .B(in_act[1]),
    .Y(a0_d));
 SDFHx1_ASAP7_75t_L a0 (.CLK(core_clk),
    .QN(a0_q),
    .D(a0_d),
    .SE(scan_en),
    .SI(scan_in[0]));
 INVx1_ASAP7_75t_L a0_inv (.A(a0_q),
    .Y(a0_state));
 AND2x2_ASAP7_75t_L a1_and (.A(a0_state),
    .B(in_act[2]),
    .Y(a1_d));
 SDFHx1_ASAP7_75t_L a1 (.CLK(core_clk),
    .QN(a1_q),
    .D(a1_d),
    .SE(scan_en),
    .SI(a0_q));
 XOR2x2_ASAP7_75t_L a2_xor (.A(a1_q),
    .B(in_wgt[0]),
    .Y(a2_d));
 SDFHx1_ASAP7_75t_L a2 (.CLK(core_clk),
    .QN(a2_q),
    .D(a2_d),
    .SE(scan_en),
    .SI(a1_q));
 ICGx1_ASAP7_75t_L a3_gate (.CLK(core_clk),
    .ENA(in_valid),
    .SE(scan_en),
    .GCLK(gated_clk));
 AND2x2_ASAP7_75t_L a3_and (.A(a2_q),
    .B(b0_q),
    .Y(a3_d));
 SDFHx1_ASAP7_75t_L a3 (.CLK(gated_clk),
    .QN(a3_q),
    .D(a3_d),
    .SE(scan_en),
    .SI(a2_q));
 BUFx2_ASAP7_75t_L out_0 (.A(a3_q),
    .Y(scan_out[0]));
 AND2x2_ASAP7_75t_L b0_and (.A(in_act[3]),
    .B(rst_n),
    .Y(b0_d));
 SDFHx1_ASAP7_75t_L b0 (.CLK(core_clk),
    .QN(b0_q),
    .D(b0_d),
    .SE(scan_en),
    .SI(scan_in[1]));
 AND2x2_ASAP7_75t_L b1_and (.A(b0_q),
    .B(a3_q),
    .Y(b1_d));
 SDFHx1_ASAP7_75t_L b1 (.CLK(core_clk),
    .QN(b1_q),
    .D(b1_d),
    .SE(scan_en),
    .SI(b0_q));
 AND2x2_ASAP7_75t_L b2_and (.A(in_wgt[1]),
    .B(in_wgt[2]),
    .Y(b2_d));
 SDFHx1_ASAP7_75t_L b2 (.CLK(core_clk),
    .QN(b2_q),
    .D(b2_d),
    .SE(scan_en),
    .SI(b1_q));
 XOR2x2_ASAP7_75t_L b3_xor (.A(b2_q),
    .B(in_first),
    .Y(b3_d));
 SDFHx1_ASAP7_75t_L b3 (.CLK(core_clk),
    .QN(b3_q),
    .D(b3_d),
    .SE(scan_en),
    .SI(b2_q));
 SDFHx1_ASAP7_75t_L spare_0_dff (.CLK(core_clk),
    .QN(spare_0_state),
    .D(spare_0_low),
    .SE(scan_en),
    .SI(b3_q));
 BUFx2_ASAP7_75t_L out_1 (.A(spare_0_state),
    .Y(scan_out[1]));
 AND2x2_ASAP7_75t_L valid_and (.A(a3_q),
    .B(b3_q),
    .Y(out_valid));
 TIELOx1_ASAP7_75t_L tie_data_0 (.L(out_data[0]));
 TIELOx1_ASAP7_75t_L tie_data_1 (.L(out_data[1]));
 TIELOx1_ASAP7_75t_L tie_data_2 (.L(out_data[2]));
 TIELOx1_ASAP7_75t_L tie_data_3 (.L(out_data[3]));
 TIELOx1_ASAP7_75t_L tie_data_4 (.L(out_data[4]));
 TIELOx1_ASAP7_75t_L tie_data_5 (.L(out_data[5]));
 TIELOx1_ASAP7_75t_L tie_data_6 (.L(out_data[6]));
 TIELOx1_ASAP7_75t_L tie_data_7 (.L(out_data[7]));
 INVx2_ASAP7_75t_L spare_0_inv_0 (.A(spare_0_low));
 INVx2_ASAP7_75t_L spare_0_inv_1 (.A(spare_0_low));
 BUFx2_ASAP7_75t_L spare_0_buf_0 (.A(spare_0_low));
 BUFx2_ASAP7_75t_L spare_0_buf_1 (.A(spare_0_low));
 NAND2x1_ASAP7_75t_L spare_0_nand2 (.A(spare_0_low),
    .B(spare_0_low));
 NOR2x1_ASAP7_75t_L spare_0_nor2 (.A(spare_0_low),
    .B(spare_0_low));
 AO21x1_ASAP7_75t_L spare_0_ao21 (.A1(spare_0_low),
    .A2(spare_0_low),
    .B(spare_0_low));
 OA21x2_ASAP7_75t_L spare_0_oa21 (.A1(spare_0_low),
    .A2(spare_0_low),
    .B(spare_0_low));
 XOR2x2_ASAP7_75t_L spare_0_xor2 (.A(spare_0_low),
    .B(spare_0_low));
 TIELOx1_ASAP7_75t_L spare_0_tie_lo (.L(spare_0_low));
 TIEHIx1_ASAP7_75t_L spare_0_tie_hi ();
endmodule
