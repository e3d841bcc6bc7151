// Key output FIFO of the lane with the key_ port register at its head.
// An entry holds one beat's keys and, for the tile's last beat, the rejection count; it leaves as a key beat,
// a marker beat, or both in turn. A beat leaves only in a cycle where the registered copy of key_ready is
// high, straight from L11 when the FIFO is empty. The lane's credit keeps a free entry for every beat in flight.
module vtf_lane_output_fifo (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        ready,
  input  logic        write,
  input  logic        entry_valid,
  input  logic [1:0]  entry_mask,
  input  logic [87:0] entry_keys,
  input  logic        entry_last,
  input  logic [15:0] entry_count,
  output logic [5:0]  occupancy,
  output logic        key_valid,
  output logic [1:0]  key_mask,
  output logic [87:0] key_data,
  output logic        key_last
);

  localparam int DEPTH = 32;

  typedef struct packed {
    logic [1:0]  mask;
    logic [87:0] keys;
    logic        last;
    logic [15:0] count;
  } entry_t;

  entry_t      stored [DEPTH];
  entry_t      head;

  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic        head_keys_sent;

  logic        empty;
  logic        send_head;
  logic        bypass;
  logic        head_key_beat;
  logic        push;
  logic        pop;
  logic [1:0]  written_mask;

  logic        source_key_beat;
  logic [1:0]  source_mask;
  logic [87:0] source_keys;
  logic [15:0] source_count;
  logic        out_valid;

  // Storage: the entry at the write pointer is written with every finished beat, and kept only on a push
  assign written_mask = bypass ? 2'b00 : entry_mask;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic   entry_clock;
    entry_t word;

    vtf_clock_gate u_clock_gate (
      .clk(clock),
      .enable(write && (write_pointer == 5'(entry))),
      .test_enable(test_enable),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= {written_mask, entry_keys, entry_last, entry_count};
    end

    assign stored[entry] = word;
  end

  assign head = stored[read_pointer];

  // Head and bypass
  assign empty = occupancy == 6'd0;
  assign send_head = ready && !empty;
  assign bypass = ready && empty;
  assign head_key_beat = (head.mask != 2'b00) && !head_keys_sent;
  assign pop = send_head && !(head_key_beat && head.last);
  assign push = entry_valid && (!bypass || (entry_last && (entry_mask != 2'b00)));

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
      head_keys_sent <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {4'b0, push};
      read_pointer <= read_pointer + {4'b0, pop};
      occupancy <= occupancy + {5'b0, push} - {5'b0, pop};
      if (pop) begin
        head_keys_sent <= 1'b0;
      end else if (send_head) begin
        head_keys_sent <= 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  // Held off until reset_n has been low once, as the registered reset is random before the core reset arrives
  bit reset_seen = 1'b0;

  always @(posedge clock) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  no_overflow : assert property (@(posedge clock) disable iff (!reset_n || !reset_seen)
                                 !(push && !pop && (occupancy == 6'(DEPTH))));
`endif

  // Output register
  always_comb begin
    if (send_head) begin
      source_key_beat = head_key_beat;
      source_mask = head.mask;
      source_keys = head.keys;
      source_count = head.count;
    end else begin
      source_key_beat = entry_mask != 2'b00;
      source_mask = entry_mask;
      source_keys = entry_keys;
      source_count = entry_count;
    end
  end

  assign out_valid = send_head || (bypass && entry_valid);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      key_valid <= 1'b0;
      key_mask <= 2'b00;
      key_last <= 1'b0;
    end else begin
      key_valid <= out_valid;
      key_mask <= (out_valid && source_key_beat) ? source_mask : 2'b00;
      key_last <= out_valid && !source_key_beat;
    end
  end

  always_ff @(posedge clock) begin
    key_data <= source_key_beat ? source_keys : {72'b0, source_count};
  end

endmodule
