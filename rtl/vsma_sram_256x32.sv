// 256 x 32 scale macro
module vsma_sram_256x32 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic gated_clk;

  // Clock the macro only in the cycles that it is enabled. Its clock pin
  // draws most of its power on every edge, enabled or not.
  vsma_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  fakeram7_256x32 u_macro (
    .clk(gated_clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
