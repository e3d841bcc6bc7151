// Unit testbench of the top's own logic
//
// The bench wires the slave, the registers, the core-clock control and the write master as the top does, and puts a list
// model in place of the dedupe, which serves each list as packed rows, and a memory in place of the fabric. Each
// scenario offers lists, predicts from the ring registers whether each is written or discarded, and checks the ring
// contents, the write pointer and the counters.
// Beside it, random sample and record traffic runs through the link queues, the dispatcher and the setup broadcast into
// four lane models, which check every slot, every record and the tile order of the shared store halves.
`timescale 1ns / 1ps

module vtf_top_unit_tb;

  localparam int CORE_HALF = 5;
  localparam int DRAIN_LATENCY = 3;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] LOD = 12'h00C;
  localparam logic [11:0] RING_BASE_LO = 12'h010;
  localparam logic [11:0] RING_BASE_HI = 12'h014;
  localparam logic [11:0] RING_SIZE = 12'h018;
  localparam logic [11:0] RING_RDPTR = 12'h01C;
  localparam logic [11:0] RING_WRPTR = 12'h020;
  localparam logic [11:0] TILE_COUNT = 12'h024;
  localparam logic [11:0] TILE_PRESET = 12'h028;
  localparam logic [11:0] LISTS_WRITTEN = 12'h02C;
  localparam logic [11:0] LISTS_DISCARDED = 12'h030;
  localparam logic [11:0] KEYS_DROPPED = 12'h034;
  localparam logic [11:0] SAMPLES_REJECTED = 12'h038;
  localparam logic [11:0] AXI_ERRORS = 12'h03C;

  // Clocks: the register clock rises with every second core clock edge
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  initial begin
    #(CORE_HALF);
    forever begin
      core_clk = 1'b1;
      #(CORE_HALF);
      core_clk = 1'b0;
      #(CORE_HALF);
    end
  end

  initial begin
    #(CORE_HALF);
    forever begin
      reg_clk = 1'b1;
      #(2 * CORE_HALF);
      reg_clk = 1'b0;
      #(2 * CORE_HALF);
    end
  end

  // Design under test, wired as in the top
  logic        core_reset_west;
  logic        reset_master;
  logic        reset_control;
  logic        reg_reset;
  logic        core_busy;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        write_enable;
  logic [3:0]  write_index;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [3:0]  read_index;
  logic [31:0] read_data;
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
  logic        cfg_preset_valid;
  logic [31:0] cfg_preset_count;
  logic [36:0] master_events;
  logic [36:0] control_events;
  logic [63:0] master_ring;
  logic        drain_valid = 1'b0;
  logic        drain_half = 1'b0;
  logic [31:0] drain_tile = '0;
  logic [7:0]  drain_count = '0;
  logic [15:0] drain_dropped = '0;
  logic [15:0] drain_rejected = '0;
  logic        drain_read;
  logic [6:0]  drain_addr;
  logic [63:0] drain_data = '0;
  logic        drain_done;
  logic [31:0] stat_tile_count = '0;
  logic        stat_busy = 1'b1;
  logic        stat_tile_open = 1'b0;
  logic        m_axi_awvalid;
  logic        m_axi_awready = 1'b0;
  logic [39:0] m_axi_awaddr;
  logic [7:0]  m_axi_awlen;
  logic [2:0]  m_axi_awsize;
  logic [1:0]  m_axi_awburst;
  logic        m_axi_wvalid;
  logic        m_axi_wready = 1'b0;
  logic [127:0] m_axi_wdata;
  logic [15:0] m_axi_wstrb;
  logic        m_axi_wlast;
  logic        m_axi_bvalid = 1'b0;
  logic        m_axi_bready;
  logic [1:0]  m_axi_bresp = 2'd0;
  logic [3:0]  unused_lane_rst_n;
  logic        unused_dedupe_rst_n;
  logic        reset_samples;
  logic        reset_records;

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
    .lane_rst_n(unused_lane_rst_n),
    .dedupe_rst_n(unused_dedupe_rst_n),
    .reg_reset(reg_reset)
  );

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
    .write_enable(write_enable),
    .write_index(write_index),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .read_index(read_index),
    .read_data(read_data)
  );

  vtf_top_registers u_registers (
    .clk(reg_clk),
    .reset(reg_reset),
    .write_enable(write_enable),
    .write_index(write_index),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .read_index(read_index),
    .read_data(read_data),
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
    .stat_preset_pending(1'b0),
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

  vtf_top_pipe_stage #(
    .WIDTH(64)
  ) u_ring_stage (
    .clk(core_clk),
    .data_in({ring_enable, ring_base_page, ring_size, ring_read_pointer, ring_toggle, reg_reset}),
    .data_out(master_ring)
  );

  vtf_top_pipe_stage #(
    .WIDTH(37)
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

  vtf_top_write_master u_write_master (
    .clk(core_clk),
    .reset(reset_master),
    .scan_en(1'b0),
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

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%0t: %s", $time, message);
  endtask

  // Dedupe list model: lists are offered in order, alternating halves
  typedef struct {
    logic [31:0] tile;
    int          count;
    logic [15:0] dropped;
    logic [15:0] rejected;
    logic [43:0] keys [128];
  } list_t;

  list_t offered [$];
  list_t current;
  logic  offering = 1'b0;
  logic  next_half = 1'b0;
  logic  done_seen = 1'b0;
  logic [63:0] drain_stage [DRAIN_LATENCY-1];
  int    busy_cycles = 0;

  // Packed rows of a list: key j in bits 44j to 44j+43 of the stream, row r holding bits 64r to 64r+63, and the bits
  // above the last key zero. With pad_ones set they are ones instead, which no beat may carry.
  logic [63:0] current_rows [88];
  logic  pad_ones = 1'b0;
  int    rows_read = 0;
  int    offer_cycle = 0;
  int    offer_to_done_most = 0;

  function automatic int list_rows(input int count);
    return (44 * count + 63) / 64;
  endfunction

  task automatic pack_rows(input list_t list);
    logic [88*64-1:0] stream;
    stream = '0;
    for (int key = 0; key < list.count; key++) begin
      stream[44 * key +: 44] = list.keys[key];
    end
    for (int bit_index = 44 * list.count; pad_ones && bit_index < 64 * list_rows(list.count); bit_index++) begin
      stream[bit_index] = 1'b1;
    end
    for (int row = 0; row < 88; row++) begin
      current_rows[row] = stream[64 * row +: 64];
    end
  endtask

  always @(posedge core_clk) begin
    drain_stage[0] <= drain_read ? current_rows[drain_addr] : 64'hX;
    drain_stage[1] <= drain_stage[0];
    drain_data <= drain_stage[1];
    if (drain_read) begin
      if (!offering || done_seen) begin
        fail("row read outside a list");
      end
      if (int'(drain_addr) >= list_rows(current.count)) begin
        fail($sformatf("row %0d read beyond the %0d rows of %0d keys", drain_addr, list_rows(current.count),
                       current.count));
      end
      if (int'(drain_addr) != rows_read) begin
        fail($sformatf("row %0d read where row %0d was next", drain_addr, rows_read));
      end
      rows_read <= rows_read + 1;
    end
    if (drain_done) begin
      if (!offering || done_seen) begin
        fail("drain_done without a list");
      end
      // a list discarded at its start is freed without a read, in the cycle of its discard event
      if (rows_read != list_rows(current.count) && !(rows_read == 0 && u_write_master.list_discarded)) begin
        fail($sformatf("drain_done after %0d of the %0d rows of %0d keys", rows_read, list_rows(current.count),
                       current.count));
      end
      if (rows_read != 0 && cycle - offer_cycle > offer_to_done_most) begin
        offer_to_done_most <= cycle - offer_cycle;
      end
      done_seen <= 1'b1;
    end
  end

  // The half is released a few cycles after its done pulse, as the real dedupe's registers would
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      offering <= 1'b0;
      drain_valid <= 1'b0;
      done_seen <= 1'b0;
      next_half <= 1'b0;
      offered.delete();
    end else if (offering && done_seen) begin
      repeat (2) @(posedge core_clk);
      offering <= 1'b0;
      drain_valid <= 1'b0;
      done_seen <= 1'b0;
    end else if (!offering && offered.size() != 0) begin
      current = offered.pop_front();
      pack_rows(current);
      rows_read <= 0;
      offer_cycle <= cycle + 1;
      offering <= 1'b1;
      drain_valid <= 1'b1;
      drain_half <= next_half;
      next_half <= !next_half;
      drain_tile <= current.tile;
      drain_count <= 8'(current.count);
      drain_dropped <= current.dropped;
      drain_rejected <= current.rejected;
    end
  end

  // Bank clear after a core reset
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy_cycles <= 40;
      stat_busy <= 1'b1;
    end else if (busy_cycles != 0) begin
      busy_cycles <= busy_cycles - 1;
    end else begin
      stat_busy <= 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (cfg_preset_valid) begin
      stat_tile_count <= cfg_preset_count;
    end
  end

  // Fabric model: random ready, responses in order after a delay, writes kept per beat address
  logic [127:0] memory [logic [35:0]];
  int           ready_percent = 60;
  logic         hold_data = 1'b0;
  logic         data_after_address = 1'b0;
  int           address_beats = 0;
  int           data_beats = 0;
  int           most_open = 0;
  int           end_hold_row = -1;
  int           end_hold_cycles = 0;
  logic         error_next = 1'b0;
  int           error_responses = 0;
  int           response_wait = 0;
  int           beats_written = 0;
  int           bursts_open = 0;
  logic [39:0]  address_queue [$];
  int           length_queue [$];
  logic [127:0] data_queue [$];
  logic         last_queue [$];
  int           response_delay [$];
  logic [1:0]   response_code [$];

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      m_axi_awready <= 1'b0;
      m_axi_wready <= 1'b0;
      m_axi_bvalid <= 1'b0;
      bursts_open = 0;
      address_beats = 0;
      data_beats = 0;
      address_queue.delete();
      length_queue.delete();
      data_queue.delete();
      last_queue.delete();
      response_delay.delete();
      response_code.delete();
    end else begin
      if (m_axi_awvalid && m_axi_awready) begin
        if (m_axi_awsize != 3'd4 || m_axi_awburst != 2'd1) begin
          fail("burst is not INCR of 16-byte beats");
        end
        if (m_axi_awaddr[3:0] != 4'd0) begin
          fail("burst address not aligned");
        end
        if (int'(m_axi_awaddr[11:4]) + int'(m_axi_awlen) + 1 > 256) begin
          fail($sformatf("burst at %h of %0d beats crosses 4 KB", m_axi_awaddr, m_axi_awlen + 1));
        end
        if (m_axi_awlen > 8'd15) begin
          fail("burst longer than 16 beats");
        end
        bursts_open++;
        address_beats += int'(m_axi_awlen) + 1;
        if (bursts_open > vtf_pkg::AXI_MAX_OUTSTANDING) begin
          fail($sformatf("%0d bursts outstanding, more than %0d", bursts_open, vtf_pkg::AXI_MAX_OUTSTANDING));
        end
        if (bursts_open > most_open) begin
          most_open = bursts_open;
        end
        address_queue.push_back(m_axi_awaddr);
        length_queue.push_back(int'(m_axi_awlen) + 1);
      end
      if (m_axi_wvalid && m_axi_wready) begin
        if (m_axi_wstrb != 16'hFFFF) begin
          fail("partial write strobe");
        end
        if (data_after_address && data_beats >= address_beats) begin
          fail("beat taken before its burst's address");
        end
        data_queue.push_back(m_axi_wdata);
        last_queue.push_back(m_axi_wlast);
        beats_written++;
        data_beats++;
      end

      // A burst is complete once its address and all its beats are in
      if (address_queue.size() != 0 && data_queue.size() >= length_queue[0]) begin
        logic [39:0] address;
        int          length;
        address = address_queue.pop_front();
        length = length_queue.pop_front();
        for (int beat = 0; beat < length; beat++) begin
          logic last;
          last = last_queue.pop_front();
          memory[36'((address >> 4) + 40'(beat))] = data_queue.pop_front();
          if (last != (beat == length - 1)) begin
            fail($sformatf("wlast wrong in beat %0d of a %0d-beat burst", beat, length));
          end
        end
        response_delay.push_back(response_wait != 0 ? response_wait : $urandom_range(1, 12));
        if (error_responses != 0) begin
          response_code.push_back(error_responses % 2 ? 2'd2 : 2'd3);
          error_responses--;
        end else begin
          response_code.push_back(error_next ? 2'd2 : 2'd0);
        end
      end

      if (m_axi_bvalid && m_axi_bready) begin
        m_axi_bvalid <= 1'b0;
        bursts_open--;
      end else if (!m_axi_bvalid && response_delay.size() != 0) begin
        if (response_delay[0] == 0) begin
          void'(response_delay.pop_front());
          m_axi_bresp <= response_code.pop_front();
          m_axi_bvalid <= 1'b1;
        end else begin
          response_delay[0]--;
        end
      end

      // wready held low for a while from a chosen row read at the end of a list
      if (end_hold_cycles != 0) begin
        end_hold_cycles--;
      end
      if (drain_read && int'(drain_addr) == end_hold_row) begin
        end_hold_cycles = 20;
      end

      m_axi_awready <= $urandom_range(0, 99) < ready_percent;
      m_axi_wready <= !hold_data && end_hold_cycles == 0 && $urandom_range(0, 99) < ready_percent &&
                      (!data_after_address || address_beats > data_beats);
    end
  end

  // Publish order. While order_check is set, every move of the write pointer must go to the end of the oldest list
  // still waiting, once all of that list's responses are in, and within a few cycles of the last one. Responses and
  // addresses are numbered in one sequence, since every burst gets one response in order.
  typedef struct {
    int end_offset;
    int start_at;
    int complete_at;
  } waiting_t;

  waiting_t    publish_queue [$];
  logic        order_check = 1'b0;
  int          addresses_seen = 0;
  int          responses_seen = 0;
  int          responses_expected = 0;
  int          complete_cycle = -1;
  int          most_in_flight = 0;
  logic [19:0] pointer_seen = '0;

  always @(posedge core_clk) begin
    int in_flight;
    if (m_axi_awvalid && m_axi_awready) begin
      addresses_seen++;
    end
    if (m_axi_bvalid && m_axi_bready) begin
      responses_seen++;
    end
    if (order_check) begin
      if (ring_write_pointer !== pointer_seen) begin
        if (publish_queue.size() == 0) begin
          fail($sformatf("write pointer moved to %0d with no list waiting", ring_write_pointer));
        end else begin
          if (responses_seen < publish_queue[0].complete_at) begin
            fail($sformatf("write pointer moved to %0d after %0d responses, before the list's last (%0d)",
                           ring_write_pointer, responses_seen, publish_queue[0].complete_at));
          end
          if (int'(ring_write_pointer) != publish_queue[0].end_offset) begin
            fail($sformatf("write pointer moved to %0d, the oldest waiting list ends at %0d", ring_write_pointer,
                           publish_queue[0].end_offset));
          end
          void'(publish_queue.pop_front());
          complete_cycle = -1;
        end
      end
      if (publish_queue.size() != 0 && responses_seen >= publish_queue[0].complete_at) begin
        if (complete_cycle < 0) begin
          complete_cycle = cycle;
        end else if (cycle - complete_cycle > 6) begin
          fail($sformatf("list ending at %0d not published 6 cycles after its last response",
                         publish_queue[0].end_offset));
          complete_cycle = cycle;
        end
      end

      // a list is in flight from its first address until it is published
      in_flight = 0;
      foreach (publish_queue[index]) begin
        if (addresses_seen > publish_queue[index].start_at) begin
          in_flight++;
        end
      end
      if (in_flight > most_in_flight) begin
        most_in_flight = in_flight;
      end
    end
    pointer_seen <= ring_write_pointer;
  end

  // Sample and record links, wired as in the top, with lane models that check the tile order
  localparam int TILES = 24;

  logic         smp_valid = 1'b0;
  logic         smp_ready;
  logic [255:0] smp_data = '0;
  logic         smp_last = 1'b0;
  logic         rec_valid = 1'b0;
  logic         rec_ready;
  logic [255:0] rec_data = '0;
  logic         rec_last = 1'b0;
  logic         sample_head_valid;
  logic [256:0] sample_head;
  logic         sample_take;
  logic         record_head_valid;
  logic [256:0] record_head;
  logic         record_take;
  logic         samples_allowed;
  logic         records_allowed;
  logic         sample_tile_done;
  logic         record_tile_done;
  logic         lanes_ready;
  logic [3:0]   lane_ready;
  logic [3:0]   dispatch_valid;
  logic [3:0]   dispatch_last;
  logic [255:0] dispatch_data;
  logic [264:0] record_south;
  logic [264:0] record_north;
  logic [131:0] sample_north;
  logic [264:0] record_lane [4];
  logic [65:0]  sample_lane [4];

  vtf_top_link_input #(
    .WIDTH(257)
  ) u_sample_input (
    .clk(core_clk),
    .reset(reset_samples),
    .scan_en(1'b0),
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
    .lane_ready(lane_ready),
    .lane_valid(dispatch_valid),
    .lane_last(dispatch_last),
    .lane_data(dispatch_data)
  );

  vtf_top_link_input #(
    .WIDTH(257)
  ) u_record_input (
    .clk(core_clk),
    .reset(reset_records),
    .scan_en(1'b0),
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
    .rec_valid(record_south[264]),
    .rec_buffer(record_south[263]),
    .rec_addr(record_south[262:257]),
    .rec_last(record_south[256]),
    .rec_data(record_south[255:0])
  );

  vtf_top_tile_order u_tile_order (
    .clk(core_clk),
    .reset(reset_records),
    .record_tile_done(record_tile_done),
    .sample_tile_done(sample_tile_done),
    .samples_allowed(samples_allowed),
    .records_allowed(records_allowed)
  );

  vtf_top_pipe_stage #(
    .WIDTH(265)
  ) u_record_stage (
    .clk(core_clk),
    .data_in(record_south),
    .data_out(record_north)
  );

  vtf_top_pipe_stage #(
    .WIDTH(132)
  ) u_sample_stage (
    .clk(core_clk),
    .data_in({dispatch_valid[3:2], dispatch_last[3:2], dispatch_data[255:128]}),
    .data_out(sample_north)
  );

  assign record_lane[0] = record_south;
  assign record_lane[1] = record_south;
  assign record_lane[2] = record_north;
  assign record_lane[3] = record_north;
  assign sample_lane[0] = {dispatch_valid[0], dispatch_last[0], dispatch_data[63:0]};
  assign sample_lane[1] = {dispatch_valid[1], dispatch_last[1], dispatch_data[127:64]};
  assign sample_lane[2] = {sample_north[131], sample_north[129], sample_north[63:0]};
  assign sample_lane[3] = {sample_north[130], sample_north[128], sample_north[127:64]};

  // Tile plan: beats and records of each tile, some with more than 64 records
  int tile_beats [TILES];
  int tile_records [TILES];
  int cycle = 0;
  bit links_done = 1'b0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    for (int tile = 0; tile < TILES; tile++) begin
      tile_beats[tile] = $urandom_range(1, 20);
      tile_records[tile] = tile % 7 == 3 ? $urandom_range(65, 70) : $urandom_range(1, 64);
    end
  end

  // Sources with random gaps
  int sample_tile = 0;
  int sample_beat = 0;
  int record_tile = 0;
  int record_index = 0;

  function automatic logic [255:0] sample_beat_data(input int tile, input int beat);
    logic [255:0] value;
    for (int slot = 0; slot < 8; slot++) begin
      value[32 * slot +: 32] = {8'(tile), 8'(beat), 8'(slot), 8'hA5};
    end
    return value;
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      smp_valid <= 1'b0;
      rec_valid <= 1'b0;
    end else begin
      if (smp_valid && smp_ready) begin
        if (sample_beat + 1 == tile_beats[sample_tile]) begin
          sample_tile = sample_tile + 1;
          sample_beat = 0;
        end else begin
          sample_beat = sample_beat + 1;
        end
      end
      if (rec_valid && rec_ready) begin
        if (record_index + 1 == tile_records[record_tile]) begin
          record_tile = record_tile + 1;
          record_index = 0;
        end else begin
          record_index = record_index + 1;
        end
      end
      smp_valid <= sample_tile < TILES && $urandom_range(0, 9) < 8;
      smp_data <= sample_beat_data(sample_tile, sample_beat);
      smp_last <= sample_tile < TILES && sample_beat + 1 == tile_beats[sample_tile];
      rec_valid <= record_tile < TILES && $urandom_range(0, 9) < 8;
      rec_data <= {192'(record_tile * 1000 + record_index), 32'(record_tile), 32'(record_index)};
      rec_last <= record_tile < TILES && record_index + 1 == tile_records[record_tile];
    end
  end

  // Lane models: each stores record tags per half and checks every beat against them
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_model
    int  store_tile [2][64];
    int  store_count [2];
    int  seen_tile = 0;
    int  seen_beat = 0;
    int  record_done_cycle [TILES];
    int  sample_done_cycle [TILES];
    int  beats_while_low = 0;
    int  last_beat_cycle = -2;
    logic ready_model = 1'b1;

    always @(posedge core_clk) begin
      if (!core_rst_n) begin
        seen_tile = 0;
        seen_beat = 0;
        store_count[0] = 0;
        store_count[1] = 0;
        for (int tile = 0; tile < TILES; tile++) begin
          record_done_cycle[tile] = -1;
          sample_done_cycle[tile] = -1;
        end
      end else begin
        if (record_lane[lane][264]) begin
          int tile;
          int index;
          tile = int'(record_lane[lane][63:32]);
          index = int'(record_lane[lane][31:0]);
          if (int'(record_lane[lane][263]) != tile % 2 || int'(record_lane[lane][262:257]) != index || index > 63) begin
            fail($sformatf("lane %0d: record %0d of tile %0d in half %0d at %0d", lane, index, tile,
                           record_lane[lane][263], record_lane[lane][262:257]));
          end
          if (record_lane[lane][256] != (index == tile_records[tile] - 1 || index == 63)) begin
            fail($sformatf("lane %0d: record %0d of tile %0d has the wrong last flag", lane, index, tile));
          end
          if (tile >= 2 && (sample_done_cycle[tile - 2] < 0 || cycle < sample_done_cycle[tile - 2] + 4)) begin
            fail($sformatf("lane %0d: record of tile %0d before tile %0d's samples were read", lane, tile, tile - 2));
          end
          store_tile[tile % 2][index] = tile;
          if (record_lane[lane][256]) begin
            store_count[tile % 2] = index + 1;
            record_done_cycle[tile] = cycle;
          end
        end

        if (sample_lane[lane][65]) begin
          if (vtf_pkg::PIPES_PER_LANE == 1 && cycle == last_beat_cycle + 1) begin
            fail($sformatf("lane %0d: beats in two cycles in a row with one pipe a lane", lane));
          end
          last_beat_cycle = cycle;
          if (sample_lane[lane][63:0] !== {sample_beat_data(seen_tile, seen_beat)[64 * lane + 32 +: 32],
                                           sample_beat_data(seen_tile, seen_beat)[64 * lane +: 32]}) begin
            fail($sformatf("lane %0d: beat %0d of tile %0d has the wrong slots", lane, seen_beat, seen_tile));
          end
          if (record_done_cycle[seen_tile] < 0 || cycle < record_done_cycle[seen_tile] + 4) begin
            fail($sformatf("lane %0d: sample of tile %0d before its last record", lane, seen_tile));
          end
          if (store_count[seen_tile % 2] != (tile_records[seen_tile] > 64 ? 64 : tile_records[seen_tile])) begin
            fail($sformatf("lane %0d: tile %0d reads %0d records", lane, seen_tile, store_count[seen_tile % 2]));
          end
          for (int index = 0; index < store_count[seen_tile % 2]; index++) begin
            if (store_tile[seen_tile % 2][index] != seen_tile) begin
              fail($sformatf("lane %0d: tile %0d reads record %0d of tile %0d", lane, seen_tile, index,
                             store_tile[seen_tile % 2][index]));
            end
          end
          if (sample_lane[lane][64] != (seen_beat + 1 == tile_beats[seen_tile])) begin
            fail($sformatf("lane %0d: last flag wrong on beat %0d of tile %0d", lane, seen_beat, seen_tile));
          end
          if (sample_lane[lane][64]) begin
            sample_done_cycle[seen_tile] = cycle;
            seen_tile++;
            seen_beat = 0;
          end else begin
            seen_beat++;
          end
        end

        // Ready falls at random. The top answers within three cycles, so no more than three beats may follow.
        if (!ready_model && sample_lane[lane][65]) begin
          beats_while_low++;
          if (beats_while_low > 3) begin
            fail($sformatf("lane %0d: %0d beats after its ready fell", lane, beats_while_low));
          end
        end
        if (ready_model && $urandom_range(0, 29) == 0) begin
          ready_model <= 1'b0;
          beats_while_low = 0;
        end else if (!ready_model && $urandom_range(0, 7) == 0) begin
          ready_model <= 1'b1;
        end
      end
    end

    assign lane_ready[lane] = ready_model;
  end

  initial begin
    wait (g_lane_model[0].seen_tile == TILES && g_lane_model[1].seen_tile == TILES &&
          g_lane_model[2].seen_tile == TILES && g_lane_model[3].seen_tile == TILES);
    links_done = 1'b1;
  end

  // Register access: drive and sample at the falling edge, so that a handshake is judged on stable values
  task automatic register_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                                output logic [1:0] response);
    logic address_taken;
    logic data_taken;
    @(negedge reg_clk);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_bready = 1'b1;
    while (s_axil_awvalid || s_axil_wvalid) begin
      address_taken = s_axil_awready;
      data_taken = s_axil_wready;
      @(negedge reg_clk);
      if (address_taken) begin
        s_axil_awvalid = 1'b0;
      end
      if (data_taken) begin
        s_axil_wvalid = 1'b0;
      end
    end
    while (!s_axil_bvalid) begin
      @(negedge reg_clk);
    end
    response = s_axil_bresp;
    @(negedge reg_clk);
    s_axil_bready = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    register_write(address, data, 4'hF, response);
    if (response != 2'd0) begin
      fail($sformatf("write to %h answered %0d", address, response));
    end
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    logic address_taken;
    @(negedge reg_clk);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    s_axil_rready = 1'b1;
    do begin
      address_taken = s_axil_arready;
      @(negedge reg_clk);
    end while (!address_taken);
    s_axil_arvalid = 1'b0;
    while (!s_axil_rvalid) begin
      @(negedge reg_clk);
    end
    data = s_axil_rdata;
    response = s_axil_rresp;
    @(negedge reg_clk);
    s_axil_rready = 1'b0;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic [1:0]  response;
    register_read(address, data, response);
    if (response != 2'd0 || data !== expected) begin
      fail($sformatf("%s: register %h reads %h (response %0d), expected %h", what, address, data, response, expected));
    end
  endtask

  // Ring model
  logic [39:0] ring_base;
  int          ring_pages;
  int          ring_read;
  int          ring_write;
  logic        ring_on;
  int          written_expected;
  int          discarded_expected;
  int          dropped_expected;
  int          rejected_expected;
  int          tile_next = 100;

  function automatic list_t make_list(input int count);
    list_t list;
    list.tile = 32'(tile_next);
    list.count = count;
    list.dropped = 16'($urandom_range(0, 3));
    list.rejected = 16'($urandom_range(0, 50));
    for (int k = 0; k < 128; k++) begin
      list.keys[k] = {12'(tile_next), 32'($urandom)};
    end
    tile_next++;
    return list;
  endfunction

  function automatic int list_beats(input int count);
    return 1 + (count + 1) / 2;
  endfunction

  function automatic int burst_count(input int start, input int beats);
    int count;
    count = 0;
    for (int beat = 0; beat < beats; beat++) begin
      if (beat == 0 || (start + beat) % 16 == 0) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic logic [127:0] expected_beat(input list_t list, input int beat);
    logic [127:0] value;
    if (beat == 0) begin
      value = {32'd0, 16'd0, list.rejected, list.dropped, 16'(list.count), list.tile};
    end else begin
      value = '0;
      value[43:0] = list.keys[2 * beat - 2];
      if (2 * beat - 1 < list.count) begin
        value[107:64] = list.keys[2 * beat - 1];
      end
    end
    return value;
  endfunction

  // Predicts the outcome of a list from the ring model, offers it and waits until the master is idle again
  task automatic run_list(input int count, input bit expect_written);
    list_t list;
    int    beats;
    int    ring_beats;
    int    used;
    bit    fits;
    list = make_list(count);
    beats = list_beats(count);
    ring_beats = ring_pages * 256;
    used = ring_beats == 0 ? 0 : (ring_write - ring_read + ring_beats) % ring_beats;
    fits = ring_on && ring_pages > 0 && ring_pages <= 4096 && beats <= ring_beats - 1 - used;
    if (fits != expect_written) begin
      fail($sformatf("scenario expects written=%0d but the ring model says %0d", expect_written, fits));
    end
    offered.push_back(list);
    wait_idle();
    check_fabric_empty($sformatf("list of %0d keys", count));
    dropped_expected += int'(list.dropped);
    rejected_expected += int'(list.rejected);
    if (fits) begin
      for (int beat = 0; beat < beats; beat++) begin
        logic [35:0] address;
        address = 36'((ring_base >> 4) + 40'((ring_write + beat) % ring_beats));
        if (!memory.exists(address) || memory[address] !== expected_beat(list, beat)) begin
          fail($sformatf("tile %0d beat %0d at ring offset %0d wrong", list.tile, beat, (ring_write + beat) % ring_beats));
        end
        memory.delete(address);
      end
      ring_write = (ring_write + beats) % ring_beats;
      written_expected++;
    end else begin
      discarded_expected++;
    end
    expect_register(RING_WRPTR, 32'(ring_write), "write pointer");
  endtask

  // Offers several lists at once, so that their responses overlap, and checks them as run_list does. A list's fit is
  // judged from the end of the lists before it, which are still waiting for their responses.
  task automatic run_lists(input int counts [$]);
    list_t list [$];
    int    start [$];
    int    write_offset;
    int    ring_beats;
    ring_beats = ring_pages * 256;
    write_offset = ring_write;
    responses_expected = responses_seen;
    foreach (counts[index]) begin
      int beats;
      int used;
      list.push_back(make_list(counts[index]));
      beats = list_beats(counts[index]);
      used = ring_beats == 0 ? 0 : (write_offset - ring_read + ring_beats) % ring_beats;
      if (ring_on && ring_pages > 0 && ring_pages <= 4096 && beats <= ring_beats - 1 - used) begin
        waiting_t waiting;
        start.push_back(write_offset);
        waiting.start_at = responses_expected;
        responses_expected += burst_count(write_offset, beats);
        write_offset = (write_offset + beats) % ring_beats;
        waiting.end_offset = write_offset;
        waiting.complete_at = responses_expected;
        publish_queue.push_back(waiting);
        written_expected++;
      end else begin
        start.push_back(-1);
        discarded_expected++;
      end
      dropped_expected += int'(list[index].dropped);
      rejected_expected += int'(list[index].rejected);
      offered.push_back(list[index]);
    end
    wait_idle();
    check_fabric_empty("lists in flight together");
    foreach (list[index]) begin
      for (int beat = 0; start[index] >= 0 && beat < list_beats(list[index].count); beat++) begin
        logic [35:0] address;
        address = 36'((ring_base >> 4) + 40'((start[index] + beat) % ring_beats));
        if (!memory.exists(address) || memory[address] !== expected_beat(list[index], beat)) begin
          fail($sformatf("tile %0d beat %0d at ring offset %0d wrong", list[index].tile, beat,
                         (start[index] + beat) % ring_beats));
        end
        memory.delete(address);
      end
    end
    if (publish_queue.size() != 0) begin
      fail($sformatf("%0d lists not published", publish_queue.size()));
      publish_queue.delete();
    end
    ring_write = write_offset;
    expect_register(RING_WRPTR, 32'(ring_write), "write pointer after lists in flight together");
  endtask

  // Offers two lists and waits until both wait for responses, with the second one's addresses out
  task automatic two_lists_waiting(input int first, input int second);
    offered.push_back(make_list(first));
    offered.push_back(make_list(second));
    while (u_write_master.flight_count != 3'd2 || u_write_master.state != u_write_master.IDLE) begin
      @(posedge core_clk);
    end
  endtask

  // Every beat and address of a finished list has been matched into bursts
  task automatic check_fabric_empty(input string what);
    if (address_queue.size() != 0 || data_queue.size() != 0) begin
      fail($sformatf("%s: %0d addresses and %0d beats left over", what, address_queue.size(), data_queue.size()));
      address_queue.delete();
      length_queue.delete();
      data_queue.delete();
      last_queue.delete();
    end
  endtask

  task automatic wait_idle();
    logic [31:0] data;
    logic [1:0]  response;
    int          start;
    start = cycle;
    do begin
      repeat (4) @(posedge core_clk);
      register_read(STATUS, data, response);
      if (cycle - start > 20000) begin
        fail($sformatf("the master is not idle 20000 cycles on: %0d lists waiting, offering %0d, %0d rows read, %0d bursts open",
                       offered.size(), offering, rows_read, bursts_open));
        return;
      end
    end while (offered.size() != 0 || offering || data[2]);
  endtask

  task automatic check_counters(input string what);
    expect_register(LISTS_WRITTEN, 32'(written_expected), {what, ": lists written"});
    expect_register(LISTS_DISCARDED, 32'(discarded_expected), {what, ": lists discarded"});
    expect_register(KEYS_DROPPED, 32'(dropped_expected), {what, ": keys dropped"});
    expect_register(SAMPLES_REJECTED, 32'(rejected_expected), {what, ": samples rejected"});
  endtask

  task automatic set_ring(input logic [39:0] base, input int pages, input int read_pointer);
    write_register(RING_BASE_LO, base[31:0]);
    write_register(RING_BASE_HI, {24'd0, base[39:32]});
    write_register(RING_SIZE, 32'(pages));
    write_register(RING_RDPTR, 32'(read_pointer));
    ring_base = base;
    ring_pages = pages;
    ring_read = read_pointer;
  endtask

  task automatic clear_model();
    written_expected = 0;
    discarded_expected = 0;
    dropped_expected = 0;
    rejected_expected = 0;
  endtask

  task automatic register_reset_pulse();
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    ring_on = 1'b0;
    ring_base = '0;
    ring_pages = 0;
    ring_read = 0;
    ring_write = 0;
    clear_model();
  endtask

  // An empty ring of four pages from the current pointer, with the fabric taking every transfer at once
  task automatic fresh_ring();
    write_register(CTRL, 32'd1);
    ring_on = 1'b1;
    set_ring(40'h00_9000_0000, 4, ring_write);
    for (int address = LISTS_WRITTEN; address <= AXI_ERRORS; address += 4) begin
      write_register(12'(address), 32'd0);
    end
    clear_model();
    ready_percent = 100;
    response_wait = 0;
  endtask

  // Lists of packed rows: sizes around the row and beat boundaries, wready held low at the end of odd lists, a fabric
  // that takes beats only after their burst's address, the outstanding limit under late responses, and the drain time
  // of full lists
  int packed_sizes [10] = '{1, 3, 7, 13, 16, 125, 127, 128, 0, 128};
  int odd_sizes [3] = '{7, 13, 125};
  int final_pair_waits = 0;

  // cycles in which a last row that completes two beats waits for room in the beat queue
  always @(posedge core_clk) begin
    if (u_write_master.state == u_write_master.WRITE && !u_write_master.header_pending &&
        u_write_master.next_row != u_write_master.list_rows && u_write_master.final_row &&
        u_write_master.row_beats == 2'd2 && !u_write_master.issue_read) begin
      final_pair_waits++;
    end
  end

  task automatic run_packed_cases(input string test);
    if (test == "all" || test == "sizes") begin
      $display("%0t: %s", $time, "Packed lists of 1 to 128 keys, 0 after 128 and 128 after 0");
      fresh_ring();
      ready_percent = 60;
      for (int round = 0; round < 2; round++) begin
        pad_ones = round == 1;
        foreach (packed_sizes[index]) begin
          run_list(packed_sizes[index], 1'b1);
          write_register(RING_RDPTR, 32'(ring_write));
          ring_read = ring_write;
        end
      end
      pad_ones = 1'b0;
      run_list(0, 1'b1);
      check_counters("packed sizes");
    end

    if (test == "all" || test == "end_hold") begin
      $display("%0t: %s", $time, "wready low for 20 cycles from one of the last row reads of an odd list");
      fresh_ring();
      final_pair_waits = 0;
      foreach (odd_sizes[index]) begin
        for (int early = 0; early < 6; early++) begin
          int beats_before;
          end_hold_row = list_rows(odd_sizes[index]) - 1 - early;
          beats_before = beats_written;
          run_list(odd_sizes[index], 1'b1);
          if (beats_written - beats_before != list_beats(odd_sizes[index])) begin
            fail($sformatf("%0d keys with wready held from row %0d: %0d beats, expected %0d", odd_sizes[index],
                           end_hold_row, beats_written - beats_before, list_beats(odd_sizes[index])));
          end
          write_register(RING_RDPTR, 32'(ring_write));
          ring_read = ring_write;
        end
      end
      end_hold_row = -1;
      $display("FIGURE top_final_pair_row_wait_cycles %0d", final_pair_waits);
      if (final_pair_waits == 0) begin
        fail("no last row of two beats ever waited for the beat queue");
      end
      check_counters("wready held at the end of odd lists");
    end

    // The beat queue fills at a different row read for each start of the hold, so over eleven rows (the period of a
    // row's place in the pair stream) every row's reservation meets a full queue once
    if (test == "all" || test == "row_hold") begin
      $display("%0t: %s", $time, "wready low for 20 cycles from each of the first 22 row reads of a full list");
      fresh_ring();
      for (int row = 0; row < 22; row++) begin
        int beats_before;
        end_hold_row = row;
        beats_before = beats_written;
        run_list(128, 1'b1);
        if (beats_written - beats_before != list_beats(128)) begin
          fail($sformatf("a full list with wready held from row %0d: %0d beats, expected %0d", row,
                         beats_written - beats_before, list_beats(128)));
        end
        write_register(RING_RDPTR, 32'(ring_write));
        ring_read = ring_write;
      end
      end_hold_row = -1;
      check_counters("wready held from each row of a full list");
    end

    if (test == "all" || test == "data_after_address") begin
      $display("%0t: %s", $time, "A fabric that takes a beat only after its burst's address");
      fresh_ring();
      data_after_address = 1'b1;
      ready_percent = 70;
      run_list(128, 1'b1);
      run_list(7, 1'b1);
      write_register(RING_RDPTR, 32'(ring_write));
      ring_read = ring_write;
      response_wait = 150;
      order_check = 1'b1;
      run_lists('{128, 1, 128, 13});
      order_check = 1'b0;
      response_wait = 0;
      data_after_address = 1'b0;
      check_counters("beats after their addresses");
    end

    if (test == "all" || test == "outstanding") begin
      $display("%0t: %s", $time, "Bursts outstanding under responses 200 cycles late");
      fresh_ring();
      response_wait = 200;
      most_open = 0;
      order_check = 1'b1;
      run_lists('{128, 128, 128});
      order_check = 1'b0;
      response_wait = 0;
      $display("FIGURE top_bursts_outstanding_most %0d", most_open);
      if (most_open != vtf_pkg::AXI_MAX_OUTSTANDING) begin
        fail($sformatf("at most %0d bursts outstanding under late responses, the limit is %0d", most_open,
                       vtf_pkg::AXI_MAX_OUTSTANDING));
      end
      check_counters("bursts outstanding");
    end

    // The dedupe offers a list two cycles after its close, and the half must be free 104 cycles after the close
    if (test == "all" || test == "drain_time") begin
      $display("%0t: %s", $time, "Drain time of full lists under a fabric that keeps up");
      fresh_ring();
      offer_to_done_most = 0;
      order_check = 1'b1;
      run_lists('{128, 128});
      write_register(RING_RDPTR, 32'(ring_write));
      ring_read = ring_write;
      run_lists('{128, 128});
      order_check = 1'b0;
      $display("FIGURE top_full_list_offer_to_done_cycles %0d", offer_to_done_most);
      if (offer_to_done_most + 2 > 104) begin
        fail($sformatf("a full list's drain_done comes %0d cycles after the offer, %0d after the close, limit 104",
                       offer_to_done_most, offer_to_done_most + 2));
      end
      check_counters("drain time");
    end
    ready_percent = 60;
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0]  response;
    int          since_reset;
    int          error_bursts;
    int          first_errors;
    logic        taken;
    string       test;

    // Both resets, and no transfer while the banks clear
    $display("%0t: %s", $time, "Both resets, and no transfer while the banks clear");
    repeat (20) @(posedge core_clk);
    reg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    clear_model();
    ring_on = 1'b0;
    ring_write = 0;
    since_reset = 0;
    while (!s_axil_arready) begin
      @(posedge core_clk);
      since_reset++;
    end
    if (since_reset < 40) begin
      fail($sformatf("slave ready %0d cycles after reset, before the bank clear ended", since_reset));
    end
    expect_register(STATUS, 32'd0, "status after the clear");
    if ($value$plusargs("test=%s", test)) begin
      run_packed_cases(test);
      if (errors == 0) begin
        $display("PASS vtf_top_unit_tb");
      end else begin
        $display("FAIL vtf_top_unit_tb: %0d errors", errors);
      end
      $finish;
    end

    // Identification, defaults, strobes and the address map
    $display("%0t: %s", $time, "Identification, defaults, strobes and the address map");
    expect_register(ID, 32'h5654_4601, "identifier");
    expect_register(LOD, 32'h00F0_0000, "LOD reset value");
    register_write(LOD, 32'h1234_5678, 4'b0101, response);
    expect_register(LOD, 32'h0034_0078, "LOD after a strobed write");
    register_write(12'h040, 32'hFFFF_FFFF, 4'hF, response);
    if (response != 2'd2) begin
      fail("write outside the map not answered with SLVERR");
    end
    register_read(12'h7FC, data, response);
    if (response != 2'd2) begin
      fail("read outside the map not answered with SLVERR");
    end
    register_write(ID, 32'd0, 4'hF, response);
    if (response != 2'd0) begin
      fail("write to a read-only register not answered with OKAY");
    end
    expect_register(ID, 32'h5654_4601, "identifier after a write");
    expect_register(RING_BASE_LO, 32'h0, "base after reset");
    write_register(RING_BASE_LO, 32'hFFFF_FFFF);
    expect_register(RING_BASE_LO, 32'hFFFF_F000, "base low bits");

    // A read accepted with a write sees the write, and data may come before its address
    $display("%0t: %s", $time, "A read accepted with a write sees the write, and data may come before its address");
    fork
      write_register(RING_RDPTR, 32'h0001_2345);
      begin
        register_read(RING_RDPTR, data, response);
        if (data != 32'h0001_2345) begin
          fail($sformatf("read beside a write returned %h", data));
        end
      end
    join
    @(negedge reg_clk);
    s_axil_wvalid = 1'b1;
    s_axil_wdata = 32'h0000_0ABC;
    s_axil_wstrb = 4'hF;
    s_axil_bready = 1'b1;
    do begin
      taken = s_axil_wready;
      @(negedge reg_clk);
    end while (!taken);
    s_axil_wvalid = 1'b0;
    repeat (3) @(negedge reg_clk);
    if (s_axil_bvalid) begin
      fail("write answered before its address");
    end
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = RING_RDPTR;
    do begin
      taken = s_axil_awready;
      @(negedge reg_clk);
    end while (!taken);
    s_axil_awvalid = 1'b0;
    while (!s_axil_bvalid) begin
      @(negedge reg_clk);
    end
    @(negedge reg_clk);
    s_axil_bready = 1'b0;
    expect_register(RING_RDPTR, 32'h0000_0ABC, "data before address");

    // Disabled unit and zero ring size discard lists
    $display("%0t: %s", $time, "Disabled unit and zero ring size discard lists");
    set_ring(40'h12_3456_7000, 0, 0);
    run_list(10, 1'b0);
    write_register(CTRL, 32'd1);
    ring_on = 1'b1;
    run_list(10, 1'b0);
    check_counters("discarded lists");

    // Written lists: bursts split at 16-beat boundaries, 4 KB pages crossed, the ring end wrapped
    $display("%0t: %s", $time, "Written lists: bursts split at 16-beat boundaries, 4 KB pages crossed, the ring end wrapped");
    set_ring(40'h12_3456_7000, 2, 0);
    run_list(0, 1'b1);
    run_list(1, 1'b1);
    run_list(37, 1'b1);
    for (int list = 0; list < 7; list++) begin
      run_list(128, 1'b1);
    end
    check_counters("written lists");

    // A full ring discards, then a moved read pointer makes room and the list wraps
    $display("%0t: %s", $time, "A full ring discards, then a moved read pointer makes room and the list wraps");
    run_list(128, 1'b0);
    run_list(9, 1'b1);
    run_list(54, 1'b0);
    run_list(52, 1'b1);
    run_list(0, 1'b0);
    write_register(RING_RDPTR, 32'(ring_write));
    ring_read = ring_write;
    run_list(128, 1'b1);
    run_list(128, 1'b1);
    check_counters("full ring");

    // Counter clear and error responses
    $display("%0t: %s", $time, "Counter clear and error responses");
    write_register(LISTS_WRITTEN, 32'd0);
    written_expected = 0;
    error_next = 1'b1;
    write_register(RING_RDPTR, 32'(ring_write));
    ring_read = ring_write;
    error_bursts = burst_count(ring_write, list_beats(20));
    run_list(20, 1'b1);
    error_next = 1'b0;
    check_counters("clear and errors");
    expect_register(AXI_ERRORS, 32'(error_bursts), "error responses");
    write_register(AXI_ERRORS, 32'd0);
    expect_register(AXI_ERRORS, 32'd0, "error count cleared");

    // A ring write during a list: the list is written but not published
    $display("%0t: %s", $time, "A ring write during a list: the list is written but not published");
    hold_data = 1'b1;
    offered.push_back(make_list(100));
    repeat (60) @(posedge core_clk);
    if (!offering || u_write_master.state != u_write_master.WRITE) begin
      fail("list not in flight when the ring was written");
    end
    write_register(RING_SIZE, 32'd2);
    hold_data = 1'b0;
    wait_idle();
    discarded_expected++;
    expect_register(RING_WRPTR, 32'(ring_write), "pointer after a ring write mid-list");
    expect_register(LISTS_DISCARDED, 32'(discarded_expected), "ring write mid-list");

    // A register reset during a list: the list is finished, counted as discarded, and the pointer is cleared
    $display("%0t: %s", $time, "A register reset during a list: the list is finished, counted as discarded, and the pointer is cleared");
    hold_data = 1'b1;
    offered.push_back(make_list(100));
    repeat (60) @(posedge core_clk);
    if (!offering || u_write_master.state != u_write_master.WRITE) begin
      fail("list not in flight when the register reset came");
    end
    register_reset_pulse();
    hold_data = 1'b0;
    wait_idle();
    expect_register(RING_WRPTR, 32'd0, "pointer after a register reset");
    expect_register(LISTS_WRITTEN, 32'd0, "written after a register reset mid-list");
    expect_register(LISTS_DISCARDED, 32'd1, "discarded after a register reset mid-list");
    expect_register(CTRL, 32'd0, "enable after a register reset");
    write_register(LISTS_DISCARDED, 32'd0);
    write_register(KEYS_DROPPED, 32'd0);
    write_register(SAMPLES_REJECTED, 32'd0);

    // Preset: pending while a tile is open, then passed to the dedupe with its last value
    $display("%0t: %s", $time, "Preset: pending while a tile is open, then passed to the dedupe with its last value");
    stat_tile_open = 1'b1;
    write_register(TILE_PRESET, 32'h0000_1234);
    expect_register(STATUS, 32'hA, "preset pending behind an open tile");
    write_register(TILE_PRESET, 32'h0007_FFFE);
    repeat (20) @(posedge core_clk);
    expect_register(TILE_COUNT, 32'h0, "tile count while the tile is open");
    stat_tile_open = 1'b0;
    repeat (20) @(posedge core_clk);
    expect_register(TILE_COUNT, 32'h0007_FFFE, "tile count after the preset");
    expect_register(TILE_PRESET, 32'h0007_FFFE, "preset read back");
    expect_register(STATUS, 32'h0, "preset done");

    // A register reset takes back a preset that is still waiting
    $display("%0t: %s", $time, "A register reset takes back a preset that is still waiting");
    stat_tile_open = 1'b1;
    write_register(TILE_PRESET, 32'h0000_0055);
    register_reset_pulse();
    stat_tile_open = 1'b0;
    repeat (20) @(posedge core_clk);
    expect_register(TILE_COUNT, 32'h0007_FFFE, "tile count after a preset was reset");
    expect_register(TILE_PRESET, 32'h0, "preset after a register reset");

    // After a register reset the ring works again from offset 0
    $display("%0t: %s", $time, "After a register reset the ring works again from offset 0");
    write_register(CTRL, 32'd1);
    ring_on = 1'b1;
    set_ring(40'h00_8000_0000, 1, 0);
    run_list(50, 1'b1);
    check_counters("after a register reset");
    if (beats_written == 0) begin
      fail("no beats written");
    end

    // Lists in flight together: the pointer follows the lists in order, each after its own last response
    $display("%0t: %s", $time, "Lists in flight together: the pointer follows the lists in order");
    write_register(RING_RDPTR, 32'(ring_write));
    ring_read = ring_write;
    response_wait = 150;
    order_check = 1'b1;
    most_in_flight = 0;
    run_lists('{40, 100, 7, 0, 128});
    if (most_in_flight < 2) begin
      fail($sformatf("at most %0d list in flight at once", most_in_flight));
    end
    check_counters("lists in flight together");

    // Error responses to one list while the next is in flight: both are published and every error counted
    $display("%0t: %s", $time, "Error responses to one list while the next is in flight");
    write_register(RING_RDPTR, 32'(ring_write));
    ring_read = ring_write;
    write_register(AXI_ERRORS, 32'd0);
    first_errors = burst_count(ring_write, list_beats(60));
    error_responses = first_errors;
    most_in_flight = 0;
    run_lists('{60, 30});
    if (most_in_flight < 2) begin
      fail($sformatf("at most %0d list in flight during the error responses", most_in_flight));
    end
    expect_register(AXI_ERRORS, 32'(first_errors), "error responses with a later list in flight");
    write_register(AXI_ERRORS, 32'd0);
    check_counters("error responses with a later list in flight");
    order_check = 1'b0;

    // A ring write with two lists waiting: neither is published, and the next list starts at the pointer
    $display("%0t: %s", $time, "A ring write with two lists waiting");
    write_register(RING_RDPTR, 32'(ring_write));
    ring_read = ring_write;
    response_wait = 300;
    two_lists_waiting(50, 20);
    write_register(RING_SIZE, 32'(ring_pages));
    wait_idle();
    discarded_expected += 2;
    dropped_expected = 0;
    rejected_expected = 0;
    write_register(KEYS_DROPPED, 32'd0);
    write_register(SAMPLES_REJECTED, 32'd0);
    expect_register(RING_WRPTR, 32'(ring_write), "pointer after a ring write with two lists waiting");
    response_wait = 0;
    run_list(30, 1'b1);
    check_counters("ring write with two lists waiting");

    // A register reset with two lists waiting: both discarded, and the ring starts again from offset 0
    $display("%0t: %s", $time, "A register reset with two lists waiting");
    write_register(RING_RDPTR, 32'(ring_write));
    ring_read = ring_write;
    response_wait = 300;
    two_lists_waiting(50, 20);
    register_reset_pulse();
    wait_idle();
    expect_register(RING_WRPTR, 32'd0, "pointer after a register reset with two lists waiting");
    expect_register(LISTS_DISCARDED, 32'd2, "discarded after a register reset with two lists waiting");
    write_register(LISTS_DISCARDED, 32'd0);
    write_register(KEYS_DROPPED, 32'd0);
    write_register(SAMPLES_REJECTED, 32'd0);
    response_wait = 0;
    write_register(CTRL, 32'd1);
    ring_on = 1'b1;
    set_ring(40'h00_8000_0000, 1, 0);
    run_list(30, 1'b1);
    check_counters("register reset with two lists waiting");

    // A list discarded at its start in the cycle that a spoiled list gets its last response: both are counted. The
    // second list is offered a little earlier each round, so that one round makes the two meet.
    $display("%0t: %s", $time, "A list discarded as a spoiled list completes");
    for (int address = LISTS_WRITTEN; address <= SAMPLES_REJECTED; address += 4) begin
      write_register(12'(address), 32'd0);
    end
    clear_model();
    ready_percent = 100;
    response_wait = 40;
    for (int offset = 0; offset < 12; offset++) begin
      list_t spoiled;
      list_t refused;
      write_register(RING_RDPTR, 32'(ring_write));
      ring_read = ring_write;
      spoiled = make_list(10);
      refused = make_list(10);
      offered.push_back(spoiled);
      while (u_write_master.flight_count != 3'd1 || u_write_master.state != u_write_master.IDLE) begin
        @(posedge core_clk);
      end
      write_register(RING_SIZE, 32'd0);
      while (response_delay.size() == 0 || response_delay[0] > offset) begin
        @(posedge core_clk);
      end
      offered.push_back(refused);
      wait_idle();
      discarded_expected += 2;
      dropped_expected += int'(spoiled.dropped) + int'(refused.dropped);
      rejected_expected += int'(spoiled.rejected) + int'(refused.rejected);
      expect_register(LISTS_DISCARDED, 32'(discarded_expected),
                      $sformatf("discarded with the second list offered %0d cycles ahead", offset));
      write_register(RING_SIZE, 32'(ring_pages));
    end
    ready_percent = 60;
    response_wait = 0;
    expect_register(RING_WRPTR, 32'(ring_write), "pointer after the spoiled lists");
    check_counters("spoiled lists");

    // A ring write that lands as a list starts behind a waiting one. The waiting list is spoiled. The new one is either
    // spoiled too or written at the pointer, never behind the spoiled list, and so is the list after it. Each round
    // offers the new list a cycle later.
    $display("%0t: %s", $time, "A ring write as a list starts behind a waiting one");
    ready_percent = 100;
    for (int delay = 0; delay < 24; delay++) begin
      list_t waiting;
      list_t starting;
      int    start_offset;
      write_register(RING_RDPTR, 32'(ring_write));
      ring_read = ring_write;
      for (int address = LISTS_WRITTEN; address <= LISTS_DISCARDED; address += 4) begin
        write_register(12'(address), 32'd0);
      end
      waiting = make_list(10);
      starting = make_list(20);
      response_wait = 200;
      offered.push_back(waiting);
      while (u_write_master.flight_count != 3'd1 || u_write_master.state != u_write_master.IDLE) begin
        @(posedge core_clk);
      end
      response_wait = 0;
      fork
        write_register(RING_SIZE, 32'(ring_pages));
        begin
          repeat (delay) @(posedge core_clk);
          offered.push_back(starting);
        end
      join
      wait_idle();
      register_read(LISTS_WRITTEN, data, response);
      expect_register(LISTS_DISCARDED, 32'd2 - data, $sformatf("discarded with the ring write %0d cycles in", delay));
      start_offset = ring_write;
      if (data == 32'd1) begin
        for (int beat = 0; beat < list_beats(20); beat++) begin
          logic [35:0] address;
          address = 36'((ring_base >> 4) + 40'((start_offset + beat) % (ring_pages * 256)));
          if (memory[address] !== expected_beat(starting, beat)) begin
            fail($sformatf("list started %0d cycles into a ring write: beat %0d not at the pointer", delay, beat));
          end
        end
        ring_write = (start_offset + list_beats(20)) % (ring_pages * 256);
      end
      expect_register(RING_WRPTR, 32'(ring_write), $sformatf("pointer with the ring write %0d cycles in", delay));
      run_list(5, 1'b1);
    end
    for (int address = LISTS_WRITTEN; address <= SAMPLES_REJECTED; address += 4) begin
      write_register(12'(address), 32'd0);
    end
    clear_model();
    ready_percent = 60;

    $display("%0t: %s", $time, "Sample and record links");
    wait (links_done);

    // A core reset during a list clears the master and the counters, and keeps the ring registers and pointer
    $display("%0t: %s", $time, "A core reset during a list");
    hold_data = 1'b1;
    offered.push_back(make_list(100));
    repeat (60) @(posedge core_clk);
    if (!offering || u_write_master.state != u_write_master.WRITE) begin
      fail("list not in flight when the core reset came");
    end
    if (rows_read == 0 || rows_read >= list_rows(100)) begin
      fail($sformatf("%0d of %0d rows read when the core reset came, not part of the list", rows_read, list_rows(100)));
    end
    $display("FIGURE top_rows_read_at_core_reset %0d of %0d", rows_read, list_rows(100));
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (16) @(negedge core_clk);
    core_rst_n = 1'b1;
    hold_data = 1'b0;
    clear_model();
    repeat (100) @(posedge core_clk);
    expect_register(RING_WRPTR, 32'(ring_write), "pointer after a core reset");
    expect_register(CTRL, 32'd1, "enable after a core reset");
    check_counters("after a core reset");
    run_list(30, 1'b1);
    check_counters("list after a core reset");

    // A core reset after the first of two lists is published: the pointer stays there and the next list starts there
    $display("%0t: %s", $time, "A core reset with a list waiting behind a published one");
    write_register(RING_RDPTR, 32'(ring_write));
    ring_read = ring_write;
    response_wait = 200;
    two_lists_waiting(20, 20);
    while (int'(ring_write_pointer) != (ring_write + list_beats(20)) % (ring_pages * 256)) begin
      @(posedge core_clk);
    end
    if (u_write_master.flight_count != 3'd1) begin
      fail("the second list is not waiting when the core reset comes");
    end
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (16) @(negedge core_clk);
    core_rst_n = 1'b1;
    response_wait = 0;
    clear_model();
    ring_write = (ring_write + list_beats(20)) % (ring_pages * 256);
    repeat (100) @(posedge core_clk);
    expect_register(RING_WRPTR, 32'(ring_write), "pointer after a core reset with a list waiting");
    check_counters("after a core reset with a list waiting");
    run_list(30, 1'b1);
    check_counters("list after a core reset with a list waiting");

    run_packed_cases("all");

    if (errors == 0) begin
      $display("PASS vtf_top_unit_tb");
    end else begin
      $display("FAIL vtf_top_unit_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(2ms);
    $fatal(1, "time-out");
  end

endmodule
