// Clock mux for the test clock
module vsma_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  // select the test clock while test_mode is high
  assign clk_out = test_mode ? test_clk : func_clk;

endmodule
