// Unit testbench of the dedupe partition.
// Four lane senders follow the key link's ready-with-slack rule through a delayed copy of
// key_ready, and a drain agent reads each list's packed rows under random back-pressure and checks
// them against the bench's model: every distinct key of the tile once, the header fields, each lane's
// sample order and zero bits above the last key. Directed cases come first, then a random run.
// Plusargs: +seed=N +tiles=N.
module vtf_dedupe_unit_tb;
  import vtf_pkg::*;

  localparam int MAX_CYCLES = 200000;
  localparam int READY_DELAY = 3;

  logic          core_clk;
  logic          core_rst_n;
  logic [3:0]    key_valid;
  logic [3:0]    key_ready;
  logic [7:0]    key_mask;
  logic [351:0]  key_data;
  logic [3:0]    key_last;
  logic          cfg_preset_valid;
  logic [31:0]   cfg_preset_count;
  logic          drain_valid;
  logic          drain_half;
  logic [31:0]   drain_tile;
  logic [7:0]    drain_count;
  logic [15:0]   drain_dropped;
  logic [15:0]   drain_rejected;
  logic          drain_read;
  logic [6:0]    drain_addr;
  logic [63:0]   drain_data;
  logic          drain_done;
  logic [31:0]   stat_tile_count;
  logic          stat_tile_open;
  logic          stat_busy;
  logic          stat_preset_pending;
  logic [5:0]    scan_out;

  vtf_dedupe dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(1'b0),
    .scan_in(6'h00),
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

  initial begin
    core_clk = 1'b0;
    forever #5 core_clk = !core_clk;
  end

  int unsigned cycle;
  int          errors;

  // One random stream for the whole bench, so that +seed alone decides a run
  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] random_u32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > MAX_CYCLES) begin
      $error("time-out after %0d cycles", cycle);
      $finish;
    end
  end

  // Key beats waiting in each lane
  typedef struct packed {
    logic [1:0]  mask;
    logic [87:0] data;
    logic        last;
  } beat_t;

  beat_t lane_beats [4][$];

  // Expected lists, in tile order
  typedef struct {
    int unsigned         number;
    logic [43:0]         keys [4][$];
    int unsigned         rejected;
    bit                  exact_dropped;
    bit                  check_order;
  } tile_t;

  tile_t expected [$];
  int unsigned next_tile;
  int unsigned lists_checked;

  // Lane senders: a beat leaves only while the delayed copy of key_ready is high
  logic [READY_DELAY-1:0] ready_copy [4];
  int unsigned            send_percent;

  for (genvar l = 0; l < 4; l++) begin : g_sender
    always @(posedge core_clk) begin
      if (!core_rst_n) begin
        ready_copy[l] <= '0;
        key_valid[l] <= 1'b0;
        key_mask[2*l+:2] <= '0;
        key_data[88*l+:88] <= '0;
        key_last[l] <= 1'b0;
      end else begin
        ready_copy[l] <= {ready_copy[l][READY_DELAY-2:0], key_ready[l]};
        key_valid[l] <= 1'b0;
        if (ready_copy[l][READY_DELAY-1] && lane_beats[l].size() != 0 && (random_u32() % 100) < send_percent) begin
          beat_t beat;
          beat = lane_beats[l].pop_front();
          key_valid[l] <= 1'b1;
          key_mask[2*l+:2] <= beat.mask;
          key_data[88*l+:88] <= beat.data;
          key_last[l] <= beat.last;
        end
      end
    end
  end

  // Lane queue overflow would mean the ready rule failed
  for (genvar l = 0; l < 4; l++) begin : g_overflow
    always @(posedge core_clk) begin
      if (dut.g_lane[l].u_queue.write_beat && dut.g_lane[l].u_queue.count == 5'd12 && !dut.g_lane[l].u_queue.take_beat) begin
        $error("lane %0d queue overflow", l);
        errors++;
      end
    end
  end

  // A bank read and a write decision in one cycle would lose the read
  for (genvar b = 0; b < 8; b++) begin : g_conflict
    always @(posedge core_clk) begin
      if (core_rst_n && dut.d2_valid[b] && dut.g_bank[b].u_bank.decision_write) begin
        $error("bank %0d read and write meet", b);
        errors++;
      end
    end
  end

  // Lane order around retries (interface, Tile lists): a key can be listed after keys of its own lane that issued up
  // to RETRY_SLACK cycles after it, and after no later one. Each lane's first issue of a key is recorded, and at each
  // first sighting the issue cycle of the latest key of that lane already sighted must be at most RETRY_SLACK cycles
  // after the key's own.
  localparam int RETRY_SLACK = 6;
  int unsigned issue_cycle [4][logic [43:0]];
  int unsigned sighted_issue_latest [4];
  bit          sighted_any [4];
  int unsigned retry_slack_worst;

  always @(posedge core_clk) begin
    if (!core_rst_n || dut.tile_close) begin
      for (int l = 0; l < 4; l++) begin
        issue_cycle[l].delete();
        sighted_any[l] = 1'b0;
      end
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (dut.u_append.slot_valid[l]) begin
          logic [43:0] key;
          key = dut.u_append.slot_key[l];
          if (!issue_cycle[l].exists(key)) begin
            $error("lane %0d: first sighting of key %h, which the lane never issued", l, key);
            errors++;
          end else begin
            if (sighted_any[l] && sighted_issue_latest[l] > issue_cycle[l][key]) begin
              if (sighted_issue_latest[l] - issue_cycle[l][key] > retry_slack_worst) begin
                retry_slack_worst = sighted_issue_latest[l] - issue_cycle[l][key];
              end
              if (sighted_issue_latest[l] - issue_cycle[l][key] > RETRY_SLACK) begin
                $error("lane %0d: key %h issued in cycle %0d is listed after a key of its lane that issued %0d cycles later",
                       l, key, issue_cycle[l][key], sighted_issue_latest[l] - issue_cycle[l][key]);
                errors++;
              end
            end
            if (!sighted_any[l] || issue_cycle[l][key] > sighted_issue_latest[l]) begin
              sighted_issue_latest[l] = issue_cycle[l][key];
            end
            sighted_any[l] = 1'b1;
          end
        end
        if (dut.u_issue.lane_issue[l] && !issue_cycle[l].exists(dut.head_key[l])) begin
          issue_cycle[l][dut.head_key[l]] = cycle;
        end
      end
    end
  end

  // Hash of a key to bank and row
  function automatic logic [10:0] key_hash(logic [43:0] key);
    return key[10:0] ^ key[21:11] ^ key[32:22] ^ key[43:33];
  endfunction

  // Keys with one hash: the two middle fields cancel
  function automatic logic [43:0] row_key(logic [10:0] hash, logic [10:0] tag);
    return {tag, 11'd0, tag, hash};
  endfunction

  // Queue a tile: each lane's keys in sample order, with random beat packing
  task automatic queue_tile(input logic [43:0] keys [4][$], input int unsigned rejected [4],
                            input bit exact_dropped, input bit check_order);
    tile_t tile;
    int unsigned total;
    for (int l = 0; l < 4; l++) begin
      int k;
      k = 0;
      while (k < keys[l].size()) begin
        beat_t beat;
        beat.last = 1'b0;
        beat.data = '0;
        if (k + 1 < keys[l].size() && (random_u32() % 2) == 0) begin
          beat.mask = 2'b11;
          beat.data = {keys[l][k + 1], keys[l][k]};
          k += 2;
        end else if ((random_u32() % 2) == 0) begin
          beat.mask = 2'b10;
          beat.data[87:44] = keys[l][k];
          k += 1;
        end else begin
          beat.mask = 2'b01;
          beat.data[43:0] = keys[l][k];
          k += 1;
        end
        lane_beats[l].push_back(beat);
      end
      if ((random_u32() % 8) == 0) begin
        beat_t empty_beat;
        empty_beat = '0;
        lane_beats[l].push_back(empty_beat);
      end
      begin
        beat_t marker;
        marker = '0;
        marker.last = 1'b1;
        marker.data[15:0] = 16'(rejected[l]);
        lane_beats[l].push_back(marker);
      end
    end
    total = 0;
    for (int l = 0; l < 4; l++) begin
      tile.keys[l] = keys[l];
      total += rejected[l];
    end
    tile.number = next_tile;
    tile.rejected = total;
    tile.exact_dropped = exact_dropped;
    tile.check_order = check_order;
    expected.push_back(tile);
    next_tile++;
  endtask

  // Drain agent and list check
  int unsigned drain_wait_max;
  bit          drain_hold;
  logic        expect_half;
  logic [63:0] list_data [129];

  // Rows of a packed list: key j in bits 44j to 44j+43 of the stream, row r holding bits 64r to 64r+63
  function automatic int list_rows(input int unsigned count);
    return (44 * count + 63) / 64;
  endfunction

  function automatic logic [43:0] unpack_key(input int unsigned index);
    int unsigned first_bit;
    logic [127:0] pair;
    first_bit = 44 * index;
    pair = {list_data[first_bit / 64 + 1], list_data[first_bit / 64]};
    return 44'(pair >> (first_bit % 64));
  endfunction

  task automatic check_list(input tile_t tile, input int unsigned count, input int unsigned dropped_keys,
                            input int unsigned rejected, input int unsigned number);
    int listed_at [logic [43:0]];
    int distinct;
    if (number != tile.number) begin
      $error("tile number %0d, expected %0d", number, tile.number);
      errors++;
    end
    if (rejected != tile.rejected) begin
      $error("tile %0d: rejected %0d, expected %0d", tile.number, rejected, tile.rejected);
      errors++;
    end
    if (count != 0 && (44 * count) % 64 != 0 && (list_data[list_rows(count) - 1] >> ((44 * count) % 64)) != 64'd0) begin
      $error("tile %0d: last row %h has bits set above key %0d", tile.number, list_data[list_rows(count) - 1], count - 1);
      errors++;
    end
    for (int q = 0; q < count; q++) begin
      logic [43:0] key;
      key = unpack_key(q);
      if (listed_at.exists(key)) begin
        $error("tile %0d: key %h listed twice", tile.number, key);
        errors++;
      end
      listed_at[key] = q;
    end
    distinct = 0;
    begin
      bit seen [logic [43:0]];
      for (int l = 0; l < 4; l++) begin
        foreach (tile.keys[l][k]) begin
          if (!seen.exists(tile.keys[l][k])) begin
            seen[tile.keys[l][k]] = 1'b1;
            distinct++;
            if (!listed_at.exists(tile.keys[l][k]) && distinct <= 128 && count < 128) begin
              $error("tile %0d: key %h missing", tile.number, tile.keys[l][k]);
              errors++;
            end
          end
        end
      end
      foreach (listed_at[key]) begin
        if (!seen.exists(key)) begin
          $error("tile %0d: key %h was never sent", tile.number, key);
          errors++;
        end
      end
    end
    if (count != (distinct < 128 ? distinct : 128)) begin
      $error("tile %0d: %0d entries, expected %0d", tile.number, count, distinct < 128 ? distinct : 128);
      errors++;
    end
    if (tile.exact_dropped ? dropped_keys != distinct - count : dropped_keys < distinct - count) begin
      $error("tile %0d: %0d dropped, expected %0d", tile.number, dropped_keys, distinct - count);
      errors++;
    end

    // A key is in order when one lane that has it lists its earlier keys before it
    if (tile.check_order) begin
      foreach (listed_at[key]) begin
        bit in_order;
        in_order = 1'b0;
        for (int l = 0; l < 4; l++) begin
          bit earlier_ok;
          earlier_ok = 1'b1;
          foreach (tile.keys[l][k]) begin
            if (tile.keys[l][k] == key) begin
              if (earlier_ok) begin
                in_order = 1'b1;
              end
              break;
            end
            if (listed_at.exists(tile.keys[l][k]) && listed_at[tile.keys[l][k]] > listed_at[key]) begin
              earlier_ok = 1'b0;
            end
          end
        end
        if (!in_order) begin
          $error("tile %0d: key %h is out of its lane's order", tile.number, key);
          errors++;
        end
      end
    end
  endtask

  // Each row is at the port three cycles after its read
  logic [2:0]  read_valid_pipe;
  logic [6:0]  read_address_pipe [3];

  always @(posedge core_clk) begin
    read_valid_pipe <= {read_valid_pipe[1:0], drain_read};
    read_address_pipe[0] <= drain_addr;
    read_address_pipe[1] <= read_address_pipe[0];
    read_address_pipe[2] <= read_address_pipe[1];
    if (read_valid_pipe[2]) begin
      list_data[read_address_pipe[2]] <= drain_data;
    end
  end

  // Rows of the previous list are poisoned first, so that a row never read cannot pass for a good one
  task automatic read_list(input int unsigned count);
    for (int r = 0; r < 129; r++) begin
      list_data[r] = {16'hDEAD, 48'(r)};
    end
    for (int q = 0; q < list_rows(count); q++) begin
      drain_read <= 1'b1;
      drain_addr <= 7'(q);
      @(posedge core_clk);
      drain_read <= 1'b0;
      if ((random_u32() % 4) == 0) begin
        @(posedge core_clk);
      end
    end
    repeat (5) @(posedge core_clk);
  endtask

  initial begin
    drain_read = 1'b0;
    drain_addr = '0;
    drain_done = 1'b0;
    expect_half = 1'b0;
    wait (core_rst_n === 1'b1);
    forever begin
      @(posedge core_clk);
      if (!core_rst_n) begin
        expect_half = 1'b0;
      end else if (drain_valid && drain_half == expect_half && !drain_hold) begin
        int unsigned count;
        int unsigned dropped_keys;
        int unsigned rejected;
        int unsigned number;
        tile_t tile;
        count = drain_count;
        dropped_keys = drain_dropped;
        rejected = drain_rejected;
        number = drain_tile;
        repeat (random_u32() % (drain_wait_max + 1)) @(posedge core_clk);
        read_list(count);
        drain_done <= 1'b1;
        @(posedge core_clk);
        drain_done <= 1'b0;
        expect_half = !expect_half;
        if (expected.size() == 0) begin
          $error("a list arrived that no tile expects");
          errors++;
        end else begin
          tile = expected.pop_front();
          check_list(tile, count, dropped_keys, rejected, number);
        end
        lists_checked++;
      end
    end
  end

  // Wait until every queued tile has been drained
  task automatic wait_lists();
    int unsigned start;
    start = cycle;
    while (expected.size() != 0 || stat_tile_open || drain_valid) begin
      @(posedge core_clk);
      if (cycle - start > 40000) begin
        $error("lists not drained: %0d tiles left, open %0d, markers %b, heads %b, closed %b, drain_valid %0d, half %0d, expected half %0d",
               expected.size(), stat_tile_open, dut.marker_taken, dut.head_valid, dut.u_tile.half_closed, drain_valid,
               drain_half, expect_half);
        errors++;
        return;
      end
    end
    repeat (10) @(posedge core_clk);
  endtask

  task automatic reset_dut();
    core_rst_n <= 1'b0;
    repeat (CORE_RESET_MIN_CYCLES) @(posedge core_clk);
    core_rst_n <= 1'b1;
    next_tile = 0;
    wait (stat_busy === 1'b0);
    @(posedge core_clk);
  endtask

  // Driven on the falling edge, so that a call right after a wait on the design cannot race
  task automatic preset(input int unsigned count);
    @(negedge core_clk);
    cfg_preset_valid = 1'b1;
    cfg_preset_count = count;
    @(negedge core_clk);
    cfg_preset_valid = 1'b0;
  endtask

  // Random keys spread over the rows, so that retries stay rare and the lane order is exact
  logic [43:0] key_pool [$];

  task automatic new_pool(input int unsigned size);
    for (int k = 0; k < size; k++) begin
      if (key_pool.size() > 64) begin
        void'(key_pool.pop_front());
      end
      key_pool.push_back({random_u32(), 12'(random_u32())});
    end
  endtask

  function automatic logic [43:0] random_key(int unsigned pool);
    return key_pool[key_pool.size() - 1 - (random_u32() % pool)];
  endfunction

  int unsigned retries;

  // Close to offer, the first two cycles of the list half budget
  int unsigned close_cycle;
  int unsigned close_to_offer_fewest = 1000;
  int unsigned close_to_offer_most = 0;
  logic        offer_seen = 1'b0;
  logic        offer_half_seen = 1'b0;
  logic        close_alone = 1'b0;

  always @(posedge core_clk) begin
    offer_seen <= drain_valid;
    offer_half_seen <= drain_half;
    if (dut.tile_close) begin
      close_cycle <= cycle;
      close_alone <= !dut.u_tile.half_closed[!dut.fill_half];
    end
    if (core_rst_n && drain_valid && (!offer_seen || drain_half != offer_half_seen) && close_alone) begin
      if (cycle - close_cycle < close_to_offer_fewest) begin
        close_to_offer_fewest <= cycle - close_cycle;
      end
      if (cycle - close_cycle > close_to_offer_most) begin
        close_to_offer_most <= cycle - close_cycle;
      end
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      retries <= retries + $countones(dut.retry_valid);
    end
  end

  // Cases
  logic [43:0]  keys [4][$];
  int unsigned  no_rejects [4] = '{0, 0, 0, 0};
  int unsigned  some_rejects [4] = '{3, 0, 7, 1};

  task automatic clear_keys();
    for (int l = 0; l < 4; l++) begin
      keys[l].delete();
    end
  endtask

  int unsigned seed;
  int unsigned random_tiles;
  int unsigned start_cycle;
  int unsigned first_key_cycle;
  int unsigned busy_cycles;

  always @(posedge core_clk) begin
    if (stat_busy) begin
      busy_cycles <= busy_cycles + 1;
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("tiles=%d", random_tiles)) begin
      random_tiles = 40;
    end
    random_state = 32'h9e37_79b9 ^ seed;
    cycle = 0;
    retries = 0;
    retry_slack_worst = 0;
    errors = 0;
    new_pool(32);
    next_tile = 0;
    lists_checked = 0;
    send_percent = 100;
    drain_wait_max = 4;
    drain_hold = 1'b0;
    cfg_preset_valid = 1'b0;
    cfg_preset_count = '0;
    core_rst_n = 1'b0;
    @(posedge core_clk);
    reset_dut();

    // Lookup latency: one key, nothing else in flight
    clear_keys();
    keys[0].push_back(44'h0001_0000_123);
    queue_tile(keys, no_rejects, 1'b1, 1'b1);
    wait (key_valid[0] === 1'b1);
    first_key_cycle = cycle;
    wait (dut.head_valid[0] === 1'b1);
    start_cycle = cycle;
    wait (dut.u_append.kept !== 3'd0);
    $display("FIGURE lookup_cycles %0d", cycle - start_cycle + 2);
    $display("FIGURE port_to_append_cycles %0d", cycle - first_key_cycle + 1);
    wait_lists();

    // Equal keys in flight: four lanes at once, then one after another on one bank
    clear_keys();
    for (int l = 0; l < 4; l++) begin
      keys[l].push_back(44'h0002_0000_001);
    end
    for (int n = 0; n < 6; n++) begin
      keys[n % 4].push_back(44'h0002_0000_009);
      keys[n % 4].push_back(44'h0002_0000_011);
    end
    queue_tile(keys, some_rejects, 1'b1, 1'b1);
    wait_lists();

    // Keys on one row: two, three, four and five keys share a row
    for (int n = 2; n <= 5; n++) begin
      clear_keys();
      for (int k = 0; k < n; k++) begin
        keys[k % 4].push_back(row_key(11'h155, 11'(k + 1)));
        keys[(k + 1) % 4].push_back(row_key(11'h155, 11'(k + 1)));
      end
      queue_tile(keys, no_rejects, 1'b1, 1'b1);
    end
    wait_lists();

    // Full victim table and retry: nine keys on one row, each seen again later
    clear_keys();
    for (int k = 0; k < 9; k++) begin
      keys[k % 4].push_back(row_key(11'h2a3, 11'(k + 1)));
    end
    keys[0].push_back(row_key(11'h2ab, 11'd1));
    for (int k = 0; k < 9; k++) begin
      keys[(k + 2) % 4].push_back(row_key(11'h2a3, 11'(k + 1)));
    end
    queue_tile(keys, no_rejects, 1'b1, 1'b0);
    wait_lists();

    // A key retried over several rows. In bank 4, six keys of row 0, two from each of lanes 0 to 2 (lane 0's second
    // is k), and two keys of lane 0 on row 255: the rows and the victim entries fill, the other key that needs a retry
    // takes row 1 first, so k is tried in rows 1 and 2. Lane 0 sends seven more keys after k, each on a row of its
    // own; with more crowding lane 3 adds keys of rows 1 to 3. The monitor above checks the order.
    for (int crowd = 0; crowd < 4; crowd++) begin
      clear_keys();
      keys[0].push_back(row_key({8'hff, 3'd4}, 11'h301));
      keys[0].push_back(row_key({8'hff, 3'd4}, 11'h302));
      for (int k = 0; k < 2; k++) begin
        for (int l = 0; l < 3; l++) begin
          keys[l].push_back(row_key({8'h00, 3'd4}, 11'(12'h310 + 4 * k + l)));
        end
      end
      for (int row = 1; row <= crowd; row++) begin
        keys[3].push_back(row_key({8'(row), 3'd4}, 11'h320));
      end
      for (int k = 0; k < 7 + 2 * crowd; k++) begin
        keys[0].push_back(row_key({8'(20 + k), 3'(k % 4)}, 11'h330));
      end
      queue_tile(keys, no_rejects, 1'b1, 1'b0);
      wait_lists();
    end

    // Full list: 140 distinct keys, the last ones on one row with a full victim table
    clear_keys();
    for (int k = 0; k < 132; k++) begin
      keys[k % 4].push_back({16'h0042, 4'd1, 12'(k), 12'(k * 7)});
    end
    for (int k = 0; k < 8; k++) begin
      keys[k % 4].push_back(row_key(11'h017, 11'(k + 1)));
    end
    queue_tile(keys, no_rejects, 1'b0, 1'b0);
    wait_lists();

    // A tile whose last beats carry a new key in every lane, right before the markers
    clear_keys();
    for (int n = 0; n < 3; n++) begin
      for (int l = 0; l < 4; l++) begin
        keys[l].push_back({16'h0050, 4'd0, 12'(n), 12'(l)});
      end
    end
    queue_tile(keys, no_rejects, 1'b1, 1'b1);
    wait_lists();

    // Drain held while three tiles are sent: the third waits for the first half to drain
    drain_hold = 1'b1;
    for (int t = 0; t < 3; t++) begin
      clear_keys();
      for (int l = 0; l < 4; l++) begin
        keys[l].push_back({16'h0060, 4'd0, 12'(t), 12'(l)});
        keys[l].push_back(44'h0060_0000_fff);
      end
      queue_tile(keys, no_rejects, 1'b1, 1'b1);
    end
    repeat (200) @(posedge core_clk);
    if (dut.u_tile.half_closed != 2'b11 || stat_tile_open) begin
      $error("with the drain held, both halves must be closed and the third tile waiting");
      errors++;
    end
    if (dut.u_append.entry_count != 8'd0) begin
      $error("the third tile appended into a half that had not drained");
      errors++;
    end
    drain_hold = 1'b0;
    wait_lists();

    // Preset while a list waits for the drain: it applies after the drain and clears the banks
    drain_hold = 1'b1;
    clear_keys();
    keys[1].push_back(44'h0070_0000_001);
    queue_tile(keys, no_rejects, 1'b1, 1'b1);
    wait (dut.u_tile.half_closed != 2'b00);
    preset(32'd3);
    repeat (50) @(posedge core_clk);
    if (!stat_preset_pending || stat_busy) begin
      $error("the preset applied while a list was draining: pending %0d busy %0d closed %b", stat_preset_pending, stat_busy, dut.u_tile.half_closed);
      errors++;
    end
    drain_hold = 1'b0;
    wait_lists();
    next_tile = 3;
    wait (stat_busy === 1'b0);

    // Preset back to a used count: the same keys must be listed again
    for (int t = 0; t < 2; t++) begin
      clear_keys();
      keys[2].push_back(44'h0071_0000_001);
      keys[3].push_back(44'h0071_0000_002);
      queue_tile(keys, no_rejects, 1'b1, 1'b1);
      wait_lists();
      if (t == 0) begin
        preset(32'd3);
        next_tile = 3;
        repeat (4) @(posedge core_clk);
        wait (stat_busy === 1'b0);
      end
    end

    // Epoch wrap: tiles before and after 2^19 with the same keys, and a clear at the wrap
    preset(32'h0007_fffe);
    next_tile = 32'h0007_fffe;
    repeat (4) @(posedge core_clk);
    wait (stat_busy === 1'b0);
    for (int t = 0; t < 3; t++) begin
      clear_keys();
      keys[0].push_back(44'h0080_0000_001);
      keys[1].push_back(44'h0080_0000_002);
      queue_tile(keys, no_rejects, 1'b1, 1'b1);
    end
    busy_cycles = 0;
    wait_lists();
    if (busy_cycles < CLEAR_CYCLES) begin
      $error("no bank clear at the epoch wrap");
      errors++;
    end
    if (stat_tile_count != 32'h0008_0001) begin
      $error("tile count %h after the wrap", stat_tile_count);
      errors++;
    end

    // Random: keys from a small pool, random beat packing, back-pressure and drain delays
    send_percent = 70;
    drain_wait_max = 40;
    for (int t = 0; t < random_tiles; t++) begin
      int unsigned pool;
      int unsigned rejects [4];
      pool = 2 + random_u32() % 30;
      new_pool(1 + random_u32() % 16);
      clear_keys();
      for (int l = 0; l < 4; l++) begin
        int n;
        n = random_u32() % 24;
        rejects[l] = random_u32() % 5;
        for (int k = 0; k < n; k++) begin
          keys[l].push_back(random_key(pool));
        end
      end
      queue_tile(keys, rejects, 1'b1, 1'b1);
      if ((random_u32() % 4) == 0) begin
        wait_lists();
      end
    end
    wait_lists();

    $display("FIGURE close_to_offer_cycles %0d to %0d", close_to_offer_fewest, close_to_offer_most);
    if (close_to_offer_most > 2) begin
      $error("a list was offered %0d cycles after its close with the other half free, more than 2", close_to_offer_most);
      errors++;
    end
    $display("FIGURE lists_checked %0d", lists_checked);
    $display("FIGURE retries %0d", retries);
    $display("FIGURE retry_issue_slack_cycles %0d", retry_slack_worst);
    $display("FIGURE cycles %0d", cycle);
    if (errors != 0) begin
      $error("FAIL: %0d errors", errors);
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
