// Bad input of the scan shift check: chain 0 is sound, chain 1 is cut at its third flop, chain 2 has a flop on
// reg_clk between two on core_clk, and chain 3 is 2,001 flops long. Only chain 0 may pass on core_clk.
module scan_broken (core_clk, reg_clk, core_rst_n, reg_rst_n, scan_en, scan_in, scan_out);
  input core_clk;
  input reg_clk;
  input core_rst_n;
  input reg_rst_n;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;

  wire [3:0] sound;
  wire [2:0] cut;
  wire tied;
  wire [2:0] mixed;
  wire [2001:0] over;

  // chain 0: four flops
  SDFHx1_ASAP7_75t_L sound_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(sound[0]));
  SDFHx1_ASAP7_75t_L sound_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(sound[0]), .QN(sound[1]));
  SDFHx1_ASAP7_75t_L sound_2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(sound[1]), .QN(sound[2]));
  SDFHx1_ASAP7_75t_L sound_3 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(sound[2]), .QN(sound[3]));
  BUFx2_ASAP7_75t_L sound_out (.A(sound[3]), .Y(scan_out[0]));

  // chain 1: the third flop takes a constant in place of the second's output
  TIELOx1_ASAP7_75t_L cut_tie (.L(tied));
  SDFHx1_ASAP7_75t_L cut_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(cut[0]));
  SDFHx1_ASAP7_75t_L cut_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(cut[0]), .QN(cut[1]));
  SDFHx1_ASAP7_75t_L cut_2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(tied), .QN(cut[2]));
  BUFx2_ASAP7_75t_L cut_out (.A(cut[2]), .Y(scan_out[1]));

  // chain 2: core_clk, reg_clk, core_clk
  SDFHx1_ASAP7_75t_L mixed_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(mixed[0]));
  SDFHx1_ASAP7_75t_L mixed_1 (.CLK(reg_clk), .D(1'b0), .SE(scan_en), .SI(mixed[0]), .QN(mixed[1]));
  SDFHx1_ASAP7_75t_L mixed_2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(mixed[1]), .QN(mixed[2]));
  BUFx2_ASAP7_75t_L mixed_out (.A(mixed[2]), .Y(scan_out[2]));

  // chain 3: one flop over the limit
  assign over[0] = scan_in[3];
  genvar index;
  for (index = 0; index < 2001; index = index + 1) begin : g_long
    SDFHx1_ASAP7_75t_L flop (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(over[index]), .QN(over[index + 1]));
  end
  BUFx2_ASAP7_75t_L over_out (.A(over[2001]), .Y(scan_out[3]));
endmodule
