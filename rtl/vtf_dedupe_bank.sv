// One dedupe bank: bank input register (D3), read data (D4), decision (D5) and write (D6).
// The decision compares the key with the row, taken from the write-stage or written-stage register
// when either holds the same row (the younger first), and with the four victim entries. A miss on a
// free or older row writes the row, a miss on a row held by another key of this tile takes a victim
// entry, and with the victim entries full the key goes back to the issue stage for the next row.
// Once the tile's list is full, a key goes no farther past its own row than the farthest row that
// the bank gave a key before the list was full, which holds every key of the list; a key not found
// by then is passed on as a first sighting, which is then dropped.
module vtf_dedupe_bank
  import vtf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  d2_valid,
  input  logic [KEY_BITS-1:0]   d2_key,
  input  logic [7:0]            d2_row,
  input  logic [1:0]            d2_lane,

  input  logic [EPOCH_BITS-1:0] epoch,
  input  logic                  clear_active,
  input  logic [7:0]            clear_row,
  input  logic                  tile_close,
  input  logic                  list_full,

  output logic                  first_valid,
  output logic [KEY_BITS-1:0]   first_key,
  output logic [1:0]            first_lane,

  output logic                  retry_valid,
  output logic [KEY_BITS-1:0]   retry_key,
  output logic [7:0]            retry_row,
  output logic [1:0]            retry_lane
);

  // Bank input register (D3), shared by reads, writes and the clear
  logic                  memory_enable;
  logic                  memory_write;
  logic [7:0]            memory_address;
  logic [ENTRY_BITS-1:0] memory_write_data;
  logic [ENTRY_BITS-1:0] memory_read_data;

  logic                  d3_valid;
  logic [KEY_BITS-1:0]   d3_key;
  logic [7:0]            d3_row;
  logic [1:0]            d3_lane;

  logic                  decision_write;
  logic                  d5_valid;
  logic [KEY_BITS-1:0]   d5_key;
  logic [7:0]            d5_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= clear_active || decision_write || d2_valid;
      memory_write <= clear_active || decision_write;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_active) begin
      memory_address <= clear_row;
      memory_write_data <= '0;
    end else if (decision_write) begin
      memory_address <= d5_row;
      memory_write_data <= {1'b1, epoch, d5_key};
    end else begin
      memory_address <= d2_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d3_valid <= 1'b0;
    end else begin
      d3_valid <= d2_valid;
    end
  end

  always_ff @(posedge clk) begin
    d3_key <= d2_key;
    d3_row <= d2_row;
    d3_lane <= d2_lane;
  end

  vtf_sram_256x64 u_memory (
    .clk(clk),
    .enable(memory_enable),
    .write(memory_write),
    .address(memory_address),
    .write_data(memory_write_data),
    .read_data(memory_read_data)
  );

  // Read data (D4)
  logic                  d4_valid;
  logic [KEY_BITS-1:0]   d4_key;
  logic [7:0]            d4_row;
  logic [1:0]            d4_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d4_valid <= 1'b0;
    end else begin
      d4_valid <= d3_valid;
    end
  end

  always_ff @(posedge clk) begin
    d4_key <= d3_key;
    d4_row <= d3_row;
    d4_lane <= d3_lane;
  end

  // Decision stage registers (D5)
  logic [1:0]            d5_lane;
  logic [ENTRY_BITS-1:0] d5_entry;
  logic [10:0]           d4_hash;
  logic [7:0]            d5_distance;

  // Rows that the lookup has gone past its own row (hash bits 10:3) by retries
  assign d4_hash = d4_key[10:0] ^ d4_key[21:11] ^ d4_key[32:22] ^ d4_key[43:33];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d5_valid <= 1'b0;
    end else begin
      d5_valid <= d4_valid;
    end
  end

  always_ff @(posedge clk) begin
    d5_key <= d4_key;
    d5_row <= d4_row;
    d5_lane <= d4_lane;
    d5_distance <= d4_row - d4_hash[10:3];
    if (d4_valid) begin
      d5_entry <= memory_read_data;
    end
  end

  // Write-stage (D6) and written-stage (D7) registers for forwarding
  logic                  write_valid;
  logic [7:0]            write_row;
  logic [KEY_BITS-1:0]   write_key;
  logic                  written_valid;
  logic [7:0]            written_row;
  logic [KEY_BITS-1:0]   written_key;

  // Victim table
  logic [2:0]                            victim_count;
  logic [VICTIM_ENTRIES-1:0][KEY_BITS-1:0] victim_key;

  // Compare (D5)
  logic                  entry_current;
  logic                  forward_write;
  logic                  forward_written;
  logic                  row_taken;
  logic                  row_hit;
  logic                  victim_hit;
  logic                  hit;
  logic                  victim_free;
  logic                  take_victim;
  logic                  retry;
  logic                  probe_end;
  logic [7:0]            reach;
  logic                  first;

  assign entry_current = d5_entry[ENTRY_BITS-1] && d5_entry[ENTRY_BITS-2:KEY_BITS] == epoch;
  assign forward_write = write_valid && write_row == d5_row;
  assign forward_written = written_valid && written_row == d5_row;
  assign row_taken = forward_write || forward_written || entry_current;

  always_comb begin
    if (forward_write) begin
      row_hit = write_key == d5_key;
    end else if (forward_written) begin
      row_hit = written_key == d5_key;
    end else begin
      row_hit = entry_current && d5_entry[KEY_BITS-1:0] == d5_key;
    end
  end

  always_comb begin
    victim_hit = 1'b0;
    for (int v = 0; v < VICTIM_ENTRIES; v++) begin
      if (3'(v) < victim_count && victim_key[v] == d5_key) begin
        victim_hit = 1'b1;
      end
    end
  end

  assign hit = row_hit || victim_hit;
  assign victim_free = victim_count != 3'(VICTIM_ENTRIES);
  assign decision_write = d5_valid && !hit && !row_taken;
  assign take_victim = d5_valid && !hit && row_taken && victim_free;
  assign probe_end = list_full && d5_distance >= reach;
  assign retry = d5_valid && !hit && row_taken && !victim_free && !probe_end;
  assign first = d5_valid && !hit && !retry;

  // The farthest a key has gone past its own row to take a row while the list was not full. Every key of the list
  // is within it, since a key in the list took its row when the rows before it held keys of the list.
  always_ff @(posedge clk) begin
    if (!rst_n || tile_close) begin
      reach <= 8'd0;
    end else if (decision_write && !list_full && d5_distance > reach) begin
      reach <= d5_distance;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || tile_close) begin
      victim_count <= 3'd0;
    end else if (take_victim) begin
      victim_count <= victim_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < VICTIM_ENTRIES; v++) begin
      if (take_victim && victim_count == 3'(v)) begin
        victim_key[v] <= d5_key;
      end
    end
  end

  // Write stage (D6) and written stage (D7)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      written_valid <= 1'b0;
      first_valid <= 1'b0;
      retry_valid <= 1'b0;
    end else begin
      write_valid <= decision_write;
      written_valid <= write_valid;
      first_valid <= first;
      retry_valid <= retry;
    end
  end

  // One register of key, row and lane serves the write, the first sighting and the retry
  logic [1:0] write_lane;

  always_ff @(posedge clk) begin
    write_row <= d5_row;
    write_key <= d5_key;
    write_lane <= d5_lane;
    written_row <= write_row;
    written_key <= write_key;
  end

  assign first_key = write_key;
  assign first_lane = write_lane;
  assign retry_key = write_key;
  assign retry_row = write_row + 8'd1;
  assign retry_lane = write_lane;

endmodule
