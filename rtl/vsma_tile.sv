// MAC array tile
module vsma_tile
  import vsma_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]                scan_in,
  // verilator lint_on UNUSEDSIGNAL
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

  logic                            clk_input;
  logic                            clk_channel_scales;
  logic                            clk_drain_scales;
  logic                            clk_output;

  logic                            valid_e3;
  logic                            first_e3;
  logic                            last_e3;
  logic [WGT_BITS-1:0]             weights_e3;
  logic [WGT_SCALE_BITS-1:0]       weight_scales_e3;
  logic [VECTOR_BITS-1:0]          activations_e3;
  logic [3:0]                      activation_scale_e3;
  logic [CHS_BITS-1:0]             channel_scales_e3;

  logic                            valid_e4;
  logic                            valid_e5;
  logic                            valid_e6;
  logic                            first_e4;
  logic                            first_e5;
  logic                            first_e6;
  logic                            last_e4;
  logic                            last_e5;
  logic                            last_e6;
  logic                            swap_e6;

  logic [LANES-1:0][ACC_BITS-1:0]  holds;
  logic [LANES-1:0][15:0]          drain_scales;
  logic [LANES-1:0]                drain_select;

  logic                            result_valid;
  logic [7:0]                      result;

  // Scan chains are stitched in layout, so the outputs are tied off here.
  assign scan_out = 2'b00;

  // input clock gates
  vsma_clock_gate u_gate_input (
    .clk         (core_clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_input)
  );

  vsma_clock_gate u_gate_channel_scales (
    .clk         (core_clk),
    .enable      (in_valid & in_last),
    .test_enable (scan_en),
    .gated_clk   (clk_channel_scales)
  );

  // E3 input registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_e3 <= 1'b0;
    end else begin
      valid_e3 <= in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    first_e3 <= in_first;
    last_e3 <= in_last;
  end

  always_ff @(posedge clk_input) begin
    weights_e3 <= in_wgt;
    weight_scales_e3 <= in_wgt_scale;
    activations_e3 <= in_act;
    activation_scale_e3 <= in_act_scale;
  end

  // channel scales of the last entry
  always_ff @(posedge clk_channel_scales) begin
    channel_scales_e3 <= in_chs;
  end

  // stage valid bits and flags
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_e4 <= 1'b0;
      valid_e5 <= 1'b0;
      valid_e6 <= 1'b0;
    end else begin
      valid_e4 <= valid_e3;
      valid_e5 <= valid_e4;
      valid_e6 <= valid_e5;
    end
  end

  always_ff @(posedge core_clk) begin
    first_e4 <= first_e3;
    first_e5 <= first_e4;
    first_e6 <= first_e5;
    last_e4 <= last_e3;
    last_e5 <= last_e4;
    last_e6 <= last_e5;
  end

  assign swap_e6 = valid_e6 & last_e6;

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    vsma_lane u_lane (
      .clk                 (core_clk),
      .scan_en             (scan_en),
      .valid_e3            (valid_e3),
      .valid_e4            (valid_e4),
      .valid_e5            (valid_e5),
      .valid_e6            (valid_e6),
      .first_e6            (first_e6),
      .swap_e6             (swap_e6),
      .weights_e3          (weights_e3[lane*VECTOR_BITS +: VECTOR_BITS]),
      .weight_scale_e3     (weight_scales_e3[lane*4 +: 4]),
      .activations_e3      (activations_e3),
      .activation_scale_e3 (activation_scale_e3),
      .hold                (holds[lane])
    );
  end

  // drain-scale register
  vsma_clock_gate u_gate_drain_scales (
    .clk         (core_clk),
    .enable      (swap_e6),
    .test_enable (scan_en),
    .gated_clk   (clk_drain_scales)
  );

  always_ff @(posedge clk_drain_scales) begin
    drain_scales <= channel_scales_e3;
  end

  // A pass at the minimum spacing swaps on the edge that reads the last lane, which still samples the old hold and scale.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      drain_select <= '0;
    end else if (swap_e6) begin
      drain_select <= LANES'(1);
    end else begin
      drain_select <= drain_select << 1;
    end
  end

  // requantizer
  vsma_requant u_requant (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .select       (drain_select),
    .sums         (holds),
    .scales       (drain_scales),
    .result_valid (result_valid),
    .result       (result)
  );

  // output clock gate
  vsma_clock_gate u_gate_output (
    .clk         (core_clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_output)
  );

  // The first result of a pass leaves 7 cycles after the edge that registers its in_last entry.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= result_valid;
    end
  end

  always_ff @(posedge clk_output) begin
    out_data <= result;
  end

endmodule
