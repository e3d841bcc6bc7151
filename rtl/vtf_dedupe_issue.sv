// Issue stage (D1) and the crossbar register (D2).
// Each cycle the four lane heads are taken in round-robin order, starting after the lane that led
// the previous cycle. A head issues when its bank is not yet taken this cycle and the bank's read
// cycle is not reserved by a write; a head equal to one already issued this cycle is merged and
// counts as a hit, and a blocked head waits while the other lanes go on. Lookups that found their
// row and victim table taken come back to per-bank retry queues and issue alone, one a cycle; the
// lanes wait while a retry is queued or between its issue and its decision.
module vtf_dedupe_issue
  import vtf_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Lane heads
  input  logic [LANES-1:0]                      head_valid,
  input  logic [LANES-1:0]                      head_marker,
  input  logic [LANES-1:0][KEY_BITS-1:0]        head_key,
  input  logic [LANES-1:0][2:0]                 head_bank,
  input  logic [LANES-1:0][7:0]                 head_row,
  output logic [LANES-1:0]                      head_pop,

  // Tile control
  input  logic                                  tile_ready,
  input  logic [LANES-1:0]                      marker_taken,
  input  logic                                  append_room,
  output logic [LANES-1:0]                      marker_pop,
  output logic                                  busy,

  // Retries from the decision stage
  input  logic [BANKS-1:0]                      retry_valid,
  input  logic [BANKS-1:0][KEY_BITS-1:0]        retry_key,
  input  logic [BANKS-1:0][7:0]                 retry_row,
  input  logic [BANKS-1:0][1:0]                 retry_lane,

  // Crossbar register (D2)
  output logic [BANKS-1:0]                      d2_valid,
  output logic [BANKS-1:0][KEY_BITS-1:0]        d2_key,
  output logic [BANKS-1:0][7:0]                 d2_row,
  output logic [BANKS-1:0][1:0]                 d2_lane
);

  localparam int RETRY_DEPTH = 4;

  // Head key comparisons
  logic [LANES-1:0][LANES-1:0] equal;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int m = 0; m < LANES; m++) begin
        equal[l][m] = head_key[l] == head_key[m];
      end
    end
  end

  // Retry queues, one per bank
  logic [BANKS-1:0][1:0]                 retry_write_pointer;
  logic [BANKS-1:0][1:0]                 retry_read_pointer;
  logic [BANKS-1:0][2:0]                 retry_count;
  logic [BANKS-1:0]                      retry_take;
  logic [KEY_BITS+9:0]                   retry_entry [BANKS][RETRY_DEPTH];
  logic                                  retry_pending;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (retry_valid[b]) begin
        retry_entry[b][retry_write_pointer[b]] <= {retry_lane[b], retry_row[b], retry_key[b]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_write_pointer <= '0;
      retry_read_pointer <= '0;
      retry_count <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (retry_valid[b]) begin
          retry_write_pointer[b] <= retry_write_pointer[b] + 2'd1;
        end
        if (retry_take[b]) begin
          retry_read_pointer[b] <= retry_read_pointer[b] + 2'd1;
        end
        retry_count[b] <= retry_count[b] + 3'(retry_valid[b]) - 3'(retry_take[b]);
      end
    end
  end

  always_comb begin
    retry_pending = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      retry_pending = retry_pending || retry_count[b] != 3'd0;
    end
  end

  // Retries from their issue until their decision is back (five cycles), as a further retry in a retry queue or as a
  // result. The lanes wait for these too, so that a key retried over several rows is listed after no key of its lane
  // that issued more than five cycles after it.
  logic [4:0]                            retry_flight;
  logic                                  retry_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_flight <= '0;
    end else begin
      retry_flight <= {retry_flight[3:0], retry_take != '0};
    end
  end

  assign retry_hold = retry_pending || retry_flight != '0;

  // Write reservations: bit 2 is the issue three cycles ago, whose write meets a read issued now
  logic [BANKS-1:0][2:0]                 reservation;
  logic [1:0]                            first_lane;

  // Issue decision. The first candidate of each bank in round-robin order takes the bank, and a later
  // candidate with the same key merges with it. This is the sequential rule, written flat for timing.
  logic [LANES-1:0][LANES-1:0]           earlier;
  logic [LANES-1:0][LANES-1:0]           same_bank;
  logic [LANES-1:0]                      candidate;
  logic [LANES-1:0]                      lane_issue;
  logic [LANES-1:0]                      lane_merge;
  logic [BANKS-1:0]                      bank_taken;
  logic [BANKS-1:0][LANES-1:0]           bank_lane;
  logic [1:0]                            next_first_lane;
  logic                                  key_issue_ok;
  logic [LANES-1:0]                      lane_open;

  assign key_issue_ok = tile_ready && append_room && !retry_hold;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int m = 0; m < LANES; m++) begin
        earlier[m][l] = 2'(unsigned'(m) - first_lane) < 2'(unsigned'(l) - first_lane);
        same_bank[m][l] = head_bank[m] == head_bank[l];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      candidate[l] = head_valid[l] && !head_marker[l] && !marker_taken[l] && key_issue_ok
                     && !reservation[head_bank[l]][2];
    end
    for (int l = 0; l < LANES; l++) begin
      lane_issue[l] = candidate[l];
      for (int m = 0; m < LANES; m++) begin
        if (earlier[m][l] && candidate[m] && same_bank[m][l]) begin
          lane_issue[l] = 1'b0;
        end
      end
    end
    for (int l = 0; l < LANES; l++) begin
      lane_merge[l] = 1'b0;
      for (int m = 0; m < LANES; m++) begin
        if (earlier[m][l] && lane_issue[m] && equal[m][l] && candidate[l]) begin
          lane_merge[l] = 1'b1;
        end
      end
    end
  end

  // Markers and pops
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_open[l] = head_valid[l] && tile_ready && !marker_taken[l];
      marker_pop[l] = lane_open[l] && head_marker[l];
      head_pop[l] = marker_pop[l] || lane_issue[l] || lane_merge[l];
    end
  end

  // A pending retry issues alone, from the lowest bank whose read cycle is free
  always_comb begin
    retry_take = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (retry_pending && retry_count[b] != 3'd0 && !reservation[b][2]) begin
        retry_take = '0;
        retry_take[b] = 1'b1;
      end
    end
  end

  always_comb begin
    bank_lane = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        bank_lane[b][l] = lane_issue[l] && head_bank[l] == 3'(b);
      end
    end
    bank_taken = retry_take;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_lane[b] != '0) begin
        bank_taken[b] = 1'b1;
      end
    end
  end

  // The next cycle starts after the first lane in order that issued
  always_comb begin
    next_first_lane = first_lane;
    for (int n = LANES - 1; n >= 0; n--) begin
      if (lane_issue[2'(first_lane + unsigned'(n))]) begin
        next_first_lane = 2'(first_lane + unsigned'(n) + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_lane <= 2'd0;
      reservation <= '0;
    end else begin
      first_lane <= next_first_lane;
      for (int b = 0; b < BANKS; b++) begin
        reservation[b] <= {reservation[b][1:0], bank_taken[b]};
      end
    end
  end

  // Lane selection for each bank
  logic [BANKS-1:0][KEY_BITS-1:0]        select_key;
  logic [BANKS-1:0][7:0]                 select_row;
  logic [BANKS-1:0][1:0]                 select_lane;

  always_comb begin
    select_key = '0;
    select_row = '0;
    select_lane = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        if (bank_lane[b][l]) begin
          select_key[b] = select_key[b] | head_key[l];
          select_row[b] = select_row[b] | head_row[l];
          select_lane[b] = select_lane[b] | 2'(l);
        end
      end
    end
  end

  // Crossbar register (D2)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2_valid <= '0;
    end else begin
      d2_valid <= bank_taken;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (retry_take[b]) begin
        {d2_lane[b], d2_row[b], d2_key[b]} <= retry_entry[b][retry_read_pointer[b]];
      end else if (bank_taken[b]) begin
        d2_key[b] <= select_key[b];
        d2_row[b] <= select_row[b];
        d2_lane[b] <= select_lane[b];
      end
    end
  end

  // Lookups between issue and their result at the append queue or a retry queue
  logic [5:0] history;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history <= '0;
    end else begin
      history <= {history[4:0], bank_taken != '0};
    end
  end

  assign busy = history != '0 || retry_pending;

endmodule
