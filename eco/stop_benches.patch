--- a/tb/chiffon_vtf_tb.sv
+++ b/tb/chiffon_vtf_tb.sv
@@ -2299,6 +2299,588 @@
     end
   endtask
 
+  // Stop on error
+  //
+  // We follow CTRL at every register clock edge from the ports. A write lands one edge after its address and data are
+  // both in. An error response taken at core edge N is counted at edge N + 3 and clears ENABLE at the first register
+  // edge from there, after any write in that cycle, if STOP_ON_ERROR was already 1. A CTRL read returns the value
+  // after the edge that follows its address.
+  bit ctrl_checked = 1'b0;
+  logic [1:0] ctrl_model = 2'b00;
+  bit model_address_held = 1'b0;
+  bit model_data_held = 1'b0;
+  logic [11:0] model_address = '0;
+  logic [31:0] model_data = '0;
+  logic [3:0] model_strobe = '0;
+  bit model_read_accepted = 1'b0;
+  bit model_read_sampled = 1'b0;
+  bit model_read_ctrl = 1'b0;
+  logic [1:0] model_read_value = 2'b00;
+  longint error_edges [$];
+  int ctrl_reads_checked = 0;
+  int writes_at_count = 0;
+  int writes_after_count = 0;
+  int reads_at_clear = 0;
+  int reads_before_clear = 0;
+  int clears_at_count = 0;
+  int clears_after_count = 0;
+  longint first_error_cycle = -1;
+  int bursts_at_first_error = -1;
+  int beats_at_first_error = -1;
+
+  always @(posedge core_clk) begin
+    if (core_rst_n && m_axi_bvalid && m_axi_bready && m_axi_bresp != 2'd0) begin
+      error_edges.push_back(cycle);
+      if (first_error_cycle < 0) begin
+        first_error_cycle = cycle;
+        bursts_at_first_error = bursts_seen;
+        beats_at_first_error = beats_seen;
+      end
+    end
+    while (error_edges.size() > 0 && cycle - error_edges[0] > 8) begin
+      void'(error_edges.pop_front());
+    end
+  end
+
+  always @(posedge reg_clk) begin
+    bit event_at_count;
+    bit event_after_count;
+    bit event_now;
+    bit event_next;
+    bit apply;
+    logic [1:0] next;
+    event_at_count = 1'b0;
+    event_after_count = 1'b0;
+    event_next = 1'b0;
+    foreach (error_edges[index]) begin
+      event_at_count |= cycle - error_edges[index] == 3;
+      event_after_count |= cycle - error_edges[index] == 4;
+      if (cycle - error_edges[index] == 1 || cycle - error_edges[index] == 2) begin
+        event_next = 1'b1;
+      end
+    end
+    event_now = event_at_count || event_after_count;
+    if (!reg_rst_n) begin
+      ctrl_model = 2'b00;
+      model_address_held = 1'b0;
+      model_data_held = 1'b0;
+      model_read_accepted = 1'b0;
+      model_read_sampled = 1'b0;
+    end else begin
+      // registers
+      apply = model_address_held && model_data_held;
+      next = ctrl_model;
+      if (apply && model_address == REG_CTRL && model_strobe[0]) begin
+        next = model_data[1:0];
+        writes_at_count += int'(event_at_count);
+        writes_after_count += int'(event_after_count && !event_at_count);
+      end
+      if (ctrl_model[1] && event_now) begin
+        next[0] = 1'b0;
+        clears_at_count += int'(ctrl_model[0] && event_at_count);
+        clears_after_count += int'(ctrl_model[0] && !event_at_count);
+      end
+
+      // slave
+      if (apply) begin
+        model_address_held = 1'b0;
+        model_data_held = 1'b0;
+      end else begin
+        if (s_axil_awvalid && s_axil_awready) begin
+          model_address_held = 1'b1;
+          model_address = {s_axil_awaddr[11:2], 2'b00};
+        end
+        if (s_axil_wvalid && s_axil_wready) begin
+          model_data_held = 1'b1;
+          model_data = s_axil_wdata;
+          model_strobe = s_axil_wstrb;
+        end
+      end
+      if (s_axil_rvalid && s_axil_rready && model_read_sampled) begin
+        model_read_sampled = 1'b0;
+        if (ctrl_checked && model_read_ctrl) begin
+          ctrl_reads_checked++;
+          if (s_axil_rdata !== {30'd0, model_read_value}) begin
+            fail($sformatf("CTRL reads %h, expected %h", s_axil_rdata, {30'd0, model_read_value}));
+          end
+        end
+      end
+      if (model_read_accepted) begin
+        model_read_accepted = 1'b0;
+        model_read_sampled = 1'b1;
+        model_read_value = next;
+        reads_at_clear += int'(ctrl_model == 2'b11 && event_now);
+        reads_before_clear += int'(ctrl_model == 2'b11 && next == 2'b11 && event_next);
+      end
+      if (s_axil_arvalid && s_axil_arready) begin
+        model_read_accepted = 1'b1;
+        model_read_ctrl = s_axil_araddr[11:2] == REG_CTRL[11:2];
+      end
+      ctrl_model = next;
+    end
+  end
+
+  task automatic expect_ctrl(input logic [1:0] value, input string what);
+    expect_register(REG_CTRL, {30'd0, value}, what);
+  endtask
+
+  task automatic stop_start(input int pages);
+    start_unit(pages);
+    ctrl_checked = 1'b1;
+    b_error_every = 0;
+    b_errors_sent = 0;
+    first_error_cycle = -1;
+    clear_counters();
+  endtask
+
+  task automatic arm_first_error();
+    first_error_cycle = -1;
+    bursts_at_first_error = -1;
+    beats_at_first_error = -1;
+  endtask
+
+  task automatic wait_error_response();
+    do begin
+      @(posedge core_clk);
+    end while (!(m_axi_bvalid && m_axi_bready && m_axi_bresp != 2'd0));
+  endtask
+
+  task automatic wait_ctrl(input logic [1:0] value, input string what);
+    logic [31:0] data;
+    for (int round = 0; round < 100; round++) begin
+      read_register(REG_CTRL, data);
+      if (data[1:0] == value) begin
+        return;
+      end
+      wait_cycles(16);
+    end
+    fail($sformatf("%s: CTRL did not reach %0d", what, value));
+  endtask
+
+  // A tile whose list must be discarded: numbered and counted, but no list may appear for it
+  task automatic send_discarded_tile(input int tile);
+    send_tile(tile);
+    void'(expected.pop_back());
+    lists_missing++;
+    dropped_unknown |= !(tile_field(tile, 7) & 2);
+  endtask
+
+  // A register write with its address and data offered together right after the current core edge
+  task automatic write_at_once(input logic [11:0] address, input logic [31:0] data);
+    bit address_done = 1'b0;
+    bit data_done = 1'b0;
+    #(drive_offset);
+    s_axil_awaddr <= address;
+    s_axil_wdata <= data;
+    s_axil_wstrb <= 4'hF;
+    s_axil_awvalid <= 1'b1;
+    s_axil_wvalid <= 1'b1;
+    s_axil_bready <= 1'b1;
+    forever begin
+      @(posedge reg_clk);
+      address_done |= s_axil_awvalid && s_axil_awready;
+      data_done |= s_axil_wvalid && s_axil_wready;
+      if (s_axil_bvalid && s_axil_bready) begin
+        if (!address_done || !data_done || s_axil_bresp != 2'd0) begin
+          fail($sformatf("write of %h to %h answered %0d", data, address, s_axil_bresp));
+        end
+        #(drive_offset);
+        s_axil_bready <= 1'b0;
+        return;
+      end
+      #(drive_offset);
+      if (address_done) begin
+        s_axil_awvalid <= 1'b0;
+      end
+      if (data_done) begin
+        s_axil_wvalid <= 1'b0;
+      end
+    end
+  endtask
+
+  task automatic read_at_once(input logic [11:0] address);
+    #(drive_offset);
+    s_axil_araddr <= address;
+    s_axil_arvalid <= 1'b1;
+    s_axil_rready <= 1'b1;
+    forever begin
+      @(posedge reg_clk);
+      if (s_axil_rvalid && s_axil_rready) begin
+        #(drive_offset);
+        s_axil_rready <= 1'b0;
+        return;
+      end
+      if (s_axil_arvalid && s_axil_arready) begin
+        #(drive_offset);
+        s_axil_arvalid <= 1'b0;
+      end
+    end
+  endtask
+
+  // Read-back, byte strobes, and error responses with the bit at 0, which must leave ENABLE as before
+  task automatic case_stop_readback();
+    stop_start(4);
+    expect_ctrl(2'b01, "CTRL after the bring-up");
+    write_register(REG_CTRL, 32'h0000_0003);
+    expect_ctrl(2'b11, "STOP_ON_ERROR and ENABLE written");
+    write_register(REG_CTRL, 32'hFFFF_FFFE);
+    expect_ctrl(2'b10, "CTRL written with its upper bits set");
+    write_register(REG_CTRL, 32'h0000_0001);
+    expect_ctrl(2'b01, "STOP_ON_ERROR written 0");
+
+    // byte 0 writes both bits, the other bytes neither
+    register_strobe = 4'b1110;
+    write_register(REG_CTRL, 32'hFFFF_FFFE);
+    register_strobe = 4'hF;
+    expect_ctrl(2'b01, "CTRL written without byte 0");
+    register_strobe = 4'b0001;
+    write_register(REG_CTRL, 32'h0000_0002);
+    register_strobe = 4'hF;
+    expect_ctrl(2'b10, "CTRL written by byte 0 alone");
+    register_strobe = 4'b1110;
+    write_register(REG_CTRL, 32'h0000_0001);
+    register_strobe = 4'hF;
+    expect_ctrl(2'b10, "STOP_ON_ERROR kept through a write without byte 0");
+
+    // the bit at 0: error responses count and publish, and ENABLE stays
+    write_register(REG_CTRL, 32'h0000_0001);
+    b_error_every = 2;
+    b_latency_min = 1;
+    b_latency_max = 4;
+    b_errors_sent = 0;
+    run_scenario(SCENARIO_SHORT);
+    b_error_every = 0;
+    b_latency_min = 2;
+    b_latency_max = 6;
+    if (b_errors_sent < 4) begin
+      fail($sformatf("only %0d error responses were sent", b_errors_sent));
+    end
+    expect_counter(REG_AXI_ERRORS, b_errors_sent, "AXI_ERRORS with STOP_ON_ERROR at 0");
+    check_counters("error responses with STOP_ON_ERROR at 0");
+    expect_ctrl(2'b01, "ENABLE after error responses with STOP_ON_ERROR at 0");
+
+    // the bit at 1 with ENABLE at 0 changes nothing but the read-back
+    write_register(REG_CTRL, 32'h0000_0002);
+    set_lod_for(SCENARIO_EXAMPLE);
+    send_discarded_tile(int'(case_scenarios[SCENARIO_EXAMPLE][31:0]));
+    drain_lists(200);
+    check_counters("STOP_ON_ERROR alone");
+    expect_ctrl(2'b10, "CTRL after a list discarded with ENABLE at 0");
+  endtask
+
+  // Lists taken before the clear are published, lists taken after it are discarded until ENABLE is set again
+  task automatic case_stop_lists();
+    int short_first = int'(case_scenarios[SCENARIO_SHORT][31:0]);
+    int full_first = int'(case_scenarios[SCENARIO_LISTS_128][31:0]);
+    stop_start(16);
+    set_lod_for(SCENARIO_SHORT);
+    write_register(REG_CTRL, 32'h0000_0003);
+
+    // three lists sent before the first response, every burst refused
+    b_latency_min = 600;
+    b_latency_max = 600;
+    b_error_every = 1;
+    b_errors_sent = 0;
+    arm_first_error();
+    for (int index = 0; index < 3; index++) begin
+      send_tile(short_first + index);
+    end
+    wait_error_response();
+    wait_ctrl(2'b10, "lists in flight at the first error");
+    for (int index = 3; index < 6; index++) begin
+      send_discarded_tile(short_first + index);
+    end
+    drain_lists(400);
+    if (bursts_seen != bursts_at_first_error) begin
+      fail($sformatf("%0d bursts before the first error response and %0d in all", bursts_at_first_error, bursts_seen));
+    end
+    if (b_errors_sent < 3) begin
+      fail($sformatf("%0d error responses for three lists", b_errors_sent));
+    end
+    expect_counter(REG_AXI_ERRORS, b_errors_sent, "AXI_ERRORS with errors after the clear");
+    check_counters("lists in flight at the first error and lists after it");
+    expect_ctrl(2'b10, "CTRL after further errors with ENABLE at 0");
+
+    // set again: lists are written once more
+    b_error_every = 0;
+    b_latency_min = 2;
+    b_latency_max = 6;
+    write_register(REG_CTRL, 32'h0000_0003);
+    for (int index = 6; index < 10; index++) begin
+      send_tile(short_first + index);
+    end
+    drain_lists(400);
+    check_counters("ENABLE set again");
+    expect_ctrl(2'b11, "CTRL with no error after ENABLE was set again");
+
+    // a full list whose first burst is refused while the rest are still to be sent
+    w_ready_percent = 10;
+    b_error_every = 1;
+    b_errors_sent = 0;
+    arm_first_error();
+    set_lod_for(SCENARIO_LISTS_128);
+    send_tile(full_first);
+    wait_error_response();
+    wait_ctrl(2'b10, "a full list refused at its first burst");
+    send_discarded_tile(full_first + 1);
+    w_ready_percent = 100;
+    drain_lists(400);
+    if (beats_seen <= beats_at_first_error) begin
+      fail("no beat of the full list was sent after its first error response");
+    end
+    expect_counter(REG_AXI_ERRORS, b_errors_sent, "AXI_ERRORS for the full list");
+    check_counters("full list refused at its first burst");
+
+    // an error after ENABLE was set again clears it again
+    write_register(REG_CTRL, 32'h0000_0003);
+    b_errors_sent = 0;
+    send_tile(full_first + 2);
+    wait_error_response();
+    wait_ctrl(2'b10, "an error after ENABLE was set again");
+    b_error_every = 0;
+    send_discarded_tile(full_first + 3);
+    drain_lists(400);
+    expect_counter(REG_AXI_ERRORS, b_errors_sent, "AXI_ERRORS after the second stop");
+    check_counters("second stop");
+    b_latency_min = 2;
+    b_latency_max = 6;
+  endtask
+
+  // A CTRL write or read at every register cycle around the clear, and a clearing write of AXI_ERRORS likewise
+  task automatic case_stop_timing();
+    logic [31:0] initial_ctrl [5] = '{32'h3, 32'h3, 32'h1, 32'h3, 32'h3};
+    logic [31:0] written_ctrl [5] = '{32'h3, 32'h1, 32'h3, 32'h2, 32'h0};
+    int example = int'(case_scenarios[SCENARIO_EXAMPLE][31:0]);
+    int writes_at_seen;
+    int writes_after_seen;
+    logic [31:0] value;
+    stop_start(4);
+    set_lod_for(SCENARIO_EXAMPLE);
+    b_latency_min = 6;
+    b_latency_max = 6;
+    b_error_every = 1;
+    // Responses 6 and 7 cycles after the burst put the count on a register edge and between two.
+    for (int kind = 0; kind < 7; kind++) begin
+      writes_at_seen = writes_at_count;
+      writes_after_seen = writes_after_count;
+      for (int step = 0; step < 24; step++) begin
+        int offset = step / 2;
+        b_latency_min = 6 + step % 2;
+        b_latency_max = 6 + step % 2;
+        write_register(REG_CTRL, kind < 5 ? initial_ctrl[kind] : 32'h3);
+        send_tile(example);
+        do begin
+          @(posedge core_clk);
+        end while (!(m_axi_wvalid && m_axi_wready && m_axi_wlast));
+        wait_cycles(offset);
+        if (kind < 5) begin
+          write_at_once(REG_CTRL, written_ctrl[kind]);
+        end else if (kind == 5) begin
+          read_at_once(REG_CTRL);
+        end else begin
+          write_at_once(REG_AXI_ERRORS, 32'd0);
+        end
+        drain_lists(200);
+        read_register(REG_CTRL, value);
+        if (kind == 6) begin
+          expect_ctrl(2'b10, $sformatf("CTRL after an AXI_ERRORS clear %0d cycles after the list", offset));
+        end
+      end
+      if (kind < 5 && (writes_at_count == writes_at_seen || writes_after_count == writes_after_seen)) begin
+        fail($sformatf("CTRL writes of %h over %h met a clear %0d times on the count's edge and %0d on the next",
+                       written_ctrl[kind], initial_ctrl[kind], writes_at_count - writes_at_seen,
+                       writes_after_count - writes_after_seen));
+      end
+    end
+    $display("CTRL writes at a clear %0d on the count's edge and %0d on the next, reads at the clear %0d and before it %0d",
+             writes_at_count, writes_after_count, reads_at_clear, reads_before_clear);
+    if (reads_at_clear < 2 || reads_before_clear < 2 || clears_at_count == 0 || clears_after_count == 0) begin
+      fail($sformatf("%0d CTRL reads at the clear edge, %0d just before it, %0d clears at the count and %0d after it",
+                     reads_at_clear, reads_before_clear, clears_at_count, clears_after_count));
+    end
+    b_error_every = 0;
+    b_latency_min = 2;
+    b_latency_max = 6;
+    clear_counters();
+  endtask
+
+  // STOP_ON_ERROR written while responses are owed: the new value governs them
+  task automatic case_stop_during_list();
+    int short_first = int'(case_scenarios[SCENARIO_SHORT][31:0]);
+    int full_first = int'(case_scenarios[SCENARIO_LISTS_128][31:0]);
+    logic [31:0] value;
+    stop_start(4);
+    set_lod_for(SCENARIO_SHORT);
+    write_register(REG_CTRL, 32'h0000_0003);
+    b_latency_min = 300;
+    b_latency_max = 300;
+    b_error_every = 1;
+    b_errors_sent = 0;
+
+    // cleared before the responses of a list taken with it set
+    send_tile(short_first);
+    wait_list_write();
+    write_register(REG_CTRL, 32'h0000_0001);
+    if (b_errors_sent != 0) begin
+      fail("an error response came before STOP_ON_ERROR was cleared");
+    end
+    drain_lists(400);
+    expect_ctrl(2'b01, "ENABLE after errors of a list taken before STOP_ON_ERROR was cleared");
+    value = b_errors_sent;
+
+    // set before the responses of a list taken with it clear
+    send_tile(short_first + 1);
+    wait_list_write();
+    write_register(REG_CTRL, 32'h0000_0003);
+    if (b_errors_sent != value) begin
+      fail("an error response came before STOP_ON_ERROR was set");
+    end
+    drain_lists(400);
+    expect_ctrl(2'b10, "ENABLE after errors of a list taken before STOP_ON_ERROR was set");
+    expect_counter(REG_AXI_ERRORS, b_errors_sent, "AXI_ERRORS");
+    check_counters("STOP_ON_ERROR written during lists");
+
+    // set between the responses of one list: the first error leaves ENABLE, a later one clears it
+    // Responses come 100 cycles after slow bursts, so that some of them follow the write.
+    write_register(REG_CTRL, 32'h0000_0001);
+    b_latency_min = 100;
+    b_latency_max = 100;
+    w_ready_percent = 30;
+    b_errors_sent = 0;
+    set_lod_for(SCENARIO_LISTS_128);
+    send_tile(full_first);
+    wait_error_response();
+    write_register(REG_CTRL, 32'h0000_0003);
+    value = b_errors_sent;
+    drain_lists(400);
+    if (b_errors_sent <= value) begin
+      fail("no error response came after STOP_ON_ERROR was set");
+    end
+    expect_ctrl(2'b10, "ENABLE after STOP_ON_ERROR was set between the responses of a list");
+    expect_counter(REG_AXI_ERRORS, b_errors_sent, "AXI_ERRORS of the full list");
+    check_counters("STOP_ON_ERROR set during a list");
+    w_ready_percent = 100;
+    b_error_every = 0;
+    b_latency_min = 2;
+    b_latency_max = 6;
+  endtask
+
+  // Register reset clears the bit, core reset keeps it, and no error crosses a core reset
+  task automatic case_stop_resets();
+    int short_first = int'(case_scenarios[SCENARIO_SHORT][31:0]);
+    logic [31:0] value;
+    stop_start(4);
+    set_lod_for(SCENARIO_SHORT);
+
+    // register reset with the bit set, then errors with ENABLE alone
+    write_register(REG_CTRL, 32'h0000_0003);
+    reg_reset_then_read(REG_RESET_MIN_CYCLES, REG_CTRL, value);
+    if (value != 32'd0) begin
+      fail($sformatf("CTRL reads %h right after the register reset", value));
+    end
+    set_lod_for(SCENARIO_SHORT);
+    configure_ring(0, 4);
+    write_register(REG_CTRL, 32'h0000_0001);
+    clear_counters();
+    b_error_every = 1;
+    b_latency_min = 2;
+    b_latency_max = 6;
+    b_errors_sent = 0;
+    send_tile(short_first);
+    send_tile(short_first + 1);
+    drain_lists(400);
+    expect_ctrl(2'b01, "ENABLE after errors that follow a register reset");
+    expect_counter(REG_AXI_ERRORS, b_errors_sent, "AXI_ERRORS after the register reset");
+    check_counters("errors after a register reset");
+
+    // errors counted during a register reset
+    write_register(REG_CTRL, 32'h0000_0003);
+    b_latency_min = 20;
+    b_latency_max = 40;
+    tiles_optional = 1'b1;
+    for (int index = 2; index < 6; index++) begin
+      send_tile(short_first + index);
+    end
+    wait_error_response();
+    reg_reset(REG_RESET_MIN_CYCLES + 6);
+    expect_ctrl(2'b00, "CTRL after errors counted during a register reset");
+    while (!links_idle()) begin
+      wait_cycles(64);
+    end
+    wait_status_idle(400);
+    expect_ctrl(2'b00, "CTRL after the lists of the register reset");
+    expected.delete();
+    tiles_optional = 1'b0;
+    set_lod_for(SCENARIO_SHORT);
+    configure_ring(0, 4);
+    clear_counters();
+
+    // core reset with the bit set keeps both bits
+    b_error_every = 0;
+    write_register(REG_CTRL, 32'h0000_0003);
+    core_reset(CORE_RESET_MIN_CYCLES);
+    after_core_reset("core reset with STOP_ON_ERROR set");
+    expect_ctrl(2'b11, "CTRL after a core reset");
+
+    // responses owed at a core reset are never counted
+    b_error_every = 1;
+    b_latency_min = 300;
+    b_latency_max = 300;
+    b_errors_sent = 0;
+    send_tile(short_first + 6);
+    wait_list_write();
+    wait_cycles(60);
+    stop_core_reset("core reset with error responses owed");
+    wait_cycles(400);
+    if (b_errors_sent != 0) begin
+      fail("an error response was sent across the core reset");
+    end
+    expect_ctrl(2'b11, "CTRL after a core reset with error responses owed");
+    expect_counter(REG_AXI_ERRORS, 0, "AXI_ERRORS after a core reset with error responses owed");
+
+    // an error counted before a core reset clears nothing after it
+    b_latency_min = 2;
+    b_latency_max = 6;
+    send_tile(short_first + 7);
+    wait_error_response();
+    wait_cycles(4);
+    stop_core_reset("core reset after an error");
+    expect_ctrl(2'b10, "CTRL after a core reset that followed an error");
+    b_error_every = 0;
+    write_register(REG_CTRL, 32'h0000_0003);
+    wait_cycles(100);
+    expect_ctrl(2'b11, "ENABLE set after the core reset");
+    clear_counters();
+    run_scenario(SCENARIO_EXAMPLE);
+    check_counters("after the resets");
+  endtask
+
+  // A core reset with lists in flight: those published before it are checked, the rest are lost
+  task automatic stop_core_reset(input string what);
+    expectation_t saved [$];
+    saved = expected;
+    core_reset(CORE_RESET_MIN_CYCLES);
+    after_core_reset(what);
+    expected = saved;
+    foreach (expected[index]) begin
+      expected[index].optional = 1'b1;
+    end
+    service_ring();
+    expected.delete();
+    next_tile_number = 0;
+  endtask
+
+  task automatic case_stop_on_error();
+    case_stop_readback();
+    case_stop_lists();
+    case_stop_timing();
+    case_stop_during_list();
+    case_stop_resets();
+    if (ctrl_reads_checked < 100) begin
+      fail($sformatf("only %0d CTRL reads were checked", ctrl_reads_checked));
+    end
+  endtask
+
   // Sequencer
   initial begin
     string tests;
@@ -2340,6 +2922,18 @@
         case_reset_start();
       end
       "mip_clamp": case_mip_clamp();
+      "stop_on_error": case_stop_on_error();
+      "stop_readback": case_stop_readback();
+      "stop_lists": case_stop_lists();
+      "stop_timing": case_stop_timing();
+      "stop_during_list": case_stop_during_list();
+      "stop_resets": case_stop_resets();
+      "control_stop": begin
+        case_control();
+        case_ring_publish();
+        case_reset_start();
+        case_stop_on_error();
+      end
       default: fail({"unknown test ", tests});
     endcase
     $display("checked %0d lists, %0d in sample order, in %0d cycles", lists_total, ordered_checked, cycle);
