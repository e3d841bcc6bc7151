// Issue stage (D1) and the crossbar register (D2).
// Each cycle the four lane heads are taken in round-robin order, starting after the lane that led
// the previous cycle. A head issues when its bank is not yet taken this cycle and the bank's read
// cycle is not reserved by a write; a head equal to one already issued this cycle is merged and
// counts as a hit, and a blocked head waits while the other lanes go on. Lookups that found their
// row and victim table taken come back to per-bank retry queues and issue alone, one a cycle.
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

  // Write reservations: bit 2 is the issue three cycles ago, whose write meets a read issued now
  logic [BANKS-1:0][2:0]                 reservation;
  logic [1:0]                            first_lane;

  // Issue decision
  logic [BANKS-1:0]                      bank_taken;
  logic [LANES-1:0]                      lane_issue;
  logic [BANKS-1:0][LANES-1:0]           bank_lane;
  logic [1:0]                            next_first_lane;
  logic                                  leader_found;
  logic [1:0]                            lane;
  logic                                  merged;
  logic                                  key_issue_ok;

  assign key_issue_ok = tile_ready && append_room && !retry_pending;

  always_comb begin
    retry_take = '0;
    bank_taken = '0;
    lane_issue = '0;
    bank_lane = '0;
    head_pop = '0;
    marker_pop = '0;
    next_first_lane = first_lane;
    leader_found = 1'b0;
    lane = 2'd0;
    merged = 1'b0;

    // A pending retry issues alone
    if (retry_pending) begin
      for (int b = 0; b < BANKS; b++) begin
        if (retry_count[b] != 3'd0 && !reservation[b][2] && bank_taken == '0) begin
          retry_take[b] = 1'b1;
          bank_taken[b] = 1'b1;
        end
      end
    end

    // Lane heads in round-robin order
    for (int n = 0; n < LANES; n++) begin
      lane = first_lane + 2'(n);
      if (head_valid[lane] && tile_ready && !marker_taken[lane]) begin
        if (head_marker[lane]) begin
          marker_pop[lane] = 1'b1;
          head_pop[lane] = 1'b1;
        end else if (key_issue_ok) begin
          merged = 1'b0;
          for (int m = 0; m < LANES; m++) begin
            if (lane_issue[m] && equal[lane][m]) begin
              merged = 1'b1;
            end
          end
          if (merged) begin
            head_pop[lane] = 1'b1;
          end else if (!bank_taken[head_bank[lane]] && !reservation[head_bank[lane]][2]) begin
            bank_taken[head_bank[lane]] = 1'b1;
            bank_lane[head_bank[lane]][lane] = 1'b1;
            lane_issue[lane] = 1'b1;
            head_pop[lane] = 1'b1;
            if (!leader_found) begin
              leader_found = 1'b1;
              next_first_lane = lane + 2'd1;
            end
          end
        end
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
