// Reciprocal W = 1/Q by table and linear interpolation, L6 and L7.
// The top seven fraction bits of Q pick R[i] = floor((2^24 - 1) / (128 + i)) and the step to R[i+1], both
// constant tables. L6 multiplies the step by the upper and lower parts of the next nine fraction bits, and
// L7 subtracts the product, shifted right by 9, from R[i].
module vtf_lane_reciprocal (
  input  logic        clock_l6,
  input  logic        clock_l7,
  input  logic [9:0]  q_exponent,
  input  logic [15:0] q_fraction,
  output logic [9:0]  w_exponent,
  output logic [16:0] w_mantissa
);

  localparam int NUMERATOR = 2 ** 24 - 1;

  logic [16:0] entry [128];
  logic [9:0]  step [128];
  logic [6:0]  index;
  logic [8:0]  fraction;

  logic [16:0] entry_l6;
  logic [14:0] upper_product_l6;
  logic [13:0] lower_product_l6;
  logic [9:0]  exponent_l6;
  logic [16:0] difference;

  for (genvar position = 0; position < 128; position++) begin : g_table
    assign entry[position] = 17'(NUMERATOR / (128 + position));
    assign step[position] = 10'(NUMERATOR / (128 + position) - NUMERATOR / (129 + position));
  end

  assign index = q_fraction[15:9];
  assign fraction = q_fraction[8:0];

  // L6
  always_ff @(posedge clock_l6) begin
    entry_l6 <= entry[index];
    upper_product_l6 <= {5'b0, step[index]} * {10'b0, fraction[8:4]};
    lower_product_l6 <= {4'b0, step[index]} * {10'b0, fraction[3:0]};
    exponent_l6 <= ~q_exponent;
  end

  // L7: R - floor(P / 512) is taken as floor((512 R + 511 - P) / 512), one sum for the two product parts
  assign difference = 17'(({entry_l6, 9'h1FF} - {7'b0, upper_product_l6, 4'b0} - {12'b0, lower_product_l6}) >> 9);

  always_ff @(posedge clock_l7) begin
    w_mantissa <= difference;
    w_exponent <= exponent_l6;
  end

endmodule
