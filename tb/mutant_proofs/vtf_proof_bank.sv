// One bank for the model checker, which starts it from three cycles of reset.
module vtf_proof_bank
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

  logic [1:0] boot = 2'd0;

  always_ff @(posedge clk) begin
    if (boot != 2'd3) begin
      boot <= boot + 2'd1;
    end
  end

  vtf_dedupe_bank u_bank (
    .clk(clk),
    .rst_n(reset_request_n && boot == 2'd3),
    .*
  );

endmodule
