// Setup broadcast: record k of tile n goes to address k of store half n%2 in every lane
//
// Records past the 64th of a tile are taken from the queue and dropped. The 64th record is sent as the last one, so the
// lanes see a record count of 64, and the tile itself ends at the record marked last on the link.
module vtf_top_setup_broadcast (
  input  logic         clk,
  input  logic         reset,
  input  logic         head_valid,
  input  logic [256:0] head_data,
  output logic         head_take,
  input  logic         records_allowed,
  output logic         record_tile_done,
  output logic         rec_valid,
  output logic         rec_buffer,
  output logic [5:0]   rec_addr,
  output logic         rec_last,
  output logic [255:0] rec_data
);

  logic [6:0] index;
  logic       half;
  logic       take;
  logic       tile_last;
  logic       in_range;

  assign take = head_valid && records_allowed;
  assign tile_last = head_data[256];
  assign in_range = !index[6];
  assign head_take = take;
  assign record_tile_done = take && tile_last;

  // Lane record registers
  always_ff @(posedge clk) begin
    rec_data <= head_data[255:0];
    rec_addr <= index[5:0];
    rec_buffer <= half;
    rec_last <= tile_last || index == 7'd63;
  end

  // Record count and store half
  always_ff @(posedge clk) begin
    if (reset) begin
      rec_valid <= 1'b0;
      index <= 7'd0;
      half <= 1'b0;
    end else begin
      rec_valid <= take && in_range;
      if (take && tile_last) begin
        index <= 7'd0;
        half <= !half;
      end else if (take && in_range) begin
        index <= index + 7'd1;
      end
    end
  end

endmodule
