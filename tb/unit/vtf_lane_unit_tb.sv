// Unit testbench of the lane partition.
// Records and sample beats come from a stimulus file and are sent as the top sends them: the records of a tile
// before its samples, no record of tile n+1 before the last sample of tile n-1 has been read, and beats only
// while the top's delayed copy of smp_ready is high. The key beats are compared with an expected file, under
// random back-pressure on key_ready. Plusargs: +stimulus=FILE +expected=FILE +round_trip=N +seed=N.
module vtf_lane_unit_tb;
  import vtf_pkg::*;

  localparam int MAX_CYCLES = 400000;

  logic         core_clk;
  logic         core_rst_n;
  logic [7:0]   cfg_lod_bias;
  logic [7:0]   cfg_lod_min;
  logic [7:0]   cfg_lod_max;
  logic         rec_valid;
  logic         rec_buffer;
  logic [5:0]   rec_addr;
  logic         rec_last;
  logic [255:0] rec_data;
  logic         smp_valid;
  logic [63:0]  smp_data;
  logic         smp_last;
  logic         smp_ready;
  logic         key_valid;
  logic         key_ready;
  logic [1:0]   key_mask;
  logic [87:0]  key_data;
  logic         key_last;
  logic [7:0]   scan_out;

  vtf_lane dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(1'b0),
    .scan_in(8'h00),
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

  // Stimulus
  int           tiles;
  int           record_first [];
  int           record_total [];
  int           beat_first [];
  int           beat_total [];
  logic [23:0]  tile_lod [];
  logic [255:0] records [$];
  logic [63:0]  beats [$];
  logic [90:0]  expected [$];
  int           expected_total;

  int  round_trip;
  int  record_gap;
  int  seed;
  int  errors;
  int  cycle;

  // Link state
  logic ready_history [MAX_CYCLES];
  logic key_ready_history [MAX_CYCLES];
  int   record_tile;
  int   record_index;
  int   record_done_cycle [];
  int   sample_tile;
  int   sample_index;
  int   last_beat_cycle [];
  int   last_sent_cycle;
  int   first_beat_cycle;
  int   first_key_cycle;
  int   received;
  int   ready_mode;
  int   ready_mode_left;
  int   stall_beats;

  initial begin
    core_clk = 1'b0;
    forever #1 core_clk = ~core_clk;
  end

  task automatic load_files();
    string stimulus_name;
    string expected_name;
    int    file;
    int    count;
    int    beats_in_tile;
    int    last_flag;
    logic [31:0] slot0;
    logic [31:0] slot1;
    logic [255:0] record;
    logic [7:0] bias;
    logic [7:0] minimum;
    logic [7:0] maximum;
    int    mask;
    logic [43:0] key1;
    logic [43:0] key0;
    logic [15:0] rejected;

    if (!$value$plusargs("stimulus=%s", stimulus_name)) stimulus_name = "stim.txt";
    if (!$value$plusargs("expected=%s", expected_name)) expected_name = "exp.txt";
    file = $fopen(stimulus_name, "r");
    if (file == 0) $fatal(1, "cannot open %s", stimulus_name);
    void'($fscanf(file, "%d", tiles));
    record_first = new[tiles];
    record_total = new[tiles];
    beat_first = new[tiles];
    beat_total = new[tiles];
    tile_lod = new[tiles];
    record_done_cycle = new[tiles];
    last_beat_cycle = new[tiles];
    for (int tile = 0; tile < tiles; tile++) begin
      void'($fscanf(file, "%d %d %h %h %h", count, beats_in_tile, bias, minimum, maximum));
      tile_lod[tile] = {maximum, minimum, bias};
      record_first[tile] = records.size();
      record_total[tile] = count;
      for (int index = 0; index < count; index++) begin
        void'($fscanf(file, "%h", record));
        records.push_back(record);
      end
      beat_first[tile] = beats.size();
      beat_total[tile] = beats_in_tile;
      for (int index = 0; index < beats_in_tile; index++) begin
        void'($fscanf(file, "%d %h %h", last_flag, slot0, slot1));
        beats.push_back({slot1, slot0});
      end
      record_done_cycle[tile] = -1;
      last_beat_cycle[tile] = -1;
    end
    $fclose(file);

    file = $fopen(expected_name, "r");
    if (file == 0) $fatal(1, "cannot open %s", expected_name);
    void'($fscanf(file, "%d", expected_total));
    for (int index = 0; index < expected_total; index++) begin
      void'($fscanf(file, "%d %d %h %h %h", last_flag, mask, key1, key0, rejected));
      expected.push_back({1'(last_flag), 2'(mask), key1, key0});
      if (last_flag != 0) begin
        expected[index][87:0] = {72'b0, rejected};
      end
    end
    $fclose(file);
  endtask

  initial begin
    load_files();
    if (!$value$plusargs("round_trip=%d", round_trip)) round_trip = 6;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    record_gap = (PIPES_PER_LANE == 1) ? 2 : 1;
    errors = 0;
    cycle = 0;
    record_tile = 0;
    record_index = 0;
    sample_tile = 0;
    sample_index = 0;
    last_sent_cycle = -10;
    first_beat_cycle = -1;
    first_key_cycle = -1;
    received = 0;
    ready_mode = 0;
    ready_mode_left = 200;
    stall_beats = 0;
    core_rst_n = 1'b0;
    rec_valid = 1'b0;
    rec_buffer = 1'b0;
    rec_addr = '0;
    rec_last = 1'b0;
    rec_data = '0;
    smp_valid = 1'b0;
    smp_data = '0;
    smp_last = 1'b0;
    key_ready = 1'b1;
    cfg_lod_bias = 8'h00;
    cfg_lod_min = 8'h00;
    cfg_lod_max = 8'hF0;
    $display("vtf_lane_unit_tb: %0d tiles, %0d expected key beats, %0d pipes, round trip %0d",
             tiles, expected_total, PIPES_PER_LANE, round_trip);
  end

  // Everything is driven and observed at the falling edge; cycle n runs from rising edge n to n+1
  always @(negedge core_clk) begin
    ready_history[cycle] = smp_ready;

    // Outputs of this cycle
    if (key_valid) begin
      if (cycle < 2 || !key_ready_history[cycle - 2]) begin
        $display("ERROR: cycle %0d: key beat without key_ready two cycles before", cycle);
        errors++;
      end
      if (first_key_cycle < 0) begin
        first_key_cycle = cycle;
      end
      if (received >= expected_total) begin
        $display("ERROR: cycle %0d: key beat beyond the %0d expected", cycle, expected_total);
        errors++;
      end else if ((key_last != expected[received][90]) || (key_mask != expected[received][89:88])
                   || (key_last && (key_data[15:0] != expected[received][15:0]))
                   || (key_mask[0] && (key_data[43:0] != expected[received][43:0]))
                   || (key_mask[1] && (key_data[87:44] != expected[received][87:44]))) begin
        $display("ERROR: cycle %0d: beat %0d is last %0d mask %0d data %h, expected last %0d mask %0d data %h", cycle,
               received, key_last, key_mask, key_data, expected[received][90], expected[received][89:88],
               expected[received][87:0]);
        errors++;
      end
      received++;
    end

    // Inputs for this cycle
    core_rst_n = cycle >= 20;
    rec_valid = 1'b0;
    smp_valid = 1'b0;
    smp_last = 1'b0;
    smp_data = {$urandom, $urandom} & 64'h0000FFFF0000FFFF;
    cfg_lod_bias = 8'($urandom);
    cfg_lod_min = 8'($urandom);
    cfg_lod_max = 8'($urandom);

    if (cycle >= 24) begin
      // Records: tile n after the last beat of tile n-2 has been read
      if (record_tile < tiles) begin
        if ((record_tile < 2 || (last_beat_cycle[record_tile - 2] >= 0
             && cycle >= last_beat_cycle[record_tile - 2] + record_gap)) && ($urandom_range(0, 3) != 0)) begin
          rec_valid = 1'b1;
          rec_buffer = 1'(record_tile % 2);
          rec_addr = 6'(record_index);
          rec_data = records[record_first[record_tile] + record_index];
          rec_last = record_index == record_total[record_tile] - 1;
          record_index++;
          if (rec_last) begin
            record_done_cycle[record_tile] = cycle;
            record_tile++;
            record_index = 0;
          end
        end
      end

      // Samples: after the tile's last record, while the top's copy of smp_ready is high
      if (sample_tile < tiles) begin
        if (record_done_cycle[sample_tile] >= 0 && cycle > record_done_cycle[sample_tile]
            && cycle >= round_trip && ready_history[cycle - round_trip]
            && (PIPES_PER_LANE == 2 || cycle >= last_sent_cycle + 2)
            && ($urandom_range(0, 7) != 0 || stall_beats > 0)) begin
          smp_valid = 1'b1;
          smp_data = beats[beat_first[sample_tile] + sample_index];
          smp_last = sample_index == beat_total[sample_tile] - 1;
          if (sample_index == 0) begin
            {cfg_lod_max, cfg_lod_min, cfg_lod_bias} = tile_lod[sample_tile];
          end
          if (first_beat_cycle < 0) begin
            first_beat_cycle = cycle;
          end
          last_sent_cycle = cycle;
          sample_index++;
          if (smp_last) begin
            last_beat_cycle[sample_tile] = cycle;
            sample_tile++;
            sample_index = 0;
          end
        end
      end
    end

    // Key back-pressure: open, random, or mostly stalled, in phases; open while the latency is measured
    if (ready_mode_left == 0) begin
      ready_mode = $urandom_range(0, 2);
      ready_mode_left = $urandom_range(1, 300);
    end
    ready_mode_left--;
    if (first_key_cycle < 0) begin
      key_ready = 1'b1;
    end else if (ready_mode == 0) begin
      key_ready = 1'b1;
    end else if (ready_mode == 1) begin
      key_ready = $urandom_range(0, 1) == 1;
    end else begin
      key_ready = $urandom_range(0, 15) == 0;
    end
    key_ready_history[cycle] = key_ready;
    stall_beats = (stall_beats > 0) ? stall_beats - 1 : ($urandom_range(0, 63) == 0 ? 40 : 0);

    // End of the run
    if (sample_tile == tiles && received == expected_total && cycle > last_sent_cycle + 200) begin
      $display("vtf_lane_unit_tb: latency %0d cycles from smp_ to key_", first_key_cycle - first_beat_cycle);
      if (first_key_cycle - first_beat_cycle > 14) begin
        $display("ERROR: latency above 14 cycles");
        errors++;
      end
      $display("vtf_lane_unit_tb: %0d key beats checked in %0d cycles", received, cycle);
      $display("%0d passed, %0d failed", (errors == 0) ? 1 : 0, (errors == 0) ? 0 : 1);
      $finish;
    end
    if (cycle == MAX_CYCLES - 1) begin
      $display("ERROR: timeout: %0d of %0d key beats, sample tile %0d, record tile %0d", received, expected_total,
             sample_tile, record_tile);
      $display("0 passed, 1 failed");
      $finish;
    end
    cycle++;
  end

endmodule
