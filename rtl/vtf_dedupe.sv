// Dedupe partition: the four lanes' keys in, each tile's list of distinct keys out to the drain.
// Keys queue per lane (D0), issue to eight banks (D1) across the crossbar register (D2), are looked
// up in the bank (D3 to D5) and written on a miss (D6), when their first sightings also enter the
// append queue in front of the two list halves. Tile control opens and closes tiles, alternates
// the halves and clears the banks.
module vtf_dedupe
  import vtf_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  core_rst_n,

  input  logic                                  scan_en,
  input  logic [DEDUPE_SCAN_CHAINS-1:0]         scan_in,
  output logic [DEDUPE_SCAN_CHAINS-1:0]         scan_out,

  input  logic [LANES-1:0]                      key_valid,
  output logic [LANES-1:0]                      key_ready,
  input  logic [LANES*LANE_KEYS-1:0]            key_mask,
  input  logic [LANES*LANE_KEYS*KEY_BITS-1:0]   key_data,
  input  logic [LANES-1:0]                      key_last,

  input  logic                                  cfg_preset_valid,
  input  logic [TILE_COUNT_BITS-1:0]            cfg_preset_count,

  output logic                                  drain_valid,
  output logic                                  drain_half,
  output logic [TILE_COUNT_BITS-1:0]            drain_tile,
  output logic [7:0]                            drain_count,
  output logic [COUNT_BITS-1:0]                 drain_dropped,
  output logic [COUNT_BITS-1:0]                 drain_rejected,
  input  logic                                  drain_read,
  input  logic [6:0]                            drain_addr,
  output logic [ENTRY_BITS-1:0]                 drain_data,
  input  logic                                  drain_done,

  output logic [TILE_COUNT_BITS-1:0]            stat_tile_count,
  output logic                                  stat_tile_open,
  output logic                                  stat_busy,
  output logic                                  stat_preset_pending
);

  // Scan chains are stitched after floorplanning
  assign scan_out = '0;

  // Reset port register
  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // Lane queues (D0)
  logic [LANES-1:0]                   head_valid;
  logic [LANES-1:0]                   head_marker;
  logic [LANES-1:0][KEY_BITS-1:0]     head_key;
  logic [LANES-1:0][2:0]              head_bank;
  logic [LANES-1:0][7:0]              head_row;
  logic [LANES-1:0]                   head_pop;
  logic [LANES-1:0]                   marker_pop;
  logic [LANES-1:0][15:0]             marker_rejected;
  logic                               tile_close;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    vtf_dedupe_lane_queue u_queue (
      .clk(core_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .key_valid(key_valid[l]),
      .key_mask(key_mask[2*l+:2]),
      .key_data(key_data[88*l+:88]),
      .key_last(key_last[l]),
      .key_ready(key_ready[l]),
      .tile_close(tile_close),
      .head_valid(head_valid[l]),
      .head_marker(head_marker[l]),
      .head_key(head_key[l]),
      .head_bank(head_bank[l]),
      .head_row(head_row[l]),
      .head_pop(head_pop[l])
    );

    assign marker_rejected[l] = head_key[l][15:0];
  end

  // Issue (D1) and crossbar register (D2)
  logic                               tile_ready;
  logic [LANES-1:0]                   marker_taken;
  logic                               append_room;
  logic                               issue_busy;
  logic [BANKS-1:0]                   retry_valid;
  logic [BANKS-1:0][KEY_BITS-1:0]     retry_key;
  logic [BANKS-1:0][7:0]              retry_row;
  logic [BANKS-1:0][1:0]              retry_lane;
  logic [BANKS-1:0]                   d2_valid;
  logic [BANKS-1:0][KEY_BITS-1:0]     d2_key;
  logic [BANKS-1:0][7:0]              d2_row;
  logic [BANKS-1:0][1:0]              d2_lane;

  vtf_dedupe_issue u_issue (
    .clk(core_clk),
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
    .busy(issue_busy),
    .retry_valid(retry_valid),
    .retry_key(retry_key),
    .retry_row(retry_row),
    .retry_lane(retry_lane),
    .d2_valid(d2_valid),
    .d2_key(d2_key),
    .d2_row(d2_row),
    .d2_lane(d2_lane)
  );

  // Banks (D3 to D6)
  logic [EPOCH_BITS-1:0]              epoch;
  logic                               clear_active;
  logic [7:0]                         clear_row;
  logic                               list_full;
  logic [BANKS-1:0]                   first_valid;
  logic [BANKS-1:0][KEY_BITS-1:0]     first_key;
  logic [BANKS-1:0][1:0]              first_lane;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    vtf_dedupe_bank u_bank (
      .clk(core_clk),
      .rst_n(rst_n),
      .d2_valid(d2_valid[b]),
      .d2_key(d2_key[b]),
      .d2_row(d2_row[b]),
      .d2_lane(d2_lane[b]),
      .epoch(epoch),
      .clear_active(clear_active),
      .clear_row(clear_row),
      .tile_close(tile_close),
      .list_full(list_full),
      .first_valid(first_valid[b]),
      .first_key(first_key[b]),
      .first_lane(first_lane[b]),
      .retry_valid(retry_valid[b]),
      .retry_key(retry_key[b]),
      .retry_row(retry_row[b]),
      .retry_lane(retry_lane[b])
    );
  end

  // Append queue
  logic [1:0]                         list_take;
  logic [1:0][KEY_BITS-1:0]           list_keys;
  logic                               pair_room;
  logic                               append_empty;
  logic [7:0]                         entry_count;
  logic [COUNT_BITS-1:0]              dropped;
  logic                               list_packing;
  logic                               list_busy;

  vtf_dedupe_append u_append (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .first_valid(first_valid),
    .first_key(first_key),
    .first_lane(first_lane),
    .tile_close(tile_close),
    .pair_room(pair_room),
    .list_take(list_take),
    .list_keys(list_keys),
    .room(append_room),
    .list_full(list_full),
    .empty(append_empty),
    .entry_count(entry_count),
    .dropped(dropped)
  );

  // Tile control
  logic                               fill_half;

  assign list_busy = list_take != 2'd0 || list_packing;

  logic                               drain_active;
  logic                               active_half;

  vtf_dedupe_tile u_tile (
    .clk(core_clk),
    .rst_n(rst_n),
    .head_pop(head_pop),
    .marker_pop(marker_pop),
    .marker_rejected(marker_rejected),
    .issue_busy(issue_busy),
    .tile_ready(tile_ready),
    .marker_taken(marker_taken),
    .tile_close(tile_close),
    .append_empty(append_empty),
    .list_busy(list_busy),
    .entry_count(entry_count),
    .dropped(dropped),
    .fill_half(fill_half),
    .epoch(epoch),
    .clear_active(clear_active),
    .clear_row(clear_row),
    .cfg_preset_valid(cfg_preset_valid),
    .cfg_preset_count(cfg_preset_count),
    .drain_valid(drain_valid),
    .drain_half(drain_half),
    .drain_tile(drain_tile),
    .drain_count(drain_count),
    .drain_dropped(drain_dropped),
    .drain_rejected(drain_rejected),
    .drain_done(drain_done),
    .drain_active(drain_active),
    .active_half(active_half),
    .stat_tile_count(stat_tile_count),
    .stat_tile_open(stat_tile_open),
    .stat_busy(stat_busy),
    .stat_preset_pending(stat_preset_pending)
  );

  // List halves
  vtf_dedupe_list u_list (
    .clk(core_clk),
    .rst_n(rst_n),
    .fill_half(fill_half),
    .list_take(list_take),
    .list_keys(list_keys),
    .tile_close(tile_close),
    .pair_room(pair_room),
    .list_packing(list_packing),
    .drain_active(drain_active),
    .drain_half(active_half),
    .drain_read(drain_read),
    .drain_addr(drain_addr),
    .drain_data(drain_data)
  );

endmodule
