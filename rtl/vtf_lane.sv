// Lane partition: the sample pipes of two sample slots, their setup stores, the lane filter and the key FIFO.
// Every port is registered here. A beat in the input register (L0) sends slot 2i to pipe 0 and slot 2i+1 to
// pipe 1, or both in turn to a single pipe, and the beat's control follows the pipes to L11, where the filter
// joins the two keys into one entry of the output FIFO and adds the tile marker after the tile's last beat.
module vtf_lane
  import vtf_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out,
  input  logic [7:0]                  cfg_lod_bias,
  input  logic [7:0]                  cfg_lod_min,
  input  logic [7:0]                  cfg_lod_max,
  input  logic                        rec_valid,
  input  logic                        rec_buffer,
  input  logic [5:0]                  rec_addr,
  input  logic                        rec_last,
  input  logic [REC_BITS-1:0]         rec_data,
  input  logic                        smp_valid,
  input  logic [2*SLOT_BITS-1:0]      smp_data,
  input  logic                        smp_last,
  output logic                        smp_ready,
  output logic                        key_valid,
  input  logic                        key_ready,
  output logic [LANE_KEYS-1:0]        key_mask,
  output logic [LANE_KEYS*KEY_BITS-1:0] key_data,
  output logic                        key_last
);

  localparam int PIPES = PIPES_PER_LANE;
  localparam int STAGES = 11;
  localparam int FIFO_DEPTH = 32;
  localparam int SAMPLE_SLACK = 8;

  logic         reset_n;
  logic [23:0]  lod_port;
  logic         record_valid;
  logic         record_buffer;
  logic [5:0]   record_address;
  logic         record_last;
  logic [255:0] record_data;
  logic         sample_valid;
  logic [16:0]  sample_slot [2];
  logic         sample_last;
  logic         ready_copy;

  logic         cycle_go;
  logic         cycle_end;
  logic         cycle_last;
  logic [16:0]  cycle_slot [PIPES];
  logic         read_half;
  logic         tile_first;
  logic [23:0]  tile_lod;
  logic [23:0]  cycle_lod;
  logic [6:0]   record_count [2];

  logic [STAGES-1:0] stage_go;
  logic [STAGES-1:0] stage_end;
  logic [STAGES-1:0] stage_last;
  logic [23:0]  lod_read;
  logic [23:0]  lod_l1;

  logic         pipe_key_valid [PIPES];
  logic         pipe_key_rejected [PIPES];
  logic [43:0]  pipe_key [PIPES];

  logic         beat_done;
  logic         beat_last;
  logic         first_valid;
  logic         first_rejected;
  logic [43:0]  first_key;
  logic         second_valid;
  logic         second_rejected;
  logic [43:0]  second_key;

  logic         entry_valid;
  logic [1:0]   entry_mask;
  logic [87:0]  entry_keys;
  logic         entry_last;
  logic [15:0]  entry_count;
  logic [5:0]   occupancy;
  logic [4:0]   beats_in_flight;

  // Port registers
  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
    lod_port <= {cfg_lod_max, cfg_lod_min, cfg_lod_bias};
    record_buffer <= rec_buffer;
    record_address <= rec_addr;
    record_last <= rec_last;
    record_data <= rec_data;
    for (int slot = 0; slot < 2; slot++) begin
      sample_slot[slot] <= {smp_data[SLOT_BITS * slot + SLOT_VALID_BIT], smp_data[SLOT_BITS * slot +: 16]};
    end
    sample_last <= smp_last;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      record_valid <= 1'b0;
      sample_valid <= 1'b0;
      ready_copy <= 1'b0;
    end else begin
      record_valid <= rec_valid;
      sample_valid <= smp_valid;
      ready_copy <= key_ready;
    end
  end

  assign scan_out = '0;

  // L0: slots to the pipes, each as valid, prim, y and x
  if (PIPES == 2) begin : g_two_pipes
    assign cycle_go = sample_valid;
    assign cycle_end = 1'b1;
    assign cycle_slot[0] = sample_slot[0];
    assign cycle_slot[1] = sample_slot[1];
    assign cycle_last = sample_last;
  end else begin : g_one_pipe
    logic        second_slot;
    logic [16:0] held_slot;
    logic        held_last;

    // The top sends a beat at most every second cycle; the second slot follows the first a cycle later
    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        second_slot <= 1'b0;
      end else begin
        second_slot <= sample_valid;
      end
    end

    always_ff @(posedge core_clk) begin
      if (sample_valid) begin
        held_slot <= sample_slot[1];
        held_last <= sample_last;
      end
    end

    assign cycle_go = sample_valid || second_slot;
    assign cycle_end = second_slot;
    assign cycle_slot[0] = second_slot ? held_slot : sample_slot[0];
    assign cycle_last = second_slot && held_last;

    beat_spacing : assert property (@(posedge core_clk) disable iff (!reset_n) !(sample_valid && second_slot));
  end

  // Tile state: read half, LOD settings taken at the tile's first beat
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      read_half <= 1'b0;
      tile_first <= 1'b1;
    end else if (cycle_go) begin
      read_half <= read_half ^ cycle_last;
      tile_first <= cycle_last;
    end
  end

  assign cycle_lod = tile_first ? lod_port : tile_lod;

  always_ff @(posedge core_clk) begin
    if (cycle_go) begin
      tile_lod <= cycle_lod;
    end
  end

  // Record count of each half
  always_ff @(posedge core_clk) begin
    if (record_valid && record_last) begin
      record_count[record_buffer] <= {1'b0, record_address} + 7'd1;
    end
  end

  // Beat control down to L11
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      stage_go <= '0;
    end else begin
      stage_go <= {stage_go[STAGES-2:0], cycle_go};
    end
  end

  always_ff @(posedge core_clk) begin
    stage_end <= {stage_end[STAGES-2:0], cycle_end};
    stage_last <= {stage_last[STAGES-2:0], cycle_last};
    lod_read <= cycle_lod;
    lod_l1 <= lod_read;
  end

  // Pipes
  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_pipe
    logic prim_ok;

    assign prim_ok = {1'b0, cycle_slot[pipe][SLOT_PRIM_LSB +: 6]} < record_count[read_half];

    vtf_lane_pipe u_pipe (
      .clock(core_clk),
      .reset_n(reset_n),
      .test_enable(scan_en),
      .record_write(record_valid),
      .record_half(record_buffer),
      .record_address(record_address),
      .record_data(record_data),
      .slot_valid(cycle_go && cycle_slot[pipe][16]),
      .slot_half(read_half),
      .slot_prim_ok(prim_ok),
      .slot(cycle_slot[pipe][15:0]),
      .lod_bias(lod_l1[7:0]),
      .lod_min(lod_l1[15:8]),
      .lod_max(lod_l1[23:16]),
      .key_valid(pipe_key_valid[pipe]),
      .key_rejected(pipe_key_rejected[pipe]),
      .key(pipe_key[pipe])
    );
  end

  // L11: the two keys of a beat
  assign beat_done = stage_go[STAGES-1] && stage_end[STAGES-1];
  assign beat_last = stage_last[STAGES-1];

  if (PIPES == 2) begin : g_pair
    assign first_valid = pipe_key_valid[0];
    assign first_rejected = pipe_key_rejected[0];
    assign first_key = pipe_key[0];
    assign second_valid = pipe_key_valid[1];
    assign second_rejected = pipe_key_rejected[1];
    assign second_key = pipe_key[1];
  end else begin : g_hold
    always_ff @(posedge core_clk) begin
      if (stage_go[STAGES-1] && !stage_end[STAGES-1]) begin
        first_valid <= pipe_key_valid[0];
        first_rejected <= pipe_key_rejected[0];
        first_key <= pipe_key[0];
      end
    end

    assign second_valid = pipe_key_valid[0];
    assign second_rejected = pipe_key_rejected[0];
    assign second_key = pipe_key[0];
  end

  vtf_lane_filter u_filter (
    .clock(core_clk),
    .reset_n(reset_n),
    .test_enable(scan_en),
    .done(beat_done),
    .last(beat_last),
    .first_valid(first_valid),
    .first_rejected(first_rejected),
    .first_key(first_key),
    .second_valid(second_valid),
    .second_rejected(second_rejected),
    .second_key(second_key),
    .entry_valid(entry_valid),
    .entry_mask(entry_mask),
    .entry_keys(entry_keys),
    .entry_last(entry_last),
    .entry_count(entry_count)
  );

  vtf_lane_output_fifo u_output_fifo (
    .clock(core_clk),
    .reset_n(reset_n),
    .test_enable(scan_en),
    .ready(ready_copy),
    .write(beat_done),
    .entry_valid(entry_valid),
    .entry_mask(entry_mask),
    .entry_keys(entry_keys),
    .entry_last(entry_last),
    .entry_count(entry_count),
    .occupancy(occupancy),
    .key_valid(key_valid),
    .key_mask(key_mask),
    .key_data(key_data),
    .key_last(key_last)
  );

  // Sample credit: one FIFO entry for every beat from the input register on, and room for the link's slack.
  // The count is taken from registers alone: a finished beat keeps its entry until the FIFO's count shows it.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      beats_in_flight <= '0;
      smp_ready <= 1'b0;
    end else begin
      beats_in_flight <= beats_in_flight + {4'b0, sample_valid} - {4'b0, beat_done};
      smp_ready <= ({1'b0, occupancy} + {2'b0, beats_in_flight} + {6'b0, sample_valid})
                <= 7'(FIFO_DEPTH - SAMPLE_SLACK);
    end
  end

endmodule
