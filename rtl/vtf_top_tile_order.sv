// Tile order between the record and sample links
//
// We count how many tiles the records are ahead of the samples (0 to 2). Samples of a tile go once its records are
// complete, and records of tile n+1 go once the samples of tile n-1 are complete, since both use the same store half.
// The lanes report neither event, so each side also waits a few cycles after the other side's last beat left the top.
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
  logic [3:0] record_gap;
  logic [3:0] sample_gap;

  assign samples_allowed = ahead == 2'd2 || (ahead == 2'd1 && record_gap == 4'd0);
  assign records_allowed = ahead == 2'd0 || (ahead == 2'd1 && sample_gap == 4'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      ahead <= 2'd0;
      record_gap <= 4'd0;
      sample_gap <= 4'd0;
    end else begin
      ahead <= ahead + 2'(record_tile_done) - 2'(sample_tile_done);

      if (record_tile_done) begin
        record_gap <= 4'(GAP_CYCLES);
      end else if (record_gap != 4'd0) begin
        record_gap <= record_gap - 4'd1;
      end

      if (sample_tile_done) begin
        sample_gap <= 4'(GAP_CYCLES);
      end else if (sample_gap != 4'd0) begin
        sample_gap <= sample_gap - 4'd1;
      end
    end
  end

endmodule
