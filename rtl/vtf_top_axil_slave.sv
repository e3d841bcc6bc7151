// AXI4-Lite slave, one write and one read at a time
//
// Address and data of a write are held until both are in, and the write is applied in the next cycle. A read takes its
// data two cycles after its address, so a write accepted in the same cycle, and the core clock's response to it, are
// seen by the read. No transfer is accepted while either reset or the core's bank clear is under way.
module vtf_top_axil_slave (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_busy,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  output logic        write_enable,
  output logic [3:0]  write_index,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  output logic [3:0]  read_index,
  input  logic [31:0] read_data
);

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  logic       address_held;
  logic       address_mapped;
  logic       data_held;
  logic       aw_accept;
  logic       w_accept;
  logic       apply;
  logic       address_held_next;
  logic       data_held_next;
  logic       bvalid_next;
  logic       read_held;
  logic       read_mapped;
  logic       read_ripe;
  logic       ar_accept;
  logic       capture;
  logic       read_held_next;
  logic       rvalid_next;

  // Write address and data
  assign aw_accept = s_axil_awvalid && s_axil_awready;
  assign w_accept = s_axil_wvalid && s_axil_wready;
  assign apply = address_held && data_held;
  assign write_enable = apply && address_mapped;

  always_ff @(posedge clk) begin
    if (aw_accept) begin
      write_index <= s_axil_awaddr[5:2];
      address_mapped <= s_axil_awaddr[11:6] == 6'd0;
    end
    if (w_accept) begin
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  assign address_held_next = !apply && (address_held || aw_accept);
  assign data_held_next = !apply && (data_held || w_accept);
  assign bvalid_next = apply || (s_axil_bvalid && !s_axil_bready);

  always_ff @(posedge clk) begin
    if (reset) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= OKAY;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      s_axil_awready <= !core_busy && !address_held_next && !bvalid_next;
      s_axil_wready <= !core_busy && !data_held_next && !bvalid_next;
      s_axil_bvalid <= bvalid_next;
      if (apply) begin
        s_axil_bresp <= address_mapped ? OKAY : SLVERR;
      end
    end
  end

  // Read address, then a wait cycle, then the data
  assign ar_accept = s_axil_arvalid && s_axil_arready;
  assign capture = read_held && read_ripe;
  assign read_held_next = !capture && (read_held || ar_accept);
  assign rvalid_next = capture || (s_axil_rvalid && !s_axil_rready);

  always_ff @(posedge clk) begin
    if (ar_accept) begin
      read_index <= s_axil_araddr[5:2];
      read_mapped <= s_axil_araddr[11:6] == 6'd0;
    end
    if (capture) begin
      s_axil_rdata <= read_mapped ? read_data : 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_held <= 1'b0;
      read_ripe <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= OKAY;
    end else begin
      read_held <= read_held_next;
      read_ripe <= read_held && !capture;
      s_axil_arready <= !core_busy && !read_held_next && !rvalid_next;
      s_axil_rvalid <= rvalid_next;
      if (capture) begin
        s_axil_rresp <= read_mapped ? OKAY : SLVERR;
      end
    end
  end

endmodule
