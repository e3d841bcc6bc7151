// Record coefficient to sign, unbiased exponent and mantissa; a zero exponent field gives a zero mantissa
module vtf_fp_decode (
  input  logic [23:0] coefficient,
  output logic        sign,
  output logic [9:0]  exponent,
  output logic [16:0] mantissa
);

  logic hidden;

  assign hidden = |coefficient[22:16];
  assign sign = coefficient[23];
  assign exponent = {3'b000, coefficient[22:16]} - 10'd63;
  assign mantissa = {hidden, coefficient[15:0] & {16{hidden}}};

endmodule
