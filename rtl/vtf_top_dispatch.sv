// Sample dispatcher: slots 2i and 2i+1 of each beat go to lane i
//
// A beat leaves the queue only when every lane's registered ready is high and the tile's records are complete. Each lane
// gets its own output register next to its port. With one pipe a lane, a beat is followed by an idle cycle.
module vtf_top_dispatch (
  input  logic         clk,
  input  logic         reset,
  input  logic         head_valid,
  input  logic [256:0] head_data,
  output logic         head_take,
  input  logic         samples_allowed,
  output logic         sample_tile_done,
  output logic         lanes_ready,
  input  logic [3:0]   lane_ready,
  output logic [3:0]   lane_valid,
  output logic [3:0]   lane_last,
  output logic [255:0] lane_data
);

  logic [3:0] lane_ready_seen;
  logic       pause;
  logic       send;

  // Lane ready registers
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_ready_seen <= 4'd0;
    end else begin
      lane_ready_seen <= lane_ready;
    end
  end

  assign lanes_ready = &lane_ready_seen;

  // One pipe a lane takes two cycles a beat
  if (vtf_pkg::PIPES_PER_LANE == 1) begin : g_paced
    always_ff @(posedge clk) begin
      if (reset) begin
        pause <= 1'b0;
      end else begin
        pause <= send;
      end
    end
  end else begin : g_full_rate
    assign pause = 1'b0;
  end

  assign send = head_valid && lanes_ready && samples_allowed && !pause;
  assign head_take = send;
  assign sample_tile_done = send && head_data[256];

  // Lane output registers
  always_ff @(posedge clk) begin
    lane_data <= head_data[255:0];
    lane_last <= {4{head_data[256]}};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= 4'd0;
    end else begin
      lane_valid <= {4{send}};
    end
  end

endmodule
