// One bank whose lookup lane is either taken as it comes or cleared while the lookup is not valid, with
// its own lanes shown only beside their valids, as the issue stage and the append queue take them.
module vtf_proof_bank_lanes
  import vtf_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_request_n,
  input  logic                  d2_valid,
  input  logic [KEY_BITS-1:0]   d2_key,
  input  logic [7:0]            d2_row,
  input  logic [1:0]            d2_lane,
  input  logic [EPOCH_BITS-1:0] epoch,
  input  logic                  clear_active,
  input  logic [7:0]            clear_row,
  input  logic                  tile_close,
  input  logic                  list_full,
  output logic                  first_valid,
  output logic [KEY_BITS-1:0]   first_key,
  output logic [1:0]            first_lane,
  output logic                  retry_valid,
  output logic [KEY_BITS-1:0]   retry_key,
  output logic [7:0]            retry_row,
  output logic [1:0]            retry_lane
);

  localparam bit CLEAR_IDLE_LANE = 1'b0;

  logic [1:0] boot = 2'd0;

  always_ff @(posedge clk) begin
    if (boot != 2'd3) begin
      boot <= boot + 2'd1;
    end
  end

  logic [1:0] bank_first_lane;
  logic [1:0] bank_retry_lane;

  vtf_dedupe_bank u_bank (
    .clk(clk),
    .rst_n(reset_request_n && boot == 2'd3),
    .d2_lane(CLEAR_IDLE_LANE && !d2_valid ? 2'd0 : d2_lane),
    .first_lane(bank_first_lane),
    .retry_lane(bank_retry_lane),
    .*
  );

  assign first_lane = first_valid ? bank_first_lane : 2'd0;
  assign retry_lane = retry_valid ? bank_retry_lane : 2'd0;

endmodule
