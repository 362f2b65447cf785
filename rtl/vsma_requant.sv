// Channel-scale requantizer
module vsma_requant
  import vsma_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [LANES-1:0]                select,
  input  logic [LANES-1:0][ACC_BITS-1:0]  sums,
  input  logic [LANES-1:0][15:0]          scales,
  output logic                            result_valid,
  output logic [7:0]                      result
);

  localparam int PRODUCT_BITS = ACC_BITS + 8;
  localparam int SHIFT_BITS = 6;
  localparam int QUOTIENT_BITS = 9;
  localparam int ROUNDED_BITS = QUOTIENT_BITS + 1;

  // An exponent of 94 or less shifts the product out completely, and 134 or more saturates any nonzero sum.
  localparam logic [7:0] EXPONENT_ZERO_MAX = 8'd94;
  localparam logic [7:0] EXPONENT_SATURATE_MIN = 8'd134;

  logic                           clk_multiply;
  logic                           clk_shift;

  logic                           select_valid;
  logic [ACC_BITS-1:0]            sum;
  logic [15:0]                    scale;
  logic                           scale_sign;
  logic [7:0]                     exponent;
  logic [6:0]                     mantissa;
  logic signed [PRODUCT_BITS-1:0] product;
  logic                           scale_zero;
  logic                           scale_saturate;
  logic [SHIFT_BITS-1:0]          shift;

  logic                           valid_multiply;
  logic signed [PRODUCT_BITS-1:0] product_multiply;
  logic                           zero_multiply;
  logic                           saturate_multiply;
  logic                           scale_sign_multiply;
  logic [SHIFT_BITS-1:0]          shift_multiply;

  logic signed [PRODUCT_BITS:0]   shifted;
  logic signed [PRODUCT_BITS-1:0] quotient;
  logic [PRODUCT_BITS-1:0]        sticky_mask;
  logic                           guard;
  logic                           sticky;
  logic                           quotient_in_range;

  logic                           valid_shift;
  logic [QUOTIENT_BITS-1:0]       quotient_shift;
  logic                           round_up_shift;
  logic                           zero_shift;
  logic                           saturate_shift;
  logic                           negative_shift;
  logic                           scale_sign_shift;

  logic signed [ROUNDED_BITS-1:0] quotient_extended;
  logic signed [ROUNDED_BITS-1:0] rounded;

  assign select_valid = |select;

  // stage clock gates
  vsma_clock_gate u_gate_multiply (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_multiply)
  );

  vsma_clock_gate u_gate_shift (
    .clk         (clk),
    .enable      (valid_multiply),
    .test_enable (scan_en),
    .gated_clk   (clk_shift)
  );

  // select the draining lane
  always_comb begin
    sum = '0;
    scale = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      sum = sum | ({ACC_BITS{select[lane]}} & sums[lane]);
      scale = scale | ({16{select[lane]}} & scales[lane]);
    end
  end

  // split the BF16 scale
  assign scale_sign = scale[15];
  assign exponent = scale[14:7];
  assign mantissa = scale[6:0];

  // multiply by the mantissa and hidden bit
  assign product = PRODUCT_BITS'(signed'(sum) * signed'({2'b01, mantissa}));

  // classify the exponent
  assign scale_zero = (exponent <= EXPONENT_ZERO_MAX) || (exponent == 8'hFF && mantissa != '0);
  assign scale_saturate = exponent >= EXPONENT_SATURATE_MIN;
  assign shift = SHIFT_BITS'(EXPONENT_SATURATE_MIN - exponent);

  // multiply stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_multiply <= 1'b0;
    end else begin
      valid_multiply <= select_valid;
    end
  end

  always_ff @(posedge clk_multiply) begin
    product_multiply <= product;
    zero_multiply <= scale_zero;
    saturate_multiply <= scale_saturate;
    scale_sign_multiply <= scale_sign;
    shift_multiply <= shift;
  end

  // shift right with a guard bit
  assign shifted = signed'({product_multiply, 1'b0}) >>> shift_multiply;
  assign quotient = shifted[PRODUCT_BITS:1];
  assign guard = shifted[0];

  // collect the sticky bits
  assign sticky_mask = ~({PRODUCT_BITS{1'b1}} << (shift_multiply - 1'b1));
  assign sticky = |(product_multiply & sticky_mask);

  // check the quotient fits nine bits
  assign quotient_in_range = (quotient[PRODUCT_BITS-1:QUOTIENT_BITS-1] == '0) || (quotient[PRODUCT_BITS-1:QUOTIENT_BITS-1] == '1);

  // shift stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_shift <= 1'b0;
    end else begin
      valid_shift <= valid_multiply;
    end
  end

  always_ff @(posedge clk_shift) begin
    quotient_shift <= quotient[QUOTIENT_BITS-1:0];
    round_up_shift <= guard & (sticky | quotient[0]);
    zero_shift <= zero_multiply | (product_multiply == '0);
    saturate_shift <= saturate_multiply | !quotient_in_range;
    negative_shift <= product_multiply[PRODUCT_BITS-1] ^ scale_sign_multiply;
    scale_sign_shift <= scale_sign_multiply;
  end

  // The scale sign is applied after rounding as -(q + r) = ~q + (1 - r), so one incrementer does both.
  assign quotient_extended = ROUNDED_BITS'(signed'(quotient_shift));
  assign rounded = (scale_sign_shift ? ~quotient_extended : quotient_extended) + ROUNDED_BITS'(scale_sign_shift ^ round_up_shift);

  // saturate to INT8
  always_comb begin
    if (zero_shift) begin
      result = 8'd0;
    end else if (saturate_shift) begin
      result = negative_shift ? 8'h80 : 8'h7F;
    end else if (rounded > ROUNDED_BITS'(127)) begin
      result = 8'h7F;
    end else if (rounded < -ROUNDED_BITS'(128)) begin
      result = 8'h80;
    end else begin
      result = rounded[7:0];
    end
  end

  assign result_valid = valid_shift;

endmodule
