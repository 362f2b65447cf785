// Scaled dot-product lane
module vsma_lane
  import vsma_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   valid_e3,
  input  logic                   valid_e4,
  input  logic                   valid_e5,
  input  logic                   valid_e6,
  input  logic                   first_e6,
  input  logic                   swap_e6,
  input  logic [VECTOR_BITS-1:0] weights_e3,
  input  logic [3:0]             weight_scale_e3,
  input  logic [VECTOR_BITS-1:0] activations_e3,
  input  logic [3:0]             activation_scale_e3,
  output logic [ACC_BITS-1:0]    hold
);

  localparam int GROUPS = 4;
  localparam int GROUP_SIZE = ELEMENTS / GROUPS;
  localparam int PRODUCT_BITS = 8;
  localparam int GROUP_BITS = 10;

  logic clk_e4;
  logic clk_e5;
  logic clk_e6;
  logic clk_acc;
  logic clk_hold;

  logic signed [PRODUCT_BITS-1:0] products [ELEMENTS];
  logic signed [GROUP_BITS-1:0]   group_sums [GROUPS];
  logic signed [GROUP_BITS-1:0]   group_sums_e4 [GROUPS];
  logic [3:0]                     weight_scale_e4;
  logic [3:0]                     activation_scale_e4;

  logic signed [DOT_BITS-1:0]     dot;
  logic [SCALE_PRODUCT_BITS-1:0]  scale_product;
  logic signed [DOT_BITS-1:0]     dot_e5;
  logic [SCALE_PRODUCT_BITS-1:0]  scale_product_e5;

  logic signed [SCALED_BITS-1:0]  scaled;
  logic signed [SCALED_BITS-1:0]  scaled_e6;

  logic [ACC_BITS-1:0]            acc;
  logic [ACC_BITS-1:0]            acc_base;
  logic [ACC_BITS-1:0]            acc_next;

  // stage clock gates
  vsma_clock_gate u_gate_e4 (
    .clk         (clk),
    .enable      (valid_e3),
    .test_enable (scan_en),
    .gated_clk   (clk_e4)
  );

  vsma_clock_gate u_gate_e5 (
    .clk         (clk),
    .enable      (valid_e4),
    .test_enable (scan_en),
    .gated_clk   (clk_e5)
  );

  vsma_clock_gate u_gate_e6 (
    .clk         (clk),
    .enable      (valid_e5),
    .test_enable (scan_en),
    .gated_clk   (clk_e6)
  );

  vsma_clock_gate u_gate_acc (
    .clk         (clk),
    .enable      (valid_e6),
    .test_enable (scan_en),
    .gated_clk   (clk_acc)
  );

  vsma_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (swap_e6),
    .test_enable (scan_en),
    .gated_clk   (clk_hold)
  );

  // form the element products
  always_comb begin
    for (int j = 0; j < ELEMENTS; j++) begin
      products[j] = PRODUCT_BITS'(signed'(weights_e3[4*j +: 4]) * signed'({1'b0, activations_e3[4*j +: 4]}));
    end
  end

  // add the products in groups of four
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_sums[g] = '0;
      for (int j = 0; j < GROUP_SIZE; j++) begin
        group_sums[g] = group_sums[g] + GROUP_BITS'(products[g*GROUP_SIZE + j]);
      end
    end
  end

  // E4 registers
  always_ff @(posedge clk_e4) begin
    group_sums_e4 <= group_sums;
    weight_scale_e4 <= weight_scale_e3;
    activation_scale_e4 <= activation_scale_e3;
  end

  // finish the dot product
  always_comb begin
    dot = '0;
    for (int g = 0; g < GROUPS; g++) begin
      dot = dot + DOT_BITS'(group_sums_e4[g]);
    end
  end

  assign scale_product = weight_scale_e4 * activation_scale_e4;

  // E5 registers
  always_ff @(posedge clk_e5) begin
    dot_e5 <= dot;
    scale_product_e5 <= scale_product;
  end

  // scale the dot product
  assign scaled = SCALED_BITS'(dot_e5 * signed'({1'b0, scale_product_e5}));

  // E6 registers
  always_ff @(posedge clk_e6) begin
    scaled_e6 <= scaled;
  end

  // accumulate, clearing on the first entry
  assign acc_base = first_e6 ? '0 : acc;
  assign acc_next = acc_base + ACC_BITS'(scaled_e6);

  always_ff @(posedge clk_acc) begin
    acc <= acc_next;
  end

  // swap the finished sum into hold
  always_ff @(posedge clk_hold) begin
    hold <= acc_next;
  end

endmodule
