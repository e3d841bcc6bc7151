// Tile control of the dedupe: tile open and close, the list halves, the drain port, the bank
// clear and the tile-count preset.
// A tile opens when its first key or marker issues, which needs the filling half free, no clear
// and no preset waiting. It closes when the four markers are in and every lookup has reached the
// list, and its half then waits for drain_done while the other half fills. The banks are cleared
// after reset, at each epoch wrap and after a preset, which applies only with both halves free.
module vtf_dedupe_tile
  import vtf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Issue
  input  logic [LANES-1:0]              head_pop,
  input  logic [LANES-1:0]              marker_pop,
  input  logic [LANES-1:0][15:0]        marker_rejected,
  input  logic                          issue_busy,
  output logic                          tile_ready,
  output logic [LANES-1:0]              marker_taken,
  output logic                          tile_close,

  // Append queue
  input  logic                          append_empty,
  input  logic                          list_busy,
  input  logic [7:0]                    entry_count,
  input  logic [COUNT_BITS-1:0]         dropped,
  output logic                          fill_half,

  // Banks
  output logic [EPOCH_BITS-1:0]         epoch,
  output logic                          clear_active,
  output logic [7:0]                    clear_row,

  // Preset
  input  logic                          cfg_preset_valid,
  input  logic [TILE_COUNT_BITS-1:0]    cfg_preset_count,

  // Drain port
  output logic                          drain_valid,
  output logic                          drain_half,
  output logic [TILE_COUNT_BITS-1:0]    drain_tile,
  output logic [7:0]                    drain_count,
  output logic [COUNT_BITS-1:0]         drain_dropped,
  output logic [COUNT_BITS-1:0]         drain_rejected,
  input  logic                          drain_done,
  output logic                          drain_active,
  output logic                          active_half,

  // Status
  output logic [TILE_COUNT_BITS-1:0]    stat_tile_count,
  output logic                          stat_tile_open,
  output logic                          stat_busy,
  output logic                          stat_preset_pending
);

  logic                          tile_open;
  logic [1:0]                    half_closed;
  logic [TILE_COUNT_BITS-1:0]    tile_count;
  logic [TILE_COUNT_BITS-1:0]    tile_number;
  logic [COUNT_BITS-1:0]         rejected;
  logic                          preset_pending;
  logic [TILE_COUNT_BITS-1:0]    preset_count;

  // Port registers
  logic                          preset_valid_in;
  logic [TILE_COUNT_BITS-1:0]    preset_count_in;
  logic                          drain_done_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      preset_valid_in <= 1'b0;
      drain_done_in <= 1'b0;
    end else begin
      preset_valid_in <= cfg_preset_valid;
      drain_done_in <= drain_done;
    end
  end

  always_ff @(posedge clk) begin
    preset_count_in <= cfg_preset_count;
  end

  // Open and close
  logic                          can_open;
  logic                          tile_start;
  logic [TILE_COUNT_BITS-1:0]    next_count;
  logic                          preset_apply;
  logic [COUNT_BITS-1:0]         marker_sum;

  assign can_open = !clear_active && !preset_pending && !half_closed[fill_half];
  assign tile_ready = tile_open || can_open;
  assign tile_start = !tile_open && head_pop != '0;
  assign tile_close = tile_open && marker_taken == '1 && !issue_busy && append_empty && !list_busy;
  assign next_count = tile_count + 32'd1;
  assign preset_apply = preset_pending && !tile_open && half_closed == 2'b00 && !clear_active;

  always_comb begin
    marker_sum = rejected;
    for (int l = 0; l < LANES; l++) begin
      if (marker_pop[l]) begin
        marker_sum = marker_sum + marker_rejected[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_open <= 1'b0;
      fill_half <= 1'b0;
      marker_taken <= '0;
      rejected <= '0;
      tile_count <= '0;
    end else begin
      if (tile_start) begin
        tile_open <= 1'b1;
      end else if (tile_close) begin
        tile_open <= 1'b0;
      end
      if (tile_close) begin
        fill_half <= !fill_half;
        marker_taken <= '0;
        rejected <= '0;
        tile_count <= next_count;
      end else begin
        marker_taken <= marker_taken | marker_pop;
        rejected <= marker_sum;
        if (preset_apply) begin
          tile_count <= preset_count;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tile_start) begin
      tile_number <= tile_count;
    end
  end

  // Bank clear, 256 cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_row <= 8'd0;
    end else if (preset_apply || (tile_close && next_count[EPOCH_BITS-1:0] == '0)) begin
      clear_active <= 1'b1;
      clear_row <= 8'd0;
    end else if (clear_active) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'(CLEAR_CYCLES - 1)) begin
        clear_active <= 1'b0;
      end
    end
  end

  assign epoch = tile_count[EPOCH_BITS-1:0];

  // Preset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      preset_pending <= 1'b0;
    end else if (preset_valid_in) begin
      preset_pending <= 1'b1;
    end else if (preset_apply) begin
      preset_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (preset_valid_in) begin
      preset_count <= preset_count_in;
    end
  end

  // List halves and their headers
  logic [1:0][TILE_COUNT_BITS-1:0] header_tile;
  logic [1:0][7:0]                 header_count;
  logic [1:0][COUNT_BITS-1:0]      header_dropped;
  logic [1:0][COUNT_BITS-1:0]      header_rejected;
  logic                            next_drain;
  logic                            drain_free;

  assign drain_active = half_closed[next_drain];
  assign active_half = next_drain;
  assign drain_free = drain_done_in && half_closed[next_drain];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_closed <= 2'b00;
      next_drain <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (tile_close && fill_half == 1'(h)) begin
          half_closed[h] <= 1'b1;
        end else if (drain_free && next_drain == 1'(h)) begin
          half_closed[h] <= 1'b0;
        end
      end
      if (drain_free) begin
        next_drain <= !next_drain;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (tile_close && fill_half == 1'(h)) begin
        header_tile[h] <= tile_number;
        header_count[h] <= entry_count;
        header_dropped[h] <= dropped;
        header_rejected[h] <= rejected;
      end
    end
  end

  // Drain port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_half <= 1'b0;
    end else begin
      drain_valid <= half_closed[next_drain] && !drain_free;
      drain_half <= drain_free ? !next_drain : next_drain;
    end
  end

  always_ff @(posedge clk) begin
    drain_tile <= header_tile[next_drain];
    drain_count <= header_count[next_drain];
    drain_dropped <= header_dropped[next_drain];
    drain_rejected <= header_rejected[next_drain];
  end

  // Status port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_tile_count <= '0;
      stat_tile_open <= 1'b0;
      stat_busy <= 1'b1;
      stat_preset_pending <= 1'b0;
    end else begin
      stat_tile_count <= tile_count;
      stat_tile_open <= tile_open;
      stat_busy <= clear_active;
      stat_preset_pending <= preset_pending;
    end
  end

endmodule
