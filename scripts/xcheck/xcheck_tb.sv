// Four-state check that no control output of the top is unknown once the resets have acted
`timescale 1ns / 1ps

module xcheck_tb;

  import vtf_pkg::*;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int CLEAR_LIMIT = 300;
  localparam int TIMEOUT_CYCLES = 4000;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_LOD = 12'h00C;
  localparam logic [11:0] REG_RING_BASE_LO = 12'h010;
  localparam logic [11:0] REG_RING_SIZE = 12'h018;
  localparam logic [11:0] REG_TILE_COUNT = 12'h024;
  localparam logic [11:0] REG_LISTS_WRITTEN = 12'h02C;

  // reg_clk rises with every second core_clk edge, from the same origin
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  int   cycle = 0;

  initial begin
    forever begin
      #0.37;
      core_clk = 1'b1;
      reg_clk = ~reg_clk;
      #0.37;
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // design ports, idle at known values
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic         smp_valid = 1'b0;
  logic         smp_ready;
  logic [255:0] smp_data = '0;
  logic         smp_last = 1'b0;
  logic         rec_valid = 1'b0;
  logic         rec_ready;
  logic [255:0] rec_data = '0;
  logic         rec_last = 1'b0;

  logic         m_axi_awvalid;
  logic         m_axi_awready = 1'b1;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_wvalid;
  logic         m_axi_wready = 1'b1;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid = 1'b0;
  logic         m_axi_bready;
  logic [1:0]   m_axi_bresp = 2'b00;

  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  chiffon_vtf dut (.*);

  // checked outputs
  logic checking = 1'b0;
  int   unknown_cycles = 0;
  int   checked_cycles = 0;

  task automatic expect_known(string name, logic [255:0] value, int width);
    logic [255:0] bits;
    bits = value & ((256'b1 << width) - 1);
    if ($isunknown(bits)) begin
      if (unknown_cycles < 20) $display("xcheck: cycle %0d: %s is %0h", cycle, name, bits);
      unknown_cycles++;
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles++;
      expect_known("smp_ready", smp_ready, 1);
      expect_known("rec_ready", rec_ready, 1);
      expect_known("m_axi_awvalid", m_axi_awvalid, 1);
      expect_known("m_axi_wvalid", m_axi_wvalid, 1);
      expect_known("m_axi_wlast", m_axi_wlast, 1);
      expect_known("m_axi_bready", m_axi_bready, 1);
      expect_known("s_axil_awready", s_axil_awready, 1);
      expect_known("s_axil_wready", s_axil_wready, 1);
      expect_known("s_axil_bvalid", s_axil_bvalid, 1);
      expect_known("s_axil_arready", s_axil_arready, 1);
      expect_known("s_axil_rvalid", s_axil_rvalid, 1);
      expect_known("scan_out", scan_out, SCAN_CHAINS);

      // The address channel's fields and the responses count as control while their valid is high.
      if (m_axi_awvalid === 1'b1) begin
        expect_known("m_axi_awaddr", m_axi_awaddr, 40);
        expect_known("m_axi_awlen", m_axi_awlen, 8);
        expect_known("m_axi_awsize", m_axi_awsize, 3);
        expect_known("m_axi_awburst", m_axi_awburst, 2);
      end
      if (s_axil_bvalid === 1'b1) expect_known("s_axil_bresp", s_axil_bresp, 2);
      if (s_axil_rvalid === 1'b1) expect_known("s_axil_rresp", s_axil_rresp, 2);
    end
  end

  // fabric: a response for every burst, once its last beat is in
  int bursts_open = 0;
  int bursts_done = 0;

  always @(posedge core_clk) begin
    if (m_axi_wvalid === 1'b1 && m_axi_wready && m_axi_wlast === 1'b1) bursts_open <= bursts_open + 1;
    if (m_axi_bvalid && m_axi_bready === 1'b1) begin
      bursts_done <= bursts_done + 1;
      bursts_open <= bursts_open - 1 + ((m_axi_wvalid === 1'b1 && m_axi_wready && m_axi_wlast === 1'b1) ? 1 : 0);
    end
  end

  always @(negedge core_clk) begin
    m_axi_bvalid <= core_rst_n && bursts_open > 0;
  end

  // register master on reg_clk
  task automatic register_write(logic [11:0] address, logic [31:0] data);
    logic address_taken;
    logic data_taken;
    int   waited = 0;
    @(negedge reg_clk);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_bready = 1'b1;
    do begin
      @(posedge reg_clk);
      address_taken = s_axil_awvalid && s_axil_awready === 1'b1;
      data_taken = s_axil_wvalid && s_axil_wready === 1'b1;
      #0.1;
      if (address_taken) s_axil_awvalid = 1'b0;
      if (data_taken) s_axil_wvalid = 1'b0;
      if (++waited > 200) $fatal(1, "xcheck: register write to %h never completed", address);
    end while (s_axil_awvalid || s_axil_wvalid);
    do begin
      @(posedge reg_clk);
      if (++waited > 200) $fatal(1, "xcheck: register write to %h has no response", address);
    end while (s_axil_bvalid !== 1'b1);
    #0.1;
    s_axil_bready = 1'b0;
    s_axil_wstrb = '0;
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] data);
    logic address_taken;
    int   waited = 0;
    @(negedge reg_clk);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    s_axil_rready = 1'b1;
    do begin
      @(posedge reg_clk);
      address_taken = s_axil_arready === 1'b1;
      #0.1;
      if (++waited > 200) $fatal(1, "xcheck: register read of %h never accepted", address);
    end while (!address_taken);
    s_axil_arvalid = 1'b0;
    do begin
      @(posedge reg_clk);
      data = s_axil_rdata;
      if (++waited > 200) $fatal(1, "xcheck: register read of %h has no data", address);
    end while (s_axil_rvalid !== 1'b1);
    #0.1;
    s_axil_rready = 1'b0;
  endtask

  // links: records of a tile, then its sample beats
  function automatic logic [23:0] coefficient(int exponent);
    return {1'b0, 7'(exponent + 63), 16'h0000};
  endfunction

  task automatic send_record(int number, logic last);
    logic [255:0] record;
    record = '0;
    record[23:0] = coefficient(-5);
    record[119:96] = coefficient(-5);
    record[215:192] = coefficient(0);
    record[231:216] = 16'h1230 + 16'(number);
    record[235:232] = 4'd10;
    record[239:236] = 4'd10;
    record[243:240] = 4'd10;
    @(negedge core_clk);
    rec_valid = 1'b1;
    rec_data = record;
    rec_last = last;
    do @(posedge core_clk); while (rec_ready !== 1'b1);
    #0.1;
    rec_valid = 1'b0;
    rec_last = 1'b0;
  endtask

  task automatic send_beat(int row, int primitives, logic last);
    logic [255:0] beat;
    for (int slot = 0; slot < 8; slot++) begin
      beat[32 * slot +: 32] = {1'b1, 15'b0, 6'(slot % primitives), 5'(row), 5'(4 * slot)};
    end
    @(negedge core_clk);
    smp_valid = 1'b1;
    smp_data = beat;
    smp_last = last;
    do @(posedge core_clk); while (smp_ready !== 1'b1);
    #0.1;
    smp_valid = 1'b0;
    smp_last = 1'b0;
  endtask

  task automatic send_tile(int primitives, int beats);
    for (int number = 0; number < primitives; number++) send_record(number, number == primitives - 1);
    for (int row = 0; row < beats; row++) send_beat(row, primitives, row == beats - 1);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // sequence
  logic [31:0] value;

  initial begin
    fork
      begin
        wait_core(TIMEOUT_CYCLES);
        $fatal(1, "xcheck: time-out after %0d cycles", TIMEOUT_CYCLES);
      end
    join_none

    // both resets at their minimum lengths, the register reset released on its own clock
    fork
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        @(negedge core_clk);
        reg_rst_n = 1'b1;
      end
      begin
        wait_core(CORE_RESET_CYCLES);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    @(posedge core_clk);
    checking = 1'b1;

    // idle through the bank clear, then configure and read back
    wait_core(CLEAR_LIMIT);
    $display("xcheck: cycle %0d: registers", cycle);
    register_read(REG_ID, value);
    $display("xcheck: ID %h", value);
    register_write(REG_RING_BASE_LO, 32'h0004_0000);
    register_write(REG_RING_SIZE, 32'd1);
    register_write(REG_LOD, 32'h00F0_0000);
    register_write(REG_CTRL, 32'd1);
    register_read(REG_STATUS, value);

    // traffic: two tiles, the second during a register reset
    $display("xcheck: cycle %0d: tiles, and a register reset", cycle);
    send_tile(3, 6);
    wait_core(60);
    fork
      send_tile(2, 4);
      begin
        wait_core(3);
        @(negedge reg_clk);
        reg_rst_n = 1'b0;
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        @(negedge core_clk);
        reg_rst_n = 1'b1;
      end
    join
    wait_core(100);
    register_read(REG_LISTS_WRITTEN, value);
    $display("xcheck: LISTS_WRITTEN %0d", value);
    register_read(REG_TILE_COUNT, value);
    $display("xcheck: TILE_COUNT %0d", value);

    // a core reset alone in mid-tile, and a tile after its bank clear
    $display("xcheck: cycle %0d: a core reset in mid-tile", cycle);
    fork
      send_record(0, 1'b0);
      begin
        @(negedge core_clk);
        core_rst_n = 1'b0;
        wait_core(CORE_RESET_CYCLES);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    wait_core(CLEAR_LIMIT + 20);
    register_write(REG_RING_BASE_LO, 32'h0004_0000);
    register_write(REG_RING_SIZE, 32'd1);
    register_write(REG_CTRL, 32'd1);
    send_tile(2, 3);
    wait_core(100);
    register_read(REG_LISTS_WRITTEN, value);
    $display("xcheck: LISTS_WRITTEN %0d", value);

    $display("xcheck: %0d cycles checked, %0d unknown control outputs, %0d bursts answered", checked_cycles,
             unknown_cycles, bursts_done);
    if (unknown_cycles != 0) $fatal(1, "xcheck: FAIL");
    $display("xcheck: PASS");
    $finish;
  end

endmodule
