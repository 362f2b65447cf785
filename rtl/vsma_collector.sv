// Result collector
module vsma_collector
  import vsma_pkg::*;
(
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               reserve,
  input  logic               tile_valid,
  input  logic [8*TILES-1:0] tile_data,
  output logic               res_valid,
  output logic               res_last,
  output logic [8*TILES-1:0] res_data,
  input  logic               res_ready,
  output logic               credit_ok,
  output logic               pending
);

  // A pass reserves its LANES beats in the cycle its last entry issues (cycle 0). The entry is at
  // the tile inputs in cycle 4 and its first result leaves the tile TILE_LATENCY cycles later. It
  // then takes one cycle each in the input register, the buffer and the output register, and the
  // credit of a beat taken by a ready sink can be used in the following cycle, so the first credit
  // returns after R = 8 + TILE_LATENCY cycles. Passes of LANES cycles keep R - 1 beats in flight
  // when each reservation is made, so the depth must be at least R + LANES - 1.
  localparam int TILE_LATENCY = 8;
  localparam int RESULT_DEPTH = 8 + TILE_LATENCY + LANES - 1;
  localparam int COUNT_BITS = 5;
  localparam int BEAT_BITS = 8 * TILES;

  logic [2:0]                   channel;
  logic                         beat_valid;
  logic                         beat_last;
  logic [BEAT_BITS-1:0]         beat_data;
  logic                         clk_beat;

  logic [BEAT_BITS:0]           words [RESULT_DEPTH];
  logic [RESULT_DEPTH-1:0]      write_select;
  logic [RESULT_DEPTH-1:0]      read_select;
  logic [COUNT_BITS-1:0]        count;
  logic [COUNT_BITS-1:0]        count_written;
  logic [COUNT_BITS-1:0]        count_taken;
  logic [BEAT_BITS:0]           head_word;
  logic                         output_load;
  logic                         clk_output;

  logic                         transfer;
  logic [COUNT_BITS-1:0]        credits;
  logic [COUNT_BITS-1:0]        credits_next;
  logic                         credit_ok_next;

  // Register one byte from each tile
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      channel <= 3'd0;
    end else begin
      beat_valid <= tile_valid;
      if (tile_valid) begin
        channel <= (channel == 3'(LANES - 1)) ? 3'd0 : channel + 3'd1;
      end
    end
  end

  vsma_clock_gate u_gate_beat (
    .clk         (core_clk),
    .enable      (tile_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_beat)
  );

  always_ff @(posedge clk_beat) begin
    beat_data <= tile_data;
    beat_last <= channel == 3'(LANES - 1);
  end

  // Store the beats
  for (genvar i = 0; i < RESULT_DEPTH; i++) begin : g_word
    logic               clk_word;
    logic [BEAT_BITS:0] word;

    vsma_clock_gate u_gate_word (
      .clk         (core_clk),
      .enable      (beat_valid & write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (clk_word)
    );

    always_ff @(posedge clk_word) begin
      word <= {beat_last, beat_data};
    end

    assign words[i] = word;
  end

  // Select the head word
  always_comb begin
    head_word = '0;
    for (int i = 0; i < RESULT_DEPTH; i++) begin
      head_word = head_word | ({(BEAT_BITS + 1){read_select[i]}} & words[i]);
    end
  end

  assign output_load = (count != '0) & (!res_valid | res_ready);

  // Let the late output_load choose the count last
  assign count_written = count + COUNT_BITS'(beat_valid);
  assign count_taken = count_written - 1'b1;

  // Advance the one-hot pointers and the fill count
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_select <= RESULT_DEPTH'(1);
      read_select <= RESULT_DEPTH'(1);
      count <= '0;
    end else begin
      if (beat_valid) begin
        write_select <= {write_select[RESULT_DEPTH-2:0], write_select[RESULT_DEPTH-1]};
      end
      if (output_load) begin
        read_select <= {read_select[RESULT_DEPTH-2:0], read_select[RESULT_DEPTH-1]};
      end
      count <= output_load ? count_taken : count_written;
    end
  end

  // Hold the beat until the sink takes it
  vsma_clock_gate u_gate_output (
    .clk         (core_clk),
    .enable      (output_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_output)
  );

  always_ff @(posedge clk_output) begin
    res_data <= head_word[BEAT_BITS-1:0];
    res_last <= rst_n & head_word[BEAT_BITS];
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (output_load) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  // Reserve credits a pass at a time and return them a beat at a time. Every sum and compare is
  // made from the register, so the late reserve and transfer only choose among them.
  assign transfer = res_valid & res_ready;
  assign pending = credits != COUNT_BITS'(RESULT_DEPTH);

  always_comb begin
    case ({reserve, transfer})
      2'b00: begin
        credits_next = credits;
        credit_ok_next = credits >= COUNT_BITS'(LANES);
      end
      2'b01: begin
        credits_next = credits + 1'b1;
        credit_ok_next = credits >= COUNT_BITS'(LANES - 1);
      end
      2'b10: begin
        credits_next = credits - COUNT_BITS'(LANES);
        credit_ok_next = credits >= COUNT_BITS'(2 * LANES);
      end
      default: begin
        credits_next = credits - COUNT_BITS'(LANES - 1);
        credit_ok_next = credits >= COUNT_BITS'(2 * LANES - 1);
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credits <= COUNT_BITS'(RESULT_DEPTH);
      credit_ok <= 1'b1;
    end else begin
      credits <= credits_next;
      credit_ok <= credit_ok_next;
    end
  end

endmodule
