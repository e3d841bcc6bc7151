// Core clock side of the registers: counters, status and the tile-count preset
//
// Register writes reach this side as toggles, which the core clock sees in two cycles and takes once. Counters live here
// because their events are single core cycles, and the register clock reads them through its read mux. A preset waits
// here until the dedupe has no open tile and no list, so that a register reset can still take it back.
module vtf_top_core_control (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_reset_west,

  // Register clock side
  input  logic        register_reset,
  input  logic [4:0]  clear_toggle,
  input  logic        preset_toggle,
  input  logic [31:0] preset_value,

  // Write master events
  input  logic        list_written,
  input  logic        list_discarded,
  input  logic        list_header,
  input  logic [15:0] header_dropped,
  input  logic [15:0] header_rejected,
  input  logic        response_error,
  input  logic        list_active,

  // Dedupe status and preset ports
  input  logic [31:0] stat_tile_count,
  input  logic        stat_tile_open,
  input  logic        stat_busy,
  input  logic        stat_preset_pending,
  output logic        cfg_preset_valid,
  output logic [31:0] cfg_preset_count,

  // Register read values
  output logic        core_busy,
  output logic [3:0]  status,
  output logic [31:0] tile_count,
  output logic [31:0] lists_written,
  output logic [31:0] lists_discarded,
  output logic [31:0] keys_dropped,
  output logic [31:0] samples_rejected,
  output logic [31:0] axi_errors
);

  // The dedupe raises its busy flag a few cycles after its own reset register, so we wait this long before trusting it
  localparam int SETTLE_CYCLES = 16;
  // Round trip from the preset pulse to the dedupe's pending flag at our port register
  localparam int PRESET_ROUND_TRIP = 8;

  logic        tile_open;
  logic        dedupe_busy;
  logic        dedupe_preset_pending;
  logic [4:0]  settle;
  logic        busy;
  logic [4:0]  clear_seen;
  logic [4:0]  clear;
  logic        preset_seen;
  logic        preset_waiting;
  logic        forward;
  logic [3:0]  preset_hold;
  logic        preset_pending;
  logic        draining;

  // Dedupe status registers
  always_ff @(posedge clk) begin
    tile_count <= stat_tile_count;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_open <= 1'b0;
      dedupe_busy <= 1'b1;
      dedupe_preset_pending <= 1'b0;
    end else begin
      tile_open <= stat_tile_open;
      dedupe_busy <= stat_busy;
      dedupe_preset_pending <= stat_preset_pending;
    end
  end

  // Busy from the first reset register until the dedupe has cleared its banks
  always_ff @(posedge clk) begin
    if (reset) begin
      settle <= 5'(SETTLE_CYCLES);
      busy <= 1'b1;
    end else begin
      if (settle != 5'd0) begin
        settle <= settle - 5'd1;
      end
      busy <= settle != 5'd0 || dedupe_busy;
    end
  end

  assign core_busy = busy || core_reset_west;

  // Counter clears
  always_ff @(posedge clk) begin
    clear_seen <= clear_toggle;
  end

  assign clear = (clear_toggle ^ clear_seen) | {5{reset || register_reset}};

  vtf_top_counter u_lists_written (
    .clk(clk),
    .clear(clear[0]),
    .add(list_written),
    .amount(16'd1),
    .value(lists_written)
  );

  vtf_top_counter u_lists_discarded (
    .clk(clk),
    .clear(clear[1]),
    .add(list_discarded),
    .amount(16'd1),
    .value(lists_discarded)
  );

  vtf_top_counter u_keys_dropped (
    .clk(clk),
    .clear(clear[2]),
    .add(list_header),
    .amount(header_dropped),
    .value(keys_dropped)
  );

  vtf_top_counter u_samples_rejected (
    .clk(clk),
    .clear(clear[3]),
    .add(list_header),
    .amount(header_rejected),
    .value(samples_rejected)
  );

  vtf_top_counter u_axi_errors (
    .clk(clk),
    .clear(clear[4]),
    .add(response_error),
    .amount(16'd1),
    .value(axi_errors)
  );

  // Preset, held until the dedupe is idle. A core reset keeps it, a register reset drops it.
  always_ff @(posedge clk) begin
    preset_seen <= preset_toggle;
  end

  assign forward = preset_waiting && !busy && !tile_open && !list_active;

  always_ff @(posedge clk) begin
    if (register_reset) begin
      preset_waiting <= 1'b0;
    end else if (preset_toggle != preset_seen) begin
      preset_waiting <= 1'b1;
    end else if (forward) begin
      preset_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (forward) begin
      cfg_preset_count <= preset_value;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_preset_valid <= 1'b0;
      preset_hold <= 4'd0;
    end else begin
      cfg_preset_valid <= forward;
      if (forward) begin
        preset_hold <= 4'(PRESET_ROUND_TRIP);
      end else if (preset_hold != 4'd0) begin
        preset_hold <= preset_hold - 4'd1;
      end
    end
  end

  // Status
  assign preset_pending = preset_waiting || preset_hold != 4'd0 || dedupe_preset_pending;
  assign draining = list_active;
  assign status = {preset_pending, draining, tile_open, core_busy};

endmodule
