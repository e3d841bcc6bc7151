// Tile order between the record and sample links
//
// We count how many tiles the records are ahead of the samples (0 to 2). Samples of a tile go once its records are
// complete, and records of tile n+1 go once the samples of tile n-1 are complete, since both use the same store half.
// The lanes report neither event, so each side also waits a few cycles after the other side last finished a tile in
// the same half. The wait is kept per half because two short tiles can finish within it.
module vtf_top_tile_order (
  input  logic clk,
  input  logic reset,
  input  logic record_tile_done,
  input  logic sample_tile_done,
  output logic samples_allowed,
  output logic records_allowed
);

  // The lane writes a record and reads its store within a few cycles of taking the beat. Eight cycles cover both with margin.
  localparam int GAP_CYCLES = 8;

  logic [1:0] ahead;
  logic       record_half;
  logic       sample_half;
  logic [3:0] record_gap [2];
  logic [3:0] sample_gap [2];

  assign samples_allowed = ahead != 2'd0 && record_gap[sample_half] == 4'd0;
  assign records_allowed = ahead != 2'd2 && sample_gap[record_half] == 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      ahead <= 2'd0;
      record_half <= 1'b0;
      sample_half <= 1'b0;
    end else begin
      ahead <= ahead + 2'(record_tile_done) - 2'(sample_tile_done);
      if (record_tile_done) begin
        record_half <= !record_half;
      end
      if (sample_tile_done) begin
        sample_half <= !sample_half;
      end
    end
  end

  // Waits after the last record and the last sample of a tile, per store half
  for (genvar half = 0; half < 2; half++) begin : g_half
    always_ff @(posedge clk) begin
      if (reset) begin
        record_gap[half] <= 4'd0;
        sample_gap[half] <= 4'd0;
      end else begin
        if (record_tile_done && record_half == 1'(half)) begin
          record_gap[half] <= 4'(GAP_CYCLES);
        end else if (record_gap[half] != 4'd0) begin
          record_gap[half] <= record_gap[half] - 4'd1;
        end

        if (sample_tile_done && sample_half == 1'(half)) begin
          sample_gap[half] <= 4'(GAP_CYCLES);
        end else if (sample_gap[half] != 4'd0) begin
          sample_gap[half] <= sample_gap[half] - 4'd1;
        end
      end
    end
  end

endmodule
