// Mip level of a sample from its four derivative numerators and W, from L8 to L10.
// The LOD is L(largest scaled numerator) + 2 L(W) + BIAS, in sixteenths of a level. L8 folds 2 L(W), the
// bias and the texture scaling into one offset per axis, L9 adds each numerator's log2 to it, and L10 clamps
// the four candidates and keeps the largest level. The clamp is monotonic, so clamping each candidate and
// then taking the largest equals clamping the largest; a zero numerator gives the lowest clamped value.
module vtf_lane_lod (
  input  logic        clock_l8,
  input  logic        clock_l9,
  input  logic        clock_l10,
  input  logic [9:0]  w_exponent,
  input  logic [3:0]  w_fraction,
  input  logic [7:0]  bias,
  input  logic [3:0]  log2_width,
  input  logic [3:0]  log2_height,
  input  logic [25:0] numerator_magnitude [4],
  input  logic [9:0]  numerator_exponent [4],
  input  logic [7:0]  low,
  input  logic [7:0]  high,
  output logic [3:0]  level
);

  logic [9:0]  fine_offset;
  logic [11:0] coarse_offset;
  logic [11:0] width_offset_l8;
  logic [11:0] height_offset_l8;
  logic [3:0]  fine_offset_l8;

  logic [4:0]  leading_zeros [4];
  logic [25:0] normalized [4];
  logic [4:0]  fine_sum [4];
  logic [11:0] axis_offset [4];
  logic [11:0] coarse_sum [4];
  logic [15:0] lod_l9 [4];
  logic [3:0]  zero_l9;

  logic [3:0]  floor_level;
  logic [3:0]  candidate [4];
  logic [3:0]  upper_pair [2];

  // L8: 2 L(W) + BIAS = 32 E_W + 2 frac_W + BIAS, split into whole levels and a fraction, plus the scaling.
  // The constant is 1 = 25 - 24: 25 turns a leading-zero count into the leading one's position.
  assign fine_offset = {5'b0, w_fraction, 1'b0} + {{2{bias[7]}}, bias};
  assign coarse_offset = {w_exponent[9], w_exponent, 1'b0} + {{6{fine_offset[9]}}, fine_offset[9:4]} + 12'd1;

  always_ff @(posedge clock_l8) begin
    width_offset_l8 <= coarse_offset + {8'b0, log2_width};
    height_offset_l8 <= coarse_offset + {8'b0, log2_height};
    fine_offset_l8 <= fine_offset[3:0];
  end

  // L9: candidates 16 (E + p - 24 + scaling) + frac + offset
  for (genvar term = 0; term < 4; term++) begin : g_candidate
    vtf_fp_leading_zeros #(
      .WIDTH(26)
    ) u_leading_zeros (
      .value(numerator_magnitude[term]),
      .count(leading_zeros[term])
    );

    assign normalized[term] = numerator_magnitude[term] << leading_zeros[term];
    assign fine_sum[term] = {1'b0, normalized[term][24:21]} + {1'b0, fine_offset_l8};
    assign axis_offset[term] = (term < 2) ? width_offset_l8 : height_offset_l8;
    assign coarse_sum[term] = {{2{numerator_exponent[term][9]}}, numerator_exponent[term]} + axis_offset[term]
                            - {7'b0, leading_zeros[term]} + {11'b0, fine_sum[term][4]};

    always_ff @(posedge clock_l9) begin
      lod_l9[term] <= {coarse_sum[term], fine_sum[term][3:0]};
      zero_l9[term] <= numerator_magnitude[term] == 26'd0;
    end
  end

  // L10: clamp each candidate to [low, min(high, ...)] and keep the largest level
  assign floor_level = (low < high) ? low[7:4] : high[7:4];

  for (genvar term = 0; term < 4; term++) begin : g_clamp
    logic below;
    logic above;

    assign below = lod_l9[term][15] || ((lod_l9[term][14:8] == 7'd0) && (lod_l9[term][7:0] < low));
    assign above = !lod_l9[term][15] && ((lod_l9[term][14:8] != 7'd0) || (lod_l9[term][7:0] > high));

    always_comb begin
      candidate[term] = lod_l9[term][7:4];
      if (zero_l9[term] || below) begin
        candidate[term] = floor_level;
      end else if (above) begin
        candidate[term] = high[7:4];
      end
    end
  end

  assign upper_pair[0] = (candidate[0] > candidate[1]) ? candidate[0] : candidate[1];
  assign upper_pair[1] = (candidate[2] > candidate[3]) ? candidate[2] : candidate[3];

  always_ff @(posedge clock_l10) begin
    level <= (upper_pair[0] > upper_pair[1]) ? upper_pair[0] : upper_pair[1];
  end

endmodule
