// Dedupe partition testbench: lists, headers, presets, resets and the lookup latency of vtf_dedupe
`timescale 1ns / 1ps

module vtf_tb_dedupe;

  import vtf_pkg::*;

  localparam int LOOKUP_LIMIT = 7;
  localparam int KEY_SLACK = 6;
  localparam int RETRY_SLACK = 6;

  // Clock
  real period_ns = 0.7407;
  real drive_offset = 0.05;
  logic core_clk = 1'b0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.7407;
    end
    drive_offset = period_ns / 8.0;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Design ports
  logic core_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [DEDUPE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [DEDUPE_SCAN_CHAINS-1:0] scan_out;
  logic [LANES-1:0] key_valid = '0;
  logic [LANES-1:0] key_ready;
  logic [2*LANES-1:0] key_mask = '0;
  logic [88*LANES-1:0] key_data = '0;
  logic [LANES-1:0] key_last = '0;
  logic cfg_preset_valid = 1'b0;
  logic [31:0] cfg_preset_count = '0;
  logic drain_valid;
  logic drain_half;
  logic [31:0] drain_tile;
  logic [7:0] drain_count;
  logic [15:0] drain_dropped;
  logic [15:0] drain_rejected;
  logic drain_read = 1'b0;
  logic [6:0] drain_addr = '0;
  logic [63:0] drain_data;
  logic drain_done = 1'b0;
  logic [31:0] stat_tile_count;
  logic stat_tile_open;
  logic stat_busy;
  logic stat_preset_pending;

  vtf_dedupe dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .key_valid(key_valid),
    .key_ready(key_ready),
    .key_mask(key_mask),
    .key_data(key_data),
    .key_last(key_last),
    .cfg_preset_valid(cfg_preset_valid),
    .cfg_preset_count(cfg_preset_count),
    .drain_valid(drain_valid),
    .drain_half(drain_half),
    .drain_tile(drain_tile),
    .drain_count(drain_count),
    .drain_dropped(drain_dropped),
    .drain_rejected(drain_rejected),
    .drain_read(drain_read),
    .drain_addr(drain_addr),
    .drain_data(drain_data),
    .drain_done(drain_done),
    .stat_tile_count(stat_tile_count),
    .stat_tile_open(stat_tile_open),
    .stat_busy(stat_busy),
    .stat_preset_pending(stat_preset_pending)
  );

  // Failures and watchdog
  int errors = 0;
  string test_name = "";

  task automatic fail(string text);
    errors++;
    $display("ERROR [%s] cycle %0d: %s", test_name, cycle, text);
    if (errors >= 40) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  always @(posedge core_clk) begin
    if (cycle > 200000) begin
      $display("ERROR [%s] watchdog at cycle %0d", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Keys by bank and row: the interface's hash folds the key into 11 bits, bank in 2:0 and row in 10:3
  function automatic logic [10:0] key_hash(logic [43:0] key);
    return key[10:0] ^ key[21:11] ^ key[32:22] ^ key[43:33];
  endfunction

  function automatic logic [43:0] key_at(int bank, int row, logic [32:0] upper);
    logic [43:0] key;
    key = {upper, 11'd0};
    key[10:0] = key_hash(key) ^ 11'({row[7:0], bank[2:0]});
    return key;
  endfunction

  function automatic logic [43:0] random_key();
    return {$urandom, 12'($urandom)};
  endfunction

  // Lane senders, as a lane drives its key port: a beat leaves only while the registered copy of ready is high
  typedef struct {
    bit last;
    logic [1:0] mask;
    logic [87:0] data;
  } beat_t;

  beat_t lane_beats [LANES][$];
  int gap_percent = 0;
  longint first_beat_cycle = -1;
  bit ready_copy [LANES];
  int ready_low [LANES];

  always @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!core_rst_n) begin
        lane_beats[lane].delete();
        key_valid[lane] <= 1'b0;
        ready_low[lane] = 0;
      end else begin
        if (key_valid[lane] && ready_low[lane] > KEY_SLACK - 1) begin
          fail($sformatf("lane %0d sent %0d cycles after key_ready fell", lane, ready_low[lane]));
        end
        ready_low[lane] = key_ready[lane] ? 0 : ready_low[lane] + 1;
        if (key_ready[lane] && lane_beats[lane].size() > 0 && $urandom_range(99) >= gap_percent) begin
          beat_t beat;
          beat = lane_beats[lane].pop_front();
          key_valid[lane] <= 1'b1;
          key_last[lane] <= beat.last;
          key_mask[2*lane +: 2] <= beat.mask;
          key_data[88*lane +: 88] <= beat.data;
          if (first_beat_cycle < 0) begin
            first_beat_cycle = cycle;
          end
        end else begin
          key_valid[lane] <= 1'b0;
          key_last[lane] <= 1'($urandom);
          key_mask[2*lane +: 2] <= 2'($urandom);
          key_data[88*lane +: 88] <= {3{$urandom}};
        end
      end
    end
  end

  function automatic bit lanes_idle();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_beats[lane].size() > 0) begin
        return 1'b0;
      end
    end
    return key_valid == '0;
  endfunction

  // Expected lists, in tile order
  typedef struct {
    logic [43:0] keys [$];
    int lanes [$];
    int rejected;
    int dropped;
    bit ordered;
    bit single_lane;
    bit optional;
  } tile_t;

  tile_t expected [$];
  longint next_number = 0;
  int later_keys_worst = 0;
  bit preset_floating = 1'b0;
  longint preset_value = 0;
  int lists_checked = 0;

  // A tile of lane key streams: stream[i] is lane i's keys in sample order, packed two to a beat where pair is set
  task automatic send_tile(input logic [43:0] stream [LANES][$], input bit pair, input bit ordered, input int rejected_base);
    int rejected;
    queue_keys(stream, pair);
    queue_markers(rejected_base, rejected);
    expect_tile(stream, ordered, rejected);
  endtask

  // one lane's keys as beats, behind the beats that the lane already has to send
  task automatic queue_lane_keys(input int lane, input logic [43:0] keys [$], input bit pair);
    int index = 0;
    while (index < keys.size()) begin
      beat_t beat;
      beat.last = 1'b0;
      beat.data = {3{$urandom}};
      if (pair && index + 1 < keys.size() && $urandom_range(1)) begin
        beat.mask = 2'b11;
        beat.data = {keys[index + 1], keys[index]};
        index += 2;
      end else if ($urandom_range(1)) begin
        beat.mask = 2'b10;
        beat.data[87:44] = keys[index];
        index++;
      end else begin
        beat.mask = 2'b01;
        beat.data[43:0] = keys[index];
        index++;
      end
      lane_beats[lane].push_back(beat);
    end
  endtask

  task automatic queue_keys(input logic [43:0] stream [LANES][$], input bit pair);
    for (int lane = 0; lane < LANES; lane++) begin
      queue_lane_keys(lane, stream[lane], pair);
    end
  endtask

  // every lane's tile marker, with rejected_base + lane rejected samples; rejected returns their sum
  task automatic queue_markers(input int rejected_base, output int rejected);
    rejected = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      beat_t marker;
      int count = rejected_base + lane;
      marker.last = 1'b1;
      marker.mask = 2'b00;
      marker.data = {3{$urandom}};
      marker.data[15:0] = 16'(count);
      rejected += count;
      lane_beats[lane].push_back(marker);
    end
  endtask

  // the list that a tile of these lane streams must give
  task automatic expect_tile(input logic [43:0] stream [LANES][$], input bit ordered, input int rejected);
    tile_t tile;
    logic [43:0] seen [$];

    // distinct keys, each with the first lane that holds it; the lane order is checked only where no key is shared
    tile.ordered = ordered;
    tile.single_lane = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (stream[lane][index]) begin
        bit known = 1'b0;
        foreach (seen[other]) begin
          if (seen[other] == stream[lane][index]) begin
            known = 1'b1;
            if (tile.lanes[other] != lane) begin
              tile.ordered = 1'b0;
              tile.single_lane = 1'b0;
            end
          end
        end
        if (!known) begin
          seen.push_back(stream[lane][index]);
          tile.keys.push_back(stream[lane][index]);
          tile.lanes.push_back(lane);
        end
      end
    end
    tile.rejected = rejected & 16'hFFFF;
    tile.dropped = seen.size() > LIST_ENTRIES ? seen.size() - LIST_ENTRIES : 0;
    tile.optional = 1'b0;
    expected.push_back(tile);
  endtask

  // Drain side, as the top's write master reads a closed half. With drain_eager set, the first row is read in the first
  // cycle of drain_valid and drain_done follows the last row's data at once. Otherwise read_delay and done_delay cycles
  // pass before the first read and after the last.
  int done_wait_max = 0;
  bit drain_hold = 1'b0;
  bit drain_eager = 1'b0;
  int read_delay = 0;
  int done_delay = 4;
  longint offer_cycle = -1;
  longint done_cycle = -1;
  longint offers [$];
  longint dones [$];
  longint open_cycle = -1;
  int read_gap_percent = 0;
  bit expect_half = 1'b0;
  longint drain_seen_cycle = -1;
  bit reset_seen = 1'b0;
  logic [63:0] read_data [129];
  logic [2:0] read_pipe = '0;
  logic [2:0][6:0] address_pipe;

  // tile opens, seen at the status port
  longint opens [$];
  logic open_seen = 1'b0;

  always @(posedge core_clk) begin
    open_seen <= stat_tile_open;
    if (stat_tile_open && !open_seen) begin
      open_cycle = cycle;
      opens.push_back(cycle);
    end
  end

  // drain data is on the port three cycles after its read
  always @(posedge core_clk) begin
    if (read_pipe[2]) begin
      read_data[address_pipe[2]] = drain_data;
    end
    read_pipe <= {read_pipe[1:0], drain_read};
    if (!core_rst_n) begin
      reset_seen = 1'b1;
    end
    address_pipe <= {address_pipe[1:0], drain_addr};
  end

  // Packed rows: key j is in bits 44j to 44j+43 of the half's stream, and row r holds bits 64r to 64r+63
  function automatic int list_rows(input int count);
    return (44 * count + 63) / 64;
  endfunction

  function automatic logic [43:0] unpacked_key(input int index);
    int first_bit = 44 * index;
    logic [127:0] pair = {read_data[first_bit / 64 + 1], read_data[first_bit / 64]};
    return 44'(pair >> (first_bit % 64));
  endfunction

  task automatic check_list(input longint number, input int count, input int dropped, input int rejected);
    tile_t tile;
    logic [43:0] listed [$];
    if (expected.size() == 0) begin
      fail($sformatf("list of tile %0d with no tile sent", number));
      return;
    end
    tile = expected.pop_front();
    lists_checked++;
    if (preset_floating && number == preset_value) begin
      next_number = number;
      preset_floating = 1'b0;
    end
    if (number != (next_number & 64'hFFFF_FFFF)) begin
      fail($sformatf("list numbered %0d, expected %0d", number, next_number & 64'hFFFF_FFFF));
    end
    next_number = number + 1;
    if (rejected != tile.rejected) begin
      fail($sformatf("tile %0d: %0d rejected in the header, expected %0d", number, rejected, tile.rejected));
    end
    if (count != (tile.keys.size() < LIST_ENTRIES ? tile.keys.size() : LIST_ENTRIES) || dropped != tile.dropped) begin
      fail($sformatf("tile %0d: %0d entries and %0d dropped, expected %0d distinct keys and %0d dropped", number, count,
                     dropped, tile.keys.size(), tile.dropped));
    end
    if ((44 * count) % 64 != 0 && (read_data[list_rows(count) - 1] >> ((44 * count) % 64)) != 64'd0) begin
      fail($sformatf("tile %0d: last row %0d, %h, has bits set above key %0d", number, list_rows(count) - 1,
                     read_data[list_rows(count) - 1], count - 1));
    end
    for (int index = 0; index < count; index++) begin
      listed.push_back(unpacked_key(index));
    end
    foreach (listed[index]) begin
      bit known = 1'b0;
      for (int other = 0; other < index; other++) begin
        if (listed[other] == listed[index]) begin
          fail($sformatf("tile %0d lists key %h twice", number, listed[index]));
        end
      end
      foreach (tile.keys[key]) begin
        if (tile.keys[key] == listed[index]) begin
          known = 1'b1;
        end
      end
      if (!known) begin
        fail($sformatf("tile %0d lists key %h, which it was not sent", number, listed[index]));
      end
    end

    // A key is listed after keys of its own lane that come after it only through a retry, and then only after those
    // that issued up to RETRY_SLACK cycles after it, at most one a cycle (interface, Tile lists). Checked in every tile
    // whose keys are each sent by one lane.
    if (tile.single_lane) begin
      int position [logic [43:0]];
      foreach (tile.keys[key]) begin
        position[tile.keys[key]] = key;
      end
      foreach (listed[index]) begin
        int later = 0;
        if (!position.exists(listed[index])) begin
          continue;
        end
        for (int other = 0; other < index; other++) begin
          if (position.exists(listed[other]) && tile.lanes[position[listed[other]]] == tile.lanes[position[listed[index]]]
              && position[listed[other]] > position[listed[index]]) begin
            later++;
          end
        end
        if (later > later_keys_worst) begin
          later_keys_worst = later;
        end
        if (later > RETRY_SLACK) begin
          fail($sformatf("tile %0d: key %h of lane %0d is listed after %0d later keys of its lane, more than %0d", number,
                         listed[index], tile.lanes[position[listed[index]]], later, RETRY_SLACK));
        end
      end
    end

    // each lane's keys in sample order, where every key was sent by one lane
    if (tile.ordered && count == tile.keys.size()) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int position = 0;
        foreach (listed[index]) begin
          for (int key = 0; key < tile.keys.size(); key++) begin
            if (tile.keys[key] == listed[index] && tile.lanes[key] == lane) begin
              while (position < tile.keys.size() && tile.lanes[position] != lane) begin
                position++;
              end
              if (position >= tile.keys.size() || tile.keys[position] != listed[index]) begin
                fail($sformatf("tile %0d: key %h of lane %0d is out of sample order", number, listed[index], lane));
              end
              position++;
            end
          end
        end
      end
    end
  endtask

  initial begin
    forever begin
      longint number;
      int count;
      int dropped;
      int rejected;
      @(posedge core_clk);
      if (drain_eager) begin
        #(drive_offset);
      end
      if (core_rst_n && drain_valid) begin
        reset_seen = 1'b0;
        if (drain_half != expect_half) begin
          fail($sformatf("list offered in half %0d, expected %0d", drain_half, expect_half));
        end
        drain_seen_cycle = cycle;
        offer_cycle = cycle;
        offers.push_back(offer_cycle);
        number = longint'(drain_tile);
        count = int'(drain_count);
        dropped = int'(drain_dropped);
        rejected = int'(drain_rejected);
        for (int row = 0; row < 129; row++) begin
          read_data[row] = {16'hDEAD, 48'(row)};
        end
        if (!drain_eager) begin
          repeat (read_delay) @(posedge core_clk);
        end
        for (int index = 0; index < list_rows(count); index++) begin
          while ($urandom_range(99) < read_gap_percent) begin
            #(drive_offset);
            drain_read <= 1'b0;
            drain_addr <= 7'($urandom);
            @(posedge core_clk);
          end
          if (!drain_eager || index != 0) begin
            #(drive_offset);
          end
          drain_read <= 1'b1;
          drain_addr <= 7'(index);
          @(posedge core_clk);
        end
        #(drive_offset);
        drain_read <= 1'b0;
        repeat ((drain_eager ? 3 : done_delay) + $urandom_range(done_wait_max)) @(posedge core_clk);
        while (drain_hold && !reset_seen) begin
          @(posedge core_clk);
        end

        // a core reset during the read ends the list
        if (reset_seen) begin
          continue;
        end
        if (!drain_valid || drain_half != expect_half) begin
          fail("drain_valid fell or changed half before drain_done");
        end
        if (drain_eager) begin
          #(drive_offset);
        end
        check_list(number, count, dropped, rejected);
        #(drive_offset);
        drain_done <= 1'b1;
        @(posedge core_clk);
        done_cycle = cycle;
        dones.push_back(done_cycle);
        #(drive_offset);
        drain_done <= 1'b0;
        expect_half = !expect_half;
        @(posedge core_clk);
      end
    end
  end

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_lists(input int limit);
    int waited = 0;
    while ((expected.size() > 0 || !lanes_idle()) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (expected.size() > 0) begin
      fail($sformatf("%0d lists missing after %0d cycles", expected.size(), limit));
      expected.delete();
    end
  endtask

  // Resets and clears
  task automatic core_reset(input int cycles);
    @(posedge core_clk);
    #(drive_offset);
    core_rst_n <= 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(drive_offset);
    core_rst_n <= 1'b1;
  endtask

  task automatic wait_clear(input string what);
    int waited = 0;
    @(posedge core_clk);
    while (stat_busy && waited < CLEAR_CYCLES + 16) begin
      @(posedge core_clk);
      waited++;
    end
    if (stat_busy) begin
      fail($sformatf("%s: the bank clear took more than %0d cycles", what, CLEAR_CYCLES + 16));
    end
  endtask

  task automatic preset(input longint value);
    @(posedge core_clk);
    #(drive_offset);
    cfg_preset_valid <= 1'b1;
    cfg_preset_count <= 32'(value);
    @(posedge core_clk);
    #(drive_offset);
    cfg_preset_valid <= 1'b0;
    cfg_preset_count <= 32'($urandom);
  endtask

  task automatic preset_when_idle(input longint value);
    preset(value);
    wait_cycles(4);
    wait_clear("preset");
    if (stat_tile_count != 32'(value) || stat_preset_pending) begin
      fail($sformatf("tile count %0d after a preset to %0d, pending %0d", stat_tile_count, value, stat_preset_pending));
    end
    next_number = value;
  endtask

  task automatic start(input string what);
    expected.delete();
    next_number = 0;
    expect_half = 1'b0;
    core_reset(CORE_RESET_MIN_CYCLES);
    wait_cycles(2);
    if (!stat_busy) begin
      fail($sformatf("%s: no bank clear after the core reset", what));
    end
    wait_clear(what);
    if (stat_tile_count != 0 || stat_tile_open || stat_preset_pending || drain_valid) begin
      fail($sformatf("%s: tile count %0d open %0d pending %0d drain %0d after the reset", what, stat_tile_count,
                     stat_tile_open, stat_preset_pending, drain_valid));
    end
  endtask

  // Tile makers
  logic [43:0] stream [LANES][$];

  task automatic clear_stream();
    for (int lane = 0; lane < LANES; lane++) begin
      stream[lane].delete();
    end
  endtask

  // distinct keys spread over the lanes, or a pool that every lane draws from
  task automatic random_tile(input int keys, input int pool, input bit pair);
    logic [43:0] shared [$];
    clear_stream();
    for (int index = 0; index < pool; index++) begin
      shared.push_back(random_key());
    end
    for (int index = 0; index < keys; index++) begin
      int lane = $urandom_range(LANES - 1);
      stream[lane].push_back(pool > 0 ? shared[$urandom_range(pool - 1)] : random_key());
    end
    send_tile(stream, pair, pool == 0, $urandom_range(300));
  endtask

  // keys that share one bank row, each in one lane, optionally sent again from the other lanes
  task automatic row_tile(input int bank, input int row, input int keys, input bit again);
    logic [43:0] row_keys [$];
    clear_stream();
    for (int index = 0; index < keys; index++) begin
      row_keys.push_back(key_at(bank, row, {$urandom, 1'b1}));
      stream[index % LANES].push_back(row_keys[index]);
    end
    if (again) begin
      foreach (row_keys[index]) begin
        stream[(index + 1) % LANES].push_back(row_keys[index]);
        stream[(index + 2) % LANES].push_back(row_keys[index]);
      end
    end
    send_tile(stream, 1'b1, keys <= 1 + VICTIM_ENTRIES && !again, 0);
  endtask

  // Lookup latency, seen at the drain port. A lone key, with every lane's marker right behind it, closes its tile two
  // cycles after its append at D6: the key leaves the append queue in the next cycle and spends one in the list's key
  // register. A tile of markers alone closes in the cycle after the markers issue at D1. Both start at D0 in the same
  // cycle after their first beat, so D0 to D6 is the difference of the two offers.
  int lookup_worst = 0;

  task automatic lone_tile(input int key_lane, input logic [43:0] key, output longint offer);
    tile_t tile;
    beat_t beat;
    wait_cycles(4);
    tile.rejected = 0;
    tile.dropped = 0;
    tile.ordered = 1'b1;
    tile.optional = 1'b0;
    if (key_lane >= 0) begin
      tile.keys.push_back(key);
      tile.lanes.push_back(key_lane);
      beat.last = 1'b0;
      beat.mask = 2'b01;
      beat.data = {44'd0, key};
      lane_beats[key_lane].push_back(beat);
    end
    beat.last = 1'b1;
    beat.mask = 2'b00;
    beat.data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_beats[lane].push_back(beat);
    end
    expected.push_back(tile);
    first_beat_cycle = -1;
    drain_seen_cycle = -1;
    for (int waited = 0; drain_seen_cycle < 0 && waited < 100; waited++) begin
      @(posedge core_clk);
    end
    offer = drain_seen_cycle - 1 - first_beat_cycle;
    wait_lists(200);
  endtask

  task automatic case_latency();
    longint marker_offer;
    longint key_offer;
    longint lookup;
    start("latency");
    lone_tile(-1, '0, marker_offer);
    $display("FIGURE dedupe_marker_to_offer_cycles %0d", marker_offer);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < BANKS; bank += 3) begin
        lone_tile(lane, key_at(bank, $urandom_range(255), {$urandom, 1'b0}), key_offer);
        lookup = key_offer - marker_offer;
        if (lookup > lookup_worst) begin
          lookup_worst = int'(lookup);
        end
        if (lookup > LOOKUP_LIMIT) begin
          fail($sformatf("lane %0d bank %0d: lookup takes %0d cycles (offer after %0d), limit %0d", lane, bank, lookup,
                         key_offer, LOOKUP_LIMIT));
        end
      end
    end
    $display("FIGURE dedupe_lookup_cycles %0d", lookup_worst);
  endtask

  // Random tiles with repeats across lanes, link gaps and a slow drain
  task automatic case_random();
    start("random");
    for (int round = 0; round < 3; round++) begin
      gap_percent = 30 * round;
      done_wait_max = 40 * round;
      read_gap_percent = 20 * round;
      for (int tile = 0; tile < 6; tile++) begin
        random_tile($urandom_range(1, 60), tile % 2 ? 0 : $urandom_range(1, 24), 1'b1);
      end
      random_tile(0, 0, 1'b0);
      random_tile(1, 0, 1'b0);
      wait_lists(8000);
    end
    gap_percent = 0;
    done_wait_max = 0;
    read_gap_percent = 0;

    // one page seen by all four lanes in the same beats, as neighbouring samples give it
    for (int tile = 0; tile < 4; tile++) begin
      logic [43:0] page = random_key();
      clear_stream();
      for (int index = 0; index < 12; index++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          stream[lane].push_back(index % 3 == 0 ? page : random_key());
        end
      end
      send_tile(stream, 1'b1, 1'b0, tile);
    end
    wait_lists(4000);
  endtask

  // Keys on one row: forwarding, victim entries, retries in the next rows and repeats from other lanes
  int row_sizes [8] = '{2, 4, 5, 6, 7, 9, 12, 20};

  task automatic case_collisions();
    start("collisions");
    foreach (row_sizes[index]) begin
      row_tile(index % BANKS, $urandom_range(255), row_sizes[index], 1'b0);
      row_tile((index + 3) % BANKS, 255, row_sizes[index], 1'b1);
    end
    wait_lists(8000);

    // two rows of one bank filled to their victim entries, then keys that probe past both
    clear_stream();
    for (int index = 0; index < 14; index++) begin
      stream[index % LANES].push_back(key_at(2, index < 7 ? 40 : 41, {$urandom, 1'b1}));
    end
    send_tile(stream, 1'b0, 1'b0, 0);
    wait_lists(2000);

    // one lane's keys on one row, well past its victim entries, and then the same keys again: every repeat must
    // find its key, in the row, a victim entry or a row that a retry took
    for (int bank = 0; bank < BANKS; bank++) begin
      clear_stream();
      for (int index = 0; index < 13; index++) begin
        stream[bank % LANES].push_back(key_at(bank, 1 + 4 * (bank % 2), {$urandom, 1'b1}));
      end
      for (int index = 0; index < 13; index++) begin
        stream[bank % LANES].push_back(stream[bank % LANES][index]);
      end
      send_tile(stream, 1'b1, 1'b0, bank);
    end
    wait_lists(4000);

    // the same keys again in the next tile hit nothing left from the old epoch
    for (int round = 0; round < 3; round++) begin
      send_tile(stream, 1'b1, 1'b0, round);
    end
    wait_lists(2000);

    // A key retried over several rows. In bank 4, six keys of row 0, two from each of lanes 0 to 2 (lane 0's second is
    // k), and two keys of lane 0 on row 255: the rows and the victim entries fill, the other key that needs a retry
    // takes row 1 first, so k is tried in row 1 and then in row 2. Lane 0 sends seven more keys after k, each on a row
    // of its own. Then more crowding: lane 3 adds keys of rows 1 to 3, so that the probes go further. The list check
    // lets k come after at most the keys of its lane that issued within RETRY_SLACK cycles after it.
    for (int crowd = 0; crowd < 4; crowd++) begin
      int serial = 0;
      clear_stream();
      for (int index = 0; index < 2; index++) begin
        stream[0].push_back(key_at(4, 255, {20'($urandom), 12'(serial++), 1'b1}));
      end
      for (int index = 0; index < 2; index++) begin
        for (int lane = 0; lane < 3; lane++) begin
          stream[lane].push_back(key_at(4, 0, {20'($urandom), 12'(serial++), 1'b1}));
        end
      end
      for (int row = 1; row <= crowd; row++) begin
        stream[3].push_back(key_at(4, row, {20'($urandom), 12'(serial++), 1'b1}));
      end
      for (int index = 0; index < 7 + 2 * crowd; index++) begin
        stream[0].push_back(key_at(index % 4, 20 + index, {20'($urandom), 12'(serial++), 1'b1}));
      end
      send_tile(stream, 1'b1, 1'b0, crowd);
      wait_lists(2000);
    end
    $display("FIGURE dedupe_retry_later_keys %0d", later_keys_worst);
  endtask

  // More distinct keys than a list holds
  task automatic case_full();
    start("full");
    random_tile(LIST_ENTRIES + 40, 0, 1'b1);
    random_tile(LIST_ENTRIES, 0, 1'b1);
    random_tile(LIST_ENTRIES + 1, 0, 1'b0);
    wait_lists(8000);

    // a full list's dropped keys sent again: they entered their banks, so each is counted once
    clear_stream();
    for (int index = 0; index < LIST_ENTRIES + 8; index++) begin
      stream[index % LANES].push_back(random_key());
    end
    for (int index = 0; index < 8; index++) begin
      stream[index % LANES].push_back(stream[(LIST_ENTRIES + index) % LANES][(LIST_ENTRIES + index) / LANES]);
    end
    send_tile(stream, 1'b1, 1'b0, 0);
    wait_lists(4000);

    // A key in a full list sighted again is a hit, never a dropped key: tiles of exactly 128 distinct keys, so none
    // may be dropped. Keys A to F share row r of one bank: A takes the row, B to E the victim entries, and F goes to
    // row r + 1 through a retry, or to r + 2 when another key holds r + 1, with r = 255 for a probe that wraps to row
    // 0, or to r + 9 behind eight more keys of row r, each shape in a bank of its own. The other keys have rows of
    // their own in the other banks.
    for (int shape = 0; shape < 4; shape++) begin
      int row = shape == 2 ? 255 : shape == 3 ? 30 : 100;
      bit next_taken = shape == 1 || shape == 2;
      int more = shape == 3 ? 8 : 0;
      int bank = (5 + 2 * shape) % BANKS;

      // F in the middle of the tile's keys, once the others of row r have their places, then three keys of other rows
      // of the bank, and F again from another lane 60 cycles after the last of the others
      full_tile_again(bank, row, next_taken, more, 1'b1, 0);

      // F as the last of the 128 keys from lane 0, and again from lane 1 some cycles later: the two copies probe one
      // behind the other while the list fills between them, or the second comes after the list is full
      foreach (again_delays[index]) begin
        full_tile_again(bank, row, next_taken, more, 1'b0, again_delays[index]);
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      full_tile_reach(bank);
    end
  endtask

  // Once the list is full a key goes no farther past its own row than a key of its bank went to take a row before the
  // list was full; a tile in each bank. 120 keys come first, with A to E on row 60 of the bank (the row and the
  // victim entries) and L on row 55, all at their own rows. Then X of row 60 from lane 0 with eleven new keys of other
  // banks right behind it from all lanes: these fill the list while X is retried, so X takes row 61 after the list is
  // full, as a dropped key. Then Y of row 55, twice: row 55 is taken and the victim entries are full, and no key took
  // a row past its own before the list was full, so Y is dropped without entering the bank, although row 56 is free,
  // and both of its sightings count. Dropped: three of the eleven, X and Y twice. A tile before it ends with a key of
  // row 200 of the bank that took row 201, which must not carry over into the next tile.
  task automatic full_tile_reach(input int bank);
    logic [43:0] late [LANES][$];
    logic [43:0] last [LANES][$];
    logic [43:0] key_x;
    logic [43:0] key_y;
    int serial = 0;
    int rejected;
    clear_stream();
    for (int index = 0; index < 6; index++) begin
      stream[0].push_back(key_at(bank, 200, {20'($urandom), 12'(index), 1'b1}));
    end
    send_tile(stream, 1'b1, 1'b0, 0);
    wait_lists(2000);
    clear_stream();
    for (int index = 0; index < 5; index++) begin
      stream[index % LANES].push_back(key_at(bank, 60, {20'($urandom), 12'(serial++), 1'b1}));
    end
    stream[1].push_back(key_at(bank, 55, {20'($urandom), 12'(serial++), 1'b1}));
    for (int index = 0; serial < 120; index++) begin
      stream[index % LANES].push_back(key_at((bank + 1 + index % 7) % BANKS, index / 7,
                                             {20'($urandom), 12'(serial++), 1'b1}));
    end
    queue_keys(stream, 1'b1);
    while (!lanes_idle()) begin
      @(posedge core_clk);
    end
    wait_cycles(60);
    key_x = key_at(bank, 60, {20'($urandom), 12'(serial++), 1'b1});
    late[0].push_back(key_x);
    for (int index = 0; index < 11; index++) begin
      late[index < 2 ? 0 : 1 + (index - 2) / 3].push_back(key_at((bank + 1 + index % 7) % BANKS, 100 + index,
                                                                {20'($urandom), 12'(serial++), 1'b1}));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      queue_lane_keys(lane, late[lane], 1'b1);
    end
    while (!lanes_idle()) begin
      @(posedge core_clk);
    end
    wait_cycles(60);
    key_y = key_at(bank, 55, {20'($urandom), 12'(serial++), 1'b1});
    last[2].push_back(key_y);
    queue_lane_keys(2, last[2], 1'b0);
    wait_cycles(20);
    last[3].push_back(key_y);
    queue_lane_keys(3, last[3], 1'b0);
    queue_markers(0, rejected);
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (late[lane][index]) begin
        stream[lane].push_back(late[lane][index]);
      end
      foreach (last[lane][index]) begin
        stream[lane].push_back(last[lane][index]);
      end
    end
    expect_tile(stream, 1'b0, rejected);
    expected[expected.size() - 1].dropped = 6;
    wait_lists(2000);
  endtask

  int again_delays [9] = '{1, 4, 7, 8, 10, 12, 14, 20, 60};

  task automatic full_tile_again(input int bank, input int row, input bit next_taken, input int more,
                                 input bit in_tile, input int delay);
    logic [43:0] late [LANES][$];
    logic [43:0] key_f;
    int serial = 0;
    int rejected;
    clear_stream();
    for (int index = 0; index < 5 + more; index++) begin
      stream[index % LANES].push_back(key_at(bank, row, {20'($urandom), 12'(serial++), 1'b1}));
    end
    if (next_taken) begin
      stream[1].push_back(key_at(bank, (row + 1) % 256, {20'($urandom), 12'(serial++), 1'b1}));
    end
    key_f = key_at(bank, row, {20'($urandom), 12'(serial++), 1'b1});
    for (int index = 0; serial < LIST_ENTRIES; index++) begin
      if (in_tile && index >= 80 && index < 83) begin
        stream[index % LANES].push_back(key_at(bank, (row + 60 + index) % 256, {20'($urandom), 12'(serial++), 1'b1}));
      end else begin
        stream[index % LANES].push_back(key_at((bank + 1 + index % 7) % BANKS, index / 7,
                                               {20'($urandom), 12'(serial++), 1'b1}));
      end
      if (in_tile && index == 40) begin
        stream[2].push_back(key_f);
      end
    end
    queue_keys(stream, 1'b1);
    while (!lanes_idle()) begin
      @(posedge core_clk);
    end
    wait_cycles(60);
    if (in_tile) begin
      late[3].push_back(key_f);
    end else begin
      late[0].push_back(key_f);
      queue_lane_keys(0, late[0], 1'b0);
      wait_cycles(delay);
      late[1].push_back(key_f);
    end
    queue_lane_keys(in_tile ? 3 : 1, late[in_tile ? 3 : 1], 1'b0);
    queue_markers(0, rejected);
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (late[lane][index]) begin
        stream[lane].push_back(late[lane][index]);
      end
    end
    expect_tile(stream, 1'b0, rejected);
    wait_lists(2000);
  endtask

  // Tile-count presets, the epoch wrap and a preset while tiles are open and draining
  task automatic repeat_tiles(input int tiles);
    for (int tile = 0; tile < tiles; tile++) begin
      send_tile(stream, 1'b1, 1'b1, tile);
    end
    wait_lists(4000);
  endtask

  task automatic case_epoch();
    start("epoch");
    clear_stream();
    for (int index = 0; index < 24; index++) begin
      stream[index % LANES].push_back(random_key());
    end
    repeat_tiles(3);
    preset_when_idle(32'h0007_FFFE);
    repeat_tiles(4);
    if (stat_tile_count != 32'h0008_0002) begin
      fail($sformatf("tile count %h after the wrap", stat_tile_count));
    end
    preset_when_idle(32'd1);
    repeat_tiles(3);
    preset_when_idle(32'hFFFF_FFFE);
    repeat_tiles(4);

    // a preset while a tile is open and the drain is slow takes effect between tiles, once both halves are free
    done_wait_max = 120;
    for (int tile = 0; tile < 4; tile++) begin
      random_tile(20, 8, 1'b1);
    end
    while (!stat_tile_open) begin
      @(posedge core_clk);
    end
    preset_value = 32'h0000_1001;
    preset_floating = 1'b1;
    preset(preset_value);
    wait_cycles(4);
    if (!stat_preset_pending) begin
      fail("no preset pending while a tile is open");
    end
    wait_lists(8000);
    done_wait_max = 0;
    wait_clear("preset after the drain");
    if (preset_floating) begin
      if (stat_tile_count != 32'(preset_value)) begin
        fail($sformatf("tile count %h after a preset held behind the drain", stat_tile_count));
      end
      next_number = preset_value;
      preset_floating = 1'b0;
    end
    repeat_tiles(2);

    // a preset written while a list waits for its drain is held until that drain ends, and the next tile's keys wait
    // for it and for the bank clear behind it
    drain_hold = 1'b1;
    random_tile(10, 0, 1'b1);
    while (!(drain_valid && drain_tile == 32'(next_number))) begin
      @(posedge core_clk);
    end
    preset_value = 32'h0000_2002;
    preset_floating = 1'b1;
    preset(preset_value);
    wait_cycles(8);
    random_tile(10, 0, 1'b1);
    wait_cycles(300);
    if (!stat_preset_pending || stat_busy || stat_tile_open) begin
      fail($sformatf("preset pending %0d, clear %0d, tile open %0d with a list still waiting for its drain",
                     stat_preset_pending, stat_busy, stat_tile_open));
    end
    drain_hold = 1'b0;
    wait_lists(2000);
    if (preset_floating) begin
      fail("the tile behind the held drain did not take the preset number");
      preset_floating = 1'b0;
    end
    repeat_tiles(1);
  endtask

  // Core resets in mid-tile and mid-drain, and a tile in the first cycles after the clear
  task automatic case_reset();
    start("reset");
    done_wait_max = 200;
    for (int tile = 0; tile < 5; tile++) begin
      random_tile(40, 0, 1'b1);
    end
    wait_cycles(150);
    fork
      core_reset(CORE_RESET_MIN_CYCLES);
      begin
        wait_cycles(4);
        while (!core_rst_n) begin
          if (key_ready != '0 || drain_valid) begin
            fail($sformatf("key_ready %b drain_valid %0d during the core reset", key_ready, drain_valid));
          end
          @(posedge core_clk);
        end
      end
    join
    expected.delete();
    next_number = 0;
    expect_half = 1'b0;
    done_wait_max = 0;
    wait_clear("reset in mid-tile");
    random_tile(30, 0, 1'b1);
    random_tile(50, 10, 1'b1);
    wait_lists(4000);

    // the reset again while a half waits for its drain
    done_wait_max = 400;
    random_tile(60, 0, 1'b1);
    while (drain_seen_cycle < 0 || expected.size() == 0) begin
      @(posedge core_clk);
    end
    drain_seen_cycle = -1;
    while (drain_seen_cycle < 0) begin
      @(posedge core_clk);
    end
    wait_cycles(20);
    if (!drain_read) begin
      fail("no row read under way when the core reset comes in mid-drain");
    end
    start("reset in mid-drain");
    done_wait_max = 0;
    random_tile(10, 0, 1'b0);
    wait_lists(2000);

    // the reset while one bank sends keys of a full row back to issue, at several points of the tile
    for (int offset = 12; offset < 60; offset += 6) begin
      row_tile(2, 40, 20, 1'b1);
      wait_cycles(offset);
      start($sformatf("reset %0d cycles into retries", offset));
      random_tile(10, 0, 1'b0);
      wait_lists(2000);
    end
  endtask

  // Lists around the row boundaries, a full list after an empty one and an empty one after a full one
  int list_sizes [8] = '{1, 3, 7, 13, 16, 125, 127, 128};

  task automatic case_sizes();
    start("sizes");
    foreach (list_sizes[index]) begin
      random_tile(list_sizes[index], 0, 1'b1);
      wait_lists(2000);
    end
    for (int round = 0; round < 2; round++) begin
      random_tile(LIST_ENTRIES, 0, 1'b1);
      random_tile(0, 0, 1'b1);
      random_tile(LIST_ENTRIES, 0, 1'b0);
      random_tile(0, 0, 1'b0);
    end
    wait_lists(8000);

    // the same sizes queued together, under a slow and gapped drain
    read_gap_percent = 30;
    done_wait_max = 30;
    foreach (list_sizes[index]) begin
      random_tile(list_sizes[index], 0, 1'b1);
    end
    wait_lists(8000);
    read_gap_percent = 0;
    done_wait_max = 0;
    $display("FIGURE dedupe_full_list_rows %0d", list_rows(LIST_ENTRIES));
  endtask

  // Handoffs of a half. A tile's close, with its partly filled last row, is followed by the first read of that half
  // in the first cycle of drain_valid. Then a full list drains while the next tile, which needs its half, waits
  // behind a short list in the other half, and drain_done follows the last row at once.
  task automatic case_handoff();
    int sizes [6] = '{1, 3, 7, 13, 125, 127};
    int done_to_open = 0;
    start("handoff");
    drain_eager = 1'b1;
    foreach (sizes[index]) begin
      random_tile(sizes[index], 0, 1'b1);
      wait_lists(2000);
    end
    for (int round = 0; round < 4; round++) begin
      int waiting_tile = int'(stat_tile_count) + 2;
      random_tile(LIST_ENTRIES, 0, 1'b1);
      random_tile(1 + 2 * round, 0, 1'b1);
      random_tile(round == 0 ? 0 : 5 * round, 0, 1'b1);
      while (!(drain_valid && drain_tile == 32'(waiting_tile - 2))) begin
        @(posedge core_clk);
      end
      while (done_cycle < offer_cycle) begin
        @(posedge core_clk);
      end
      wait_cycles(4);
      if (open_cycle <= done_cycle) begin
        fail($sformatf("round %0d: tile %0d did not open after the drain of its half", round, waiting_tile));
      end else if (open_cycle - done_cycle > done_to_open) begin
        done_to_open = int'(open_cycle - done_cycle);
      end
      wait_lists(4000);
    end
    drain_eager = 1'b0;
    $display("FIGURE dedupe_done_to_open_cycles %0d", done_to_open);
    if (done_to_open > 4) begin
      fail($sformatf("a tile opened %0d cycles after drain_done freed its half", done_to_open));
    end
  endtask

  // Full lists back to back, a tile every 128 cycles, drained as the write master does under a fabric that keeps up:
  // the first row read six cycles after drain_valid, one row a cycle, and drain_done seven cycles after the last read.
  // The close is two cycles before drain_valid, and the half must be free 104 cycles after it. Each tile must then open
  // when its keys come, not when the drain of its half ends, so every tile opens some cycles after that drain_done.
  localparam int TILE_CYCLES = 128;
  localparam int CLOSE_TO_FREE_LIMIT = 104;

  task automatic case_back_to_back();
    longint base;
    longint worst_done = 0;
    longint least_margin = 1000;
    int tiles = 12;
    start("back_to_back");
    read_delay = 5;
    done_delay = 6;
    offers.delete();
    dones.delete();
    opens.delete();
    base = cycle + 4;
    for (int tile = 0; tile < tiles; tile++) begin
      while (cycle < base + TILE_CYCLES * tile) begin
        @(posedge core_clk);
      end
      random_tile(LIST_ENTRIES, 0, 1'b1);
    end
    wait_lists(4000);
    wait_cycles(10);
    read_delay = 0;
    done_delay = 4;
    if (offers.size() != tiles || dones.size() != tiles || opens.size() != tiles) begin
      fail($sformatf("%0d opens, %0d offers and %0d drains for %0d tiles", opens.size(), offers.size(), dones.size(),
                     tiles));
      return;
    end
    for (int tile = 0; tile < tiles; tile++) begin
      if (dones[tile] - offers[tile] + 2 > worst_done) begin
        worst_done = dones[tile] - offers[tile] + 2;
      end
      if (tile + 2 < tiles && opens[tile + 2] - dones[tile] < least_margin) begin
        least_margin = opens[tile + 2] - dones[tile];
      end
    end
    $display("FIGURE dedupe_full_close_to_done_cycles %0d", worst_done);
    $display("FIGURE dedupe_full_tile_cycles %0d", (offers[tiles - 1] - offers[1]) / (tiles - 2));
    $display("FIGURE dedupe_full_done_to_open_in_half_cycles %0d", least_margin);
    if (worst_done > CLOSE_TO_FREE_LIMIT) begin
      fail($sformatf("a full list's half is freed %0d cycles after its close, limit %0d", worst_done, CLOSE_TO_FREE_LIMIT));
    end
    if (least_margin <= 8) begin
      fail($sformatf("a full tile opened %0d cycles after the drain of its half ended, so it waited for it",
                     least_margin));
    end
    if (offers[tiles - 1] - offers[1] > TILE_CYCLES * (tiles - 2) + 8) begin
      fail($sformatf("full tiles took %0d cycles for %0d tiles, more than %0d each", offers[tiles - 1] - offers[1],
                     tiles - 2, TILE_CYCLES));
    end
  endtask

  // Sequencer
  initial begin
    string test;
    int seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "random";
    end
    test_name = test;
    case (test)
      "latency": case_latency();
      "random": case_random();
      "collisions": case_collisions();
      "full": case_full();
      "epoch": case_epoch();
      "reset": case_reset();
      "sizes": case_sizes();
      "handoff": case_handoff();
      "back_to_back": case_back_to_back();
      default: fail({"unknown test ", test});
    endcase
    $display("checked %0d lists in %0d cycles", lists_checked, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
