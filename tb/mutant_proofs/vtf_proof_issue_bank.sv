// The issue stage and one bank as the dedupe joins them, for mutant proofs. The other banks' retries are
// free inputs and their lookups are outputs. The bank's first-sighting lane is masked by its valid, because
// the append queue reads it only then, and the reset is stretched to two cycles at least, because the
// partition's reset is registered from a pin held low for 16 cycles or more.
module vtf_proof_issue_bank
  import vtf_pkg::*;
#(
  parameter int BANK = 2
) (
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

  input  logic [BANKS-1:0]                      other_retry_valid,
  input  logic [BANKS-1:0][KEY_BITS-1:0]        other_retry_key,
  input  logic [BANKS-1:0][7:0]                 other_retry_row,
  input  logic [BANKS-1:0][1:0]                 other_retry_lane,
  output logic [BANKS-1:0]                      d2_valid,
  output logic [BANKS-1:0][KEY_BITS-1:0]        d2_key,
  output logic [BANKS-1:0][7:0]                 d2_row,
  output logic [BANKS-1:0][1:0]                 d2_lane,

  input  logic [EPOCH_BITS-1:0]                 epoch,
  input  logic                                  clear_active,
  input  logic [7:0]                            clear_row,
  input  logic                                  tile_close,
  input  logic                                  list_full,
  output logic                                  first_valid,
  output logic [KEY_BITS-1:0]                   first_key,
  output logic [1:0]                            first_lane
);

  // reset held two cycles at least
  logic reset_request_q;
  logic rst_n;

  always_ff @(posedge clk) begin
    reset_request_q <= reset_request_n;
  end

`ifdef FORMAL
  // the model checker starts from three cycles of reset
  logic [1:0] boot = 2'd0;

  always_ff @(posedge clk) begin
    if (boot != 2'd3) begin
      boot <= boot + 2'd1;
    end
  end

  assign rst_n = reset_request_n && reset_request_q && boot == 2'd3;
`else
  assign rst_n = reset_request_n && reset_request_q;
`endif

  logic [BANKS-1:0]                   retry_valid;
  logic [BANKS-1:0][KEY_BITS-1:0]     retry_key;
  logic [BANKS-1:0][7:0]              retry_row;
  logic [BANKS-1:0][1:0]              retry_lane;
  logic                               bank_retry_valid;
  logic [KEY_BITS-1:0]                bank_retry_key;
  logic [7:0]                         bank_retry_row;
  logic [1:0]                         bank_retry_lane;
  logic [1:0]                         bank_first_lane;
  logic [BANKS-1:0]                   issue_valid;
  logic [BANKS-1:0][KEY_BITS-1:0]     issue_key;
  logic [BANKS-1:0][7:0]              issue_row;
  logic [BANKS-1:0][1:0]              issue_lane;

  always_comb begin
    retry_valid = other_retry_valid;
    retry_key = other_retry_key;
    retry_row = other_retry_row;
    retry_lane = other_retry_lane;
    retry_valid[BANK] = bank_retry_valid;
    retry_key[BANK] = bank_retry_key;
    retry_row[BANK] = bank_retry_row;
    retry_lane[BANK] = bank_retry_lane;
  end

  vtf_dedupe_issue u_issue (
    .clk(clk),
    .rst_n(rst_n),
    .head_valid(head_valid),
    .head_marker(head_marker),
    .head_key(head_key),
    .head_bank(head_bank),
    .head_row(head_row),
    .head_pop(head_pop),
    .tile_ready(tile_ready),
    .marker_taken(marker_taken),
    .append_room(append_room),
    .marker_pop(marker_pop),
    .busy(busy),
    .retry_valid(retry_valid),
    .retry_key(retry_key),
    .retry_row(retry_row),
    .retry_lane(retry_lane),
    .d2_valid(issue_valid),
    .d2_key(issue_key),
    .d2_row(issue_row),
    .d2_lane(issue_lane)
  );

  // lookups to the other banks
  always_comb begin
    d2_valid = issue_valid;
    d2_key = issue_key;
    d2_row = issue_row;
    d2_lane = issue_lane;
    d2_valid[BANK] = 1'b0;
    d2_key[BANK] = '0;
    d2_row[BANK] = '0;
    d2_lane[BANK] = '0;
  end

  vtf_dedupe_bank u_bank (
    .clk(clk),
    .rst_n(rst_n),
    .d2_valid(issue_valid[BANK]),
    .d2_key(issue_key[BANK]),
    .d2_row(issue_row[BANK]),
    .d2_lane(issue_lane[BANK]),
    .epoch(epoch),
    .clear_active(clear_active),
    .clear_row(clear_row),
    .tile_close(tile_close),
    .list_full(list_full),
    .first_valid(first_valid),
    .first_key(first_key),
    .first_lane(bank_first_lane),
    .retry_valid(bank_retry_valid),
    .retry_key(bank_retry_key),
    .retry_row(bank_retry_row),
    .retry_lane(bank_retry_lane)
  );

  assign first_lane = first_valid ? bank_first_lane : 2'd0;

endmodule
