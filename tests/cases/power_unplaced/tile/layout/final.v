// Tile with a flop that no unit names
module vsma_tile (core_clk,
    in_valid,
    out_valid);
 input core_clk;
 input in_valid;
 output out_valid;

 wire valid_n;

 INVx1_ASAP7_75t_L inverter_0 (.A(in_valid),
    .Y(valid_n));
 SDFHx1_ASAP7_75t_L \spare_flag$_DFF_P_  (.CLK(core_clk),
    .D(valid_n),
    .SE(1'b0),
    .SI(1'b0),
    .QN(out_valid));
endmodule
