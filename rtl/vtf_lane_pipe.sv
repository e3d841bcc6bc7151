// One sample pipe: setup store, plane evaluation, reciprocal, derivative numerators, LOD and page key.
// A slot enters at L0, where its primitive index addresses the store, and leaves from the L10 registers as a
// key or as a rejection through the page logic of L11. Each stage register bank runs on a clock gated by the
// live bit of the stage before it (valid and not yet rejected); the valid and reject bits are never gated.
module vtf_lane_pipe
  import vtf_pkg::*;
(
  input  logic         clock,
  input  logic         reset_n,
  input  logic         test_enable,
  input  logic         record_write,
  input  logic         record_half,
  input  logic [5:0]   record_address,
  input  logic [255:0] record_data,
  input  logic         slot_valid,
  input  logic         slot_half,
  input  logic         slot_prim_ok,
  input  logic [15:0]  slot,
  input  logic [7:0]   lod_bias,
  input  logic [7:0]   lod_min,
  input  logic [7:0]   lod_max,
  output logic         key_valid,
  output logic         key_rejected,
  output logic [43:0]  key
);

  localparam int STAGES = 11;
  localparam int COEFFICIENT_AU = 0;
  localparam int COEFFICIENT_BU = 1;
  localparam int COEFFICIENT_AV = 3;
  localparam int COEFFICIENT_BV = 4;
  localparam int COEFFICIENT_AQ = 6;
  localparam int COEFFICIENT_BQ = 7;
  localparam int PLANE_U = 0;
  localparam int PLANE_V = 1;
  localparam int PLANE_Q = 2;

  typedef struct packed {
    logic [15:0] texture;
    logic [3:0]  log2_width;
    logic [3:0]  log2_height;
    logic        clamp_u;
    logic        clamp_v;
  } descriptor_t;

  // LOD clamp operands, carried as registers so that their source can change without touching the pipe
  typedef struct packed {
    logic [7:0] bias;
    logic [7:0] low;
    logic [7:0] high;
  } clamp_t;

  typedef struct packed {
    logic       sign;
    logic [9:0] exponent;
    logic [16:0] mantissa;
  } number_t;

  // Sample coordinate to number: leading-one position and the coordinate shifted up to five bits
  function automatic logic [7:0] coordinate_number(input logic [4:0] value);
    logic [2:0] position;
    position = 3'd0;
    for (int bit_index = 1; bit_index < 5; bit_index++) begin
      if (value[bit_index]) begin
        position = 3'(bit_index);
      end
    end
    return {position, value << (3'd4 - position)};
  endfunction

  // Stage control: index 0 is the register after L0, index k the one after Lk
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_reject;
  logic [STAGES-2:0] stage_live;
  logic [STAGES-1:1] stage_clock;
  logic [STAGES-1:0] reject_next;

  logic         read_enable;
  logic [7:0]   x_number_l0;
  logic [7:0]   y_number_l0;
  logic [7:0]   x_number_l1;
  logic [7:0]   y_number_l1;
  logic [245:0] record_l1;

  logic [23:0]  coefficient [9];
  logic         not_a_number;
  logic         q_not_positive;

  logic [23:0]  factor [6];
  logic [23:0]  factor_l2 [6];
  logic [23:0]  factor_l3 [6];
  logic [23:0]  factor_l4 [6];
  number_t      factor_l5 [6];
  descriptor_t  descriptor;
  descriptor_t  descriptor_l2;
  descriptor_t  descriptor_l3;
  descriptor_t  descriptor_l4;
  descriptor_t  descriptor_l5;
  descriptor_t  descriptor_l6;
  descriptor_t  descriptor_l7;
  descriptor_t  descriptor_l8;
  descriptor_t  descriptor_l9;
  logic [15:0]  texture_l10;
  logic [3:0]   log2_width_l10;
  logic [3:0]   log2_height_l10;
  logic [7:0]   bias_l2;
  logic [7:0]   min_l2;
  logic [7:0]   max_l2;
  logic [3:0]   last_level_l2;
  clamp_t       clamp_l3;
  clamp_t       clamp_l4;
  clamp_t       clamp_l5;
  clamp_t       clamp_l6;
  clamp_t       clamp_l7;
  logic [7:0]   low_l8;
  logic [7:0]   high_l8;
  logic [7:0]   low_l9;
  logic [7:0]   high_l9;

  logic         plane_sign [3];
  logic [9:0]   plane_exponent [3];
  logic [16:0]  plane_mantissa [3];
  logic         plane_not_positive [3];
  number_t      u_l6;
  number_t      v_l6;
  number_t      u_l7;
  number_t      v_l7;

  logic         factor_sign [6];
  logic [9:0]   factor_exponent [6];
  logic [16:0]  factor_mantissa [6];
  logic [25:0]  numerator_magnitude [4];
  logic [9:0]   numerator_exponent [4];
  logic [9:0]   w_exponent;
  logic [16:0]  w_mantissa;
  logic [3:0]   level;
  logic [7:0]   u_coordinate;
  logic [7:0]   v_coordinate;

  // Stage valid, reject and clock gates
  assign reject_next[0] = !slot_prim_ok;
  assign reject_next[1] = stage_reject[0];
  assign reject_next[2] = stage_reject[1] || not_a_number;
  assign reject_next[3] = stage_reject[2];
  assign reject_next[4] = stage_reject[3];
  assign reject_next[5] = stage_reject[4] || q_not_positive;
  for (genvar stage = 6; stage < STAGES; stage++) begin : g_reject
    assign reject_next[stage] = stage_reject[stage - 1];
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], slot_valid};
    end
  end

  always_ff @(posedge clock) begin
    stage_reject <= reject_next;
  end

  assign stage_live = stage_valid[STAGES-2:0] & ~stage_reject[STAGES-2:0];

  for (genvar stage = 1; stage < STAGES; stage++) begin : g_clock
    vtf_clock_gate u_clock_gate (
      .clk(clock),
      .enable(stage_live[stage - 1]),
      .test_enable(test_enable),
      .gated_clk(stage_clock[stage])
    );
  end

  // L0: store address, coordinates to numbers
  assign read_enable = slot_valid && slot_prim_ok;
  assign x_number_l0 = coordinate_number(slot[SLOT_X_LSB +: 5]);
  assign y_number_l0 = coordinate_number(slot[SLOT_Y_LSB +: 5]);

  vtf_lane_setup_store u_store (
    .clock(clock),
    .clock_l1(stage_clock[1]),
    .write_enable(record_write),
    .write_half(record_half),
    .write_address(record_address),
    .write_data(record_data),
    .read_enable(read_enable),
    .read_half(slot_half),
    .read_address(slot[SLOT_PRIM_LSB +: 6]),
    .read_data(record_l1)
  );

