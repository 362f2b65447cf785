// Small tile netlist whose SRAM inputs are seen by no flop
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
 wire [31:0] mem_data;
 wire [7:0] address;
 wire f0_q;
 wire f1_q;
 wire g0_q;
 wire g1_q;
 wire f0_d;
 wire f1_d;
 wire g1_d;
 wire write;
 wire enable;
 wire low;

 AND2x2_ASAP7_75t_L f0_and (.A(in_act[0]),
    .B(in_act[1]),
    .Y(f0_d));
 SDFHx1_ASAP7_75t_L f0 (.CLK(core_clk),
    .QN(f0_q),
    .D(f0_d),
    .SE(scan_en),
    .SI(scan_in[0]));
 XOR2x2_ASAP7_75t_L f1_xor (.A(f0_q),
    .B(in_act[2]),
    .Y(f1_d));
 SDFHx1_ASAP7_75t_L f1 (.CLK(core_clk),
    .QN(f1_q),
    .D(f1_d),
    .SE(scan_en),
    .SI(f0_q));
 BUFx2_ASAP7_75t_L out_0 (.A(f1_q),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L g0 (.CLK(core_clk),
    .QN(g0_q),
    .D(mem_data[0]),
    .SE(scan_en),
    .SI(scan_in[1]));
 AND2x2_ASAP7_75t_L g1_and (.A(g0_q),
    .B(in_act[3]),
    .Y(g1_d));
 SDFHx1_ASAP7_75t_L g1 (.CLK(core_clk),
    .QN(g1_q),
    .D(g1_d),
    .SE(scan_en),
    .SI(g0_q));
 BUFx2_ASAP7_75t_L out_1 (.A(g1_q),
    .Y(scan_out[1]));
 AND2x2_ASAP7_75t_L address_0 (.A(in_wgt[0]),
    .B(in_wgt[1]),
    .Y(address[0]));
 AND2x2_ASAP7_75t_L address_1 (.A(in_wgt[2]),
    .B(in_wgt[3]),
    .Y(address[1]));
 AND2x2_ASAP7_75t_L address_2 (.A(in_wgt[4]),
    .B(in_wgt[5]),
    .Y(address[2]));
 AND2x2_ASAP7_75t_L address_3 (.A(in_wgt[6]),
    .B(in_wgt[7]),
    .Y(address[3]));
 AND2x2_ASAP7_75t_L address_4 (.A(in_wgt[8]),
    .B(in_wgt[9]),
    .Y(address[4]));
 AND2x2_ASAP7_75t_L address_5 (.A(in_wgt[10]),
    .B(in_wgt[11]),
    .Y(address[5]));
 AND2x2_ASAP7_75t_L address_6 (.A(in_wgt[12]),
    .B(in_wgt[13]),
    .Y(address[6]));
 AND2x2_ASAP7_75t_L address_7 (.A(in_wgt[14]),
    .B(in_wgt[15]),
    .Y(address[7]));
 AND2x2_ASAP7_75t_L write_and (.A(in_valid),
    .B(in_first),
    .Y(write));
 BUFx2_ASAP7_75t_L enable_buffer (.A(in_last),
    .Y(enable));
 TIELOx1_ASAP7_75t_L tie_low (.L(low));
 fakeram7_256x32 u_memory (.rd_out(mem_data),
    .addr_in(address),
    .we_in(write),
    .wd_in({low, low, low, low, low, low, low, low,
      low, low, low, low, low, low, low, low,
      low, low, low, low, low, low, low, low,
      low, low, low, low, low, low, low, low}),
    .clk(core_clk),
    .ce_in(enable));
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
