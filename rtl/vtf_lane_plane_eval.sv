// Evaluation of one plane, A x + B y + C, from L2 to L5.
// L2 forms the two coordinate products and the pairwise exponent differences of the three terms, L3 aligns
// every nonzero term to the largest exponent with 8 guard bits, L4 adds the signed terms and takes the
// magnitude, and L5 normalizes it. Each stage register bank has its own gated clock.
module vtf_lane_plane_eval (
  input  logic        clock_l2,
  input  logic        clock_l3,
  input  logic        clock_l4,
  input  logic        clock_l5,
  input  logic [23:0] coefficient_a,
  input  logic [23:0] coefficient_b,
  input  logic [23:0] coefficient_c,
  input  logic [2:0]  x_exponent,
  input  logic [4:0]  x_mantissa,
  input  logic [2:0]  y_exponent,
  input  logic [4:0]  y_mantissa,
  output logic        not_positive,
  output logic        result_sign,
  output logic [9:0]  result_exponent,
  output logic [16:0] result_mantissa
);

  logic        term_sign [3];
  logic        term_zero [3];
  logic [9:0]  term_base [3];
  logic        term_carry [2];
  logic [16:0] term_mantissa [3];
  logic [9:0]  term_exponent [3];
  logic [10:0] base_difference_12;
  logic [10:0] base_difference_13;
  logic [10:0] base_difference_23;
  logic [10:0] difference_12;
  logic [10:0] difference_13;
  logic [10:0] difference_23;

  logic        sign_l2 [3];
  logic        zero_l2 [3];
  logic [16:0] mantissa_l2 [3];
  logic [9:0]  exponent_l2 [3];
  logic [10:0] difference_12_l2;
  logic [10:0] difference_13_l2;
  logic [10:0] difference_23_l2;

  logic        first_wins;
  logic        second_wins;
  logic [9:0]  largest_exponent;
  logic [10:0] shift [3];
  logic [24:0] aligned [3];

  logic        sign_l3 [3];
  logic [24:0] aligned_l3 [3];
  logic [9:0]  largest_l3;

  logic [27:0] total;
  logic [26:0] negated_total;
  logic        negative;

  logic [26:0] magnitude_l4;
  logic        negative_l4;
  logic [9:0]  largest_l4;

  logic [4:0]  leading_zeros;
  logic [16:0] normalized;

  // L2: products and exponent differences
  vtf_fp_multiply_coordinate u_product_x (
    .coefficient(coefficient_a),
    .coordinate_exponent(x_exponent),
    .coordinate_mantissa(x_mantissa),
    .product_sign(term_sign[0]),
    .product_zero(term_zero[0]),
    .base_exponent(term_base[0]),
    .carry(term_carry[0]),
    .product_mantissa(term_mantissa[0])
  );

  vtf_fp_multiply_coordinate u_product_y (
    .coefficient(coefficient_b),
    .coordinate_exponent(y_exponent),
    .coordinate_mantissa(y_mantissa),
    .product_sign(term_sign[1]),
    .product_zero(term_zero[1]),
    .base_exponent(term_base[1]),
    .carry(term_carry[1]),
    .product_mantissa(term_mantissa[1])
  );

  vtf_fp_decode u_constant (
    .coefficient(coefficient_c),
    .sign(term_sign[2]),
    .exponent(term_base[2]),
    .mantissa(term_mantissa[2])
  );

  assign term_zero[2] = !term_mantissa[2][16];

  // The differences are formed without the product carries, which come late, and corrected by them
  assign base_difference_12 = {term_base[0][9], term_base[0]} - {term_base[1][9], term_base[1]};
  assign base_difference_13 = {term_base[0][9], term_base[0]} - {term_base[2][9], term_base[2]};
  assign base_difference_23 = {term_base[1][9], term_base[1]} - {term_base[2][9], term_base[2]};

  always_comb begin
    difference_12 = base_difference_12;
    if (term_carry[0] && !term_carry[1]) begin
      difference_12 = base_difference_12 + 11'd1;
    end else if (!term_carry[0] && term_carry[1]) begin
      difference_12 = base_difference_12 - 11'd1;
    end
  end

  assign difference_13 = term_carry[0] ? base_difference_13 + 11'd1 : base_difference_13;
  assign difference_23 = term_carry[1] ? base_difference_23 + 11'd1 : base_difference_23;
  assign term_exponent[0] = term_carry[0] ? term_base[0] + 10'd1 : term_base[0];
  assign term_exponent[1] = term_carry[1] ? term_base[1] + 10'd1 : term_base[1];
  assign term_exponent[2] = term_base[2];

  always_ff @(posedge clock_l2) begin
    for (int term = 0; term < 3; term++) begin
      sign_l2[term] <= term_sign[term];
      zero_l2[term] <= term_zero[term];
      mantissa_l2[term] <= term_mantissa[term];
      exponent_l2[term] <= term_exponent[term];
    end
    difference_12_l2 <= difference_12;
    difference_13_l2 <= difference_13;
    difference_23_l2 <= difference_23;
  end

  // L3: alignment to the largest exponent among the nonzero terms
  assign first_wins = !zero_l2[0] && (zero_l2[1] || !difference_12_l2[10]) && (zero_l2[2] || !difference_13_l2[10]);
  assign second_wins = !first_wins && !zero_l2[1] && (zero_l2[2] || !difference_23_l2[10]);

  always_comb begin
    largest_exponent = exponent_l2[2];
    if (first_wins) begin
      largest_exponent = exponent_l2[0];
    end else if (second_wins) begin
      largest_exponent = exponent_l2[1];
    end
  end

  always_comb begin
    shift[0] = second_wins ? -difference_12_l2 : -difference_13_l2;
    shift[1] = first_wins ? difference_12_l2 : -difference_23_l2;
    shift[2] = first_wins ? difference_13_l2 : difference_23_l2;
    if (first_wins) begin
      shift[0] = 11'd0;
    end
    if (second_wins) begin
      shift[1] = 11'd0;
    end
    if (!first_wins && !second_wins) begin
      shift[2] = 11'd0;
    end
  end

  // A shift of 25 or more leaves nothing; a zero term has a zero mantissa and aligns to zero
  for (genvar term = 0; term < 3; term++) begin : g_align
    assign aligned[term] = (shift[term] >= 11'd25) ? 25'd0 : {mantissa_l2[term], 8'b0} >> shift[term][4:0];
  end

  // A negative term is registered inverted; the missing ones are added in L4
  always_ff @(posedge clock_l3) begin
    for (int term = 0; term < 3; term++) begin
      sign_l3[term] <= sign_l2[term];
      aligned_l3[term] <= sign_l2[term] ? ~aligned[term] : aligned[term];
    end
    largest_l3 <= largest_exponent;
  end

  // L4: signed sum and its magnitude, both signs formed at once
  assign total = {{3{sign_l3[0]}}, aligned_l3[0]}
               + {{3{sign_l3[1]}}, aligned_l3[1]}
               + {{3{sign_l3[2]}}, aligned_l3[2]}
               + {26'b0, 2'(sign_l3[0]) + 2'(sign_l3[1]) + 2'(sign_l3[2])};
  assign negated_total = ~{{2{sign_l3[0]}}, aligned_l3[0]}
                       + ~{{2{sign_l3[1]}}, aligned_l3[1]}
                       + ~{{2{sign_l3[2]}}, aligned_l3[2]}
                       + {25'b0, 2'(!sign_l3[0]) + 2'(!sign_l3[1]) + 2'(!sign_l3[2])};
  assign negative = total[27];

  always_ff @(posedge clock_l4) begin
    magnitude_l4 <= negative ? negated_total : total[26:0];
    negative_l4 <= negative;
    largest_l4 <= largest_l3;
  end

  // L5: normalization
  vtf_fp_leading_zeros #(
    .WIDTH(27)
  ) u_leading_zeros (
    .value(magnitude_l4),
    .count(leading_zeros)
  );

  assign normalized = 17'((magnitude_l4 << leading_zeros) >> 10);
  assign not_positive = negative_l4 || (magnitude_l4 == 27'd0);

  always_ff @(posedge clock_l5) begin
    result_sign <= negative_l4;
    result_exponent <= largest_l4 + 10'd2 - {5'b0, leading_zeros};
    result_mantissa <= normalized;
  end

endmodule
