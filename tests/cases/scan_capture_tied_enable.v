// Tile netlist with one flop whose scan enable is tied high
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

 wire chain_0_1;
 wire chain_0_2;
 wire chain_0_3;
 wire chain_1_1;
 wire chain_1_2;
 wire chain_1_3;
 wire state_1_1;
 wire tied_high;

 SDFHx1_ASAP7_75t_L first_0 (.CLK(core_clk),
    .QN(chain_0_1),
    .D(in_act[0]),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L second_0 (.CLK(core_clk),
    .QN(chain_0_2),
    .D(in_act[1]),
    .SE(scan_en),
    .SI(chain_0_1));
 SDFHx1_ASAP7_75t_L third_0 (.CLK(core_clk),
    .QN(chain_0_3),
    .D(chain_0_1),
    .SE(scan_en),
    .SI(chain_0_2));
 BUFx2_ASAP7_75t_L out_0 (.A(chain_0_3),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L first_1 (.CLK(core_clk),
    .QN(chain_1_1),
    .D(in_wgt[0]),
    .SE(scan_en),
    .SI(scan_in[1]));
 INVx1_ASAP7_75t_L state_1 (.A(chain_1_1),
    .Y(state_1_1));
 SDFHx1_ASAP7_75t_L second_1 (.CLK(core_clk),
    .QN(chain_1_2),
    .D(state_1_1),
    .SE(tied_high),
    .SI(chain_1_1));
 SDFHx1_ASAP7_75t_L third_1 (.CLK(core_clk),
    .QN(chain_1_3),
    .D(chain_1_2),
    .SE(scan_en),
    .SI(chain_1_2));
 TIEHIx1_ASAP7_75t_L tie (.H(tied_high));
 INVx1_ASAP7_75t_L out_1 (.A(chain_1_3),
    .Y(scan_out[1]));
 TIELOx1_ASAP7_75t_L tie_valid (.L(out_valid));
 TIELOx1_ASAP7_75t_L tie_data_0 (.L(out_data[0]));
 TIELOx1_ASAP7_75t_L tie_data_1 (.L(out_data[1]));
 TIELOx1_ASAP7_75t_L tie_data_2 (.L(out_data[2]));
 TIELOx1_ASAP7_75t_L tie_data_3 (.L(out_data[3]));
 TIELOx1_ASAP7_75t_L tie_data_4 (.L(out_data[4]));
 TIELOx1_ASAP7_75t_L tie_data_5 (.L(out_data[5]));
 TIELOx1_ASAP7_75t_L tie_data_6 (.L(out_data[6]));
 TIELOx1_ASAP7_75t_L tie_data_7 (.L(out_data[7]));
endmodule
