// Two-stage 17 x 17 mantissa multiply: two partial products in the first stage, their sum and the
// normalization in the second. The exponent sum is registered in the first stage, and the caller adds the
// carry, which is known late in the second.
module vtf_fp_multiply (
  input  logic        clock_first,
  input  logic        clock_second,
  input  logic        a_sign,
  input  logic [9:0]  a_exponent,
  input  logic [16:0] a_mantissa,
  input  logic        b_sign,
  input  logic [9:0]  b_exponent,
  input  logic [16:0] b_mantissa,
  output logic [9:0]  first_exponent,
  output logic        carry,
  output logic        product_sign,
  output logic [16:0] product_mantissa
);

  logic [25:0] low_product;
  logic [24:0] high_product;
  logic        first_sign;
  logic [33:16] product;

  // first stage
  always_ff @(posedge clock_first) begin
    low_product <= {9'b0, a_mantissa} * {17'b0, b_mantissa[8:0]};
    high_product <= {8'b0, a_mantissa} * {17'b0, b_mantissa[16:9]};
    first_exponent <= a_exponent + b_exponent;
    first_sign <= a_sign ^ b_sign;
  end

  // second stage
  assign product = 18'(({high_product, 9'b0} + {8'b0, low_product}) >> 16);
  assign carry = product[33];

  always_ff @(posedge clock_second) begin
    product_sign <= first_sign;
    product_mantissa <= carry ? product[33:17] : product[32:16];
  end

endmodule
