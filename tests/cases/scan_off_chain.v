// Tile netlist with a spare cluster and one plain flop left off the chains
module vsma_tile (core_clk,
    in_valid,
    out_valid,
    scan_en,
    scan_in,
    scan_out);
 input core_clk;
 input in_valid;
 output out_valid;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire chain_0_1;
 wire chain_0_2;
 wire chain_1_1;
 wire chain_1_2;
 wire stray_state;
 wire spare_0_low;

 SDFHx1_ASAP7_75t_L first_0 (.CLK(core_clk),
    .QN(chain_0_1),
    .D(in_valid),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L second_0 (.CLK(core_clk),
    .QN(chain_0_2),
    .D(chain_0_1),
    .SE(scan_en),
    .SI(chain_0_1));
 BUFx2_ASAP7_75t_L out_0 (.A(chain_0_2),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L first_1 (.CLK(core_clk),
    .QN(chain_1_1),
    .D(stray_state),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L second_1 (.CLK(core_clk),
    .QN(chain_1_2),
    .D(chain_1_1),
    .SE(scan_en),
    .SI(chain_1_1));
 BUFx2_ASAP7_75t_L out_1 (.A(chain_1_2),
    .Y(scan_out[1]));
 DFFHQNx1_ASAP7_75t_L stray_flop (.CLK(core_clk),
    .QN(stray_state),
    .D(chain_0_2));
 AND2x2_ASAP7_75t_L valid_and (.A(chain_0_2),
    .B(chain_1_2),
    .Y(out_valid));
 INVx2_ASAP7_75t_L spare_0_inv_0 (.A(spare_0_low),
    .Y());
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
 DFFHQNx1_ASAP7_75t_L spare_0_dff (.CLK(core_clk),
    .D(spare_0_low),
    .QN());
 TIELOx1_ASAP7_75t_L spare_0_tie_lo (.L(spare_0_low));
 TIEHIx1_ASAP7_75t_L spare_0_tie_hi ();
endmodule
