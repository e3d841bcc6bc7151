// Two list halves, one macro each: the filling half takes the append writes, the offered half
// serves drain reads. Each macro has its own input register, which for a drain read is also the
// port register, so that drain data is at the port three cycles after drain_read.
module vtf_dedupe_list
  import vtf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  fill_half,
  input  logic                  list_write,
  input  logic [6:0]            list_address,
  input  logic [KEY_BITS-1:0]   list_key,

  input  logic                  drain_active,
  input  logic                  drain_half,
  input  logic                  drain_read,
  input  logic [6:0]            drain_addr,
  output logic [63:0]           drain_data
);

  logic [1:0]                   memory_enable;
  logic [1:0]                   memory_write;
  logic [1:0][6:0]              memory_address;
  logic [1:0][63:0]             memory_write_data;
  logic [1:0][63:0]             memory_read_data;
  logic [1:0]                   write_half;
  logic [1:0]                   read_half;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      write_half[h] = list_write && fill_half == 1'(h);
      read_half[h] = drain_read && drain_active && drain_half == 1'(h);
    end
  end

  // Macro input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable <= '0;
      memory_write <= '0;
    end else begin
      memory_enable <= write_half | read_half;
      memory_write <= write_half;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (write_half[h]) begin
        memory_address[h] <= list_address;
        memory_write_data[h] <= {(64 - KEY_BITS)'(0), list_key};
      end else if (read_half[h]) begin
        memory_address[h] <= drain_addr;
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    vtf_sram_128x64 u_memory (
      .clk(clk),
      .enable(memory_enable[h]),
      .write(memory_write[h]),
      .address(memory_address[h]),
      .write_data(memory_write_data[h]),
      .read_data(memory_read_data[h])
    );
  end

  // Read data to the port register
  logic [1:0] data_half;
  logic [1:0] data_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= '0;
    end else begin
      data_valid <= {data_valid[0], |read_half};
    end
  end

  always_ff @(posedge clk) begin
    data_half <= {data_half[0], read_half[1]};
  end

  always_ff @(posedge clk) begin
    if (data_valid[1]) begin
      drain_data <= memory_read_data[data_half[1]];
    end
  end

endmodule
