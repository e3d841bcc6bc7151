// Texture coordinate u = U W (or v = V W) from L8 to L10, reduced to the eight bits that page numbers use.
// L8 and L9 multiply, and L10 turns the product into fixed point with 16 fraction bits, saturated at
// 2^23 - 1 and negated for a negative product, and applies the repeat or clamp address mode.
module vtf_lane_texcoord (
  input  logic        clock_l8,
  input  logic        clock_l9,
  input  logic        clock_l10,
  input  logic        plane_sign,
  input  logic [9:0]  plane_exponent,
  input  logic [16:0] plane_mantissa,
  input  logic [9:0]  w_exponent,
  input  logic [16:0] w_mantissa,
  input  logic        clamp,
  output logic [7:0]  coordinate
);

  logic [9:0]  first_exponent;
  logic        carry;
  logic        sign_l9;
  logic [16:0] mantissa_l9;
  logic [9:0]  exponent_l9;

  logic        zero;
  logic        saturated;
  logic        integral;
  logic        in_range;
  logic [4:0]  shift;
  logic [15:0] shifted;
  logic [15:0] fixed;
  logic [7:0]  wrapped;
  logic [7:0]  clamped;

  // L8 and L9; W goes to several readers, so the plane value is the operand that is recoded
  vtf_fp_multiply u_multiply (
    .clock_first(clock_l8),
    .clock_second(clock_l9),
    .a_sign(1'b0),
    .a_exponent(w_exponent),
    .a_mantissa(w_mantissa),
    .b_sign(plane_sign),
    .b_exponent(plane_exponent),
    .b_mantissa(plane_mantissa),
    .first_exponent(first_exponent),
    .carry(carry),
    .product_sign(sign_l9),
    .product_mantissa(mantissa_l9)
  );

  always_ff @(posedge clock_l9) begin
    exponent_l9 <= first_exponent + {9'b0, carry};
  end

  // L10: F = trunc(|u| 2^16) = M 2^E, low 16 bits; E of 0 or more leaves F above 0xFFFF
  assign zero = !mantissa_l9[16];
  assign saturated = !zero && !exponent_l9[9] && (exponent_l9[8:0] >= 9'd7);
  assign integral = !exponent_l9[9];
  assign in_range = exponent_l9[9:4] == 6'b111111;
  assign shift = exponent_l9[4:0] + 5'd16;
  assign shifted = 16'(({22'b0, mantissa_l9} << shift) >> 16);

  always_comb begin
    fixed = 16'd0;
    if (saturated) begin
      fixed = 16'hFFFF;
    end else if (integral || in_range) begin
      fixed = shifted;
    end
  end

  // Only the upper byte of T reaches the page numbers
  assign wrapped = 8'((sign_l9 ? -fixed : fixed) >> 8);

  always_comb begin
    clamped = fixed[15:8];
    if (sign_l9 && !zero && (integral || in_range)) begin
      clamped = 8'd0;
    end else if (!zero && integral) begin
      clamped = 8'hFF;
    end
  end

  always_ff @(posedge clock_l10) begin
    coordinate <= clamp ? clamped : wrapped;
  end

endmodule
