// Macro around the tile
module vsma (core_clk,
    in_valid,
    out_valid);
 input core_clk;
 input in_valid;
 output out_valid;

 vsma_tile u_tile_0 (.core_clk(core_clk),
    .in_valid(in_valid),
    .out_valid(out_valid));
endmodule
