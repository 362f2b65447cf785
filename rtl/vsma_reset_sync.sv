// Reset synchronizer
module vsma_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_sync_n
);

  logic stage_1;
  logic stage_2;

  // sample the pin, then retime it
  always_ff @(posedge clk) begin
    stage_1 <= rst_pin_n;
    stage_2 <= stage_1;
  end

  assign rst_sync_n = stage_2;

endmodule
