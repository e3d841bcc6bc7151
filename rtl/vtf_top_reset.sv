// Reset registers at the west edge and the core reset tree
module vtf_top_reset (
  input  logic       core_clk,
  input  logic       reg_clk,
  input  logic       core_rst_n,
  input  logic       reg_rst_n,
  output logic       core_reset_west,
  output logic       reset_samples,
  output logic       reset_records,
  output logic       reset_master,
  output logic       reset_control,
  output logic [3:0] lane_rst_n,
  output logic       dedupe_rst_n,
  output logic       reg_reset
);

  logic       core_west_n;
  logic [1:0] core_tree_n;
  logic       reg_west_n;

  // West edge registers
  always_ff @(posedge core_clk) begin
    core_west_n <= core_rst_n;
  end

  always_ff @(posedge reg_clk) begin
    reg_west_n <= reg_rst_n;
  end

  assign core_reset_west = !core_west_n;

  // Two stages carry the core reset to the middle of the strip
  always_ff @(posedge core_clk) begin
    core_tree_n[0] <= core_west_n;
    core_tree_n[1] <= core_tree_n[0];
  end

  // One register for each partition and each group of top logic. They hold equal values and must not be merged,
  // because each sits next to its own loads.
  always_ff @(posedge core_clk) begin
    lane_rst_n <= {4{core_tree_n[1]}};
    dedupe_rst_n <= core_tree_n[1];
    reset_samples <= !core_tree_n[1];
    reset_records <= !core_tree_n[1];
    reset_master <= !core_tree_n[1];
    reset_control <= !core_tree_n[1];
  end

  // Register clock reset
  always_ff @(posedge reg_clk) begin
    reg_reset <= !reg_west_n;
  end

endmodule
