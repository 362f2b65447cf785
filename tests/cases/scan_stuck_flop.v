// Tile netlist with one flop whose scan enable is tied low
module vsma_tile (core_clk,
    scan_en,
    scan_in,
    scan_out);
 input core_clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire chain_0_1;
 wire chain_0_2;
 wire chain_0_3;
 wire chain_1_1;
 wire chain_1_2;
 wire chain_1_3;
 wire tied_low;

 SDFHx1_ASAP7_75t_L first_0 (.CLK(core_clk),
    .QN(chain_0_1),
    .D(chain_0_3),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L second_0 (.CLK(core_clk),
    .QN(chain_0_2),
    .D(chain_0_1),
    .SE(scan_en),
    .SI(chain_0_1));
 SDFHx1_ASAP7_75t_L third_0 (.CLK(core_clk),
    .QN(chain_0_3),
    .D(chain_0_2),
    .SE(scan_en),
    .SI(chain_0_2));
 BUFx2_ASAP7_75t_L out_0 (.A(chain_0_3),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L first_1 (.CLK(core_clk),
    .QN(chain_1_1),
    .D(chain_1_3),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L second_1 (.CLK(core_clk),
    .QN(chain_1_2),
    .D(chain_1_3),
    .SE(tied_low),
    .SI(chain_1_1));
 SDFHx1_ASAP7_75t_L third_1 (.CLK(core_clk),
    .QN(chain_1_3),
    .D(chain_1_2),
    .SE(scan_en),
    .SI(chain_1_2));
 TIELOx1_ASAP7_75t_L tie (.L(tied_low));
 INVx1_ASAP7_75t_L out_1 (.A(chain_1_3),
    .Y(scan_out[1]));
endmodule
