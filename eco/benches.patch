--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -1,6 +1,7 @@
 #!/usr/bin/env python3
 """Write the testbench's tile vectors and expected lists into tests/cases/ from the reference model."""
 
+import argparse
 import math
 import os
 import random
@@ -165,8 +166,8 @@
             self.lanes.append(lanes)
         self.scenarios.append((name, first, len(tiles), lod))
 
-    def write(self):
-        """Write the hex files and the SystemVerilog include that names the scenarios."""
+    def write(self, cases_dir):
+        """Write the hex files and the SystemVerilog include that names the scenarios and their folder."""
         def dump(name, words, digits):
             with open(os.path.join(HERE, name), "w") as handle:
                 handle.write(BANNER + "\n")
@@ -182,6 +183,7 @@
         dump("scenarios.hex", [first | (count << 32) | (lod << 64) for _, first, count, lod in self.scenarios], 24)
         with open(os.path.join(HERE, "vtf_cases.svh"), "w") as handle:
             handle.write(BANNER + "\n")
+            handle.write(f'localparam string CASES_DIR = "{cases_dir}";\n')
             handle.write(f"localparam int CASE_RECORDS = {len(self.records)};\n")
             handle.write(f"localparam int CASE_BEATS = {len(self.beats)};\n")
             handle.write(f"localparam int CASE_KEYS = {len(self.keys)};\n")
@@ -192,7 +194,20 @@
                 handle.write(f"localparam int SCENARIO_{name.upper()} = {index};\n")
 
 
-def workload_tile(rng, textures):
+def workload_clamp(clamps):
+    """A record's spare byte for the workload: none, a lowest or a highest level near the natural ones, or both at
+    random, which puts the lowest above the highest in about half of those."""
+    roll = clamps.random()
+    if roll < 0.3:
+        return 0
+    if roll < 0.5:
+        return model.clamp_byte(lowest=clamps.randrange(1, 5))
+    if roll < 0.7:
+        return model.clamp_byte(highest=clamps.randrange(0, 4))
+    return model.clamp_byte(clamps.randrange(16), clamps.randrange(16))
+
+
+def workload_tile(rng, textures, clamps=None):
     """Sixty-four 4x4 primitives on a dozen textures, each mapping its block to a few texels a sample."""
     records = []
     for _ in range(64):
