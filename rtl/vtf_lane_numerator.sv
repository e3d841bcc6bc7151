// One derivative numerator, such as Au Q - U Aq, from L6 to L8, as the magnitude of the sum and its exponent.
// L6 and L7 are the two multiplies; L7 also picks the larger exponent and the alignment shift, from exponent
// sums registered in L6 and the product carries. L8 aligns the smaller term with 8 guard bits, adds the two
// terms and keeps the magnitude, which is all that the LOD needs.
module vtf_lane_numerator (
  input  logic        clock_l6,
  input  logic        clock_l7,
  input  logic        clock_l8,
  input  logic        first_a_sign,
  input  logic [9:0]  first_a_exponent,
  input  logic [16:0] first_a_mantissa,
  input  logic        first_b_sign,
  input  logic [9:0]  first_b_exponent,
  input  logic [16:0] first_b_mantissa,
  input  logic        second_a_sign,
  input  logic [9:0]  second_a_exponent,
  input  logic [16:0] second_a_mantissa,
  input  logic        second_b_sign,
  input  logic [9:0]  second_b_exponent,
  input  logic [16:0] second_b_mantissa,
  output logic [25:0] magnitude,
  output logic [9:0]  largest_exponent
);

  logic        first_zero_l6;
  logic        second_zero_l6;
  logic [9:0]  first_exponent_l6;
  logic [9:0]  second_exponent_l6;
  logic        first_carry;
  logic        second_carry;
  logic        first_sign_l7;
  logic        second_sign_l7;
  logic [16:0] first_mantissa_l7;
  logic [16:0] second_mantissa_l7;

  logic [10:0] base_difference;
  logic [10:0] difference;
  logic [10:0] negated_difference;
  logic        second_wins;
  logic [10:0] shift;

  logic [4:0]  first_shift_l7;
  logic [4:0]  second_shift_l7;
  logic        first_discard_l7;
  logic        second_discard_l7;
  logic [9:0]  largest_l7;

  logic [24:0] first_aligned;
  logic [24:0] second_aligned;
  logic        subtract;
  logic [25:0] sum;
  logic [25:0] first_minus_second;
  logic [25:0] second_minus_first;

  // L6 and L7: products
  vtf_fp_multiply u_first (
    .clock_first(clock_l6),
    .clock_second(clock_l7),
    .a_sign(first_a_sign),
    .a_exponent(first_a_exponent),
    .a_mantissa(first_a_mantissa),
    .b_sign(first_b_sign),
    .b_exponent(first_b_exponent),
    .b_mantissa(first_b_mantissa),
    .first_exponent(first_exponent_l6),
    .carry(first_carry),
    .product_sign(first_sign_l7),
    .product_mantissa(first_mantissa_l7)
  );

  vtf_fp_multiply u_second (
    .clock_first(clock_l6),
    .clock_second(clock_l7),
    .a_sign(second_a_sign),
    .a_exponent(second_a_exponent),
    .a_mantissa(second_a_mantissa),
    .b_sign(second_b_sign),
    .b_exponent(second_b_exponent),
    .b_mantissa(second_b_mantissa),
    .first_exponent(second_exponent_l6),
    .carry(second_carry),
    .product_sign(second_sign_l7),
    .product_mantissa(second_mantissa_l7)
  );

  always_ff @(posedge clock_l6) begin
    first_zero_l6 <= !first_a_mantissa[16] || !first_b_mantissa[16];
    second_zero_l6 <= !second_a_mantissa[16] || !second_b_mantissa[16];
  end

  // L7: larger exponent and alignment shift, corrected by the carries
  assign base_difference = {first_exponent_l6[9], first_exponent_l6} - {second_exponent_l6[9], second_exponent_l6};

  always_comb begin
    difference = base_difference;
    if (first_carry && !second_carry) begin
      difference = base_difference + 11'd1;
    end else if (!first_carry && second_carry) begin
      difference = base_difference - 11'd1;
    end
  end

  assign negated_difference = -difference;
  assign second_wins = first_zero_l6 || (!second_zero_l6 && difference[10]);
  assign shift = second_wins ? negated_difference : difference;

  // The term with the larger exponent is aligned by zero
  always_ff @(posedge clock_l7) begin
    first_shift_l7 <= second_wins ? shift[4:0] : 5'd0;
    second_shift_l7 <= second_wins ? 5'd0 : shift[4:0];
    first_discard_l7 <= second_wins && (shift >= 11'd25);
    second_discard_l7 <= !second_wins && (shift >= 11'd25);
    if (second_wins) begin
      largest_l7 <= second_carry ? second_exponent_l6 + 10'd1 : second_exponent_l6;
    end else begin
      largest_l7 <= first_carry ? first_exponent_l6 + 10'd1 : first_exponent_l6;
    end
  end

  // L8: alignment, then first - second as a sum or difference of magnitudes
  assign first_aligned = first_discard_l7 ? 25'd0 : {first_mantissa_l7, 8'b0} >> first_shift_l7;
  assign second_aligned = second_discard_l7 ? 25'd0 : {second_mantissa_l7, 8'b0} >> second_shift_l7;
  assign subtract = first_sign_l7 == second_sign_l7;
  assign sum = {1'b0, first_aligned} + {1'b0, second_aligned};
  assign first_minus_second = {1'b0, first_aligned} - {1'b0, second_aligned};
  assign second_minus_first = {1'b0, second_aligned} - {1'b0, first_aligned};

  always_ff @(posedge clock_l8) begin
    if (!subtract) begin
      magnitude <= sum;
    end else if (first_minus_second[25]) begin
      magnitude <= second_minus_first;
    end else begin
      magnitude <= first_minus_second;
    end
    largest_exponent <= largest_l7;
  end

endmodule
