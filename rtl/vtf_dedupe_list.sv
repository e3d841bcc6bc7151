// Two list halves, one macro each: the filling half takes the packed rows, the offered half serves
// drain reads. Keys are packed 44 bits apiece into 64-bit rows, so that a full list of 128 keys takes
// 88 rows, and the row left partly filled is written in the close cycle. Each macro has its own input
// register, which for a drain read is also the port register, so that drain data is at the port three
// cycles after drain_read.
module vtf_dedupe_list
  import vtf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  fill_half,
  input  logic [1:0]            list_take,
  input  logic [1:0][KEY_BITS-1:0] list_keys,
  input  logic                  tile_close,
  output logic                  pair_room,
  output logic                  list_packing,

  input  logic                  drain_active,
  input  logic                  drain_half,
  input  logic                  drain_read,
  input  logic [6:0]            drain_addr,
  output logic [63:0]           drain_data
);

  localparam int HELD_BITS = ENTRY_BITS - 4;
  localparam int PAIR_BITS = 2 * KEY_BITS;
  localparam int MERGE_BITS = 2 * ENTRY_BITS;

  // Key register, one or two keys
  logic [1:0]                   key_count;
  logic [PAIR_BITS-1:0]         keys;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_count <= 2'd0;
    end else begin
      key_count <= list_take;
    end
  end

  always_ff @(posedge clk) begin
    if (list_take != 2'd0) begin
      keys <= {list_take[1] ? list_keys[1] : KEY_BITS'(0), list_keys[0]};
    end
  end

  assign list_packing = key_count != 2'd0;

  // Packing. The register takes a second key only when the bits held after this cycle's merge leave room for 88
  // more below 128, so that a merge completes at most one row.
  logic [HELD_BITS-1:0]         held_bits;
  logic [6:0]                   held_count;
  logic [6:0]                   total_count;
  logic [6:0]                   next_count;
  logic [6:0]                   row;
  logic [MERGE_BITS-1:0]        merged;
  logic                         row_complete;
  logic                         flush;
  logic                         row_write;
  logic [63:0]                  row_data;

  assign total_count = held_count + (key_count == 2'd2 ? 7'(PAIR_BITS) : key_count == 2'd1 ? 7'(KEY_BITS) : 7'd0);
  assign row_complete = total_count >= 7'(ENTRY_BITS);
  assign next_count = row_complete ? total_count - 7'(ENTRY_BITS) : total_count;
  assign pair_room = next_count < 7'(MERGE_BITS - PAIR_BITS);
  assign merged = MERGE_BITS'(held_bits) | (MERGE_BITS'(keys) << held_count);
  assign flush = tile_close && held_count != 7'd0;
  assign row_write = row_complete || flush;
  assign row_data = flush ? 64'(held_bits) : merged[63:0];

  always_ff @(posedge clk) begin
    if (!rst_n || tile_close) begin
      held_bits <= '0;
      held_count <= 7'd0;
      row <= 7'd0;
    end else if (key_count != 2'd0) begin
      held_count <= next_count;
      if (row_complete) begin
        held_bits <= HELD_BITS'(merged[MERGE_BITS-1:ENTRY_BITS]);
        row <= row + 7'd1;
      end else begin
        held_bits <= merged[HELD_BITS-1:0];
      end
    end
  end

  logic [1:0]                   memory_enable;
  logic [1:0]                   memory_write;
  logic [1:0][6:0]              memory_address;
  logic [1:0][63:0]             memory_write_data;
  logic [1:0][63:0]             memory_read_data;
  logic [1:0]                   write_half;
  logic [1:0]                   read_half;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      write_half[h] = row_write && fill_half == 1'(h);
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

  // A half's address follows drain_addr whenever it is not written, so that the read strobe from the port reaches
  // only the enable
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (write_half[h]) begin
        memory_address[h] <= row;
        memory_write_data[h] <= row_data;
      end else begin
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
