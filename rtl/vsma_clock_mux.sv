// Clock mux for the test clock
module vsma_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic func_select;

  // Build the mux from kit cells, so that synthesis keeps one AND-OR stage
  // with a clean select and no path from the test clock in functional mode
  INVx1_ASAP7_75t_L u_select (
    .A(test_mode),
    .Y(func_select)
  );

  AO22x1_ASAP7_75t_L u_mux (
    .A1(test_clk),
    .A2(test_mode),
    .B1(func_clk),
    .B2(func_select),
    .Y(clk_out)
  );

endmodule
