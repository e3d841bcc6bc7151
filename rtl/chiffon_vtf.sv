// Chiffon-VTF virtual-texture feedback unit
//
// Samples and records enter on the south edge and are queued at their port registers. The dispatcher hands slots 2i and
// 2i+1 of each beat to lane i, and the setup broadcast writes each record into every lane's store. The lanes send page
// keys straight to the dedupe, whose closed lists the write master copies to the ring over AXI4. The registers run on
// the register clock at the west edge.
module chiffon_vtf (
  input  logic           core_clk,
  input  logic           reg_clk,
  input  logic           core_rst_n,
  input  logic           reg_rst_n,

  // Sample link
  input  logic           smp_valid,
  output logic           smp_ready,
  input  logic [255:0]   smp_data,
  input  logic           smp_last,

  // Setup record link
  input  logic           rec_valid,
  output logic           rec_ready,
  input  logic [255:0]   rec_data,
  input  logic           rec_last,

  // AXI4 write master
  output logic           m_axi_awvalid,
  input  logic           m_axi_awready,
  output logic [39:0]    m_axi_awaddr,
  output logic [7:0]     m_axi_awlen,
  output logic [2:0]     m_axi_awsize,
  output logic [1:0]     m_axi_awburst,
  output logic           m_axi_wvalid,
  input  logic           m_axi_wready,
  output logic [127:0]   m_axi_wdata,
  output logic [15:0]    m_axi_wstrb,
  output logic           m_axi_wlast,
  input  logic           m_axi_bvalid,
  output logic           m_axi_bready,
  input  logic [1:0]     m_axi_bresp,

  // AXI4-Lite register slave
  input  logic           s_axil_awvalid,
  output logic           s_axil_awready,
  input  logic [11:0]    s_axil_awaddr,
  input  logic           s_axil_wvalid,
  output logic           s_axil_wready,
  input  logic [31:0]    s_axil_wdata,
  input  logic [3:0]     s_axil_wstrb,
  output logic           s_axil_bvalid,
  input  logic           s_axil_bready,
  output logic [1:0]     s_axil_bresp,
  input  logic           s_axil_arvalid,
  output logic           s_axil_arready,
  input  logic [11:0]    s_axil_araddr,
  output logic           s_axil_rvalid,
  input  logic           s_axil_rready,
  output logic [31:0]    s_axil_rdata,
  output logic [1:0]     s_axil_rresp,

  // Scan
  input  logic           scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // The top's own chain inputs are connected by scan stitching
  input  logic [vtf_pkg::SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [vtf_pkg::SCAN_CHAINS-1:0] scan_out
);

  localparam int LANE_SCAN_LSB = vtf_pkg::TOP_OWN_SCAN_CHAINS;
  localparam int DEDUPE_SCAN_LSB = vtf_pkg::TOP_OWN_SCAN_CHAINS + vtf_pkg::LANES * vtf_pkg::LANE_SCAN_CHAINS;
  localparam int RECORD_PORT_BITS = 1 + 1 + 6 + 1 + vtf_pkg::REC_BITS;
  localparam int SAMPLE_PORT_BITS = 1 + 1 + 2 * vtf_pkg::SLOT_BITS;
  localparam int RING_BITS = 1 + 28 + 13 + 20 + 1 + 1;
  localparam int EVENT_BITS = 1 + 1 + 1 + 16 + 16 + 1 + 1;

  // Resets
  logic       core_reset_west;
  logic       reset_samples;
  logic       reset_records;
  logic       reset_master;
  logic       reset_control;
  logic [3:0] lane_rst_n;
  logic       dedupe_rst_n;
  logic       reg_reset;

  vtf_top_reset u_reset (
    .core_clk(core_clk),
    .reg_clk(reg_clk),
    .core_rst_n(core_rst_n),
    .reg_rst_n(reg_rst_n),
    .core_reset_west(core_reset_west),
    .reset_samples(reset_samples),
    .reset_records(reset_records),
    .reset_master(reset_master),
    .reset_control(reset_control),
    .lane_rst_n(lane_rst_n),
    .dedupe_rst_n(dedupe_rst_n),
    .reg_reset(reg_reset)
  );

  // Sample link
  logic         core_busy;
  logic         lanes_ready;
  logic         sample_head_valid;
  logic [256:0] sample_head;
  logic         sample_take;
  logic         samples_allowed;
  logic         sample_tile_done;
  logic [3:0]   lane_smp_ready;
  logic [3:0]   dispatch_valid;
  logic [3:0]   dispatch_last;
  logic [255:0] dispatch_data;

  vtf_top_link_input #(
    .WIDTH(257)
  ) u_sample_input (
    .clk(core_clk),
    .reset(reset_samples),
    .scan_en(scan_en),
    .open(!core_busy && lanes_ready),
    .port_valid(smp_valid),
    .port_ready(smp_ready),
    .port_data({smp_last, smp_data}),
    .head_valid(sample_head_valid),
    .head_data(sample_head),
    .head_take(sample_take)
  );

  vtf_top_dispatch u_dispatch (
    .clk(core_clk),
    .reset(reset_samples),
    .head_valid(sample_head_valid),
    .head_data(sample_head),
    .head_take(sample_take),
    .samples_allowed(samples_allowed),
    .sample_tile_done(sample_tile_done),
    .lanes_ready(lanes_ready),
    .lane_ready(lane_smp_ready),
    .lane_valid(dispatch_valid),
    .lane_last(dispatch_last),
    .lane_data(dispatch_data)
  );

  // Setup record link
  logic         record_head_valid;
  logic [256:0] record_head;
  logic         record_take;
  logic         records_allowed;
  logic         record_tile_done;
  logic         broadcast_valid;
  logic         broadcast_buffer;
  logic [5:0]   broadcast_addr;
  logic         broadcast_last;
  logic [255:0] broadcast_data;

  vtf_top_link_input #(
    .WIDTH(257)
  ) u_record_input (
    .clk(core_clk),
    .reset(reset_records),
    .scan_en(scan_en),
    .open(!core_busy),
    .port_valid(rec_valid),
    .port_ready(rec_ready),
    .port_data({rec_last, rec_data}),
    .head_valid(record_head_valid),
    .head_data(record_head),
    .head_take(record_take)
  );

  vtf_top_setup_broadcast u_broadcast (
    .clk(core_clk),
    .reset(reset_records),
    .head_valid(record_head_valid),
    .head_data(record_head),
    .head_take(record_take),
    .records_allowed(records_allowed),
    .record_tile_done(record_tile_done),
    .rec_valid(broadcast_valid),
    .rec_buffer(broadcast_buffer),
    .rec_addr(broadcast_addr),
    .rec_last(broadcast_last),
    .rec_data(broadcast_data)
  );

  vtf_top_tile_order u_tile_order (
    .clk(core_clk),
    .reset(reset_records),
    .record_tile_done(record_tile_done),
    .sample_tile_done(sample_tile_done),
    .samples_allowed(samples_allowed),
    .records_allowed(records_allowed)
  );

  // Registers
  logic        reg_write_enable;
  logic [3:0]  reg_write_index;
  logic [31:0] reg_write_data;
  logic [3:0]  reg_write_strobe;
  logic [3:0]  reg_read_index;
  logic [31:0] reg_read_data;
  logic        ring_enable;
  logic [7:0]  lod_bias;
  logic [7:0]  lod_min;
  logic [7:0]  lod_max;
  logic [27:0] ring_base_page;
  logic [12:0] ring_size;
  logic [19:0] ring_read_pointer;
  logic        ring_toggle;
  logic [31:0] preset_value;
  logic        preset_toggle;
  logic [4:0]  clear_toggle;
  logic [3:0]  status;
  logic [19:0] ring_write_pointer;
  logic [19:0] ring_write_pointer_read;
  logic [31:0] tile_count;
  logic [31:0] lists_written;
  logic [31:0] lists_discarded;
  logic [31:0] keys_dropped;
  logic [31:0] samples_rejected;
  logic [31:0] axi_errors;

  vtf_top_axil_slave u_axil_slave (
    .clk(reg_clk),
    .reset(reg_reset),
    .core_busy(core_busy),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .write_enable(reg_write_enable),
    .write_index(reg_write_index),
    .write_data(reg_write_data),
    .write_strobe(reg_write_strobe),
    .read_index(reg_read_index),
    .read_data(reg_read_data)
  );

  vtf_top_registers u_registers (
    .clk(reg_clk),
    .reset(reg_reset),
    .write_enable(reg_write_enable),
    .write_index(reg_write_index),
    .write_data(reg_write_data),
    .write_strobe(reg_write_strobe),
    .read_index(reg_read_index),
    .read_data(reg_read_data),
    .status(status),
    .ring_write_pointer(ring_write_pointer_read),
    .tile_count(tile_count),
    .lists_written(lists_written),
    .lists_discarded(lists_discarded),
    .keys_dropped(keys_dropped),
    .samples_rejected(samples_rejected),
    .axi_errors(axi_errors),
    .ring_enable(ring_enable),
    .lod_bias(lod_bias),
    .lod_min(lod_min),
    .lod_max(lod_max),
    .ring_base_page(ring_base_page),
    .ring_size(ring_size),
    .ring_read_pointer(ring_read_pointer),
    .ring_toggle(ring_toggle),
    .preset_value(preset_value),
    .preset_toggle(preset_toggle),
    .clear_toggle(clear_toggle)
  );

  // Core clock side of the registers
  logic                  cfg_preset_valid;
  logic [31:0]           cfg_preset_count;
  logic [31:0]           stat_tile_count;
  logic                  stat_tile_open;
  logic                  stat_busy;
  logic                  stat_preset_pending;
  logic [EVENT_BITS-1:0] master_events;
  logic [EVENT_BITS-1:0] control_events;

  vtf_top_core_control u_core_control (
    .clk(core_clk),
    .reset(reset_control),
    .core_reset_west(core_reset_west),
    .register_reset(reg_reset),
    .clear_toggle(clear_toggle),
    .preset_toggle(preset_toggle),
    .preset_value(preset_value),
    .list_written(control_events[36]),
    .list_discarded(control_events[35]),
    .list_header(control_events[34]),
    .header_dropped(control_events[33:18]),
    .header_rejected(control_events[17:2]),
    .response_error(control_events[1]),
    .list_active(control_events[0]),
    .stat_tile_count(stat_tile_count),
    .stat_tile_open(stat_tile_open),
    .stat_busy(stat_busy),
    .stat_preset_pending(stat_preset_pending),
    .cfg_preset_valid(cfg_preset_valid),
    .cfg_preset_count(cfg_preset_count),
    .core_busy(core_busy),
    .status(status),
    .tile_count(tile_count),
    .lists_written(lists_written),
    .lists_discarded(lists_discarded),
    .keys_dropped(keys_dropped),
    .samples_rejected(samples_rejected),
    .axi_errors(axi_errors)
  );

  // Long wires between the west edge and the write master near the AXI4 pins
  logic [RING_BITS-1:0] master_ring;

  vtf_top_pipe_stage #(
    .WIDTH(RING_BITS)
  ) u_ring_stage (
    .clk(core_clk),
    .data_in({ring_enable, ring_base_page, ring_size, ring_read_pointer, ring_toggle, reg_reset}),
    .data_out(master_ring)
  );

  vtf_top_pipe_stage #(
    .WIDTH(EVENT_BITS)
  ) u_event_stage (
    .clk(core_clk),
    .data_in(master_events),
    .data_out(control_events)
  );

  vtf_top_pipe_stage #(
    .WIDTH(20)
  ) u_write_pointer_stage (
    .clk(core_clk),
    .data_in(ring_write_pointer),
    .data_out(ring_write_pointer_read)
  );

  // Write master
  logic        drain_valid;
  logic        drain_half;
  logic [31:0] drain_tile;
  logic [7:0]  drain_count;
  logic [15:0] drain_dropped;
  logic [15:0] drain_rejected;
  logic        drain_read;
  logic [6:0]  drain_addr;
  logic [63:0] drain_data;
  logic        drain_done;

  vtf_top_write_master u_write_master (
    .clk(core_clk),
    .reset(reset_master),
    .scan_en(scan_en),
    .ring_enable(master_ring[63]),
    .ring_base_page(master_ring[62:35]),
    .ring_size(master_ring[34:22]),
    .ring_read_pointer(master_ring[21:2]),
    .ring_toggle(master_ring[1]),
    .register_reset(master_ring[0]),
    .ring_write_pointer(ring_write_pointer),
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
    .list_written(master_events[36]),
    .list_discarded(master_events[35]),
    .list_header(master_events[34]),
    .header_dropped(master_events[33:18]),
    .header_rejected(master_events[17:2]),
    .response_error(master_events[1]),
    .list_active(master_events[0]),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_bresp(m_axi_bresp)
  );

  // Lane configuration, taken by the lanes at each tile start
  logic [23:0] lane_lod;

  vtf_top_pipe_stage #(
    .WIDTH(24)
  ) u_lod_stage (
    .clk(core_clk),
    .data_in({lod_max, lod_min, lod_bias}),
    .data_out(lane_lod)
  );

  // North lanes get one more register in the channel between the lane rows
  logic [RECORD_PORT_BITS-1:0] record_south;
  logic [RECORD_PORT_BITS-1:0] record_north [2];
  logic [SAMPLE_PORT_BITS-1:0] sample_lane [vtf_pkg::LANES];
  logic [23:0]                 lod_lane [vtf_pkg::LANES];

  assign record_south = {broadcast_valid, broadcast_buffer, broadcast_addr, broadcast_last, broadcast_data};

  for (genvar i = 0; i < vtf_pkg::LANES; i++) begin : g_lane_feed
    if (i < 2) begin : g_south
      assign sample_lane[i] = {dispatch_valid[i], dispatch_last[i], dispatch_data[64*i +: 64]};
      assign lod_lane[i] = lane_lod;
    end else begin : g_north
      vtf_top_pipe_stage #(
        .WIDTH(RECORD_PORT_BITS)
      ) u_record_stage (
        .clk(core_clk),
        .data_in(record_south),
        .data_out(record_north[i-2])
      );

      vtf_top_pipe_stage #(
        .WIDTH(SAMPLE_PORT_BITS)
      ) u_sample_stage (
        .clk(core_clk),
        .data_in({dispatch_valid[i], dispatch_last[i], dispatch_data[64*i +: 64]}),
        .data_out(sample_lane[i])
      );

      vtf_top_pipe_stage #(
        .WIDTH(24)
      ) u_lod_stage (
        .clk(core_clk),
        .data_in(lane_lod),
        .data_out(lod_lane[i])
      );
    end
  end

  // Lanes
  logic [RECORD_PORT_BITS-1:0] record_lane [vtf_pkg::LANES];
  logic [3:0]                  key_valid;
  logic [3:0]                  key_ready;
  logic [7:0]                  key_mask;
  logic [351:0]                key_data;
  logic [3:0]                  key_last;

  assign record_lane[0] = record_south;
  assign record_lane[1] = record_south;
  assign record_lane[2] = record_north[0];
  assign record_lane[3] = record_north[1];

  vtf_lane u_lane0 (
    .core_clk(core_clk),
    .core_rst_n(lane_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[LANE_SCAN_LSB + 0 * vtf_pkg::LANE_SCAN_CHAINS +: vtf_pkg::LANE_SCAN_CHAINS]),
    .scan_out(scan_out[LANE_SCAN_LSB + 0 * vtf_pkg::LANE_SCAN_CHAINS +: vtf_pkg::LANE_SCAN_CHAINS]),
    .cfg_lod_bias(lod_lane[0][7:0]),
    .cfg_lod_min(lod_lane[0][15:8]),
    .cfg_lod_max(lod_lane[0][23:16]),
    .rec_valid(record_lane[0][264]),
    .rec_buffer(record_lane[0][263]),
    .rec_addr(record_lane[0][262:257]),
    .rec_last(record_lane[0][256]),
    .rec_data(record_lane[0][255:0]),
    .smp_valid(sample_lane[0][65]),
    .smp_last(sample_lane[0][64]),
    .smp_data(sample_lane[0][63:0]),
    .smp_ready(lane_smp_ready[0]),
    .key_valid(key_valid[0]),
    .key_ready(key_ready[0]),
    .key_mask(key_mask[1:0]),
    .key_data(key_data[87:0]),
    .key_last(key_last[0])
  );

  vtf_lane u_lane1 (
    .core_clk(core_clk),
    .core_rst_n(lane_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[LANE_SCAN_LSB + 1 * vtf_pkg::LANE_SCAN_CHAINS +: vtf_pkg::LANE_SCAN_CHAINS]),
    .scan_out(scan_out[LANE_SCAN_LSB + 1 * vtf_pkg::LANE_SCAN_CHAINS +: vtf_pkg::LANE_SCAN_CHAINS]),
    .cfg_lod_bias(lod_lane[1][7:0]),
    .cfg_lod_min(lod_lane[1][15:8]),
    .cfg_lod_max(lod_lane[1][23:16]),
    .rec_valid(record_lane[1][264]),
    .rec_buffer(record_lane[1][263]),
    .rec_addr(record_lane[1][262:257]),
    .rec_last(record_lane[1][256]),
    .rec_data(record_lane[1][255:0]),
    .smp_valid(sample_lane[1][65]),
    .smp_last(sample_lane[1][64]),
    .smp_data(sample_lane[1][63:0]),
    .smp_ready(lane_smp_ready[1]),
    .key_valid(key_valid[1]),
    .key_ready(key_ready[1]),
    .key_mask(key_mask[3:2]),
    .key_data(key_data[175:88]),
    .key_last(key_last[1])
  );

  vtf_lane u_lane2 (
    .core_clk(core_clk),
    .core_rst_n(lane_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[LANE_SCAN_LSB + 2 * vtf_pkg::LANE_SCAN_CHAINS +: vtf_pkg::LANE_SCAN_CHAINS]),
    .scan_out(scan_out[LANE_SCAN_LSB + 2 * vtf_pkg::LANE_SCAN_CHAINS +: vtf_pkg::LANE_SCAN_CHAINS]),
    .cfg_lod_bias(lod_lane[2][7:0]),
    .cfg_lod_min(lod_lane[2][15:8]),
    .cfg_lod_max(lod_lane[2][23:16]),
    .rec_valid(record_lane[2][264]),
    .rec_buffer(record_lane[2][263]),
    .rec_addr(record_lane[2][262:257]),
    .rec_last(record_lane[2][256]),
    .rec_data(record_lane[2][255:0]),
    .smp_valid(sample_lane[2][65]),
    .smp_last(sample_lane[2][64]),
    .smp_data(sample_lane[2][63:0]),
    .smp_ready(lane_smp_ready[2]),
    .key_valid(key_valid[2]),
    .key_ready(key_ready[2]),
    .key_mask(key_mask[5:4]),
    .key_data(key_data[263:176]),
    .key_last(key_last[2])
  );

  vtf_lane u_lane3 (
    .core_clk(core_clk),
    .core_rst_n(lane_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[LANE_SCAN_LSB + 3 * vtf_pkg::LANE_SCAN_CHAINS +: vtf_pkg::LANE_SCAN_CHAINS]),
    .scan_out(scan_out[LANE_SCAN_LSB + 3 * vtf_pkg::LANE_SCAN_CHAINS +: vtf_pkg::LANE_SCAN_CHAINS]),
    .cfg_lod_bias(lod_lane[3][7:0]),
    .cfg_lod_min(lod_lane[3][15:8]),
    .cfg_lod_max(lod_lane[3][23:16]),
    .rec_valid(record_lane[3][264]),
    .rec_buffer(record_lane[3][263]),
    .rec_addr(record_lane[3][262:257]),
    .rec_last(record_lane[3][256]),
    .rec_data(record_lane[3][255:0]),
    .smp_valid(sample_lane[3][65]),
    .smp_last(sample_lane[3][64]),
    .smp_data(sample_lane[3][63:0]),
    .smp_ready(lane_smp_ready[3]),
    .key_valid(key_valid[3]),
    .key_ready(key_ready[3]),
    .key_mask(key_mask[7:6]),
    .key_data(key_data[351:264]),
    .key_last(key_last[3])
  );

  // Dedupe
  vtf_dedupe u_dedupe (
    .core_clk(core_clk),
    .core_rst_n(dedupe_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[DEDUPE_SCAN_LSB +: vtf_pkg::DEDUPE_SCAN_CHAINS]),
    .scan_out(scan_out[DEDUPE_SCAN_LSB +: vtf_pkg::DEDUPE_SCAN_CHAINS]),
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

  // The top's own chains are stitched after placement, and their outputs stay low until then
  assign scan_out[vtf_pkg::TOP_OWN_SCAN_CHAINS-1:0] = '0;

endmodule
