// Tile whose drain counter has no reset
module vsma_tile
  import vsma_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [1:0]                scan_in,
  output logic [1:0]                scan_out,
  input  logic                      in_valid,
  input  logic                      in_first,
  input  logic                      in_last,
  input  logic [WGT_BITS-1:0]       in_wgt,
  input  logic [WGT_SCALE_BITS-1:0] in_wgt_scale,
  input  logic [VECTOR_BITS-1:0]    in_act,
  input  logic [3:0]                in_act_scale,
  input  logic [CHS_BITS-1:0]       in_chs,
  output logic                      out_valid,
  output logic [7:0]                out_data
);

  logic [2:0] drain_count;

  assign scan_out = 2'b00;
  assign out_data = 8'h00;

  // count drain cycles, but with no reset the count starts and stays unknown
  always_ff @(posedge core_clk) begin
    drain_count <= drain_count + 3'd1;
    out_valid <= rst_n && drain_count == 3'd5;
  end

endmodule
