// Double-buffered setup store of one pipe: one 64 x 256 macro per half and the L1 read data register.
// A record is written to its half in the cycle after the lane's input register takes it; a slot reads its
// half in the cycle after it. The top keeps the two apart: the same macro is never written and read at once.
module vtf_lane_setup_store (
  input  logic         clock,
  input  logic         clock_l1,
  input  logic         write_enable,
  input  logic         write_half,
  input  logic [5:0]   write_address,
  input  logic [255:0] write_data,
  input  logic         read_enable,
  input  logic         read_half,
  input  logic [5:0]   read_address,
  output logic [245:0] read_data
);

  logic [1:0]   macro_write;
  logic [1:0]   macro_enable;
  logic [5:0]   macro_address [2];
  logic [255:0] macro_read_data [2];
  logic         read_half_q;

  for (genvar half = 0; half < 2; half++) begin : g_half
    assign macro_write[half] = write_enable && (write_half == 1'(half));
    assign macro_enable[half] = macro_write[half] || (read_enable && (read_half == 1'(half)));
    assign macro_address[half] = macro_write[half] ? write_address : read_address;

    vtf_sram_64x256 u_macro (
      .clk(clock),
      .enable(macro_enable[half]),
      .write(macro_write[half]),
      .address(macro_address[half]),
      .write_data(write_data),
      .read_data(macro_read_data[half])
    );
  end

  always_ff @(posedge clock) begin
    read_half_q <= read_half;
  end

  // The spare byte and the zero bits are stored but not read
  always_ff @(posedge clock_l1) begin
    read_data <= read_half_q ? macro_read_data[1][245:0] : macro_read_data[0][245:0];
  end

endmodule
