// Lane partition testbench: key stream, tile markers and port-to-port latency of one vtf_lane
`timescale 1ns / 1ps

module vtf_tb_lane;

  import vtf_pkg::*;

  `include "vtf_cases.svh"

  localparam int LATENCY_LIMIT = 14;
  localparam int KEY_SLACK = 6;

  // Clock
  real period_ns = 0.7407;
  real drive_offset = 0.05;
  logic core_clk = 1'b0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.7407;
    end

    // Tasks drive the lane's inputs a little after the clock edge, so that no input changes at the edge itself.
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
  logic [LANE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;
  logic [7:0] cfg_lod_bias = 8'h00;
  logic [7:0] cfg_lod_min = 8'h00;
  logic [7:0] cfg_lod_max = 8'hF0;
  logic rec_valid = 1'b0;
  logic rec_buffer = 1'b0;
  logic [5:0] rec_addr = '0;
  logic rec_last = 1'b0;
  logic [255:0] rec_data = '0;
  logic smp_valid = 1'b0;
  logic [63:0] smp_data = '0;
  logic smp_last = 1'b0;
  logic smp_ready;
  logic key_valid;
  logic key_ready = 1'b1;
  logic [1:0] key_mask;
  logic [87:0] key_data;
  logic key_last;

  vtf_lane dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cfg_lod_bias(cfg_lod_bias),
    .cfg_lod_min(cfg_lod_min),
    .cfg_lod_max(cfg_lod_max),
    .rec_valid(rec_valid),
    .rec_buffer(rec_buffer),
    .rec_addr(rec_addr),
    .rec_last(rec_last),
    .rec_data(rec_data),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_last(smp_last),
    .smp_ready(smp_ready),
    .key_valid(key_valid),
    .key_ready(key_ready),
    .key_mask(key_mask),
    .key_data(key_data),
    .key_last(key_last)
  );

  // Vectors
  logic [255:0] case_records [CASE_RECORDS];
  logic [255:0] case_beats [CASE_BEATS];
  logic [43:0] case_lane_keys [CASE_LANE_KEYS];
  logic [255:0] case_tiles [CASE_TILES];
  logic [255:0] case_lanes [CASE_TILES];
  logic [95:0] case_scenarios [CASE_SCENARIOS];

  initial begin
    $readmemh("tests/cases/records.hex", case_records);
    $readmemh("tests/cases/beats.hex", case_beats);
    $readmemh("tests/cases/lane_keys.hex", case_lane_keys);
    $readmemh("tests/cases/tiles.hex", case_tiles);
    $readmemh("tests/cases/lanes.hex", case_lanes);
    $readmemh("tests/cases/scenarios.hex", case_scenarios);
  end

  function automatic int tile_field(int tile, int field);
    return int'(case_tiles[tile][32*field +: 32]);
  endfunction

  // Failures and watchdog
  int errors = 0;

  task automatic fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= 40) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  always @(posedge core_clk) begin
    if (cycle > 300000) begin
      $display("ERROR watchdog at cycle %0d", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Key port: every valid beat is taken, and the lane must stop within the slack once ready falls
  logic [43:0] received [$];
  int marker_rejected [$];
  longint first_key_cycle = -1;
  longint marker_cycle = -1;
  int ready_low_cycles = 0;
  int key_ready_percent = 100;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (key_valid) begin
        if (ready_low_cycles > KEY_SLACK - 1) begin
          fail($sformatf("key beat %0d cycles after key_ready fell", ready_low_cycles));
        end
        if (key_last) begin
          if (key_mask != 2'b00) begin
            fail("tile marker with a key mask");
          end
          marker_rejected.push_back(int'(key_data[15:0]));
          marker_cycle = cycle;
        end else begin
          if (key_mask == 2'b00) begin
            fail("key beat with no key");
          end
          if (key_mask[0]) begin
            received.push_back(key_data[43:0]);
          end
          if (key_mask[1]) begin
            received.push_back(key_data[87:44]);
          end
          if (first_key_cycle < 0) begin
            first_key_cycle = cycle;
          end
        end
      end
      ready_low_cycles = key_ready ? 0 : ready_low_cycles + 1;
      key_ready <= $urandom_range(99) < key_ready_percent;
    end else begin
      ready_low_cycles = 0;
      key_ready <= 1'b1;
    end
  end

  int ready_percent [LANES] = '{100, 60, 20, 5};

  // Sample and record drivers, as the top drives them. The LOD settings hold the tile's values with its first beat
  // and change at random after it, since the lane must take them at the tile's start.
  logic ready_copy = 1'b0;
  int half = 0;
  logic [23:0] tile_lod = 24'hF0_00_00;

  always @(posedge core_clk) begin
    ready_copy <= smp_ready;
  end

  task automatic load_records(input int tile);
    int count = tile_field(tile, 1) > PRIMS_PER_TILE ? PRIMS_PER_TILE : tile_field(tile, 1);
    for (int index = 0; index < count; index++) begin
      @(posedge core_clk);
      #(drive_offset);
      rec_valid <= 1'b1;
      rec_buffer <= 1'(half);
      rec_addr <= 6'(index);
      rec_last <= (index == count - 1);
      rec_data <= case_records[tile_field(tile, 0) + index];
    end
    @(posedge core_clk);
    #(drive_offset);
    rec_valid <= 1'b0;
    rec_data <= {8{$urandom}};
  endtask

  // Returns the cycle in which the tile's first beat was on the port
  task automatic send_samples(input int tile, input int lane, output longint first_cycle);
    int count = tile_field(tile, 3);
    int index = 0;
    first_cycle = -1;
    while (index < count) begin
      bit send;
      @(posedge core_clk);
      send = ready_copy && (PIPES_PER_LANE == 2 || !smp_valid);
      #(drive_offset);
      if (send) begin
        {cfg_lod_max, cfg_lod_min, cfg_lod_bias} <= index == 0 ? tile_lod : 24'($urandom);
        smp_valid <= 1'b1;
        smp_data <= case_beats[tile_field(tile, 2) + index][64*lane +: 64];
        smp_last <= (index == count - 1);
        // the counter has already advanced at this edge, so the beat's port cycle is one less
        if (first_cycle < 0) begin
          first_cycle = cycle - 1;
        end
        index++;
      end else begin
        smp_valid <= 1'b0;
        smp_data <= {2{$urandom}};
      end
    end
    @(posedge core_clk);
    #(drive_offset);
    smp_valid <= 1'b0;
    smp_last <= 1'b0;
    half = 1 - half;
  endtask

  // One tile through the lane, with its key stream and marker checked
  task automatic run_tile(input int tile, input int lane, input bit measure);
    longint sent;
    int first = int'(case_lanes[tile][64*lane +: 32]);
    int count = int'(case_lanes[tile][64*lane+32 +: 16]);
    int rejected = int'(case_lanes[tile][64*lane+48 +: 16]);
    int waited = 0;
    received.delete();
    marker_rejected.delete();
    first_key_cycle = -1;
    marker_cycle = -1;
    load_records(tile);
    send_samples(tile, lane, sent);
    while (marker_rejected.size() == 0 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (marker_rejected.size() != 1) begin
      fail($sformatf("vector %0d lane %0d: %0d tile markers", tile, lane, marker_rejected.size()));
      return;
    end
    if (marker_rejected[0] != rejected) begin
      fail($sformatf("vector %0d lane %0d: marker counts %0d rejected, expected %0d", tile, lane, marker_rejected[0], rejected));
    end
    if (received.size() != count) begin
      fail($sformatf("vector %0d lane %0d: %0d keys, expected %0d", tile, lane, received.size(), count));
    end
    for (int index = 0; index < received.size() && index < count; index++) begin
      if (received[index] != case_lane_keys[first + index]) begin
        fail($sformatf("vector %0d lane %0d key %0d is %h, expected %h", tile, lane, index, received[index],
                       case_lane_keys[first + index]));
        break;
      end
    end
    if (measure) begin
      // the key is seen at the edge that ends its cycle on the port
      longint latency = first_key_cycle - 1 - sent;
      $display("FIGURE lane_latency_cycles %0d", latency);
      $display("FIGURE lane_marker_cycles %0d", marker_cycle - 1 - sent);
      if (latency > LATENCY_LIMIT || first_key_cycle < 0) begin
        fail($sformatf("lane latency %0d cycles, limit %0d", latency, LATENCY_LIMIT));
      end
    end
  endtask

  task automatic run_scenario(input int scenario, input int lane);
    int first = int'(case_scenarios[scenario][31:0]);
    int count = int'(case_scenarios[scenario][63:32]);
    logic [31:0] lod = case_scenarios[scenario][95:64];
    tile_lod = lod[23:0];
    for (int index = 0; index < count; index++) begin
      run_tile(first + index, lane, 1'b0);
    end
  endtask

  // The top's sender at the longest round trip that the link allows, against a stalled key port. The credit must let
  // exactly the FIFO's 32 entries in, and every key must leave in order once the port opens.
  localparam int SAMPLE_ROUND_TRIP = 6;
  localparam int OUTPUT_FIFO_ENTRIES = 32;

  task automatic fill_to_credit();
    int tile = int'(case_scenarios[SCENARIO_SINGLE][31:0]);
    int first = int'(case_lanes[tile][31:0]);
    int count = int'(case_lanes[tile][47:32]);
    int rejected = int'(case_lanes[tile][63:48]);
    int sent = 0;
    int idle = 0;
    int waited = 0;
    logic ready_line [$];
    key_ready_percent = 0;
    load_records(tile);
    half = 1 - half;
    load_records(tile);
    half = 1 - half;
    received.delete();
    marker_rejected.delete();

    // one-beat tiles while the delayed copy of smp_ready is high
    repeat (SAMPLE_ROUND_TRIP - 1) ready_line.push_back(1'b0);
    while (idle < 40) begin
      bit send;
      @(posedge core_clk);
      ready_line.push_back(smp_ready);
      send = ready_line.pop_front() && (PIPES_PER_LANE == 2 || !smp_valid);
      #(drive_offset);
      smp_valid <= send;
      smp_last <= send;
      if (send) begin
        {cfg_lod_max, cfg_lod_min, cfg_lod_bias} <= tile_lod;
        smp_data <= case_beats[tile_field(tile, 2)][63:0];
        sent++;
        half = 1 - half;
        idle = 0;
      end else begin
        idle++;
      end
    end
    $display("FIGURE lane_beats_taken_stalled %0d", sent);
    if (sent > OUTPUT_FIFO_ENTRIES || (PIPES_PER_LANE == 2 && sent != OUTPUT_FIFO_ENTRIES)) begin
      fail($sformatf("the credit took %0d beats with key_ready low, expected %0d", sent, OUTPUT_FIFO_ENTRIES));
    end

    // every key and marker once the port opens
    key_ready_percent = 100;
    while (marker_rejected.size() < sent && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (marker_rejected.size() != sent || received.size() != sent * count) begin
      fail($sformatf("%0d markers and %0d keys after the stall, expected %0d and %0d", marker_rejected.size(),
                     received.size(), sent, sent * count));
    end
    for (int index = 0; index < received.size(); index++) begin
      if (received[index] != case_lane_keys[first + index % count]) begin
        fail($sformatf("key %0d after the stall is %h, expected %h", index, received[index],
                       case_lane_keys[first + index % count]));
        break;
      end
    end
    foreach (marker_rejected[index]) begin
      if (marker_rejected[index] != rejected) begin
        fail($sformatf("marker %0d after the stall counts %0d rejected, expected %0d", index, marker_rejected[index],
                       rejected));
        break;
      end
    end
  endtask

  // Bad inputs for the lane's own assertions. Each breaks one rule of the top and must stop on the assertion
  // named; returning here means that nothing fired.
  task automatic clash_store_halves();
    int tile = int'(case_scenarios[SCENARIO_SINGLE][31:0]);
    load_records(tile);
    @(posedge core_clk);
    #(drive_offset);
    smp_valid <= 1'b1;
    smp_data <= case_beats[tile_field(tile, 2)][63:0];
    smp_last <= 1'b1;
    rec_valid <= 1'b1;
    rec_buffer <= 1'(half);
    rec_addr <= 6'd0;
    rec_last <= 1'b0;
    rec_data <= case_records[tile_field(tile, 0)];
    @(posedge core_clk);
    #(drive_offset);
    smp_valid <= 1'b0;
    smp_last <= 1'b0;
    rec_valid <= 1'b0;
    repeat (20) @(posedge core_clk);
    fail("a record went into the half being read without read_write_apart stopping the run");
  endtask

  task automatic overrun_output_fifo();
    int tile = int'(case_scenarios[SCENARIO_SINGLE][31:0]);
    key_ready_percent = 0;
    load_records(tile);
    half = 1;
    load_records(tile);
    half = 0;
    repeat (8) @(posedge core_clk);

    // one-beat tiles past the credit, each a FIFO entry
    for (int beat = 0; beat < 48; beat++) begin
      @(posedge core_clk);
      #(drive_offset);
      smp_valid <= 1'b1;
      smp_data <= case_beats[tile_field(tile, 2)][63:0];
      smp_last <= 1'b1;
      if (PIPES_PER_LANE == 1) begin
        @(posedge core_clk);
        #(drive_offset);
        smp_valid <= 1'b0;
      end
    end
    @(posedge core_clk);
    #(drive_offset);
    smp_valid <= 1'b0;
    smp_last <= 1'b0;
    repeat (40) @(posedge core_clk);
    fail("48 entries went into the 32-entry FIFO without no_overflow stopping the run");
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "lane";
    end
    repeat (CORE_RESET_MIN_CYCLES) @(posedge core_clk);
    #(drive_offset);
    core_rst_n <= 1'b1;
    repeat (8) @(posedge core_clk);

    if (test != "lane") begin
      case (test)
        "store_clash": clash_store_halves();
        "fifo_overrun": overrun_output_fifo();
        default: fail({"unknown test ", test});
      endcase
      $display("BENCH FAIL");
      $finish;
    end

    // latency of a lone sample in each slot pair
    for (int lane = 0; lane < LANES; lane++) begin
      run_tile(int'(case_scenarios[SCENARIO_SINGLE][31:0]) + lane, lane, 1'b1);
    end
    run_tile(int'(case_scenarios[SCENARIO_EXAMPLE][31:0]), 0, 1'b1);

    // key streams against the model's filter, with the dedupe side pushing back hard enough to fill the output FIFO
    for (int lane = 0; lane < LANES; lane++) begin
      key_ready_percent = ready_percent[lane];
      run_scenario(SCENARIO_LANES, lane);
      run_scenario(SCENARIO_ERRORS, lane);
      run_scenario(SCENARIO_OUTSIDE, lane);
      run_scenario(SCENARIO_LOD_BIAS, lane);
      run_scenario(SCENARIO_LOD_NEGATIVE, lane);
      run_scenario(SCENARIO_CANCEL, lane);
      run_scenario(SCENARIO_EXACT, lane);
      run_scenario(SCENARIO_EXPONENTS, lane);
      run_scenario(SCENARIO_SPREAD, lane);
      run_scenario(SCENARIO_FACTORS, lane);
      run_scenario(SCENARIO_COLLIDE, lane);
    end
    key_ready_percent = 100;
    tile_lod = 24'hF0_00_00;
    for (int tile = 0; tile < 4; tile++) begin
      run_tile(int'(case_scenarios[SCENARIO_WORKLOAD][31:0]) + tile, tile, 1'b0);
    end
    fill_to_credit();

    $display("lane bench done in %0d cycles", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
