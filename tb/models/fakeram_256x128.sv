// Simulation model of the 256 x 128 macro
`include "tb/models/sram_faults.svh"

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];
  int sram;

  initial sram = sram_faults::sram_of($sformatf("%m"));

  // read the old word, then write
  always_ff @(posedge clk) begin : access
    int word;
    int victim;
    sram_faults::access_t result;
    if (ce_in) begin
      if (sram_faults::faulty(sram)) begin
        word = sram_faults::word_of(sram, int'(addr_in));
        victim = sram_faults::victim_of(sram);
        result = sram_faults::access(sram, word, mem[word], we_in === 1'b1, wd_in, mem[victim]);
        rd_out <= result.read_data;
        if (we_in) begin
          mem[word] <= result.stored;
        end
        if (result.disturbs) begin
          mem[victim] <= result.victim;
        end
      end else begin
        rd_out <= mem[addr_in];
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
      end
    end
  end

endmodule