`ifndef SYNTHESIS
  // The registered reset is random until the core reset has crossed the reset tree, so the check also waits
  // for reset_n to have been low once. The flag is a register, so the block is left out of synthesis.
  bit reset_seen = 1'b0;

  always @(posedge clock) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The top keeps records away from the half that its samples read in the same cycle
  read_write_apart : assert property (@(posedge clock) disable iff (!reset_n || !reset_seen)
                                      !(record_write && read_enable && (record_half == slot_half)));
`endif

  logic [7:0] x_number_read;
  logic [7:0] y_number_read;

  always_ff @(posedge clock) begin
    x_number_read <= x_number_l0;
    y_number_read <= y_number_l0;
  end

  // L1: record read
  always_ff @(posedge stage_clock[1]) begin
    x_number_l1 <= x_number_read;
    y_number_l1 <= y_number_read;
  end

  // L2: record fields and plane products
  for (genvar index = 0; index < 9; index++) begin : g_field
    assign coefficient[index] = record_l1[FP_BITS * index +: FP_BITS];
  end

  always_comb begin
    not_a_number = 1'b0;
    for (int index = 0; index < 9; index++) begin
      if (&coefficient[index][22:16]) begin
        not_a_number = 1'b1;
      end
    end
  end

  for (genvar plane = 0; plane < 3; plane++) begin : g_plane
    vtf_lane_plane_eval u_plane (
      .clock_l2(stage_clock[2]),
      .clock_l3(stage_clock[3]),
      .clock_l4(stage_clock[4]),
      .clock_l5(stage_clock[5]),
      .coefficient_a(coefficient[3 * plane]),
      .coefficient_b(coefficient[3 * plane + 1]),
      .coefficient_c(coefficient[3 * plane + 2]),
      .x_exponent(x_number_l1[7:5]),
      .x_mantissa(x_number_l1[4:0]),
      .y_exponent(y_number_l1[7:5]),
      .y_mantissa(y_number_l1[4:0]),
      .not_positive(plane_not_positive[plane]),
      .result_sign(plane_sign[plane]),
      .result_exponent(plane_exponent[plane]),
      .result_mantissa(plane_mantissa[plane])
    );
  end

  assign q_not_positive = plane_not_positive[PLANE_Q];

  // The A and B coefficients come back at L6, as factors of the numerators
  assign factor[0] = coefficient[COEFFICIENT_AU];
  assign factor[1] = coefficient[COEFFICIENT_BU];
  assign factor[2] = coefficient[COEFFICIENT_AV];
  assign factor[3] = coefficient[COEFFICIENT_BV];
  assign factor[4] = coefficient[COEFFICIENT_AQ];
  assign factor[5] = coefficient[COEFFICIENT_BQ];

  assign descriptor.texture = record_l1[DESC_LSB + DESC_TEX_LSB +: TEX_BITS];
  assign descriptor.log2_width = record_l1[DESC_LSB + DESC_LOG2W_LSB +: 4];
  assign descriptor.log2_height = record_l1[DESC_LSB + DESC_LOG2H_LSB +: 4];
  assign descriptor.clamp_u = record_l1[DESC_LSB + DESC_CLAMP_U_BIT];
  assign descriptor.clamp_v = record_l1[DESC_LSB + DESC_CLAMP_V_BIT];

  always_ff @(posedge stage_clock[2]) begin
    factor_l2 <= factor;
    descriptor_l2 <= descriptor;
    bias_l2 <= lod_bias;
    min_l2 <= lod_min;
    max_l2 <= lod_max;
    last_level_l2 <= record_l1[DESC_LSB + DESC_LAST_LEVEL_LSB +: 4];
  end

  // L3 to L5: plane evaluation; the clamp's upper bound is formed once
  always_ff @(posedge stage_clock[3]) begin
    factor_l3 <= factor_l2;
    descriptor_l3 <= descriptor_l2;
    clamp_l3.bias <= bias_l2;
    clamp_l3.low <= min_l2;
    clamp_l3.high <= (max_l2 < {last_level_l2, 4'b0000}) ? max_l2 : {last_level_l2, 4'b0000};
  end

  always_ff @(posedge stage_clock[4]) begin
    factor_l4 <= factor_l3;
    descriptor_l4 <= descriptor_l3;
    clamp_l4 <= clamp_l3;
  end

  // The factors are decoded a stage ahead of the multiplies
  for (genvar index = 0; index < 6; index++) begin : g_factor
    vtf_fp_decode u_decode (
      .coefficient(factor_l4[index]),
      .sign(factor_sign[index]),
      .exponent(factor_exponent[index]),
      .mantissa(factor_mantissa[index])
    );
  end

  always_ff @(posedge stage_clock[5]) begin
    for (int index = 0; index < 6; index++) begin
      factor_l5[index] <= {factor_sign[index], factor_exponent[index], factor_mantissa[index]};
    end
    descriptor_l5 <= descriptor_l4;
    clamp_l5 <= clamp_l4;
  end

  // L6 and L7: numerators and reciprocal
  // Numerator n is Q x (A or B of plane n/2) - (plane n/2) x (Aq or Bq); the coefficient is the recoded operand
  for (genvar term = 0; term < 4; term++) begin : g_numerator
    localparam int PLANE = term / 2;
    localparam int Q_FACTOR = 4 + term % 2;

    vtf_lane_numerator u_numerator (
      .clock_l6(stage_clock[6]),
      .clock_l7(stage_clock[7]),
      .clock_l8(stage_clock[8]),
      .first_a_sign(plane_sign[PLANE_Q]),
      .first_a_exponent(plane_exponent[PLANE_Q]),
      .first_a_mantissa(plane_mantissa[PLANE_Q]),
      .first_b_sign(factor_l5[term].sign),
      .first_b_exponent(factor_l5[term].exponent),
      .first_b_mantissa(factor_l5[term].mantissa),
      .second_a_sign(plane_sign[PLANE]),
      .second_a_exponent(plane_exponent[PLANE]),
      .second_a_mantissa(plane_mantissa[PLANE]),
      .second_b_sign(factor_l5[Q_FACTOR].sign),
      .second_b_exponent(factor_l5[Q_FACTOR].exponent),
      .second_b_mantissa(factor_l5[Q_FACTOR].mantissa),
      .magnitude(numerator_magnitude[term]),
      .largest_exponent(numerator_exponent[term])
    );
  end

  vtf_lane_reciprocal u_reciprocal (
    .clock_l6(stage_clock[6]),
    .clock_l7(stage_clock[7]),
    .q_exponent(plane_exponent[PLANE_Q]),
    .q_fraction(plane_mantissa[PLANE_Q][15:0]),
    .w_exponent(w_exponent),
    .w_mantissa(w_mantissa)
  );

  always_ff @(posedge stage_clock[6]) begin
    u_l6 <= {plane_sign[PLANE_U], plane_exponent[PLANE_U], plane_mantissa[PLANE_U]};
    v_l6 <= {plane_sign[PLANE_V], plane_exponent[PLANE_V], plane_mantissa[PLANE_V]};
    descriptor_l6 <= descriptor_l5;
    clamp_l6 <= clamp_l5;
  end

  always_ff @(posedge stage_clock[7]) begin
    u_l7 <= u_l6;
    v_l7 <= v_l6;
    descriptor_l7 <= descriptor_l6;
    clamp_l7 <= clamp_l6;
  end

  always_ff @(posedge stage_clock[8]) begin
    descriptor_l8 <= descriptor_l7;
    low_l8 <= clamp_l7.low;
    high_l8 <= clamp_l7.high;
  end

  always_ff @(posedge stage_clock[9]) begin
    descriptor_l9 <= descriptor_l8;
    low_l9 <= low_l8;
    high_l9 <= high_l8;
  end

  always_ff @(posedge stage_clock[10]) begin
    texture_l10 <= descriptor_l9.texture;
    log2_width_l10 <= descriptor_l9.log2_width;
    log2_height_l10 <= descriptor_l9.log2_height;
  end

  // L8 to L10: mip level, and u and v
  vtf_lane_lod u_lod (
    .clock_l8(stage_clock[8]),
    .clock_l9(stage_clock[9]),
    .clock_l10(stage_clock[10]),
    .w_exponent(w_exponent),
    .w_fraction(w_mantissa[15:12]),
    .bias(clamp_l7.bias),
    .log2_width(descriptor_l7.log2_width),
    .log2_height(descriptor_l7.log2_height),
    .numerator_magnitude(numerator_magnitude),
    .numerator_exponent(numerator_exponent),
    .low(low_l9),
    .high(high_l9),
    .level(level)
  );

  vtf_lane_texcoord u_texcoord_u (
    .clock_l8(stage_clock[8]),
    .clock_l9(stage_clock[9]),
    .clock_l10(stage_clock[10]),
    .plane_sign(u_l7.sign),
    .plane_exponent(u_l7.exponent),
    .plane_mantissa(u_l7.mantissa),
    .w_exponent(w_exponent),
    .w_mantissa(w_mantissa),
    .clamp(descriptor_l9.clamp_u),
    .coordinate(u_coordinate)
  );

  vtf_lane_texcoord u_texcoord_v (
    .clock_l8(stage_clock[8]),
    .clock_l9(stage_clock[9]),
    .clock_l10(stage_clock[10]),
    .plane_sign(v_l7.sign),
    .plane_exponent(v_l7.exponent),
    .plane_mantissa(v_l7.mantissa),
    .w_exponent(w_exponent),
    .w_mantissa(w_mantissa),
    .clamp(descriptor_l9.clamp_v),
    .coordinate(v_coordinate)
  );

  // L11: page numbers and key
  vtf_lane_page u_page (
    .texture(texture_l10),
    .level(level),
    .log2_width(log2_width_l10),
    .log2_height(log2_height_l10),
    .u_coordinate(u_coordinate),
    .v_coordinate(v_coordinate),
    .key(key)
  );

  assign key_valid = stage_valid[STAGES-1] && !stage_reject[STAGES-1];
  assign key_rejected = stage_valid[STAGES-1] && stage_reject[STAGES-1];

endmodule
