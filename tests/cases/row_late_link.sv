// Row link with one register too many
module vsma_row_late_link #(parameter int POSITION = 0) (
  input  logic         core_clk,
  input  logic         in_valid,
  input  logic [3:0]   in_id,
  input  logic [11:0]  in_addr,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic [3:0]   out_id,
  output logic [11:0]  out_addr,
  output logic [255:0] out_data
);

  // the abutment into copy 2 holds a stray stage, as a repeater placed on the pins would
  if (POSITION == 2) begin : g_late
    always_ff @(posedge core_clk) begin
      out_valid <= in_valid;
      out_id <= in_id;
      out_addr <= in_addr;
      out_data <= in_data;
    end
  end else begin : g_direct
    assign out_valid = in_valid;
    assign out_id = in_id;
    assign out_addr = in_addr;
    assign out_data = in_data;
  end

endmodule
