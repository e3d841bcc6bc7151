// Saturating 32-bit event counter with clear
module vtf_top_counter (
  input  logic        clk,
  input  logic        clear,
  input  logic        add,
  input  logic [15:0] amount,
  output logic [31:0] value
);

  logic [32:0] sum;

  assign sum = {1'b0, value} + 33'(amount);

  always_ff @(posedge clk) begin
    if (clear) begin
      value <= 32'd0;
    end else if (add) begin
      value <= sum[32] ? 32'hFFFF_FFFF : sum[31:0];
    end
  end

endmodule
