// Append queue: first sightings from the banks (D6) into the list, up to two entries a cycle.
// All lookups of one issue cycle reach D6 together, and a lane issues at most one of them, so the
// first sightings are gathered into four lane slots, packed, and written into consecutive entries.
// The order within one cycle is free, because the keys of a cycle come from different lanes.
// Sightings beyond the list's 128 entries are counted as dropped and never enter the queue.
module vtf_dedupe_append
  import vtf_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic [BANKS-1:0]                  first_valid,
  input  logic [BANKS-1:0][KEY_BITS-1:0]    first_key,
  input  logic [BANKS-1:0][1:0]             first_lane,

  input  logic                              tile_close,

  input  logic                              pair_room,
  output logic [1:0]                        list_take,
  output logic [1:0][KEY_BITS-1:0]          list_keys,

  output logic                              room,
  output logic                              list_full,
  output logic                              empty,
  output logic [7:0]                        entry_count,
  output logic [COUNT_BITS-1:0]             dropped
);

  localparam int DEPTH = APPEND_QUEUE_DEPTH;

  // Lane slots
  logic [LANES-1:0]                 slot_valid;
  logic [LANES-1:0][KEY_BITS-1:0]   slot_key;

  always_comb begin
    slot_valid = '0;
    slot_key = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (first_valid[b]) begin
        slot_valid[first_lane[b]] = 1'b1;
        slot_key[first_lane[b]] = slot_key[first_lane[b]] | first_key[b];
      end
    end
  end

  // Packing
  logic [LANES-1:0][KEY_BITS-1:0]   packed_key;
  logic [2:0]                       arrivals;
  logic [2:0]                       position;

  always_comb begin
    packed_key = '0;
    position = 3'd0;
    for (int l = 0; l < LANES; l++) begin
      if (slot_valid[l]) begin
        packed_key[position[1:0]] = packed_key[position[1:0]] | slot_key[l];
        position = position + 3'd1;
      end
    end
    arrivals = position;
  end

  // Cap at 128 entries a tile
  logic [7:0]                       sightings;
  logic [7:0]                       space;
  logic [2:0]                       kept;

  assign space = 8'(LIST_ENTRIES) - sightings;
  assign kept = space < 8'(arrivals) ? space[2:0] : arrivals;

  always_ff @(posedge clk) begin
    if (!rst_n || tile_close) begin
      sightings <= 8'd0;
      dropped <= '0;
    end else begin
      sightings <= sightings + 8'(kept);
      dropped <= dropped + COUNT_BITS'(arrivals - kept);
    end
  end

  assign list_full = sightings == 8'(LIST_ENTRIES);

  // Queue entries, written four apart by the low pointer bits
  logic [5:0]                       write_pointer;
  logic [5:0]                       read_pointer;
  logic [6:0]                       count;
  logic [LANES-1:0][KEY_BITS-1:0]   rotated_key;
  logic [DEPTH-1:0][KEY_BITS-1:0]   entry_key;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      rotated_key[j] = packed_key[2'(j) - write_pointer[1:0]];
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [5:0] offset;
    logic       entry_write;
    logic       entry_clk;
    logic [KEY_BITS-1:0] stored_key;

    assign offset = 6'(e) - write_pointer;
    assign entry_write = {3'd0, offset} < {6'd0, kept};

    vtf_clock_gate u_gate (
      .clk(clk),
      .enable(entry_write),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_key <= rotated_key[e % LANES];
    end

    assign entry_key[e] = stored_key;
  end

  // To the list, up to two entries a cycle, as the list's packing register has room. The entries are read through
  // an even and an odd bank, so that two neighbours cost no more than one 64-way read.
  logic [4:0]                       even_index;
  logic [4:0]                       odd_index;
  logic [KEY_BITS-1:0]              even_key;
  logic [KEY_BITS-1:0]              odd_key;

  assign even_index = 5'((6'(read_pointer) + 6'd1) >> 1);
  assign odd_index = read_pointer[5:1];
  assign even_key = entry_key[{even_index, 1'b0}];
  assign odd_key = entry_key[{odd_index, 1'b1}];
  assign list_keys[0] = read_pointer[0] ? odd_key : even_key;
  assign list_keys[1] = read_pointer[0] ? even_key : odd_key;
  assign list_take = count >= 7'd2 && pair_room ? 2'd2 : count != 7'd0 ? 2'd1 : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      count <= 7'd0;
    end else begin
      write_pointer <= write_pointer + 6'(kept);
      read_pointer <= read_pointer + 6'(list_take);
      count <= count + 7'(kept) - 7'(list_take);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || tile_close) begin
      entry_count <= 8'd0;
    end else begin
      entry_count <= entry_count + 8'(list_take);
    end
  end

  assign empty = count == 7'd0;

  // Room for every lookup that can be in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= 7'(DEPTH) - (count + 7'(kept) - 7'(list_take)) >= 7'(LOOKUPS_IN_FLIGHT);
    end
  end

endmodule