@@ -202,12 +217,114 @@
         records.append(plane_record(texture, log2_size, rng.uniform(-0.2, 0.9), step * rng.choice((1, -1)),
                                     rng.uniform(-0.2, 0.9), step, q0=rng.uniform(0.6, 1.8),
                                     qx=rng.uniform(-0.004, 0.004), qy=rng.uniform(-0.004, 0.004),
-                                    clamp_u=clamp, clamp_v=clamp, cross=step * rng.uniform(-0.3, 0.3)))
+                                    clamp_u=clamp, clamp_v=clamp, cross=step * rng.uniform(-0.3, 0.3),
+                                    spare=workload_clamp(clamps) if clamps else 0))
     order = list(range(64))
     rng.shuffle(order)
     return records, raster_beats(lambda x, y: order[(y // 4) * 8 + x // 4])
 
 
+def clamp_record(local, level, last_level, spare, log2_size=15):
+    """A primitive whose samples sit at about `level` before any clamp, 0 for far below and 15 for far above."""
+    step = 2.0 ** (min(max(level, -6), 20) + local.uniform(0.3, 0.7) - log2_size)
+    return plane_record(local.randrange(1 << 16), log2_size, local.uniform(0, 0.5), step, local.uniform(0, 0.5), step,
+                        last_level=last_level, clamp_u=local.randrange(2), clamp_v=local.randrange(2), spare=spare)
+
+
+def level_record(local, level, spare):
+    """A primitive whose every sample sits at exactly `level` before any clamp, on a texture whose last level is 10."""
+    while True:
+        record = clamp_record(local, level, 10, spare)
+        unclamped = record & ~(0xFF << 248)
+        if all(model.sample_key(unclamped, x, y) >> 24 & 15 == level for x in (0, 31) for y in (0, 31)):
+            return record
+
+
+def clamp_beats(local, primitives, beat_count, shift=1):
+    """Beats whose slot s carries primitive (8 b + s + b / shift) modulo the count, so that each primitive reaches
+    both pipes of every lane, at random points of the tile."""
+    return [sum(model.make_slot(local.randrange(32), local.randrange(32), (8 * beat + slot + beat // shift) % primitives)
+                << (32 * slot) for slot in range(8)) for beat in range(beat_count)]
+
+
+def mip_clamp_scenarios(cases):
+    """The record's own mip clamp: each level of each field, each bound against the register and the last level,
+    the interface's examples, neighbouring samples with other clamps, and records written into one store half while
+    the other is read."""
+    local = random.Random(252)
+
+    # every value of the lowest level on samples far below it, and of the highest on samples far above it
+    fields = [clamp_record(local, -6, 15, model.clamp_byte(lowest, local.randrange(lowest, 16))) for lowest in range(16)]
+    fields += [clamp_record(local, 20, 15, model.clamp_byte(local.randrange(highest + 1), highest)) for highest in range(16)]
+    fields_tile = (fields, clamp_beats(local, len(fields), 16, 4))
+
+    # the highest level below, at and above the last level, and the lowest above it
+    last = []
+    for last_level in range(16):
+        for highest in (last_level - 1, last_level, last_level + 1):
+            if 0 <= highest <= 15:
+                last.append(clamp_record(local, 20, last_level, model.clamp_byte(0, highest)))
+    for lowest in (1, 6, 11, 15):
+        last.append(clamp_record(local, -6, lowest - 1, model.clamp_byte(lowest, 15)))
+    last_tile = (last, clamp_beats(local, len(last), 28, 7))
+
+    # the interface's examples on a texture whose last level is 10, each beside a copy of its primitive with a zero
+    # byte, so that the two alternate in every pipe
+    examples = [(7, 0x00, model.LOD_RESET, 7), (7, 0x00, 0x00F08000, 8), (7, 0x93, model.LOD_RESET, 6),
+                (7, 0xA9, model.LOD_RESET, 5), (12, 0x20, model.LOD_RESET, 10), (2, 0x0C, model.LOD_RESET, 10),
+                (1, 0x32, 0x00F04800, 4), (9, 0x30, 0x00500000, 5)]
+    table = []
+    for level, spare, lod, _ in examples:
+        while True:
+            record = clamp_record(local, level, 10, spare)
+            plain = record & ~(0xFF << 248)
+            unclamped = plain | (15 << 240)
+            if all((model.sample_key(unclamped, x, y) >> 24) & 15 == level for x in (0, 31) for y in (0, 31)):
+                break
+        table += [record, plain]
+    for index, (level, spare, lod, expected) in enumerate(examples):
+        assert (model.sample_key(table[2 * index], 5, 5, lod) >> 24) & 15 == expected, (level, spare, lod)
+    table_beats = [sum(model.make_slot(local.randrange(32), local.randrange(32), 2 * ((beat // 2 + slot) % len(examples))
+                                       + beat % 2) << (32 * slot) for slot in range(8)) for beat in range(32)]
+    table_tile = (table, table_beats)
+
+    clamp_tiles = [fields_tile, last_tile, table_tile]
+    cases.scenario("clamp_reset", clamp_tiles)
+    cases.scenario("clamp_min", clamp_tiles, lod=0x00F04800)
+    cases.scenario("clamp_both", clamp_tiles, lod=0x009C3805)
+    cases.scenario("clamp_max", clamp_tiles, lod=0x00500000)
+
+    # the same primitives in three tiles with other bytes: the records of each tile go into one half while the
+    # samples of the tile before read the other
+    planes = [clamp_record(local, local.choice((-6, 3, 7, 20)), 12, 0) for _ in range(24)]
+    halves = []
+    for tile in range(3):
+        records = [plane | (local.choice((0, model.clamp_byte(local.randrange(16), local.randrange(16)))) << 248)
+                   for plane in planes]
+        halves.append((records, clamp_beats(local, len(records), 40, 2 + tile)))
+    cases.scenario("clamp_halves", halves)
+
+    # tile 1 as the first tile after a core reset, whose records still go into store half 0
+    local = random.Random(255)
+    preset_records = [level_record(local, 5, model.clamp_byte(highest=0)), level_record(local, 5, 0)]
+    preset_beats = [sum(model.make_slot(local.randrange(32), local.randrange(32), (beat + slot) % 2) << (32 * slot)
+                        for slot in range(8)) for beat in range(4)]
+    assert {key >> 24 & 15 for key in model.tile_result(preset_records, preset_beats)["keys"]} == {0, 5}
+    cases.scenario("clamp_preset", [(preset_records, preset_beats)])
+
+    # LOD.MIN raised during a tile whose last beat the next tile's first beat follows at once: the last beat keeps
+    # level 2 and the next tile's first beat takes level 8
+    copy_records = [level_record(local, 2, 0), level_record(local, 2, 0)]
+    def copy_beats(first):
+        return [sum(model.make_slot(local.randrange(32), local.randrange(32), (first + beat) % 2) << (32 * slot)
+                    for slot in range(8)) for beat in range(2)]
+    before, after = copy_beats(0), copy_beats(1)
+    assert {key >> 24 & 15 for key in model.tile_result(copy_records, before)["keys"]} == {2}
+    assert {key >> 24 & 15 for key in model.tile_result(copy_records, after, 0x00F08000)["keys"]} == {8}
+    cases.scenario("clamp_copy_before", [(copy_records, before)])
+    cases.scenario("clamp_copy_after", [(copy_records, after)], lod=0x00F08000)
+
+
 def build():
     """Every scenario of the testbench."""
     rng = random.Random(20261223)
@@ -215,12 +332,15 @@
 
     # sustained workload
     textures = [(rng.randrange(1 << 16), rng.choice((9, 10, 11)), rng.randrange(2)) for _ in range(12)]
-    cases.scenario("workload", [workload_tile(rng, textures) for _ in range(36)])
+    # The clamps draw from their own generator, so that every other vector stays as it was.
+    clamps = random.Random(248)
+    cases.scenario("workload", [workload_tile(rng, textures, clamps) for _ in range(36)])
 
     # the plan's example, and one sample for the latency figures
     example = plane_record(0x1234, 10, 0.0, 2.0 ** -5, 0.0, 2.0 ** -5)
     cases.scenario("example", [([example], lane_beats(0, [((17, 3, 0), None)]))])
     cases.scenario("single", [([example], lane_beats(lane, [((lane, lane, 0), None)])) for lane in range(4)])
+    mip_clamp_scenarios(cases)
 
     # one lane at a time, with the list order checked
     taken = set()
@@ -248,7 +368,7 @@
     cases.scenario("outside", outside)
 
     # LOD register settings
-    lod_tiles = [workload_tile(rng, textures) for _ in range(2)]
+    lod_tiles = [workload_tile(rng, textures, clamps) for _ in range(2)]
     cases.scenario("lod_bias", lod_tiles, lod=0x00401018)
     cases.scenario("lod_negative", lod_tiles, lod=0x00F000D8)
 
@@ -607,5 +727,9 @@
 
 
 if __name__ == "__main__":
+    parser = argparse.ArgumentParser(description=__doc__)
+    parser.add_argument("--cases-dir", default="tests/cases",
+                        help="this folder as the benches name it, from the project's root where they run")
+    arguments = parser.parse_args()
     model.self_test()
-    build().write()
+    build().write(arguments.cases_dir)
--- a/tb/vtf_tb_lane.sv
+++ b/tb/vtf_tb_lane.sv
@@ -92,12 +92,12 @@
   logic [95:0] case_scenarios [CASE_SCENARIOS];
 
   initial begin
-    $readmemh("tests/cases/records.hex", case_records);
-    $readmemh("tests/cases/beats.hex", case_beats);
-    $readmemh("tests/cases/lane_keys.hex", case_lane_keys);
-    $readmemh("tests/cases/tiles.hex", case_tiles);
-    $readmemh("tests/cases/lanes.hex", case_lanes);
-    $readmemh("tests/cases/scenarios.hex", case_scenarios);
+    $readmemh({CASES_DIR, "/records.hex"}, case_records);
+    $readmemh({CASES_DIR, "/beats.hex"}, case_beats);
+    $readmemh({CASES_DIR, "/lane_keys.hex"}, case_lane_keys);
+    $readmemh({CASES_DIR, "/tiles.hex"}, case_tiles);
+    $readmemh({CASES_DIR, "/lanes.hex"}, case_lanes);
+    $readmemh({CASES_DIR, "/scenarios.hex"}, case_scenarios);
   end
 
   function automatic int tile_field(int tile, int field);
@@ -180,12 +180,16 @@
   end
 
   task automatic load_records(input int tile);
+    load_records_into(tile, half);
+  endtask
+
+  task automatic load_records_into(input int tile, input int buffer);
     int count = tile_field(tile, 1) > PRIMS_PER_TILE ? PRIMS_PER_TILE : tile_field(tile, 1);
     for (int index = 0; index < count; index++) begin
       @(posedge core_clk);
       #(drive_offset);
       rec_valid <= 1'b1;
-      rec_buffer <= 1'(half);
+      rec_buffer <= 1'(buffer);
       rec_addr <= 6'(index);
       rec_last <= (index == count - 1);
       rec_data <= case_records[tile_field(tile, 0) + index];
@@ -410,6 +414,146 @@
     fail("48 entries went into the 32-entry FIFO without no_overflow stopping the run");
   endtask
 
+  // Tiles back to back as the top sends them: the records of each tile go into the other half while the samples of
+  // the tile before still read theirs. The key stream of all the tiles is checked as one, marker by marker.
+  int overlap_cycles = 0;
+
+  always @(posedge core_clk) begin
+    if (rec_valid && smp_valid) begin
+      overlap_cycles++;
+    end
+  end
+
+  task automatic run_overlapped(input int scenario, input int lane);
+    int first = int'(case_scenarios[scenario][31:0]);
+    int count = int'(case_scenarios[scenario][63:32]);
+    int expected_keys [$];
+    int waited = 0;
+    longint sent;
+    tile_lod = case_scenarios[scenario][87:64];
+    overlap_cycles = 0;
+    received.delete();
+    marker_rejected.delete();
+    load_records(first);
+    for (int tile = first; tile < first + count; tile++) begin
+      int next_half = 1 - half;
+      fork
+        send_samples(tile, lane, sent);
+        if (tile + 1 < first + count) begin
+          repeat (4) @(posedge core_clk);
+          load_records_into(tile + 1, next_half);
+        end
+      join
+    end
+    while (marker_rejected.size() < count && waited < 4000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+
+    for (int tile = first; tile < first + count; tile++) begin
+      int keys_first = int'(case_lanes[tile][64*lane +: 32]);
+      for (int index = 0; index < int'(case_lanes[tile][64*lane+32 +: 16]); index++) begin
+        expected_keys.push_back(keys_first + index);
+      end
+      if (tile - first < marker_rejected.size() && marker_rejected[tile - first] != int'(case_lanes[tile][64*lane+48 +: 16])) begin
+        fail($sformatf("vector %0d lane %0d: marker counts %0d rejected", tile, lane, marker_rejected[tile - first]));
+      end
+    end
+    if (marker_rejected.size() != count) begin
+      fail($sformatf("scenario %0d lane %0d: %0d tile markers for %0d tiles", scenario, lane, marker_rejected.size(), count));
+    end
+    if (overlap_cycles == 0) begin
+      fail($sformatf("scenario %0d lane %0d: no record was written while samples were read", scenario, lane));
+    end
+    if (received.size() != expected_keys.size()) begin
+      fail($sformatf("scenario %0d lane %0d: %0d keys, expected %0d", scenario, lane, received.size(), expected_keys.size()));
+    end
+    for (int index = 0; index < received.size() && index < expected_keys.size(); index++) begin
+      if (received[index] != case_lane_keys[expected_keys[index]]) begin
+        fail($sformatf("scenario %0d lane %0d key %0d is %h, expected %h", scenario, lane, index, received[index],
+                       case_lane_keys[expected_keys[index]]));
+        break;
+      end
+    end
+  endtask
+
+  // LOD.MIN raised during one tile, and the next tile's first beat straight behind its last beat. Each sample must
+  // keep the LOD values taken at its own tile's first beat, up to the clamp merge at L2.
+  task automatic run_lod_change(input int lane);
+    int tiles [2];
+    logic [23:0] lods [2];
+    int expected_keys [$];
+    int waited = 0;
+    tiles[0] = int'(case_scenarios[SCENARIO_CLAMP_COPY_BEFORE][31:0]);
+    tiles[1] = int'(case_scenarios[SCENARIO_CLAMP_COPY_AFTER][31:0]);
+    lods[0] = case_scenarios[SCENARIO_CLAMP_COPY_BEFORE][87:64];
+    lods[1] = case_scenarios[SCENARIO_CLAMP_COPY_AFTER][87:64];
+    received.delete();
+    marker_rejected.delete();
+    load_records_into(tiles[0], half);
+    load_records_into(tiles[1], 1 - half);
+
+    for (int index = 0; index < 2; index++) begin
+      int count = tile_field(tiles[index], 3);
+      for (int beat = 0; beat < count; beat++) begin
+        if (PIPES_PER_LANE == 1 && (index > 0 || beat > 0)) begin
+          @(posedge core_clk);
+          #(drive_offset);
+          smp_valid <= 1'b0;
+        end
+        @(posedge core_clk);
+        if (!ready_copy) begin
+          fail($sformatf("lane %0d: smp_ready low during the LOD change", lane));
+        end
+        #(drive_offset);
+        {cfg_lod_max, cfg_lod_min, cfg_lod_bias} <= index == 0 && beat == 0 ? lods[0] : lods[1];
+        smp_valid <= 1'b1;
+        smp_data <= case_beats[tile_field(tiles[index], 2) + beat][64*lane +: 64];
+        smp_last <= (beat == count - 1);
+      end
+      half = 1 - half;
+    end
+    @(posedge core_clk);
+    #(drive_offset);
+    smp_valid <= 1'b0;
+    smp_last <= 1'b0;
+    while (marker_rejected.size() < 2 && waited < 2000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+
+    foreach (tiles[index]) begin
+      for (int key = 0; key < int'(case_lanes[tiles[index]][64*lane+32 +: 16]); key++) begin
+        expected_keys.push_back(int'(case_lanes[tiles[index]][64*lane +: 32]) + key);
+      end
+    end
+    if (marker_rejected.size() != 2) begin
+      fail($sformatf("LOD change lane %0d: %0d tile markers for 2 tiles", lane, marker_rejected.size()));
+    end
+    if (received.size() != expected_keys.size()) begin
+      fail($sformatf("LOD change lane %0d: %0d keys, expected %0d", lane, received.size(), expected_keys.size()));
+    end
+    for (int index = 0; index < received.size() && index < expected_keys.size(); index++) begin
+      if (received[index] != case_lane_keys[expected_keys[index]]) begin
+        fail($sformatf("LOD change lane %0d key %0d is %h, expected %h", lane, index, received[index],
+                       case_lane_keys[expected_keys[index]]));
+      end
+    end
+  endtask
+
+  task automatic finish_bench();
+    $display("lane bench done in %0d cycles", cycle);
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("%0d errors", errors);
+      $display("BENCH FAIL");
+    end
+    // $finish ends the simulation at the end of this time step, so the caller stops here until then
+    $finish;
+    wait (1'b0);
+  endtask
+
   initial begin
     string test;
     if (!$value$plusargs("test=%s", test)) begin
@@ -420,6 +564,16 @@
     core_rst_n <= 1'b1;
     repeat (8) @(posedge core_clk);
 
+    // the sustained workload through each lane's slots as the top sends it, records overlapping samples, after a
+    // lone sample
+    if (test == "workload") begin
+      run_tile(int'(case_scenarios[SCENARIO_SINGLE][31:0]), 0, 1'b1);
+      for (int lane = 0; lane < LANES; lane++) begin
+        run_overlapped(SCENARIO_WORKLOAD, lane);
+      end
+      finish_bench();
+    end
+
     if (test != "lane") begin
       case (test)
         "store_clash": clash_store_halves();
@@ -435,6 +589,7 @@
       run_tile(int'(case_scenarios[SCENARIO_SINGLE][31:0]) + lane, lane, 1'b1);
     end
     run_tile(int'(case_scenarios[SCENARIO_EXAMPLE][31:0]), 0, 1'b1);
+    run_tile(int'(case_scenarios[SCENARIO_CLAMP_RESET][31:0]), 1, 1'b1);
 
     // key streams against the model's filter, with the dedupe side pushing back hard enough to fill the output FIFO
     for (int lane = 0; lane < LANES; lane++) begin
@@ -450,6 +605,19 @@
       run_scenario(SCENARIO_SPREAD, lane);
       run_scenario(SCENARIO_FACTORS, lane);
       run_scenario(SCENARIO_COLLIDE, lane);
+      run_scenario(SCENARIO_CLAMP_RESET, lane);
+      run_scenario(SCENARIO_CLAMP_MIN, lane);
+      run_scenario(SCENARIO_CLAMP_BOTH, lane);
+      run_scenario(SCENARIO_CLAMP_MAX, lane);
+      run_overlapped(SCENARIO_CLAMP_HALVES, lane);
+      run_lod_change(lane);
+      run_scenario(SCENARIO_ARITH, lane);
+      run_scenario(SCENARIO_FULL_LIST, lane);
+      run_scenario(SCENARIO_LAST_BEATS, lane);
+      run_scenario(SCENARIO_ONE_PAGE, lane);
+      run_scenario(SCENARIO_LONG_ROWS, lane);
+      run_scenario(SCENARIO_RECORD_RACE, lane);
+      run_scenario(SCENARIO_SHORT, lane);
     end
     key_ready_percent = 100;
     tile_lod = 24'hF0_00_00;
--- a/tb/chiffon_vtf_tb.sv
+++ b/tb/chiffon_vtf_tb.sv
@@ -164,11 +164,11 @@
   logic [95:0] case_scenarios [CASE_SCENARIOS];
 
   initial begin
-    $readmemh("tests/cases/records.hex", case_records);
-    $readmemh("tests/cases/beats.hex", case_beats);
-    $readmemh("tests/cases/keys.hex", case_keys);
-    $readmemh("tests/cases/tiles.hex", case_tiles);
-    $readmemh("tests/cases/scenarios.hex", case_scenarios);
+    $readmemh({CASES_DIR, "/records.hex"}, case_records);
+    $readmemh({CASES_DIR, "/beats.hex"}, case_beats);
+    $readmemh({CASES_DIR, "/keys.hex"}, case_keys);
+    $readmemh({CASES_DIR, "/tiles.hex"}, case_tiles);
+    $readmemh({CASES_DIR, "/scenarios.hex"}, case_scenarios);
   end
 
   function automatic int tile_field(int tile, int field);
@@ -1367,6 +1367,42 @@
     end
   endtask
 
+  // Records taken in the same cycle as a sample beat: the records of the next tile going in while the samples of
+  // the tile before are read from the other store half
+  int overlap_cycles = 0;
+
+  always @(posedge core_clk) begin
+    if (rec_valid && rec_ready && smp_valid && smp_ready) begin
+      overlap_cycles++;
+    end
+  end
+
+  // The record's own mip clamp against every LOD register setting, then three tiles whose records share their
+  // primitives and change their clamps
+  task automatic case_mip_clamp();
+    start_unit(4);
+    run_scenario(SCENARIO_CLAMP_RESET);
+    run_scenario(SCENARIO_CLAMP_MIN);
+    run_scenario(SCENARIO_CLAMP_BOTH);
+    run_scenario(SCENARIO_CLAMP_MAX);
+    check_counters("mip clamp");
+    overlap_cycles = 0;
+    run_scenario(SCENARIO_CLAMP_HALVES);
+    check_counters("mip clamp in both store halves");
+    if (overlap_cycles == 0) begin
+      fail("no record was taken while samples were taken");
+    end
+    if (lists_total != 4 * int'(case_scenarios[SCENARIO_CLAMP_RESET][63:32]) + int'(case_scenarios[SCENARIO_CLAMP_HALVES][63:32])) begin
+      fail($sformatf("%0d lists checked", lists_total));
+    end
+
+    // tile 1 as the first tile after a core reset, whose records the lanes still read from store half 0
+    start_unit(4);
+    preset_when_idle(1);
+    run_scenario(SCENARIO_CLAMP_PRESET);
+    check_counters("tile 1 after a core reset");
+  endtask
+
   task automatic case_errors();
     start_unit(4);
     run_scenario(SCENARIO_ERRORS);
@@ -2303,6 +2339,7 @@
         case_ring_publish();
         case_reset_start();
       end
+      "mip_clamp": case_mip_clamp();
       default: fail({"unknown test ", tests});
     endcase
     $display("checked %0d lists, %0d in sample order, in %0d cycles", lists_total, ordered_checked, cycle);
