// Count of leading zeros of a word; a zero word gives WIDTH
module vtf_fp_leading_zeros #(
  parameter int WIDTH = 27
) (
  input  logic [WIDTH-1:0] value,
  output logic [4:0]       count
);

  always_comb begin
    count = 5'(WIDTH);
    for (int index = 0; index < WIDTH; index++) begin
      if (value[index]) begin
        count = 5'(WIDTH - 1 - index);
      end
    end
  end

endmodule
