// Product of a record coefficient and a sample coordinate, whose mantissa has five significant bits
module vtf_fp_multiply_coordinate (
  input  logic [23:0] coefficient,
  input  logic [2:0]  coordinate_exponent,
  input  logic [4:0]  coordinate_mantissa,
  output logic        product_sign,
  output logic        product_zero,
  output logic [9:0]  base_exponent,
  output logic        carry,
  output logic [16:0] product_mantissa
);

  logic [9:0]  coefficient_exponent;
  logic [16:0] coefficient_mantissa;
  logic [21:4] product;

  vtf_fp_decode u_decode (
    .coefficient(coefficient),
    .sign(product_sign),
    .exponent(coefficient_exponent),
    .mantissa(coefficient_mantissa)
  );

  // The coordinate mantissa stands for coordinate_mantissa << 12, so bit 33 of the full product is bit 21 here
  assign product = 18'(({5'b00000, coefficient_mantissa} * {17'b0, coordinate_mantissa}) >> 4);
  assign carry = product[21];
  assign product_mantissa = carry ? product[21:5] : product[20:4];
  assign base_exponent = coefficient_exponent + {7'b0, coordinate_exponent};
  assign product_zero = !coefficient_mantissa[16] || !coordinate_mantissa[4];

endmodule
