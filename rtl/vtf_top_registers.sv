// Register file on the register clock
//
// Read-write registers live here. Counters, the tile count and the status live on the core clock and are read through the
// same mux. A write that the core clock must act on (a counter clear, a preset, a ring change) flips a toggle instead of
// sending a pulse, since the core clock sees every register clock value for two cycles.
module vtf_top_registers (
  input  logic        clk,
  input  logic        reset,

  // Slave
  input  logic        write_enable,
  input  logic [3:0]  write_index,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  input  logic [3:0]  read_index,
  output logic [31:0] read_data,

  // Core clock values
  input  logic [3:0]  status,
  input  logic [19:0] ring_write_pointer,
  input  logic [31:0] tile_count,
  input  logic [31:0] lists_written,
  input  logic [31:0] lists_discarded,
  input  logic [31:0] keys_dropped,
  input  logic [31:0] samples_rejected,
  input  logic [31:0] axi_errors,

  // Settings and commands
  output logic        ring_enable,
  output logic [7:0]  lod_bias,
  output logic [7:0]  lod_min,
  output logic [7:0]  lod_max,
  output logic [27:0] ring_base_page,
  output logic [12:0] ring_size,
  output logic [19:0] ring_read_pointer,
  output logic        ring_toggle,
  output logic [31:0] preset_value,
  output logic        preset_toggle,
  output logic [4:0]  clear_toggle
);

  localparam logic [3:0] ID = 4'h0;
  localparam logic [3:0] CTRL = 4'h1;
  localparam logic [3:0] STATUS = 4'h2;
  localparam logic [3:0] LOD = 4'h3;
  localparam logic [3:0] RING_BASE_LO = 4'h4;
  localparam logic [3:0] RING_BASE_HI = 4'h5;
  localparam logic [3:0] RING_SIZE = 4'h6;
  localparam logic [3:0] RING_RDPTR = 4'h7;
  localparam logic [3:0] RING_WRPTR = 4'h8;
  localparam logic [3:0] TILE_COUNT = 4'h9;
  localparam logic [3:0] TILE_PRESET = 4'hA;
  localparam logic [3:0] LISTS_WRITTEN = 4'hB;
  localparam logic [3:0] LISTS_DISCARDED = 4'hC;
  localparam logic [3:0] KEYS_DROPPED = 4'hD;
  localparam logic [3:0] SAMPLES_REJECTED = 4'hE;
  localparam logic [3:0] AXI_ERRORS = 4'hF;

  localparam logic [31:0] ID_VALUE = 32'h5654_4601;
  localparam logic [7:0] LOD_MAX_RESET = 8'hF0;

  logic [31:0] base_low;

  // Write strobes select bytes of the read-write registers
  always_ff @(posedge clk) begin
    if (reset) begin
      ring_enable <= 1'b0;
      lod_bias <= 8'd0;
      lod_min <= 8'd0;
      lod_max <= LOD_MAX_RESET;
      ring_base_page <= 28'd0;
      ring_size <= 13'd0;
      ring_read_pointer <= 20'd0;
      preset_value <= 32'd0;
      ring_toggle <= 1'b0;
      preset_toggle <= 1'b0;
      clear_toggle <= 5'd0;
    end else if (write_enable) begin
      case (write_index)
        CTRL: begin
          if (write_strobe[0]) ring_enable <= write_data[0];
        end
        LOD: begin
          if (write_strobe[0]) lod_bias <= write_data[7:0];
          if (write_strobe[1]) lod_min <= write_data[15:8];
          if (write_strobe[2]) lod_max <= write_data[23:16];
        end
        RING_BASE_LO: begin
          if (write_strobe[1]) ring_base_page[3:0] <= write_data[15:12];
          if (write_strobe[2]) ring_base_page[11:4] <= write_data[23:16];
          if (write_strobe[3]) ring_base_page[19:12] <= write_data[31:24];
          ring_toggle <= !ring_toggle;
        end
        RING_BASE_HI: begin
          if (write_strobe[0]) ring_base_page[27:20] <= write_data[7:0];
          ring_toggle <= !ring_toggle;
        end
        RING_SIZE: begin
          if (write_strobe[0]) ring_size[7:0] <= write_data[7:0];
          if (write_strobe[1]) ring_size[12:8] <= write_data[12:8];
          ring_toggle <= !ring_toggle;
        end
        RING_RDPTR: begin
          if (write_strobe[0]) ring_read_pointer[7:0] <= write_data[7:0];
          if (write_strobe[1]) ring_read_pointer[15:8] <= write_data[15:8];
          if (write_strobe[2]) ring_read_pointer[19:16] <= write_data[19:16];
        end
        TILE_PRESET: begin
          if (write_strobe[0]) preset_value[7:0] <= write_data[7:0];
          if (write_strobe[1]) preset_value[15:8] <= write_data[15:8];
          if (write_strobe[2]) preset_value[23:16] <= write_data[23:16];
          if (write_strobe[3]) preset_value[31:24] <= write_data[31:24];
          preset_toggle <= !preset_toggle;
        end
        LISTS_WRITTEN: begin
          clear_toggle[0] <= !clear_toggle[0];
        end
        LISTS_DISCARDED: begin
          clear_toggle[1] <= !clear_toggle[1];
        end
        KEYS_DROPPED: begin
          clear_toggle[2] <= !clear_toggle[2];
        end
        SAMPLES_REJECTED: begin
          clear_toggle[3] <= !clear_toggle[3];
        end
        AXI_ERRORS: begin
          clear_toggle[4] <= !clear_toggle[4];
        end
        default: begin
          // read-only registers ignore writes
        end
      endcase
    end
  end

  // Read mux
  assign base_low = {ring_base_page[19:0], 12'd0};
  always_comb begin
    case (read_index)
      ID: read_data = ID_VALUE;
      CTRL: read_data = {31'd0, ring_enable};
      STATUS: read_data = {28'd0, status};
      LOD: read_data = {8'd0, lod_max, lod_min, lod_bias};
      RING_BASE_LO: read_data = base_low;
      RING_BASE_HI: read_data = {24'd0, ring_base_page[27:20]};
      RING_SIZE: read_data = {19'd0, ring_size};
      RING_RDPTR: read_data = {12'd0, ring_read_pointer};
      RING_WRPTR: read_data = {12'd0, ring_write_pointer};
      TILE_COUNT: read_data = tile_count;
      TILE_PRESET: read_data = preset_value;
      LISTS_WRITTEN: read_data = lists_written;
      LISTS_DISCARDED: read_data = lists_discarded;
      KEYS_DROPPED: read_data = keys_dropped;
      SAMPLES_REJECTED: read_data = samples_rejected;
      AXI_ERRORS: read_data = axi_errors;
    endcase
  end

endmodule
