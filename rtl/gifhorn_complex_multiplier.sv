// Complex rotation t = round(b w / 2^15) in three stages (products, sums, rounding)

module gifhorn_complex_multiplier (
  input  logic        clk,
  input  logic [15:0] operand_real,
  input  logic [15:0] operand_imag,
  input  logic [15:0] weight_real,
  input  logic [15:0] weight_imag,
  output logic [15:0] result_real,
  output logic [15:0] result_imag
);

  logic signed [15:0] b_real;
  logic signed [15:0] b_imag;
  logic signed [15:0] w_real;
  logic signed [15:0] w_imag;
  logic signed [30:0] product_rr_q;
  logic signed [30:0] product_ii_q;
  logic signed [30:0] product_ri_q;
  logic signed [30:0] product_ir_q;
  logic [16:0]        sum_real_q;
  logic [16:0]        sum_imag_q;
  logic [15:0]        result_real_q;
  logic [15:0]        result_imag_q;

  assign b_real = operand_real;
  assign b_imag = operand_imag;
  assign w_real = weight_real;
  assign w_imag = weight_imag;

  // Only bits 30:0 of the products are kept. The result is bits 30:15 of the rounded sum and
  // fits in 16 bits for every operand that the lane produces, so higher bits never matter.
  always_ff @(posedge clk) begin
    product_rr_q <= 31'(b_real * w_real);
    product_ii_q <= 31'(b_imag * w_imag);
    product_ri_q <= 31'(b_real * w_imag);
    product_ir_q <= 31'(b_imag * w_real);
  end

  // (p + 2^14) >>> 15 equals ((p >>> 14) + 1) >>> 1, so bits 13:0 are dropped here
  always_ff @(posedge clk) begin
    sum_real_q <= 17'((product_rr_q - product_ii_q) >>> 14);
    sum_imag_q <= 17'((product_ri_q + product_ir_q) >>> 14);
  end

  always_ff @(posedge clk) begin
    result_real_q <= 16'((sum_real_q + 17'd1) >> 1);
    result_imag_q <= 16'((sum_imag_q + 17'd1) >> 1);
  end

  assign result_real = result_real_q;
  assign result_imag = result_imag_q;

endmodule
