// Self-checking testbench of the whole unit, with link, fabric and register-master models
`timescale 1ns / 1ps

module chiffon_vtf_tb;

  import vtf_pkg::*;

  `include "vtf_cases.svh"

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_LOD = 12'h00C;
  localparam logic [11:0] REG_RING_BASE_LO = 12'h010;
  localparam logic [11:0] REG_RING_BASE_HI = 12'h014;
  localparam logic [11:0] REG_RING_SIZE = 12'h018;
  localparam logic [11:0] REG_RING_RDPTR = 12'h01C;
  localparam logic [11:0] REG_RING_WRPTR = 12'h020;
  localparam logic [11:0] REG_TILE_COUNT = 12'h024;
  localparam logic [11:0] REG_TILE_PRESET = 12'h028;
  localparam logic [11:0] REG_LISTS_WRITTEN = 12'h02C;
  localparam logic [11:0] REG_LISTS_DISCARDED = 12'h030;
  localparam logic [11:0] REG_KEYS_DROPPED = 12'h034;
  localparam logic [11:0] REG_SAMPLES_REJECTED = 12'h038;
  localparam logic [11:0] REG_AXI_ERRORS = 12'h03C;

  localparam logic [39:0] MEMORY_BASE = 40'hA5_4000_0000;
  localparam int MEMORY_BEATS = 4096;
  localparam int CLEAR_LIMIT = 300;

  // Clocks from one time origin
  real period_ns = 0.7407;
  real drive_offset = 0.05;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.7407;
    end

    // Tasks drive the design's inputs a little after the clock edge, so that no input changes at the edge itself.
    drive_offset = period_ns / 8.0;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      reg_clk = ~reg_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Design ports
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic smp_valid = 1'b0;
  logic smp_ready;
  logic [255:0] smp_data = '0;
  logic smp_last = 1'b0;

  logic rec_valid = 1'b0;
  logic rec_ready;
  logic [255:0] rec_data = '0;
  logic rec_last = 1'b0;

  logic m_axi_awvalid;
  logic m_axi_awready = 1'b0;
  logic [39:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic [1:0] m_axi_awburst;
  logic m_axi_wvalid;
  logic m_axi_wready = 1'b0;
  logic [127:0] m_axi_wdata;
  logic [15:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_bvalid = 1'b0;
  logic m_axi_bready;
  logic [1:0] m_axi_bresp = 2'd0;

  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;

  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  chiffon_vtf dut (
    .core_clk(core_clk),
    .reg_clk(reg_clk),
    .core_rst_n(core_rst_n),
    .reg_rst_n(reg_rst_n),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_data(smp_data),
    .smp_last(smp_last),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .rec_last(rec_last),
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
    .m_axi_bresp(m_axi_bresp),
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Vectors
  logic [255:0] case_records [CASE_RECORDS];
  logic [255:0] case_beats [CASE_BEATS];
  logic [43:0] case_keys [CASE_KEYS];
  logic [255:0] case_tiles [CASE_TILES];
  logic [95:0] case_scenarios [CASE_SCENARIOS];

  initial begin
    $readmemh("tests/cases/records.hex", case_records);
    $readmemh("tests/cases/beats.hex", case_beats);
    $readmemh("tests/cases/keys.hex", case_keys);
    $readmemh("tests/cases/tiles.hex", case_tiles);
    $readmemh("tests/cases/scenarios.hex", case_scenarios);
  end

  function automatic int tile_field(int tile, int field);
    return int'(case_tiles[tile][32*field +: 32]);
  endfunction

  // Failures
  int errors = 0;
  string test_name = "";

  task automatic fail(string text);
    errors++;
    $display("ERROR [%s] cycle %0d: %s", test_name, cycle, text);
    if (errors >= 40) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Watchdog
  longint watchdog_limit = 400000;

  always @(posedge core_clk) begin
    if (cycle > watchdog_limit) begin
      $display("ERROR [%s] watchdog at cycle %0d", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // The edge at which the core reset is released, known from its start
  longint core_release_at = -1;

  // Tile buffer: the sample link
  int smp_queue [$];
  int smp_tile = -1;
  int smp_beat = 0;
  int smp_gap_percent = 0;
  bit smp_was_running = 1'b0;
  longint tile_starts [$];
  longint last_sample_cycle = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      smp_valid <= 1'b0;
      if (smp_was_running) begin
        smp_queue.delete();
        smp_tile = -1;
      end
      smp_was_running = 1'b0;
      if (cycle == core_release_at && smp_queue.size() > 0) begin
        smp_tile = smp_queue.pop_front();
        smp_beat = 0;
        smp_valid <= 1'b1;
        smp_data <= case_beats[tile_field(smp_tile, 2)];
        smp_last <= (tile_field(smp_tile, 3) == 1);
      end
    end else begin
      smp_was_running = 1'b1;
      if (smp_valid && smp_ready) begin
        if (smp_beat == 0) begin
          tile_starts.push_back(cycle);
        end
        last_sample_cycle = cycle;
        smp_beat++;
        if (smp_beat == tile_field(smp_tile, 3)) begin
          smp_tile = -1;
        end
      end
      if (!(smp_valid && !smp_ready)) begin
        if (smp_tile < 0 && smp_queue.size() > 0) begin
          smp_tile = smp_queue.pop_front();
          smp_beat = 0;
        end
        if (smp_tile >= 0 && $urandom_range(99) >= smp_gap_percent) begin
          smp_valid <= 1'b1;
          smp_data <= case_beats[tile_field(smp_tile, 2) + smp_beat];
          smp_last <= (smp_beat == tile_field(smp_tile, 3) - 1);
        end else begin
          smp_valid <= 1'b0;
          smp_data <= {8{$urandom}};
          smp_last <= 1'($urandom);
        end
      end
    end
  end

  // Setup unit: the record link
  int rec_queue [$];
  int rec_tile = -1;
  int rec_index = 0;
  int rec_gap_percent = 0;
  bit rec_was_running = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      rec_valid <= 1'b0;
      if (rec_was_running) begin
        rec_queue.delete();
        rec_tile = -1;
      end
      rec_was_running = 1'b0;
      if (cycle == core_release_at && rec_queue.size() > 0) begin
        rec_tile = rec_queue.pop_front();
        rec_index = 0;
        rec_valid <= 1'b1;
        rec_data <= case_records[tile_field(rec_tile, 0)];
        rec_last <= (tile_field(rec_tile, 1) == 1);
      end
    end else begin
      rec_was_running = 1'b1;
      if (rec_valid && rec_ready) begin
        rec_index++;
        if (rec_index == tile_field(rec_tile, 1)) begin
          rec_tile = -1;
        end
      end
      if (!(rec_valid && !rec_ready)) begin
        if (rec_tile < 0 && rec_queue.size() > 0) begin
          rec_tile = rec_queue.pop_front();
          rec_index = 0;
        end
        if (rec_tile >= 0 && $urandom_range(99) >= rec_gap_percent) begin
          rec_valid <= 1'b1;
          rec_data <= case_records[tile_field(rec_tile, 0) + rec_index];
          rec_last <= (rec_index == tile_field(rec_tile, 1) - 1);
        end else begin
          rec_valid <= 1'b0;
          rec_data <= {8{$urandom}};
          rec_last <= 1'($urandom);
        end
      end
    end
  end

  function automatic bit links_idle();
    return smp_queue.size() == 0 && smp_tile < 0 && rec_queue.size() == 0 && rec_tile < 0 && !smp_valid && !rec_valid;
  endfunction

  // Ready checks around a core reset
  longint core_release_cycle = -1;
  int core_reset_cycles = 0;

  // The reset reaches the link registers through the top's registered reset tree, so we allow eight cycles.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_cycles++;
      if (core_reset_cycles > 8 && (smp_ready || rec_ready)) begin
        fail("smp_ready or rec_ready high during the core reset");
      end
      if (core_reset_cycles > 1 && (smp_valid && smp_ready || rec_valid && rec_ready)) begin
        fail("a beat was taken during the core reset");
      end
    end else begin
      core_reset_cycles = 0;
      if (core_release_cycle >= 0) begin
        if (smp_ready || rec_ready) begin
          core_release_cycle = -1;
        end else if (cycle - core_release_cycle > CLEAR_LIMIT + 4) begin
          fail("the links are still not ready 300 cycles after the core reset");
          core_release_cycle = -1;
        end
      end
    end
  end

  // Fabric: AXI4 slave memory
  logic [127:0] memory [MEMORY_BEATS];
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  int b_latency_min = 2;
  int b_latency_max = 6;
  int b_error_every = 0;
  int b_errors_sent = 0;
  longint aw_address [$];
  int aw_length [$];
  logic [127:0] w_data [$];
  bit w_last [$];
  longint b_due [$];
  bit b_error [$];
  int w_beat = 0;
  bit trace_fabric = 1'b0;

  initial begin
    trace_fabric = $test$plusargs("trace_fabric");
    trace_registers = $test$plusargs("trace_registers");
  end

  int outstanding = 0;
  int bursts_seen = 0;
  int beats_seen = 0;
  longint first_write_cycle = -1;
  bit aw_held = 1'b0;
  bit w_held = 1'b0;
  logic [39:0] aw_held_address;
  logic [7:0] aw_held_length;
  logic [127:0] w_held_data;
  bit w_held_last;

  // Planned wready holds, taken one a list in list order. Each list's beats are counted from its header, so the beat
  // after them is the next header. A hold starts that many cycles after its header is first offered, and a start of
  // 0 or less already holds wready low from the end of the list before.
  int hold_starts [$];
  int hold_cycles = 20;
  int holds_taken = 0;
  int list_beats_left = 0;
  bit header_offered = 1'b0;
  longint hold_from = -1;
  longint hold_until = -1;
  bit hold_armed;
  bit ready_drawn;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      m_axi_awready <= 1'b0;
      m_axi_wready <= 1'b0;
      m_axi_bvalid <= 1'b0;
      aw_address.delete();
      aw_length.delete();
      w_data.delete();
      w_last.delete();
      b_due.delete();
      b_error.delete();
      w_beat = 0;
      outstanding = 0;
      aw_held = 1'b0;
      w_held = 1'b0;
      list_beats_left = 0;
      header_offered = 1'b0;
      hold_from = -1;
      hold_until = -1;
    end else begin
      if (first_write_cycle < 0 && (m_axi_awvalid || m_axi_wvalid)) begin
        first_write_cycle = cycle;
      end

      // valid must hold its payload until ready
      if (aw_held && (!m_axi_awvalid || m_axi_awaddr != aw_held_address || m_axi_awlen != aw_held_length)) begin
        fail("AW valid or payload changed before AW ready");
      end
      if (w_held && (!m_axi_wvalid || m_axi_wdata != w_held_data || m_axi_wlast != w_held_last)) begin
        fail("W valid or payload changed before W ready");
      end
      aw_held = m_axi_awvalid && !m_axi_awready;
      aw_held_address = m_axi_awaddr;
      aw_held_length = m_axi_awlen;
      w_held = m_axi_wvalid && !m_axi_wready;
      w_held_data = m_axi_wdata;
      w_held_last = m_axi_wlast;

      // address
      if (m_axi_awvalid && m_axi_awready) begin
        bursts_seen++;
        if (trace_fabric) begin
          $display("AW %h len %0d at cycle %0d", m_axi_awaddr, m_axi_awlen, cycle);
        end
        outstanding++;
        if (outstanding > AXI_MAX_OUTSTANDING) begin
          fail($sformatf("%0d bursts outstanding", outstanding));
        end
        if (m_axi_awlen > 8'd15) begin
          fail($sformatf("burst of %0d beats", m_axi_awlen + 1));
        end
        if (m_axi_awsize != 3'd4 || m_axi_awburst != 2'd1) begin
          fail($sformatf("AWSIZE %0d AWBURST %0d", m_axi_awsize, m_axi_awburst));
        end
        if (m_axi_awaddr[3:0] != 4'd0) begin
          fail($sformatf("unaligned address %h", m_axi_awaddr));
        end
        if ({1'b0, m_axi_awaddr[11:0]} + 13'(16 * (m_axi_awlen + 1)) > 13'd4096) begin
          fail($sformatf("burst at %h of %0d beats crosses 4 KB", m_axi_awaddr, m_axi_awlen + 1));
        end
        if (m_axi_awaddr < MEMORY_BASE || m_axi_awaddr + 40'(16 * (m_axi_awlen + 1)) > MEMORY_BASE + 40'(16 * MEMORY_BEATS)) begin
          fail($sformatf("burst at %h outside the memory", m_axi_awaddr));
        end
        aw_address.push_back(longint'(m_axi_awaddr));
        aw_length.push_back(int'(m_axi_awlen));
      end

      // data
      if (m_axi_wvalid && m_axi_wready) begin
        beats_seen++;
        if (trace_fabric) begin
          $display("W %h last %0d at cycle %0d", m_axi_wdata, m_axi_wlast, cycle);
        end
        if (m_axi_wstrb != 16'hFFFF) begin
          fail($sformatf("WSTRB %h", m_axi_wstrb));
        end
        w_data.push_back(m_axi_wdata);
        w_last.push_back(m_axi_wlast);
      end
      while (aw_address.size() > 0 && w_data.size() > 0) begin
        longint address;
        address = aw_address[0] + 16 * w_beat;
        if (address >= longint'(MEMORY_BASE) && address < longint'(MEMORY_BASE) + 16 * MEMORY_BEATS) begin
          memory[int'((address - longint'(MEMORY_BASE)) >> 4)] = w_data[0];
        end
        if (w_last[0] != (w_beat == aw_length[0])) begin
          fail($sformatf("WLAST %0d on beat %0d of a %0d-beat burst", w_last[0], w_beat, aw_length[0] + 1));
        end
        void'(w_data.pop_front());
        void'(w_last.pop_front());
        if (w_beat == aw_length[0]) begin
          longint due;
          due = cycle + longint'($urandom_range(b_latency_max, b_latency_min));
          if (b_due.size() > 0 && b_due[b_due.size() - 1] > due) begin
            due = b_due[b_due.size() - 1];
          end
          b_due.push_back(due);
          b_error.push_back(b_error_every > 0 && bursts_seen % b_error_every == 0);
          void'(aw_address.pop_front());
          void'(aw_length.pop_front());
          w_beat = 0;
        end else begin
          w_beat++;
        end
      end

      // response
      if (m_axi_bvalid && m_axi_bready) begin
        outstanding--;
        if (m_axi_bresp != 2'd0) begin
          b_errors_sent++;
        end
        void'(b_due.pop_front());
        void'(b_error.pop_front());
        m_axi_bvalid <= 1'b0;
        if (b_due.size() > 0 && b_due[0] <= cycle + 1) begin
          m_axi_bvalid <= 1'b1;
          m_axi_bresp <= b_error[0] ? 2'd2 : 2'd0;
        end
      end else if (!m_axi_bvalid && b_due.size() > 0 && b_due[0] <= cycle + 1) begin
        m_axi_bvalid <= 1'b1;
        m_axi_bresp <= b_error[0] ? 2'd2 : 2'd0;
      end

      // list framing, for the planned holds
      if (m_axi_wvalid && list_beats_left == 0 && !header_offered) begin
        header_offered = 1'b1;
        if (hold_starts.size() > 0) begin
          hold_from = cycle + hold_starts.pop_front();
          hold_until = hold_from + hold_cycles;
          holds_taken++;
        end
      end
      if (m_axi_wvalid && m_axi_wready) begin
        if (list_beats_left == 0) begin
          if (m_axi_wdata[47:32] > 16'(LIST_ENTRIES)) begin
            fail($sformatf("a list header of %0d entries", m_axi_wdata[47:32]));
          end
          list_beats_left = (int'(m_axi_wdata[47:32]) + 1) / 2;
          header_offered = 1'b0;
        end else begin
          list_beats_left--;
        end
        if (list_beats_left == 0 && !m_axi_wlast) begin
          fail("the last beat of a list without WLAST");
        end
      end
      hold_armed = list_beats_left == 0 && !header_offered && hold_starts.size() > 0 && hold_starts[0] <= 0;

      // The draws stay one a cycle with or without holds, so that the random fabric of every other case is unchanged.
      m_axi_awready <= $urandom_range(99) < aw_ready_percent;
      ready_drawn = $urandom_range(99) < w_ready_percent;
      m_axi_wready <= ready_drawn && !hold_armed && !(cycle + 1 >= hold_from && cycle + 1 < hold_until);
    end
  end

  // Register master on reg_clk
  int axil_order = 0;
  int response_stall_percent = 30;

  // A response must hold until it is taken
  bit b_response_held = 1'b0;
  bit r_response_held = 1'b0;
  logic [1:0] b_response_seen;
  logic [31:0] r_data_seen;
  logic [1:0] r_response_seen;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      b_response_held = 1'b0;
      r_response_held = 1'b0;
    end else begin
      if (b_response_held && (!s_axil_bvalid || s_axil_bresp != b_response_seen)) begin
        fail("the register slave's B response changed before it was taken");
      end
      if (r_response_held && (!s_axil_rvalid || s_axil_rdata != r_data_seen || s_axil_rresp != r_response_seen)) begin
        fail($sformatf("the register slave's R response changed before it was taken: valid %0d data %h was %h", s_axil_rvalid, s_axil_rdata, r_data_seen));
      end
      b_response_held = s_axil_bvalid && !s_axil_bready;
      b_response_seen = s_axil_bresp;
      r_response_held = s_axil_rvalid && !s_axil_rready;
      r_data_seen = s_axil_rdata;
      r_response_seen = s_axil_rresp;
    end
  end

  task automatic register_write_body(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit in_reset;
    bit address_taken;
    bit data_taken;
    bit response_taken;
    int order = axil_order % 3;
    axil_order++;
    response = 2'd3;
    @(posedge reg_clk);
    #(drive_offset);
    s_axil_awaddr <= address;
    s_axil_wdata <= data;
    s_axil_wstrb <= register_strobe;
    s_axil_awvalid <= (order != 2);
    s_axil_wvalid <= (order != 1);
    s_axil_bready <= $urandom_range(99) >= response_stall_percent;
    forever begin
      @(posedge reg_clk);
      in_reset = !reg_rst_n;
      address_taken = s_axil_awvalid && s_axil_awready;
      data_taken = s_axil_wvalid && s_axil_wready;
      response_taken = s_axil_bvalid && s_axil_bready;
      response = s_axil_bresp;
      #(drive_offset);
      if (in_reset) begin
        s_axil_awvalid <= 1'b0;
        s_axil_wvalid <= 1'b0;
        s_axil_bready <= 1'b0;
        response = 2'd3;
        return;
      end
      if (address_taken) begin
        address_done = 1'b1;
        s_axil_awvalid <= 1'b0;
      end
      if (data_taken) begin
        data_done = 1'b1;
        s_axil_wvalid <= 1'b0;
      end
      if (response_taken) begin
        if (!address_done || !data_done) begin
          fail("B response before the write's address and data");
        end
        s_axil_bready <= 1'b0;
        return;
      end
      if (!address_done && !address_taken && !s_axil_awvalid && (order != 2 || data_done)) begin
        s_axil_awvalid <= 1'b1;
      end
      if (!data_done && !data_taken && !s_axil_wvalid && (order != 1 || address_done)) begin
        s_axil_wvalid <= 1'b1;
      end
      s_axil_bready <= $urandom_range(99) >= response_stall_percent;
    end
  endtask

  task automatic register_read_body(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit in_reset;
    bit address_taken;
    bit response_taken;
    data = '0;
    response = 2'd3;
    @(posedge reg_clk);
    #(drive_offset);
    s_axil_araddr <= address;
    s_axil_arvalid <= 1'b1;
    s_axil_rready <= $urandom_range(99) >= response_stall_percent;
    forever begin
      @(posedge reg_clk);
      in_reset = !reg_rst_n;
      address_taken = s_axil_arvalid && s_axil_arready;
      response_taken = s_axil_rvalid && s_axil_rready;
      data = s_axil_rdata;
      response = s_axil_rresp;
      #(drive_offset);
      if (in_reset) begin
        s_axil_arvalid <= 1'b0;
        s_axil_rready <= 1'b0;
        response = 2'd3;
        return;
      end
      if (address_taken) begin
        s_axil_arvalid <= 1'b0;
      end
      if (response_taken) begin
        s_axil_rready <= 1'b0;
        return;
      end
      s_axil_rready <= $urandom_range(99) >= response_stall_percent;
    end
  endtask

  // Every access goes through one process, so that the simulator builds the handshake code once.
  logic [11:0] register_address = '0;
  logic [31:0] register_data = '0;
  logic [31:0] register_read_data = '0;
  logic [1:0] register_response = '0;
  bit register_is_write = 1'b0;
  bit register_pending = 1'b0;
  logic [3:0] register_strobe = 4'hF;
  bit trace_registers = 1'b0;

  initial begin
    forever begin
      wait (register_pending);
      if (register_is_write) begin
        register_write_body(register_address, register_data, register_response);
      end else begin
        register_read_body(register_address, register_read_data, register_response);
      end
      if (trace_registers) begin
        $display("%s %h %h response %0d done at cycle %0d", register_is_write ? "write" : "read", register_address,
                 register_is_write ? register_data : register_read_data, register_response, cycle);
      end
      register_pending = 1'b0;
    end
  end

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    register_address = address;
    register_data = data;
    register_is_write = 1'b1;
    register_pending = 1'b1;
    wait (!register_pending);
    response = register_response;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    register_address = address;
    register_is_write = 1'b0;
    register_pending = 1'b1;
    wait (!register_pending);
    data = register_read_data;
    response = register_response;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    reg_write(address, data, response);
    if (response != 2'd0) begin
      fail($sformatf("write of %h to %h answered %0d", data, address, response));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    reg_read(address, data, response);
    if (response != 2'd0) begin
      fail($sformatf("read of %h answered %0d", address, response));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    end
  endtask

  // Resets
  task automatic core_reset(input int cycles);
    @(posedge core_clk);
    core_release_at = cycle + cycles;
    if (trace_registers) begin
      $display("core reset for %0d cycles from cycle %0d", cycles, cycle);
    end
    #(drive_offset);
    core_rst_n <= 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(drive_offset);
    core_rst_n <= 1'b1;
    core_release_cycle = cycle;
  endtask

  task automatic reg_reset(input int cycles);
    @(posedge reg_clk);
    #(drive_offset);
    reg_rst_n <= 1'b0;
    repeat (cycles) @(posedge reg_clk);
    #(drive_offset);
    reg_rst_n <= 1'b1;
  endtask

  task automatic reg_reset_then_read(input int cycles, input logic [11:0] address, output logic [31:0] data);
    bit response_taken;
    logic [1:0] response;
    data = '0;
    @(posedge reg_clk);
    #(drive_offset);
    reg_rst_n <= 1'b0;
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
    s_axil_arvalid <= 1'b0;
    repeat (cycles) @(posedge reg_clk);
    #(drive_offset);
    reg_rst_n <= 1'b1;
    s_axil_araddr <= address;
    s_axil_arvalid <= 1'b1;
    s_axil_rready <= 1'b1;
    forever begin
      @(posedge reg_clk);
      if (s_axil_arvalid && s_axil_arready) begin
        #(drive_offset);
        s_axil_arvalid <= 1'b0;
      end
      response_taken = s_axil_rvalid && s_axil_rready;
      data = s_axil_rdata;
      response = s_axil_rresp;
      if (response_taken) begin
        #(drive_offset);
        s_axil_rready <= 1'b0;
        if (response != 2'd0) begin
          fail($sformatf("read of %h in the first cycle after the register reset answered %0d", address, response));
        end
        break;
      end
    end
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Expected lists, in tile order
  typedef struct {
    int tile;
    longint number;
    bit optional;
  } expectation_t;

  expectation_t expected [$];
  longint next_tile_number = 0;
  bit preset_floating = 1'b0;
  longint preset_value = 0;
  bit tiles_optional = 1'b0;
  int lists_checked = 0;
  int lists_missing = 0;
  int ordered_checked = 0;
  int lists_total = 0;
  longint rejected_sum = 0;
  longint dropped_sum = 0;
  bit dropped_unknown = 1'b0;

  task automatic send_tile(input int tile);
    expectation_t entry;
    entry.tile = tile;
    entry.number = next_tile_number & 64'hFFFF_FFFF;
    entry.optional = tiles_optional;
    next_tile_number++;
    expected.push_back(entry);
    rec_queue.push_back(tile);
    smp_queue.push_back(tile);
    rejected_sum += tile_field(tile, 6);
    dropped_sum += tile_field(tile, 7) >> 16;
  endtask

  task automatic send_scenario(input int scenario);
    int first = int'(case_scenarios[scenario][31:0]);
    int count = int'(case_scenarios[scenario][63:32]);
    for (int index = 0; index < count; index++) begin
      send_tile(first + index);
    end
  endtask

  task automatic set_lod_for(input int scenario);
    write_register(REG_LOD, case_scenarios[scenario][95:64]);
  endtask

  // Ring as software sees it
  logic [39:0] ring_base = MEMORY_BASE;
  int ring_pages = 1;
  int ring_read = 0;

  function automatic logic [127:0] ring_beat(int offset);
    longint address = longint'(ring_base) + 16 * longint'(offset % (ring_pages * 256));
    return memory[int'((address - longint'(MEMORY_BASE)) >> 4)];
  endfunction

  task automatic configure_ring(input int page_offset, input int pages);
    logic [31:0] pointer;
    ring_base = MEMORY_BASE + 40'(page_offset * 4096);
    ring_pages = pages;
    write_register(REG_RING_BASE_LO, ring_base[31:0]);
    write_register(REG_RING_BASE_HI, {24'd0, ring_base[39:32]});
    write_register(REG_RING_SIZE, pages);
    read_register(REG_RING_WRPTR, pointer);
    ring_read = int'(pointer);
    write_register(REG_RING_RDPTR, pointer);
  endtask

  task automatic check_list(input int offset, input logic [127:0] header);
    longint number = longint'(header[31:0]);
    int entries = int'(header[47:32]);
    int dropped = int'(header[63:48]);
    int rejected = int'(header[95:64]);
    int tile;
    int distinct;
    int first_key;
    logic [43:0] listed [$];
    expectation_t entry;
    bit found = 1'b0;

    // match the header to the next expected tile
    while (expected.size() > 0 && !found) begin
      entry = expected[0];
      if (entry.number == number) begin
        found = 1'b1;
      end else if (preset_floating && number == preset_value) begin
        for (int index = 0; index < expected.size(); index++) begin
          expected[index].number = (preset_value + index) & 64'hFFFF_FFFF;
        end
        next_tile_number = preset_value + expected.size();
        preset_floating = 1'b0;
        found = 1'b1;
      end else if (entry.optional) begin
        void'(expected.pop_front());
        lists_missing++;
        dropped_unknown |= !(tile_field(entry.tile, 7) & 2);
      end else begin
        fail($sformatf("list of tile %0d where tile %0d (vector %0d) was expected", number, entry.number, entry.tile));
        void'(expected.pop_front());
        lists_missing++;
      end
    end
    if (!found) begin
      fail($sformatf("list of tile %0d with no tile expected", number));
      return;
    end
    entry = expected.pop_front();
    tile = entry.tile;
    lists_checked++;
    lists_total++;
    first_key = tile_field(tile, 4);
    distinct = tile_field(tile, 5);

    // header
    if (header[127:96] != 32'd0) begin
      fail($sformatf("tile %0d header bits 127:96 are %h", number, header[127:96]));
    end
    if (rejected != tile_field(tile, 6)) begin
      fail($sformatf("tile %0d: %0d samples rejected, expected %0d", number, rejected, tile_field(tile, 6)));
    end
    // A key beyond the 128th that finds its row and victim entries taken is counted at each sighting, so the
    // dropped count is known exactly only where the model could follow the arrival order.
    if (tile_field(tile, 7) & 2) begin
      if (entries != (distinct < LIST_ENTRIES ? distinct : LIST_ENTRIES) || dropped != tile_field(tile, 7) >> 16) begin
        fail($sformatf("tile %0d: %0d entries and %0d dropped, expected %0d distinct keys and %0d dropped", number,
                       entries, dropped, distinct, tile_field(tile, 7) >> 16));
      end
    end else begin
      if (entries != (distinct < LIST_ENTRIES ? distinct : LIST_ENTRIES) || entries + dropped < distinct) begin
        fail($sformatf("tile %0d: %0d entries and %0d dropped, expected %0d distinct keys", number, entries, dropped, distinct));
      end
      dropped_sum += dropped - (tile_field(tile, 7) >> 16);
    end
    if (entries > LIST_ENTRIES) begin
      entries = LIST_ENTRIES;
    end

    // entries
    for (int index = 0; index < entries; index++) begin
      logic [63:0] half = ring_beat(offset + 1 + index / 2)[64*(index%2) +: 64];
      if (half[63:44] != 20'd0) begin
        fail($sformatf("tile %0d entry %0d has bits 63:44 set: %h", number, index, half));
      end
      listed.push_back(half[43:0]);
    end
    if (entries % 2 == 1 && ring_beat(offset + 1 + entries / 2)[127:64] != 64'd0) begin
      fail($sformatf("tile %0d: the upper half of the last beat is not zero", number));
    end
    for (int index = 0; index < listed.size(); index++) begin
      bit known = 1'b0;
      for (int other = 0; other < index; other++) begin
        if (listed[other] == listed[index]) begin
          fail($sformatf("tile %0d lists key %h twice (entries %0d and %0d)", number, listed[index], other, index));
        end
      end
      for (int key = 0; key < distinct; key++) begin
        if (case_keys[first_key + key] == listed[index]) begin
          known = 1'b1;
        end
      end
      if (!known) begin
        fail($sformatf("tile %0d (vector %0d) lists key %h, which is not among its %0d keys", number, tile, listed[index], distinct));
      end
    end
    if (tile_field(tile, 7) & 1) begin
      ordered_checked++;
      for (int index = 0; index < listed.size(); index++) begin
        if (listed[index] != case_keys[first_key + index]) begin
          fail($sformatf("tile %0d entry %0d is %h, expected %h in sample order", number, index, listed[index],
                         case_keys[first_key + index]));
          break;
        end
      end
    end
  endtask

  task automatic service_ring_body();
    logic [31:0] pointer;
    int ring_beats_total = ring_pages * 256;
    read_register(REG_RING_WRPTR, pointer);
    while (ring_read != int'(pointer)) begin
      logic [127:0] header = ring_beat(ring_read);
      int entries = int'(header[47:32]);
      int beats = 1 + (entries + 1) / 2;
      if (entries > LIST_ENTRIES || (int'(pointer) - ring_read + ring_beats_total) % ring_beats_total < beats) begin
        fail($sformatf("ring at %0d holds a header of %0d entries, write pointer %0d", ring_read, entries, pointer));
        ring_read = int'(pointer);
        break;
      end
      check_list(ring_read, header);
      ring_read = (ring_read + beats) % ring_beats_total;
    end
    write_register(REG_RING_RDPTR, ring_read);
  endtask

  task automatic wait_status_idle(input int limit);
    logic [31:0] status;
    int quiet = 0;
    for (int round = 0; round < limit && quiet < 3; round++) begin
      wait_cycles(16);
      if (links_idle() && outstanding == 0) begin
        read_register(REG_STATUS, status);
        quiet = (status[3:0] == 4'd0) ? quiet + 1 : 0;
      end else begin
        quiet = 0;
      end
    end
    if (quiet < 3) begin
      fail($sformatf("the unit did not go idle: links %0d, %0d bursts outstanding, STATUS %h", links_idle(), outstanding,
                     status));
    end
  endtask

  // Wait until every expected list has been read from the ring; optional ones left at idle were discarded.
  task automatic drain_lists_body(input int limit);
    int rounds = 0;
    while (rounds < limit) begin
      service_ring_body();
      if (expected.size() == 0 || (links_idle() && expected.size() > 0 && all_optional())) begin
        break;
      end
      wait_cycles(64);
      rounds++;
    end
    wait_status_idle(200);
    service_ring_body();
    while (expected.size() > 0) begin
      if (!expected[0].optional) begin
        fail($sformatf("no list for tile %0d (vector %0d)", expected[0].number, expected[0].tile));
      end
      lists_missing++;
      dropped_unknown |= !(tile_field(expected[0].tile, 7) & 2);
      void'(expected.pop_front());
    end
  endtask

  function automatic bit all_optional();
    foreach (expected[index]) begin
      if (!expected[index].optional) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic run_scenario(input int scenario);
    set_lod_for(scenario);
    send_scenario(scenario);
    drain_lists(400);
  endtask

  task automatic expect_counter(input logic [11:0] address, input longint expected_value, input string what);
    logic [31:0] value;
    read_register(address, value);
    if (longint'(value) != expected_value) begin
      fail($sformatf("%s reads %0d, expected %0d", what, value, expected_value));
    end
    write_register(address, 32'd0);
  endtask

  task automatic clear_counters();
    for (int address = REG_LISTS_WRITTEN; address <= REG_AXI_ERRORS; address += 4) begin
      write_register(12'(address), 32'd0);
    end
    rejected_sum = 0;
    dropped_sum = 0;
    dropped_unknown = 1'b0;
    lists_checked = 0;
    lists_missing = 0;
  endtask

  task automatic check_counters_body(input string what);
    int written = lists_checked;
    int discarded = lists_missing;
    expect_counter(REG_LISTS_WRITTEN, written, {what, ": LISTS_WRITTEN"});
    expect_counter(REG_LISTS_DISCARDED, discarded, {what, ": LISTS_DISCARDED"});
    if (dropped_unknown) begin
      write_register(REG_KEYS_DROPPED, 32'd0);
    end else begin
      expect_counter(REG_KEYS_DROPPED, dropped_sum, {what, ": KEYS_DROPPED"});
    end
    expect_counter(REG_SAMPLES_REJECTED, rejected_sum, {what, ": SAMPLES_REJECTED"});
    rejected_sum = 0;
    dropped_sum = 0;
    dropped_unknown = 1'b0;
    lists_checked = 0;
    lists_missing = 0;
  endtask

  // The first register access after a core reset waits for the bank clear and then sees CORE_BUSY low
  task automatic after_core_reset(input string what);
    logic [31:0] status;
    logic [1:0] response;
    reg_read(REG_STATUS, status, response);
    if (response != 2'd0 || status[0] && !status[3]) begin
      fail($sformatf("%s: the first STATUS read after the core reset gives %h, response %0d", what, status, response));
    end
    expected.delete();
    next_tile_number = 0;
  endtask

  // Ring reading, list waiting and counter checks also run in one process of their own
  localparam int OPERATION_SERVICE = 0;
  localparam int OPERATION_DRAIN = 1;
  localparam int OPERATION_COUNTERS = 2;
  int operation_code = 0;
  int operation_limit = 0;
  string operation_text = "";
  bit operation_pending = 1'b0;

  initial begin
    forever begin
      wait (operation_pending);
      case (operation_code)
        OPERATION_SERVICE: service_ring_body();
        OPERATION_DRAIN: drain_lists_body(operation_limit);
        default: check_counters_body(operation_text);
      endcase
      operation_pending = 1'b0;
    end
  end

  task automatic service_ring();
    operation_code = OPERATION_SERVICE;
    operation_pending = 1'b1;
    wait (!operation_pending);
  endtask

  task automatic drain_lists(input int limit);
    operation_code = OPERATION_DRAIN;
    operation_limit = limit;
    operation_pending = 1'b1;
    wait (!operation_pending);
  endtask

  task automatic check_counters(input string what);
    operation_code = OPERATION_COUNTERS;
    operation_text = what;
    operation_pending = 1'b1;
    wait (!operation_pending);
  endtask

  // Bring-up after both resets
  task automatic start_unit(input int pages);
    fork
      core_reset(CORE_RESET_MIN_CYCLES + 4);
      reg_reset(REG_RESET_MIN_CYCLES + 2);
    join
    after_core_reset("start");
    bursts_seen = 0;
    expect_register(REG_ID, 32'h5654_4601, "ID");
    expect_register(REG_CTRL, 32'd0, "CTRL after reset");
    expect_register(REG_LOD, 32'h00F0_0000, "LOD after reset");
    expect_register(REG_TILE_COUNT, 32'd0, "TILE_COUNT after reset");
    configure_ring(0, pages);
    write_register(REG_CTRL, 32'd1);
  endtask

  // Cases
  task automatic case_workload();
    int first_steady;
    longint span;
    int scenario = SCENARIO_WORKLOAD;
    int count = int'(case_scenarios[scenario][63:32]);
    start_unit(16);
    set_lod_for(scenario);
    tile_starts.delete();
    send_scenario(scenario);
    while (!links_idle()) begin
      wait_cycles(256);
      service_ring();
    end
    drain_lists(300);
    check_counters("workload");
    first_steady = 4;
    if (tile_starts.size() != count) begin
      fail($sformatf("%0d tile starts seen, %0d tiles sent", tile_starts.size(), count));
    end else begin
      span = tile_starts[count - 1] - tile_starts[first_steady];
      $display("FIGURE tile_cycles %0d", (span + (count - 1 - first_steady) / 2) / (count - 1 - first_steady));
      if (span > longint'(128 * (count - 1 - first_steady))) begin
        fail($sformatf("%0d cycles for %0d tiles in the steady state", span, count - 1 - first_steady));
      end
    end
  endtask

  // Long lists at the workload's rate, with every beat taken at once and every response as late as the interface lets
  // the fabric answer (100 cycles). The delay is fixed rather than random, so that every burst sees the worst case, and
  // +response_delay=N changes it. Each run must keep one tile every 128 cycles.
  task automatic late_fabric_run(input int scenario, input int delay, input string figure);
    localparam int TILES = 32;
    localparam int FIRST_STEADY = 4;
    longint span;
    int first = int'(case_scenarios[scenario][31:0]);
    int count = int'(case_scenarios[scenario][63:32]);
    set_lod_for(scenario);
    b_latency_min = delay;
    b_latency_max = delay;
    tile_starts.delete();
    for (int index = 0; index < TILES; index++) begin
      send_tile(first + index % count);
    end
    while (!links_idle()) begin
      wait_cycles(256);
      service_ring();
    end
    drain_lists(300);
    check_counters(figure);

    if (tile_starts.size() != TILES) begin
      fail($sformatf("%s: %0d tile starts seen, %0d tiles sent", figure, tile_starts.size(), TILES));
      return;
    end
    span = tile_starts[TILES - 1] - tile_starts[FIRST_STEADY];
    $display("FIGURE %s %0d", figure, (span + (TILES - 1 - FIRST_STEADY) / 2) / (TILES - 1 - FIRST_STEADY));
    if (span > longint'(128 * (TILES - 1 - FIRST_STEADY))) begin
      fail($sformatf("%0d cycles for %0d tiles with responses %0d cycles late", span, TILES - 1 - FIRST_STEADY, delay));
    end
  endtask

  task automatic case_workload_late();
    int delay = 100;
    void'($value$plusargs("response_delay=%d", delay));
    start_unit(16);
    late_fabric_run(SCENARIO_LISTS_96, delay, "tile_cycles_late_fabric");
    b_latency_min = 2;
    b_latency_max = 6;
  endtask

  // Full lists of 128 keys under the same fabric, which must also keep 128 cycles a tile. Sign-off's bench runs this
  // case with a goal on its figure. Responses 250 cycles late need more than the eight outstanding bursts, and miss.
  task automatic case_workload_late_full();
    int delay = 100;
    void'($value$plusargs("response_delay=%d", delay));
    start_unit(16);
    late_fabric_run(SCENARIO_LISTS_128, delay, "tile_cycles_late_fabric_full_lists");
    b_latency_min = 2;
    b_latency_max = 6;
  endtask

  // One sample alone through the unit: sample beat accepted to the list's first write on the fabric
  task automatic case_latency();
    int first = int'(case_scenarios[SCENARIO_SINGLE][31:0]);
    for (int lane = 0; lane < LANES; lane++) begin
      tile_starts.delete();
      first_write_cycle = -1;
      send_tile(first + lane);
      drain_lists(400);
      if (tile_starts.size() == 1 && first_write_cycle > tile_starts[0]) begin
        $display("FIGURE lane%0d_sample_to_list_cycles %0d", lane, first_write_cycle - tile_starts[0]);
      end else begin
        fail($sformatf("lane %0d: no sample start or no list write seen", lane));
      end
    end
  endtask

  // Register map: reset values, byte strobes, read-only registers and addresses outside the map
  task automatic case_registers();
    logic [31:0] value;
    logic [1:0] response;
    response_stall_percent = 40;
    expect_register(REG_STATUS, 32'd0, "STATUS when idle");
    expect_register(REG_RING_SIZE, 32'd0, "RING_SIZE written 0");
    expect_register(REG_RING_RDPTR, 32'd0, "RING_RDPTR written 0");
    expect_register(REG_TILE_PRESET, 32'd0, "TILE_PRESET after reset");
    for (int address = REG_LISTS_WRITTEN; address <= REG_AXI_ERRORS; address += 4) begin
      expect_register(12'(address), 32'd0, "counter after reset");
    end

    // full words, with the unused bits dropped
    write_register(REG_RING_BASE_LO, 32'hFFFF_FFFF);
    expect_register(REG_RING_BASE_LO, 32'hFFFF_F000, "RING_BASE_LO low bits");
    write_register(REG_RING_BASE_HI, 32'hFFFF_FFFF);
    expect_register(REG_RING_BASE_HI, 32'h0000_00FF, "RING_BASE_HI");
    write_register(REG_RING_RDPTR, 32'hFFFF_FFFF);
    expect_register(REG_RING_RDPTR, 32'h000F_FFFF, "RING_RDPTR");
    write_register(REG_RING_SIZE, 32'hFFFF_FFFF);
    expect_register(REG_RING_SIZE, 32'h0000_1FFF, "RING_SIZE");

    // one byte at a time
    for (int lane = 0; lane < 4; lane++) begin
      logic [31:0] pattern = 32'hA5A5_A5A5 ^ (32'hFF << (8 * lane));
      register_strobe = 4'(1 << lane);
      write_register(REG_RING_BASE_LO, ~pattern);
      write_register(REG_RING_RDPTR, ~pattern);
      write_register(REG_LOD, pattern);
      write_register(REG_TILE_PRESET, ~pattern);
    end
    register_strobe = 4'hF;
    expect_register(REG_RING_BASE_LO, 32'hA5A5_A000, "RING_BASE_LO by bytes");
    expect_register(REG_RING_RDPTR, 32'h0005_A5A5, "RING_RDPTR by bytes");
    expect_register(REG_LOD, 32'h005A_5A5A, "LOD by bytes");
    register_strobe = 4'b0101;
    write_register(REG_TILE_PRESET, 32'h1234_5678);
    register_strobe = 4'hF;
    expect_register(REG_TILE_PRESET, 32'hA534_A578, "TILE_PRESET by bytes");
    register_strobe = 4'b0010;
    write_register(REG_RING_SIZE, 32'h0000_0000);
    write_register(REG_CTRL, 32'h0000_0001);
    register_strobe = 4'hF;
    expect_register(REG_RING_SIZE, 32'h0000_00FF, "RING_SIZE by bytes");
    expect_register(REG_CTRL, 32'h0000_0000, "CTRL written without its byte");
    write_register(REG_RING_SIZE, 32'h0000_1234);
    register_strobe = 4'b0001;
    write_register(REG_RING_SIZE, 32'h0000_1F56);
    register_strobe = 4'b1110;
    write_register(REG_RING_BASE_HI, 32'h0000_0000);
    register_strobe = 4'hF;
    expect_register(REG_RING_SIZE, 32'h0000_1256, "RING_SIZE written without its high byte");
    expect_register(REG_RING_BASE_HI, 32'h0000_00FF, "RING_BASE_HI written without its byte");
    wait_status_idle(50);
    write_register(REG_LOD, 32'h00F0_0000);
    write_register(REG_RING_BASE_HI, 32'd0);
    write_register(REG_RING_SIZE, 32'd0);

    // read-only registers ignore writes
    write_register(REG_ID, 32'h0);
    write_register(REG_RING_WRPTR, 32'h0000_0055);
    write_register(REG_TILE_COUNT, 32'h0000_0077);
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_ID, 32'h5654_4601, "ID after a write");
    expect_register(REG_RING_WRPTR, 32'd0, "RING_WRPTR after a write");
    expect_register(REG_TILE_COUNT, 32'hA534_A578, "TILE_COUNT after the byte-wise preset and a write");

    // outside the map
    foreach (unmapped[index]) begin
      reg_write(unmapped[index], 32'hFFFF_FFFF, response);
      if (response != 2'd2) begin
        fail($sformatf("write to %h outside the map answered %0d", unmapped[index], response));
      end
      reg_read(unmapped[index], value, response);
      if (response != 2'd2) begin
        fail($sformatf("read of %h outside the map answered %0d", unmapped[index], response));
      end
    end
    expect_register(REG_CTRL, 32'd0, "CTRL after writes outside the map");
    preset_when_idle(0);
    response_stall_percent = 30;
  endtask

  logic [11:0] unmapped [3] = '{12'h040, 12'h800, 12'hFFC};

  task automatic case_basic();
    start_unit(4);
    write_register(REG_CTRL, 32'd0);
    configure_ring(0, 0);
    case_registers();
    configure_ring(0, 4);
    write_register(REG_CTRL, 32'd1);
    run_scenario(SCENARIO_EXAMPLE);
    case_latency();
    run_scenario(SCENARIO_LANES);
    run_scenario(SCENARIO_OUTSIDE);
    run_scenario(SCENARIO_LOD_BIAS);
    run_scenario(SCENARIO_LOD_NEGATIVE);
    check_counters("basic");

    // records that trickle in behind waiting samples, then samples that trickle behind records
    rec_gap_percent = 70;
    run_scenario(SCENARIO_RECORD_RACE);
    rec_gap_percent = 0;
    smp_gap_percent = 60;
    run_scenario(SCENARIO_RECORD_RACE);
    set_lod_for(SCENARIO_WORKLOAD);
    for (int index = 0; index < 4; index++) begin
      send_tile(int'(case_scenarios[SCENARIO_WORKLOAD][31:0]) + index);
    end
    drain_lists(300);
    smp_gap_percent = 0;
    check_counters("link gaps");
    if (ordered_checked < 9) begin
      fail($sformatf("only %0d lists were checked in sample order", ordered_checked));
    end
  endtask

  task automatic case_errors();
    start_unit(4);
    run_scenario(SCENARIO_ERRORS);
    check_counters("errors");
    run_scenario(SCENARIO_FULL_LIST);
    check_counters("full list");
    run_scenario(SCENARIO_COLLIDE);
    run_scenario(SCENARIO_LAST_BEATS);
    run_scenario(SCENARIO_ONE_PAGE);
    run_scenario(SCENARIO_LONG_ROWS);
    check_counters("collisions");
    run_scenario(SCENARIO_ARITH);
    check_counters("random planes");
    run_scenario(SCENARIO_CANCEL);
    run_scenario(SCENARIO_EXACT);
    run_scenario(SCENARIO_EXPONENTS);
    run_scenario(SCENARIO_SPREAD);
    run_scenario(SCENARIO_FACTORS);
    check_counters("cancelling planes, exact sums, small exponents and factor bits");
  endtask

  // Ring rules under back-pressure, slow responses and a full ring
  task automatic case_fabric();
    logic [31:0] value;
    int short_first = int'(case_scenarios[SCENARIO_SHORT][31:0]);
    start_unit(1);
    aw_ready_percent = 30;
    w_ready_percent = 40;
    b_latency_min = 20;
    b_latency_max = 80;
    run_scenario(SCENARIO_SHORT);
    check_counters("back-pressure");

    // error responses still publish
    b_error_every = 3;
    aw_ready_percent = 100;
    w_ready_percent = 100;
    b_latency_min = 1;
    b_latency_max = 4;
    b_errors_sent = 0;
    run_scenario(SCENARIO_SHORT);
    if (b_errors_sent == 0) begin
      fail("no error response was sent");
    end
    expect_counter(REG_AXI_ERRORS, b_errors_sent, "AXI_ERRORS");
    b_error_every = 0;
    check_counters("error responses");

    // full ring held for several tiles: workload lists of about 30 beats into 256
    tiles_optional = 1'b1;
    for (int index = 0; index < 14; index++) begin
      send_tile(int'(case_scenarios[SCENARIO_WORKLOAD][31:0]) + index);
    end
    while (!links_idle()) begin
      wait_cycles(128);
    end
    wait_status_idle(400);
    read_register(REG_LISTS_DISCARDED, value);
    if (value < 5) begin
      fail($sformatf("only %0d lists discarded with the ring held full", value));
    end
    tiles_optional = 1'b0;
    drain_lists(100);
    check_counters("full ring");

    // the ring accepts lists again once read, and wraps across its end
    for (int index = 0; index < 12; index++) begin
      send_tile(int'(case_scenarios[SCENARIO_WORKLOAD][31:0]) + 14 + index);
      if (index % 3 == 2) begin
        while (!links_idle()) begin
          wait_cycles(64);
        end
        drain_lists(400);
      end
    end
    drain_lists(400);
    check_counters("ring wrap");

    // a short-tile stream with the fabric slow, so that both halves wait on the drain
    aw_ready_percent = 20;
    w_ready_percent = 25;
    b_latency_min = 60;
    b_latency_max = 120;
    configure_ring(4, 2);
    for (int index = 0; index < 40; index++) begin
      send_tile(short_first + index);
    end
    for (int index = 0; index < 3; index++) begin
      send_tile(int'(case_scenarios[SCENARIO_ONE_PAGE][31:0]) + index);
    end
    drain_lists(400);
    check_counters("slow fabric");
    aw_ready_percent = 100;
    w_ready_percent = 100;
    b_latency_min = 2;
    b_latency_max = 6;
  endtask

  // wready holds against the beat queue's reservations
  task automatic check_holds(input int planned, input string what);
    if (holds_taken != planned || hold_starts.size() != 0) begin
      fail($sformatf("%s: %0d of %0d planned wready holds taken", what, holds_taken, planned));
    end
    hold_starts.delete();
    holds_taken = 0;
  endtask

  task automatic run_held_lists(input int scenario, input int starts [$], input string what);
    int first = int'(case_scenarios[scenario][31:0]);
    int count = int'(case_scenarios[scenario][63:32]);
    set_lod_for(scenario);
    holds_taken = 0;
    foreach (starts[index]) begin
      hold_starts.push_back(starts[index]);
      send_tile(first + index % count);
    end
    while (!links_idle()) begin
      wait_cycles(256);
      service_ring();
    end
    drain_lists(300);
    check_counters(what);
    check_holds(starts.size(), what);
  endtask

  // Full lists, with wready low for 20 cycles from each of 22 consecutive cycles after the header. A row's place in
  // the pair stream repeats every eleven rows, so the starts cover two periods of it.
  task automatic case_row_hold();
    int starts [$];
    for (int start = 0; start < 22; start++) begin
      starts.push_back(start);
    end
    start_unit(16);
    run_held_lists(SCENARIO_LISTS_128, starts, "wready held from each row of a full list");
  endtask

  // Lists whose last row completes a pair and the odd last key, with wready low for 20 cycles from around their last
  // row reads: lists of 13 keys from before the header on, then a list of 45 keys from each of its last 12 rows
  task automatic case_end_hold();
    int starts [$];
    int keys = tile_field(int'(case_scenarios[SCENARIO_FACTORS][31:0]), 5);
    int rows = (44 * (keys < LIST_ENTRIES ? keys : LIST_ENTRIES) + 63) / 64;
    for (int start = -2; start < 10; start++) begin
      starts.push_back(start);
    end
    start_unit(4);
    run_held_lists(SCENARIO_LONG_ROWS, starts, "wready held at the end of lists of 13 keys");
    starts.delete();
    for (int early = 0; early < 12; early++) begin
      starts.push_back(rows - 1 - early);
    end
    run_held_lists(SCENARIO_FACTORS, starts, "wready held at the end of a list of 45 keys");
  endtask

  // Tile-count preset and epoch wrap
  task automatic preset_when_idle(input longint value);
    logic [31:0] status;
    write_register(REG_TILE_PRESET, 32'(value));
    expect_register(REG_TILE_PRESET, 32'(value), "TILE_PRESET read back");
    wait_status_idle(100);
    expect_register(REG_TILE_COUNT, 32'(value), "TILE_COUNT after the preset");
    next_tile_number = value;
  endtask

  task automatic case_epoch();
    int repeat_scenario = SCENARIO_REPEAT;
    start_unit(4);
    run_scenario(repeat_scenario);
    preset_when_idle(32'h0007_FFFE);
    run_scenario(repeat_scenario);
    expect_register(REG_TILE_COUNT, 32'h0008_0002, "TILE_COUNT after the wrap");
    preset_when_idle(32'h0007_FFFF);
    run_scenario(repeat_scenario);
    preset_when_idle(32'd1);
    run_scenario(repeat_scenario);
    preset_when_idle(32'hFFFF_FFFE);
    run_scenario(repeat_scenario);
    check_counters("epoch");

    // preset written while tiles are open and lists drain
    aw_ready_percent = 20;
    w_ready_percent = 30;
    b_latency_min = 40;
    b_latency_max = 90;
    set_lod_for(SCENARIO_SHORT);
    for (int index = 0; index < 12; index++) begin
      send_tile(int'(case_scenarios[SCENARIO_SHORT][31:0]) + index);
    end
    wait_cycles(200);
    preset_value = 32'h0000_1001;
    preset_floating = 1'b1;
    write_register(REG_TILE_PRESET, 32'(preset_value));
    for (int index = 0; index < 4; index++) begin
      send_tile(int'(case_scenarios[SCENARIO_REPEAT][31:0]) + index);
    end
    drain_lists(400);
    if (preset_floating) begin
      expect_register(REG_TILE_COUNT, 32'(preset_value), "TILE_COUNT with the preset applied after the last tile");
      preset_floating = 1'b0;
    end
    check_counters("preset while draining");
    aw_ready_percent = 100;
    w_ready_percent = 100;
    b_latency_min = 2;
    b_latency_max = 6;
  endtask

  // Disable, ring reprogram and register reset during a list
  task automatic wait_list_write();
    first_write_cycle = -1;
    while (first_write_cycle < 0) begin
      @(posedge core_clk);
    end
  endtask

  task automatic case_control();
    logic [31:0] value;
    int workload_first = int'(case_scenarios[SCENARIO_WORKLOAD][31:0]);
    start_unit(4);

    // disabled: lists discarded and counted, tiles keep flowing
    write_register(REG_CTRL, 32'd0);
    tiles_optional = 1'b1;
    for (int index = 0; index < 4; index++) begin
      send_tile(workload_first + index);
    end
    while (!links_idle()) begin
      wait_cycles(64);
    end
    wait_status_idle(200);
    if (bursts_seen != 0) begin
      fail($sformatf("%0d bursts written while disabled", bursts_seen));
    end
    expect_counter(REG_LISTS_DISCARDED, 4, "LISTS_DISCARDED while disabled");
    tiles_optional = 1'b0;
    expected.delete();
    lists_missing = 0;
    write_register(REG_CTRL, 32'd1);
    for (int index = 4; index < 8; index++) begin
      send_tile(workload_first + index);
    end
    drain_lists(300);
    check_counters("re-enabled");

    // ring reprogrammed during a list write: that list is not published
    w_ready_percent = 10;
    send_tile(workload_first + 8);
    wait_list_write();
    expected[0].optional = 1'b1;
    write_register(REG_RING_SIZE, 32'd4);
    w_ready_percent = 100;
    wait_status_idle(400);
    drain_lists(400);
    expect_counter(REG_LISTS_DISCARDED, 1, "LISTS_DISCARDED after a reprogram during a list");
    lists_missing = 0;
    for (int index = 9; index < 12; index++) begin
      send_tile(workload_first + index);
    end
    drain_lists(300);
    check_counters("after the reprogram");

    // register reset during a list write: not published, registers at reset values, tiles keep flowing
    w_ready_percent = 10;
    send_tile(workload_first + 12);
    wait_list_write();
    expected[0].optional = 1'b1;
    tiles_optional = 1'b1;
    for (int index = 13; index < 16; index++) begin
      send_tile(workload_first + index);
    end
    reg_reset_then_read(REG_RESET_MIN_CYCLES, REG_RING_SIZE, value);
    if (value != 0) begin
      fail($sformatf("RING_SIZE reads %h right after the register reset", value));
    end
    w_ready_percent = 100;
    while (!links_idle()) begin
      wait_cycles(64);
    end
    wait_status_idle(400);
    expect_register(REG_RING_WRPTR, 32'd0, "RING_WRPTR after the register reset");
    expected.delete();
    lists_missing = 0;
    tiles_optional = 1'b0;
    configure_ring(8, 2);
    write_register(REG_CTRL, 32'd1);
    clear_counters();
    run_scenario(SCENARIO_LANES);
    check_counters("after the register reset");
  endtask

  // Core reset alone in mid-traffic: lists published before it are still checked, the rest are lost
  task automatic reset_core_in_traffic(input int cycles, input string what);
    expectation_t saved [$];
    saved = expected;
    core_reset(cycles);
    after_core_reset(what);
    expect_counter(REG_LISTS_WRITTEN, 0, {what, ": LISTS_WRITTEN after the core reset"});
    expect_counter(REG_SAMPLES_REJECTED, 0, {what, ": SAMPLES_REJECTED after the core reset"});
    expect_register(REG_TILE_COUNT, 32'd0, {what, ": TILE_COUNT after the core reset"});
    expected = saved;
    foreach (expected[index]) begin
      expected[index].optional = 1'b1;
    end
    service_ring();
    expected.delete();
    next_tile_number = 0;
    clear_counters();
  endtask

  task automatic case_core_reset();
    logic [31:0] value;
    logic [1:0] response;
    int workload_first = int'(case_scenarios[SCENARIO_WORKLOAD][31:0]);
    start_unit(8);

    // mid-tile, with lists published and counters running
    send_scenario(SCENARIO_ERRORS);
    drain_lists(300);
    for (int index = 0; index < 6; index++) begin
      send_tile(workload_first + index);
    end
    wait_cycles(300);
    reset_core_in_traffic(CORE_RESET_MIN_CYCLES, "mid-tile");
    expect_register(REG_CTRL, 32'd1, "CTRL kept through a core reset");
    run_scenario(SCENARIO_LANES);
    check_counters("after the mid-tile reset");

    // mid-burst with responses outstanding
    b_latency_min = 100;
    b_latency_max = 150;
    w_ready_percent = 60;
    for (int index = 6; index < 12; index++) begin
      send_tile(workload_first + index);
    end
    while (outstanding < 2) begin
      @(posedge core_clk);
    end
    reset_core_in_traffic(CORE_RESET_MIN_CYCLES + 3, "mid-burst");
    b_latency_min = 2;
    b_latency_max = 6;
    w_ready_percent = 100;
    run_scenario(SCENARIO_ONE_PAGE);
    check_counters("after the mid-burst reset");

    // a register write during the core reset waits, and takes effect after it
    fork
      core_reset(40);
      begin
        wait_cycles(6);
        reg_write(REG_LOD, 32'h0040_1018, response);
        if (response != 2'd0) begin
          fail($sformatf("LOD write during the core reset answered %0d", response));
        end
      end
      begin
        int low_cycles = 0;
        while (core_rst_n === 1'b1) @(posedge reg_clk);
        while (core_rst_n === 1'b0) begin
          @(posedge reg_clk);
          low_cycles++;
          if (s_axil_awvalid && s_axil_awready || s_axil_wvalid && s_axil_wready) begin
            fail("the register slave accepted a transfer during the core reset");
          end
          if (low_cycles > 2 && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
            fail("the register slave is ready during the core reset");
          end
        end
      end
    join
    after_core_reset("register write during the core reset");
    clear_counters();
    expect_register(REG_LOD, 32'h0040_1018, "LOD written during the core reset");
    send_scenario(SCENARIO_LOD_BIAS);
    drain_lists(300);
    check_counters("register write during the core reset");

    // a tile waiting on both links in the first cycle after the reset
    expected.delete();
    next_tile_number = 0;
    fork
      core_reset(CORE_RESET_MIN_CYCLES);
      begin
        wait_cycles(4);
        send_tile(int'(case_scenarios[SCENARIO_EXAMPLE][31:0]));
      end
    join
    drain_lists(600);
    check_counters("tile waiting through the reset");
  endtask

  // Minimum-length resets, alone and together, at every cycle of a register write that crosses to the core
  task automatic short_check(input string what);
    drain_lists(600);
    clear_counters();
    send_tile(int'(case_scenarios[SCENARIO_EXAMPLE][31:0]));
    send_tile(int'(case_scenarios[SCENARIO_LANES][31:0]) + 4);
    drain_lists(1000);
    check_counters(what);
  endtask

  task automatic case_reset_lengths();
    logic [1:0] response;
    logic [31:0] value;

    // both at their minimum, from the random start state
    fork
      core_reset(CORE_RESET_MIN_CYCLES);
      reg_reset(REG_RESET_MIN_CYCLES);
    join
    after_core_reset("minimum resets together");
    expect_register(REG_TILE_COUNT, 32'd0, "TILE_COUNT after the minimum resets");
    expect_register(REG_CTRL, 32'd0, "CTRL after the minimum resets");
    expect_register(REG_RING_BASE_LO, 32'd0, "RING_BASE_LO after the minimum resets");
    expect_register(REG_RING_BASE_HI, 32'd0, "RING_BASE_HI after the minimum resets");
    expect_register(REG_RING_SIZE, 32'd0, "RING_SIZE after the minimum resets");
    expect_register(REG_RING_RDPTR, 32'd0, "RING_RDPTR after the minimum resets");
    expect_register(REG_LOD, 32'h00F0_0000, "LOD after the minimum resets");
    expect_register(REG_TILE_PRESET, 32'd0, "TILE_PRESET after the minimum resets");
    expect_register(REG_RING_WRPTR, 32'd0, "RING_WRPTR after the minimum resets");
    configure_ring(0, 2);
    write_register(REG_CTRL, 32'd1);
    clear_counters();
    short_check("minimum resets together");

    // core alone at its minimum
    core_reset(CORE_RESET_MIN_CYCLES);
    after_core_reset("minimum core reset");
    expect_register(REG_CTRL, 32'd1, "CTRL after a core reset alone");
    short_check("minimum core reset");

    // register alone at its minimum, then an access in its first cycle
    reg_reset_then_read(REG_RESET_MIN_CYCLES, REG_CTRL, value);
    if (value != 0) begin
      fail($sformatf("CTRL reads %h in the first cycle after the register reset", value));
    end
    configure_ring(0, 2);
    write_register(REG_CTRL, 32'd1);
    short_check("minimum register reset");

    // a core reset starting in each cycle of a LOD write and of a preset write
    for (int offset = 0; offset < 8; offset++) begin
      fork
        reg_write(REG_TILE_PRESET, 32'd100 + offset, response);
        begin
          while (!(s_axil_wvalid && s_axil_wready)) @(posedge core_clk);
          wait_cycles(offset);
          core_reset(CORE_RESET_MIN_CYCLES);
        end
      join
      after_core_reset($sformatf("core reset %0d cycles into a preset write", offset));
      wait_status_idle(100);
      read_register(REG_TILE_COUNT, value);
      if (value != 0 && value != 100 + offset) begin
        fail($sformatf("TILE_COUNT %0d after a core reset %0d cycles into a preset", value, offset));
      end
      next_tile_number = value;
      short_check($sformatf("core reset %0d cycles into a preset write", offset));
    end

    // a register reset in each register cycle of a CTRL and LOD write
    for (int offset = 0; offset < 4; offset++) begin
      fork
        reg_write(offset % 2 ? REG_LOD : REG_RING_SIZE, 32'h0000_0003, response);
        begin
          while (!(s_axil_wvalid && s_axil_wready)) @(posedge reg_clk);
          repeat (offset) @(posedge reg_clk);
          reg_reset(REG_RESET_MIN_CYCLES);
        end
      join
      expect_register(REG_LOD, 32'h00F0_0000, "LOD after a register reset during a write");
      expect_register(REG_RING_SIZE, 32'd0, "RING_SIZE after a register reset during a write");
      configure_ring(0, 2);
      write_register(REG_CTRL, 32'd1);
      expected.delete();
      wait_status_idle(100);
      short_check($sformatf("register reset %0d cycles into a write", offset));
    end

    for (int offset = 0; offset < 4; offset++) begin
      reset_during_publish(offset, 1'b1);
      reset_during_publish(offset, 1'b0);
    end
  endtask

  // A reset in each cycle of a list's publish, which crosses from the core to the registers
  task automatic reset_during_publish(input int offset, input bit core);
    logic [31:0] previous;
    expectation_t published;
    logic [31:0] after;
    read_register(REG_RING_WRPTR, previous);
    b_latency_min = 20;
    b_latency_max = 20;
    send_tile(int'(case_scenarios[SCENARIO_EXAMPLE][31:0]));
    published = expected[expected.size() - 1];
    do begin
      @(posedge core_clk);
    end while (!(m_axi_bvalid && m_axi_bready));
    wait_cycles(offset);
    if (core) begin
      core_reset(CORE_RESET_MIN_CYCLES);
      after_core_reset($sformatf("core reset %0d cycles after a list's response", offset));
      read_register(REG_RING_WRPTR, after);
      if (after != previous && after != previous + 2) begin
        fail($sformatf("RING_WRPTR moved from %0d to %0d over a core reset during its publish", previous, after));
      end
      if (after == previous + 2) begin
        expected.push_back(published);
        service_ring();
      end
      ring_read = int'(after);
      write_register(REG_RING_RDPTR, after);
      next_tile_number = 0;
    end else begin
      reg_reset(REG_RESET_MIN_CYCLES);
      expect_register(REG_RING_WRPTR, 32'd0, "RING_WRPTR after a register reset during a publish");
      configure_ring(0, 2);
      write_register(REG_CTRL, 32'd1);
    end
    b_latency_min = 2;
    b_latency_max = 6;
    wait_status_idle(100);
    expected.delete();
    clear_counters();
    short_check($sformatf("%s reset %0d cycles after a list's response", core ? "core" : "register", offset));
  endtask

  // Ring races: a ring write or a register reset at a list's boundary, judged at the ports
  //
  // A trial sends list A of the last_beats scenario (64 keys, 33 beats) and list B right behind it (25 keys, 14 beats,
  // four sample beats), so that B is offered while A drains and starts as soon as A's addresses and beats are out. We
  // record the trial's bursts, beats and responses, the register reset's start, and the core edge after the register
  // clock edge at which a register write takes effect, which is the first edge that sees the slave's B response high.
  bit race_recording = 1'b0;
  longint race_aw_address [$];
  int race_aw_beats [$];
  longint race_aw_cycles [$];
  longint race_w_cycles [$];
  longint race_b_cycles [$];
  longint race_write_cycles [$];
  longint race_reset_cycle = -1;
  bit race_lite_b_seen = 1'b0;

  always @(posedge core_clk) begin
    if (race_recording) begin
      if (m_axi_awvalid && m_axi_awready) begin
        race_aw_address.push_back(longint'(m_axi_awaddr));
        race_aw_beats.push_back(int'(m_axi_awlen) + 1);
        race_aw_cycles.push_back(cycle);
      end
      if (m_axi_wvalid && m_axi_wready) begin
        race_w_cycles.push_back(cycle);
      end
      if (m_axi_bvalid && m_axi_bready) begin
        race_b_cycles.push_back(cycle);
      end
      if (s_axil_bvalid && !race_lite_b_seen) begin
        race_write_cycles.push_back(cycle);
      end
      if (!reg_rst_n && race_reset_cycle < 0) begin
        race_reset_cycle = cycle;
      end
    end
    race_lite_b_seen = s_axil_bvalid;
  end

  function automatic int race_list_beats(int tile);
    int keys = tile_field(tile, 5);
    return 1 + ((keys < LIST_ENTRIES ? keys : LIST_ENTRIES) + 1) / 2;
  endfunction

  // Ring offsets run modulo the ring's beats
  function automatic int ring_offset(int offset);
    return offset % (ring_pages * 256);
  endfunction

  function automatic int ring_distance(int from, int to);
    return (to - from + ring_pages * 256) % (ring_pages * 256);
  endfunction

  // A's bursts are the trial's first bursts up to A's beats
  function automatic int race_bursts_of_a(int list_beats);
    int beats = 0;
    foreach (race_aw_beats[index]) begin
      if (beats == list_beats) begin
        return index;
      end
      beats += race_aw_beats[index];
    end
    return race_aw_beats.size();
  endfunction

  // A and B sent at a chosen core clock phase after a register clock edge, both optional, since either may be spoiled
  task automatic race_send(input int phase);
    int first = int'(case_scenarios[SCENARIO_LAST_BEATS][31:0]);
    race_aw_address.delete();
    race_aw_beats.delete();
    race_aw_cycles.delete();
    race_w_cycles.delete();
    race_b_cycles.delete();
    race_write_cycles.delete();
    race_reset_cycle = -1;
    @(posedge reg_clk);
    repeat (phase) @(posedge core_clk);
    #(drive_offset);
    race_recording = 1'b1;
    tiles_optional = 1'b1;
    send_tile(first);
    send_tile(first + 1);
    tiles_optional = 1'b0;
    while (race_aw_address.size() == 0) begin
      @(posedge core_clk);
    end
  endtask

  // A ring write (RING_SIZE with its own value, or RING_BASE_LO with a new base) takes effect in one of the register
  // cycles around A's last response. Whatever its cycle, RING_WRPTR never moves back and names only the ends of lists
  // published in order. B goes on from A's end when it started before the write or A was published, and starts at
  // RING_WRPTR in the new ring otherwise. Each list is counted once, as written or as discarded.
  //
  // A hit is a trial in which the master sees the write, takes A's last response and starts B in one core cycle. The
  // write then takes effect (the slave raises its B response) at the register edge one core cycle before A's last
  // handshake, and B's first address is taken six core cycles after that handshake (fit check, header, address).
  int race_hits = 0;

  task automatic ring_publish_trial(input int phase, input int offset, input bit new_base, input string what);
    logic [31:0] value;
    logic [39:0] old_base = ring_base;
    logic [39:0] next_base = ring_base;
    int first = int'(case_scenarios[SCENARIO_LAST_BEATS][31:0]);
    int a_beats = race_list_beats(first);
    int b_beats = race_list_beats(first + 1);
    int start;
    int previous;
    int pointer;
    int bursts_a;
    int b_offset = -1;
    bit b_new = 1'b0;
    int written;
    longint write_cycle = -1;
    longint response_cycle = -1;
    longint b_cycle = -1;
    string ring_name = "";
    string trial;

    read_register(REG_RING_WRPTR, value);
    start = int'(value);
    if (start != ring_read) begin
      fail($sformatf("%s: RING_WRPTR %0d before the trial, read pointer %0d", what, start, ring_read));
    end
    if (new_base) begin
      next_base = MEMORY_BASE + 40'((old_base == MEMORY_BASE + 40'(2 * 4096) ? 6 : 2) * 4096);
    end
    race_send(phase);
    wait_cycles(offset);
    axil_order = 0;
    if (new_base) begin
      write_register(REG_RING_BASE_LO, next_base[31:0]);
    end else begin
      write_register(REG_RING_SIZE, ring_pages);
    end

    // RING_WRPTR while the lists complete
    previous = start;
    for (int poll = 0; poll < 8; poll++) begin
      read_register(REG_RING_WRPTR, value);
      pointer = int'(value);
      if (pointer != start && pointer != ring_offset(start + a_beats) && pointer != ring_offset(start + b_beats) &&
          pointer != ring_offset(start + a_beats + b_beats)) begin
        fail($sformatf("%s: RING_WRPTR %0d is no list's end from %0d (lists of %0d and %0d beats)", what, pointer,
                       start, a_beats, b_beats));
      end
      if (ring_distance(start, pointer) < ring_distance(start, previous)) begin
        fail($sformatf("%s: RING_WRPTR moved back from %0d to %0d", what, previous, pointer));
      end
      previous = pointer;
    end
    wait_status_idle(100);
    race_recording = 1'b0;
    read_register(REG_RING_WRPTR, value);
    pointer = int'(value);
    if (ring_distance(start, pointer) < ring_distance(start, previous)) begin
      fail($sformatf("%s: RING_WRPTR moved back from %0d to %0d", what, previous, pointer));
    end

    // B's first burst, and in which ring
    bursts_a = race_bursts_of_a(a_beats);
    if (race_aw_address.size() > bursts_a) begin
      longint address = race_aw_address[bursts_a];
      b_new = new_base && address >= longint'(next_base) && address < longint'(next_base) + 16 * ring_pages * 256;
      b_offset = int'((address - longint'(b_new ? next_base : old_base)) >> 4);
      b_cycle = race_aw_cycles[bursts_a];
    end
    if (bursts_a > 0 && race_b_cycles.size() >= bursts_a) begin
      response_cycle = race_b_cycles[bursts_a - 1];
    end
    if (race_write_cycles.size() > 0) begin
      write_cycle = race_write_cycles[0];
    end
    if (race_write_cycles.size() == 1 && write_cycle == response_cycle && b_cycle == response_cycle + 6) begin
      race_hits++;
    end
    if (b_new) begin
      ring_name = " of the new ring";
    end
    trial = $sformatf("%s: write at %0d, A's last response at %0d, B's first burst at %0d", what, write_cycle,
                      response_cycle, b_cycle);
    trial = $sformatf("%s, RING_WRPTR %0d to %0d, B from %0d%s", trial, start, pointer, b_offset, ring_name);
    if (trace_registers) begin
      $display("%s", trial);
    end

    // The outcomes that the ring rules allow: A and B spoiled, A published and B spoiled behind it, A spoiled and B
    // from RING_WRPTR, both published
    written = -1;
    if (pointer == start && b_offset == ring_offset(start + a_beats) && !b_new) begin
      written = 0;
    end else if (pointer == ring_offset(start + a_beats) && b_offset == ring_offset(start + a_beats) && !b_new) begin
      written = 1;
    end else if (pointer == ring_offset(start + b_beats) && b_offset == start && b_new == new_base) begin
      written = 1;
    end else if (pointer == ring_offset(start + a_beats + b_beats) && b_offset == ring_offset(start + a_beats) &&
                 b_new == new_base) begin
      written = 2;
    end
    if (written < 0) begin
      fail({trial, ", which the ring rules do not allow"});
      written = 0;
    end

    // With the size written, the lists up to RING_WRPTR are read from the ring. A new base leaves what was published
    // in the old ring, so only the counters are checked.
    if (new_base) begin
      expected.delete();
      lists_checked = written;
      lists_missing = 2 - written;
      ring_base = next_base;
      ring_read = pointer;
      write_register(REG_RING_RDPTR, pointer);
    end else begin
      service_ring();
      while (expected.size() > 0) begin
        void'(expected.pop_front());
        lists_missing++;
      end
      if (lists_checked != written) begin
        fail($sformatf("%s: %0d lists read from the ring, %0d expected", trial, lists_checked, written));
      end
    end
    check_counters(what);
  endtask

  // Responses 2 to 4 cycles after each burst's last beat move A's last response around B's start, and the write is
  // swept over the register cycles around that response
  task automatic case_ring_publish();
    string register_name;
    start_unit(2);
    for (int variant = 0; variant < 2; variant++) begin
      if (variant == 0) begin
        register_name = "RING_SIZE";
      end else begin
        register_name = "RING_BASE_LO";
      end
      race_hits = 0;
      for (int latency = 2; latency <= 4; latency++) begin
        b_latency_min = latency;
        b_latency_max = latency;
        for (int offset = 42; offset < 50; offset++) begin
          for (int phase = 0; phase < 2; phase++) begin
            ring_publish_trial(phase, offset, variant == 1,
                               $sformatf("%s written %0d cycles after A's first burst, phase %0d, responses %0d late",
                                         register_name, offset, phase, latency));
          end
        end
      end
      $display("ring_publish: %0d trials with the %s write, A's last response and B's start in one cycle", race_hits,
               register_name);
      if (race_hits == 0) begin
        fail($sformatf("no %s write took effect in the cycle of A's last response and B's start", register_name));
      end
    end
    b_latency_min = 2;
    b_latency_max = 6;
  endtask

  // Register reset as list B starts. A list of two beats moves RING_WRPTR from 0 and stays unread. A is then written
  // from RING_WRPTR and answered 30 cycles after each burst, so the reset spoils it, and the reset starts in each core
  // cycle around A's last beat. B either starts before the reset, goes on from A's end in the old ring and is spoiled,
  // or starts with the reset under way and is discarded; it is never written from another offset. Afterwards
  // RING_WRPTR is 0 and no list is counted as written.
  int reset_distances [$];
  bit reset_b_written [$];

  task automatic reset_start_trial(input int phase, input int offset, input string what);
    logic [31:0] value;
    logic [39:0] old_base = ring_base;
    int first = int'(case_scenarios[SCENARIO_LAST_BEATS][31:0]);
    int a_beats = race_list_beats(first);
    int b_beats = race_list_beats(first + 1);
    int start;
    int bursts_a;
    int b_sent = 0;
    int distance;
    string outcome;
    string trial;

    b_latency_min = 2;
    b_latency_max = 6;
    send_tile(int'(case_scenarios[SCENARIO_EXAMPLE][31:0]));
    wait_status_idle(100);
    expected.delete();
    read_register(REG_RING_WRPTR, value);
    start = int'(value);

    b_latency_min = 30;
    b_latency_max = 30;
    race_send(phase);
    wait_cycles(offset);
    reg_reset(REG_RESET_MIN_CYCLES);
    wait_status_idle(100);
    race_recording = 1'b0;

    bursts_a = race_bursts_of_a(a_beats);
    distance = race_w_cycles.size() >= a_beats ? int'(race_reset_cycle - race_w_cycles[a_beats - 1]) : 1 << 20;
    for (int index = bursts_a; index < race_aw_beats.size(); index++) begin
      b_sent += race_aw_beats[index];
    end
    if (b_sent > 0) begin
      outcome = $sformatf("B written from %0d", int'((race_aw_address[bursts_a] - longint'(old_base)) >> 4));
    end else begin
      outcome = "B discarded";
    end
    trial = $sformatf("%s: reset %0d cycles after A's last beat, A from %0d, %s", what, distance, start, outcome);
    if (trace_registers) begin
      $display("%s", trial);
    end
    if (bursts_a == 0 || race_aw_address[0] != longint'(old_base) + 16 * start) begin
      fail({trial, ": A was not written from RING_WRPTR"});
    end
    if (b_sent > 0 && (b_sent != b_beats ||
                       race_aw_address[bursts_a] != longint'(old_base) + 16 * ring_offset(start + a_beats))) begin
      fail({trial, $sformatf(": B (%0d beats) must go on from A's end (%0d) in the old ring, or be discarded", b_sent,
                             ring_offset(start + a_beats))});
    end
    reset_distances.push_back(distance);
    reset_b_written.push_back(b_sent > 0);

    // A's discard comes after the reset; B's is lost when the reset clears it
    expect_register(REG_RING_WRPTR, 32'd0, {trial, ": RING_WRPTR after the register reset"});
    expect_counter(REG_LISTS_WRITTEN, 0, {trial, ": LISTS_WRITTEN"});
    read_register(REG_LISTS_DISCARDED, value);
    if (value != 1 && value != 2) begin
      fail($sformatf("%s: LISTS_DISCARDED reads %0d, expected A's discard and perhaps B's", trial, value));
    end
    expected.delete();
    configure_ring(phase == 0 ? 2 : 6, 2);
    write_register(REG_CTRL, 32'd1);
    clear_counters();
  endtask

  task automatic case_reset_start();
    int lowest = 1 << 20;
    int highest = -(1 << 20);
    bit discarded_seen = 1'b0;
    bit written_seen = 1'b0;
    start_unit(2);
    reset_distances.delete();
    reset_b_written.delete();
    for (int offset = 40; offset < 51; offset++) begin
      for (int phase = 0; phase < 2; phase++) begin
        reset_start_trial(phase, offset,
                          $sformatf("register reset %0d cycles after A's first burst, phase %0d", offset, phase));
      end
    end
    b_latency_min = 2;
    b_latency_max = 6;

    // The resets must cover B's start: B written in some trials and discarded in others, with the reset's start
    // taking every cycle between
    foreach (reset_distances[index]) begin
      lowest = reset_distances[index] < lowest ? reset_distances[index] : lowest;
      highest = reset_distances[index] > highest ? reset_distances[index] : highest;
      discarded_seen |= !reset_b_written[index];
      written_seen |= reset_b_written[index];
    end
    for (int distance = lowest; distance <= highest; distance++) begin
      if (!(distance inside {reset_distances})) begin
        fail($sformatf("no register reset started %0d cycles after A's last beat", distance));
      end
    end
    $display("reset_start: resets from %0d to %0d cycles after A's last beat, B written %0d, B discarded %0d", lowest,
             highest, written_seen, discarded_seen);
    if (!discarded_seen || !written_seen) begin
      fail("the register resets did not cover B's start");
    end
  endtask

  // Sequencer
  initial begin
    string tests;
    int seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("test=%s", tests)) begin
      tests = "basic";
    end
    test_name = tests;
    case (tests)
      "workload": case_workload();
      "workload_late": case_workload_late();
      "workload_late_full": case_workload_late_full();
      "basic": case_basic();
      "errors": case_errors();
      "fabric": case_fabric();
      "row_hold": case_row_hold();
      "end_hold": case_end_hold();
      "fabric_holds": begin
        case_fabric();
        case_row_hold();
        case_end_hold();
      end
      "epoch": case_epoch();
      "control": case_control();
      "core_reset": case_core_reset();
      "reset_lengths": case_reset_lengths();
      "ring_publish": case_ring_publish();
      "reset_start": case_reset_start();
      "ring_races": begin
        case_ring_publish();
        case_reset_start();
      end
      "control_ring": begin
        case_control();
        case_ring_publish();
        case_reset_start();
      end
      default: fail({"unknown test ", tests});
    endcase
    $display("checked %0d lists, %0d in sample order, in %0d cycles", lists_total, ordered_checked, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
