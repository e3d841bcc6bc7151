// The issue stage with each lookup's lane shown only beside its valid, as the banks take it.
module vtf_proof_issue_lanes
  import vtf_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_request_n,
  input  logic [LANES-1:0]                      head_valid,
  input  logic [LANES-1:0]                      head_marker,
  input  logic [LANES-1:0][KEY_BITS-1:0]        head_key,
  input  logic [LANES-1:0][2:0]                 head_bank,
  input  logic [LANES-1:0][7:0]                 head_row,
  output logic [LANES-1:0]                      head_pop,
  input  logic                                  tile_ready,
  input  logic [LANES-1:0]                      marker_taken,
  input  logic                                  append_room,
  output logic [LANES-1:0]                      marker_pop,
  output logic                                  busy,
  input  logic [BANKS-1:0]                      retry_valid,
  input  logic [BANKS-1:0][KEY_BITS-1:0]        retry_key,
  input  logic [BANKS-1:0][7:0]                 retry_row,
  input  logic [BANKS-1:0][1:0]                 retry_lane,
  output logic [BANKS-1:0]                      d2_valid,
  output logic [BANKS-1:0][KEY_BITS-1:0]        d2_key,
  output logic [BANKS-1:0][7:0]                 d2_row,
  output logic [BANKS-1:0][1:0]                 d2_lane
);

  logic [1:0] boot = 2'd0;

  always_ff @(posedge clk) begin
    if (boot != 2'd3) begin
      boot <= boot + 2'd1;
    end
  end

  logic [BANKS-1:0][1:0] issue_lane;

  vtf_dedupe_issue u_issue (
    .clk(clk),
    .rst_n(reset_request_n && boot == 2'd3),
    .d2_lane(issue_lane),
    .*
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_lane
    assign d2_lane[b] = d2_valid[b] ? issue_lane[b] : 2'd0;
  end

endmodule
