// Input queue of one lane, with the key head and its hash (D0).
// Key beats from the lane are registered at the port, and beats holding only the second key are
// moved to the first slot on entry. The head register holds one key or marker at a time, in
// sample order, with its bank and row already hashed, so that the issue stage starts from flops.
// key_ready follows the ready-with-slack rule, and stays low from the lane's tile marker until
// the dedupe has closed that tile.
module vtf_dedupe_lane_queue
  import vtf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  key_valid,
  input  logic [1:0]            key_mask,
  input  logic [87:0]           key_data,
  input  logic                  key_last,
  output logic                  key_ready,

  input  logic                  tile_close,

  output logic                  head_valid,
  output logic                  head_marker,
  output logic [KEY_BITS-1:0]   head_key,
  output logic [2:0]            head_bank,
  output logic [7:0]            head_row,
  input  logic                  head_pop
);

  localparam int DEPTH = 12;
  localparam int SLACK = 6;

  // Port register
  logic                in_valid;
  logic [1:0]          in_mask;
  logic [87:0]         in_data;
  logic                in_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= key_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_mask <= key_mask;
    in_data <= key_data;
    in_last <= key_last;
  end

  // Beat normalization: a lone second key moves to the first slot
  logic                write_beat;
  logic                write_two;
  logic [87:0]         write_data;

  assign write_beat = in_valid && (in_last || in_mask != 2'b00);
  assign write_two = !in_last && in_mask == 2'b11;

  always_comb begin
    write_data = in_data;
    if (!in_last && in_mask == 2'b10) begin
      write_data[43:0] = in_data[87:44];
    end
  end

  // Beat storage
  logic [3:0]          write_pointer;
  logic [3:0]          read_pointer;
  logic [4:0]          count;
  logic                second;
  logic [DEPTH-1:0]    entry_marker;
  logic [DEPTH-1:0]    entry_two;
  logic [DEPTH-1:0][87:0] entry_data;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_write;
    logic entry_clk;
    logic stored_marker;
    logic stored_two;
    logic [87:0] stored_data;

    assign entry_write = write_beat && write_pointer == 4'(e);

    vtf_clock_gate u_gate (
      .clk(clk),
      .enable(entry_write),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_marker <= in_last;
      stored_two <= write_two;
      stored_data <= write_data;
    end

    assign entry_marker[e] = stored_marker;
    assign entry_two[e] = stored_two;
    assign entry_data[e] = stored_data;
  end

  // Head load (D0)
  logic                load;
  logic                take_beat;
  logic [KEY_BITS-1:0] next_key;
  logic [10:0]         next_hash;

  assign load = count != 5'd0 && (!head_valid || head_pop);
  assign take_beat = load && (second || !entry_two[read_pointer]);
  assign next_key = second ? entry_data[read_pointer][87:44] : entry_data[read_pointer][43:0];
  assign next_hash = next_key[10:0] ^ next_key[21:11] ^ next_key[32:22] ^ next_key[43:33];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (load) begin
      head_valid <= 1'b1;
    end else if (head_pop) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      head_marker <= entry_marker[read_pointer];
      head_key <= next_key;
      head_bank <= next_hash[2:0];
      head_row <= next_hash[10:3];
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      second <= 1'b0;
      count <= 5'd0;
    end else begin
      if (write_beat) begin
        write_pointer <= write_pointer == 4'(DEPTH - 1) ? 4'd0 : write_pointer + 4'd1;
      end
      if (take_beat) begin
        read_pointer <= read_pointer == 4'(DEPTH - 1) ? 4'd0 : read_pointer + 4'd1;
        second <= 1'b0;
      end else if (load) begin
        second <= 1'b1;
      end
      count <= count + 5'(write_beat) - 5'(take_beat);
    end
  end

  // Markers waiting for their tile to close
  logic [3:0]          markers_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      markers_waiting <= 4'd0;
    end else begin
      markers_waiting <= markers_waiting + 4'(write_beat && in_last) - 4'(tile_close);
    end
  end

  // Ready with slack: room for the beat now at the port plus the slack
  logic [4:0]          used;

  assign used = count + 5'(write_beat) - 5'(take_beat) + 5'(key_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_ready <= 1'b0;
    end else begin
      key_ready <= used + 5'(SLACK) + 5'd1 <= 5'(DEPTH)
                   && markers_waiting == 4'd0
                   && !(write_beat && in_last);
    end
  end

endmodule
