// Lane filter and tile rejection count, in L11.
// Each key of a beat is compared with the last four keys that the lane sent and, for the second key, with the
// first key of the same beat; repeats are dropped. The history takes the keys that pass in sample order and
// empties at the tile's last beat, where the beat's entry also carries the tile's count of rejected samples.
module vtf_lane_filter (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        done,
  input  logic        last,
  input  logic        first_valid,
  input  logic        first_rejected,
  input  logic [43:0] first_key,
  input  logic        second_valid,
  input  logic        second_rejected,
  input  logic [43:0] second_key,
  output logic        entry_valid,
  output logic [1:0]  entry_mask,
  output logic [87:0] entry_keys,
  output logic        entry_last,
  output logic [15:0] entry_count
);

  localparam int HISTORY = 4;

  logic [43:0] history_key [HISTORY];
  logic [HISTORY-1:0] history_valid;
  logic        history_clock;
  logic [HISTORY-1:0] first_hit;
  logic [HISTORY-1:0] second_hit;
  logic        first_pass;
  logic        second_pass;
  logic [15:0] rejected_count;
  logic [16:0] rejected_total;

  // Comparisons
  for (genvar entry = 0; entry < HISTORY; entry++) begin : g_match
    assign first_hit[entry] = history_valid[entry] && (history_key[entry] == first_key);
    assign second_hit[entry] = history_valid[entry] && (history_key[entry] == second_key);
  end

  assign first_pass = first_valid && !(|first_hit);
  assign second_pass = second_valid && !(|second_hit) && !(first_valid && (first_key == second_key));

  // History, newest in entry 0
  vtf_clock_gate u_history_clock_gate (
    .clk(clock),
    .enable(done),
    .test_enable(test_enable),
    .gated_clk(history_clock)
  );

  always_ff @(posedge history_clock) begin
    if (first_pass && second_pass) begin
      history_key[0] <= second_key;
      history_key[1] <= first_key;
      history_key[2] <= history_key[0];
      history_key[3] <= history_key[1];
    end else if (first_pass || second_pass) begin
      history_key[0] <= first_pass ? first_key : second_key;
      history_key[1] <= history_key[0];
      history_key[2] <= history_key[1];
      history_key[3] <= history_key[2];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      history_valid <= '0;
    end else if (done && last) begin
      history_valid <= '0;
    end else if (done && first_pass && second_pass) begin
      history_valid <= {history_valid[1:0], 2'b11};
    end else if (done && (first_pass || second_pass)) begin
      history_valid <= {history_valid[2:0], 1'b1};
    end
  end

  // Rejected samples of the tile, saturating
  assign rejected_total = {1'b0, rejected_count} + {16'b0, first_rejected} + {16'b0, second_rejected};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      rejected_count <= '0;
    end else if (done && last) begin
      rejected_count <= '0;
    end else if (done) begin
      rejected_count <= entry_count;
    end
  end

  assign entry_count = rejected_total[16] ? 16'hFFFF : rejected_total[15:0];
  assign entry_valid = done && (first_pass || second_pass || last);
  assign entry_mask = {second_pass, first_pass};
  assign entry_keys = {second_key, first_key};
  assign entry_last = last;

endmodule
