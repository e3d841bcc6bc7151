// AXI4 write master for the tile lists
//
// When the dedupe offers a closed list half, we sample the ring registers and either write the list to the ring or
// discard it at once. A written list is read from the dedupe one packed row a cycle, unpacked into beats of two keys
// behind its header and sent in INCR bursts that end at every 16-beat boundary, so no burst crosses 4 KB. Once a list's
// beats and addresses are out we take the next one, and up to four lists wait for their responses in a queue. The write
// pointer moves past a list after its last response, in list order, unless a ring write or a register reset came after
// the list's start, in the cycle of its last response included.
module vtf_top_write_master (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // Ring registers
  input  logic         ring_enable,
  input  logic [27:0]  ring_base_page,
  input  logic [12:0]  ring_size,
  input  logic [19:0]  ring_read_pointer,
  input  logic         ring_toggle,
  input  logic         register_reset,
  output logic [19:0]  ring_write_pointer,

  // Dedupe list port
  input  logic         drain_valid,
  input  logic         drain_half,
  input  logic [31:0]  drain_tile,
  input  logic [7:0]   drain_count,
  input  logic [15:0]  drain_dropped,
  input  logic [15:0]  drain_rejected,
  output logic         drain_read,
  output logic [6:0]   drain_addr,
  input  logic [63:0]  drain_data,
  output logic         drain_done,

  // Counter events and status
  output logic         list_written,
  output logic         list_discarded,
  output logic         list_header,
  output logic [15:0]  header_dropped,
  output logic [15:0]  header_rejected,
  output logic         response_error,
  output logic         list_active,

  // AXI4 write channels
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [1:0]   m_axi_bresp
);

  localparam int DRAIN_LATENCY = 3;
  // Reads are tracked from the read register to the data register: the dedupe's latency plus one register on each side
  localparam int READ_STAGES = DRAIN_LATENCY + 2;
  localparam int QUEUE_DEPTH = 6;
  localparam int ROW_BITS = 64;
  localparam int PAIR_BITS = 88;
  localparam int LISTS = 4;
  localparam int KEY_BITS = vtf_pkg::KEY_BITS;
  localparam int AXI_PLACES = vtf_pkg::AXI_MAX_OUTSTANDING;

  typedef enum logic [2:0] {
    IDLE,
    MEASURE,
    WRAP,
    DECIDE,
    WRITE
  } state_t;

  state_t state;

  // Dedupe port registers
  logic         offer_valid;
  logic         offer_half;
  logic [31:0]  offer_tile;
  logic [7:0]   offer_count;
  logic [15:0]  offer_dropped;
  logic [15:0]  offer_rejected;
  logic [ROW_BITS-1:0] row_data;

  // Sampled at the list's start
  logic         last_half;
  logic [31:0]  list_tile;
  logic [7:0]   list_count;
  logic [15:0]  list_dropped;
  logic [15:0]  list_rejected;
  logic         sampled_enable;
  logic [27:0]  sampled_base;
  logic [12:0]  sampled_size;
  logic [19:0]  sampled_read;
  logic [19:0]  start_pointer;
  logic [19:0]  next_pointer;
  logic         chained;
  logic         ring_toggle_seen;
  logic         ring_event;
  logic         stale;

  // Fit check
  logic [20:0]  ring_beats;
  logic [6:0]   list_beats;
  logic [6:0]   list_rows;
  logic [6:0]   entry_beats;
  logic         usable;
  logic         measured_usable;
  logic         measured_behind;
  logic [20:0]  measured_distance;
  logic [20:0]  measured_end;
  logic [15:0]  last_block;
  logic         wrapped_usable;
  logic [20:0]  wrapped_used;
  logic [19:0]  wrapped_end;
  logic         fits;

  // Row reads
  logic                   header_pending;
  logic [6:0]             next_row;
  logic                   final_row;
  logic [3:0]             phase;           // the list's bits before the next row, past the last whole pair, in bytes
  logic                   phase_wraps;
  logic [1:0]             beats_reserved;  // beats reserved for the list so far, modulo 4
  logic [1:0]             row_beats;
  logic                   issue_read;
  logic [3:0]             reserved;
  logic                   beat_loaded;
  logic [1:0]             reserve;
  logic [READ_STAGES-1:0] read_valid;
  logic                   arriving;
  logic                   reads_done;
  logic                   done_sent;

  // Unpacking
  logic [PAIR_BITS-1:0]   unpack_bits;
  logic [3:0]             unpack_bytes;    // the bits held, in bytes
  logic [7:0]             keys_left;
  logic [PAIR_BITS+ROW_BITS-1:0] merged;
  logic [4:0]             merged_bytes;
  logic [7:0]             merged_count;
  logic                   pair_out;
  logic                   single_out;
  logic [PAIR_BITS-1:0]   pair_data;

  // Beat queue
  logic                   push;
  logic [PAIR_BITS:0]     push_data;
  logic [PAIR_BITS-1:0]   header_fields;
  logic [2:0]             queue_write;
  logic [2:0]             queue_read;
  logic [3:0]             queue_count;
  logic [QUEUE_DEPTH-1:0] queue_clk;
  logic [PAIR_BITS:0]     queue [QUEUE_DEPTH];
  logic [PAIR_BITS:0]     queue_head;

  // Write channel
  logic         load_beat;
  logic [3:0]   beat_position;
  logic [6:0]   beats_to_send;

  // Address channel
  logic [19:0]  burst_pointer;
  logic [6:0]   beats_to_address;
  logic [4:0]   room_to_boundary;
  logic [4:0]   burst_beats;
  logic [15:0]  next_block;
  logic         load_burst;
  logic [3:0]   bursts_open;

  // Response channel
  logic         response_valid;
  logic         response_taken;
  logic [1:0]   response_code;
  logic         response;
  logic         sent;

  // Lists and bursts waiting for responses
  logic [AXI_PLACES-1:0] burst_last;
  logic [2:0]   burst_head;
  logic [2:0]   burst_tail;
  logic [19:0]  flight_end [LISTS];
  logic [LISTS-1:0] flight_stale;
  logic [1:0]   flight_head;
  logic [1:0]   flight_tail;
  logic [2:0]   flight_count;
  logic         flight_push;
  logic         list_complete;
  logic         publish;
  logic         late_discard;

  // Dedupe port registers
  always_ff @(posedge clk) begin
    offer_half <= drain_half;
    offer_tile <= drain_tile;
    offer_count <= drain_count;
    offer_dropped <= drain_dropped;
    offer_rejected <= drain_rejected;
    row_data <= drain_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      offer_valid <= 1'b0;
    end else begin
      offer_valid <= drain_valid;
    end
  end

  // Ring writes and register resets after the start spoil the list
  always_ff @(posedge clk) begin
    ring_toggle_seen <= ring_toggle;
  end

  assign ring_event = ring_toggle != ring_toggle_seen || register_reset;

  // List start. While unspoiled lists are in flight the next list goes on from the end of the last one, otherwise it
  // starts at the published pointer, which no list publishes in a ring event's cycle. The register reset's mark arrives
  // here two cycles before the registers' reset values, so a list that starts under the mark takes ENABLE as 0.
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      list_tile <= offer_tile;
      list_count <= offer_count;
      list_dropped <= offer_dropped;
      list_rejected <= offer_rejected;
      sampled_enable <= ring_enable && !register_reset;
      sampled_base <= ring_base_page;
      sampled_size <= ring_size;
      sampled_read <= ring_read_pointer;
      start_pointer <= chained && !ring_event ? next_pointer : ring_write_pointer;
    end
  end

  // Fit check, first step: distance from the read pointer and end of the list, both before wrapping
  assign ring_beats = {sampled_size, 8'd0};
  assign entry_beats = 7'((9'(list_count) + 9'd1) >> 1);
  assign list_beats = 7'd1 + entry_beats;
  assign usable = sampled_enable && sampled_size != 13'd0 && sampled_size <= 13'd4096 &&
                  21'(start_pointer) < ring_beats && 21'(sampled_read) < ring_beats;

  always_ff @(posedge clk) begin
    measured_usable <= usable;
    measured_behind <= start_pointer < sampled_read;
    measured_distance <= 21'(start_pointer) - 21'(sampled_read);
    measured_end <= 21'(start_pointer) + 21'(list_beats);
    last_block <= 16'({sampled_size, 4'd0} - 17'd1);
    list_rows <= 7'((14'(list_count) * 14'(KEY_BITS) + 14'(ROW_BITS - 1)) >> 6);
  end

  // Second step: wrap both at the ring's end
  always_ff @(posedge clk) begin
    wrapped_usable <= measured_usable;
    wrapped_used <= measured_behind ? measured_distance + ring_beats : measured_distance;
    wrapped_end <= measured_end >= ring_beats ? 20'(measured_end - ring_beats) : measured_end[19:0];
  end

  // Third step: one beat always stays free
  assign fits = wrapped_usable && 22'(wrapped_used) + 22'(list_beats) < 22'(ring_beats);

  // Row reads, one a cycle, while the beat queue has room for every beat that the row completes. A row other than the
  // last completes a beat when it takes the list's bit count past a multiple of 88, and the last row completes every
  // beat still owed, which can be a pair and the odd last key.
  assign final_row = next_row + 7'd1 == list_rows;
  // Rows and pairs are whole bytes (64 and 88 bits), so the phase counts bytes and takes the values 0 to 10. The last
  // row owes at most two beats, so the beats reserved are counted modulo 4.
  assign phase_wraps = phase >= 4'((PAIR_BITS - ROW_BITS) / 8);
  assign row_beats = final_row ? 2'(entry_beats) - beats_reserved : 2'(phase_wraps);
  assign issue_read = state == WRITE && !header_pending && next_row != list_rows &&
                      5'(reserved) + 5'(row_beats) <= 5'(QUEUE_DEPTH);
  assign reserve = header_pending ? 2'd1 : issue_read ? row_beats : 2'd0;
  assign reads_done = next_row == list_rows && read_valid == '0;

  always_ff @(posedge clk) begin
    drain_addr <= next_row;
  end

  assign arriving = read_valid[READ_STAGES-1];

  // Unpacking: each row is appended above the bits held, and a beat leaves with two keys, or with the odd last key.
  // Rows and pairs are whole bytes and the odd last key empties the register, so the bits held are counted in bytes
  // and the row's shift takes whole bytes.
  assign merged = (PAIR_BITS + ROW_BITS)'(unpack_bits) |
                  (arriving ? (PAIR_BITS + ROW_BITS)'(row_data) << {unpack_bytes, 3'b000} : '0);
  assign merged_bytes = 5'(unpack_bytes) + (arriving ? 5'(ROW_BITS / 8) : 5'd0);
  assign merged_count = {merged_bytes, 3'b000};
  assign pair_out = keys_left >= 8'd2 && merged_count >= 8'(PAIR_BITS);
  assign single_out = keys_left == 8'd1 && merged_count >= 8'(KEY_BITS);

  assign pair_data = pair_out ? merged[PAIR_BITS-1:0] : PAIR_BITS'(merged[KEY_BITS-1:0]);

  // Beat queue. An entry holds a header's fields or a pair of keys, and takes its beat layout on the way out.
  assign header_fields = {16'd0, list_rejected, list_dropped, list_count, list_tile};
  assign push = header_pending || pair_out || single_out;
  assign push_data = header_pending ? {1'b1, header_fields} : {1'b0, pair_data};

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    vtf_clock_gate u_gate (
      .clk(clk),
      .enable(push && queue_write == 3'(i)),
      .test_enable(scan_en),
      .gated_clk(queue_clk[i])
    );

    logic [PAIR_BITS:0] stored;

    always_ff @(posedge queue_clk[i]) begin
      stored <= push_data;
    end

    assign queue[i] = stored;
  end

  // Write channel, one beat a cycle
  assign load_beat = queue_count != 4'd0 && (!m_axi_wvalid || m_axi_wready);

  // The read index runs 0 to QUEUE_DEPTH-1; the select names each entry, so that no read passes the array's end
  always_comb begin
    queue_head = queue[0];
    for (int i = 1; i < QUEUE_DEPTH; i++) begin
      if (queue_read == 3'(i)) begin
        queue_head = queue[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_beat && queue_head[PAIR_BITS]) begin
      m_axi_wdata <= {32'd0, 16'd0, queue_head[71:56], queue_head[55:40], 8'd0, queue_head[39:32], queue_head[31:0]};
    end else if (load_beat) begin
      m_axi_wdata <= {(64 - KEY_BITS)'(0), queue_head[PAIR_BITS-1:KEY_BITS], (64 - KEY_BITS)'(0), queue_head[KEY_BITS-1:0]};
    end
  end

  assign m_axi_wstrb = 16'hFFFF;

  // Address channel, bursts end at the next 16-beat boundary
  assign room_to_boundary = 5'd16 - 5'(burst_pointer[3:0]);
  assign burst_beats = 5'(beats_to_address) < room_to_boundary && beats_to_address < 7'd16 ? 5'(beats_to_address)
                                                                                           : room_to_boundary;
  // A burst that is not the list's last ends at a 16-beat boundary, so the next one starts on the next block
  assign next_block = burst_pointer[19:4] == last_block ? 16'd0 : burst_pointer[19:4] + 16'd1;
  assign load_burst = state == WRITE && !m_axi_awvalid && beats_to_address != 7'd0 &&
                      bursts_open != 4'(AXI_PLACES);

  always_ff @(posedge clk) begin
    if (load_burst) begin
      m_axi_awaddr <= {sampled_base + 28'(burst_pointer[19:8]), burst_pointer[7:0], 4'd0};
      m_axi_awlen <= 8'(burst_beats - 5'd1);
    end
  end

  assign m_axi_awsize = 3'd4;
  assign m_axi_awburst = 2'd1;

  // Response channel registers
  always_ff @(posedge clk) begin
    response_code <= m_axi_bresp;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
      response_taken <= 1'b0;
      m_axi_bready <= 1'b0;
    end else begin
      response_valid <= m_axi_bvalid;
      response_taken <= m_axi_bready;
      m_axi_bready <= 1'b1;
    end
  end

  assign response = response_valid && response_taken;

  // The list leaves the write state once every entry is read and every beat and address is out
  assign sent = state == WRITE && done_sent && beats_to_address == 7'd0 && !m_axi_awvalid && beats_to_send == 7'd0 &&
                !m_axi_wvalid;

  // A list joins the queue in its first write cycle. Responses come back in burst order, so the last burst of the
  // oldest list completes that list. A ring event sets the stale marks only at the next edge, so a ring event in the
  // cycle of the last response spoils the list too; a list that starts in that cycle takes the published pointer.
  assign flight_push = state == WRITE && header_pending;
  assign list_complete = response && burst_last[burst_head];
  assign publish = list_complete && !flight_stale[flight_head] && !ring_event;
  assign late_discard = list_complete && !publish;

  always_ff @(posedge clk) begin
    if (load_burst) begin
      burst_last[burst_tail] <= beats_to_address == 7'(burst_beats);
    end
    if (flight_push) begin
      flight_end[flight_tail] <= wrapped_end;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      burst_head <= 3'd0;
      burst_tail <= 3'd0;
      flight_head <= 2'd0;
      flight_tail <= 2'd0;
      flight_count <= 3'd0;
      flight_stale <= '0;
      chained <= 1'b0;
    end else begin
      if (load_burst) begin
        burst_tail <= burst_tail + 3'd1;
      end
      if (response) begin
        burst_head <= burst_head + 3'd1;
      end

      if (flight_push) begin
        flight_tail <= flight_tail + 2'd1;
      end
      if (list_complete) begin
        flight_head <= flight_head + 2'd1;
      end
      flight_count <= flight_count + 3'(flight_push) - 3'(list_complete);

      for (int i = 0; i < LISTS; i++) begin
        if (ring_event) begin
          flight_stale[i] <= 1'b1;
        end else if (flight_push && flight_tail == 2'(i)) begin
          flight_stale[i] <= stale;
        end
      end

      if (ring_event) begin
        chained <= 1'b0;
      end else if (flight_push && !stale) begin
        chained <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flight_push) begin
      next_pointer <= wrapped_end;
    end
  end

  // Control
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      last_half <= 1'b1;
      stale <= 1'b0;
      header_pending <= 1'b0;
      next_row <= 7'd0;
      phase <= 4'd0;
      beats_reserved <= 2'd0;
      reserved <= 4'd0;
      beat_loaded <= 1'b0;
      read_valid <= '0;
      done_sent <= 1'b0;
      unpack_bits <= '0;
      unpack_bytes <= 4'd0;
      keys_left <= 8'd0;
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      queue_count <= 4'd0;
      beat_position <= 4'd0;
      beats_to_send <= 7'd0;
      burst_pointer <= 20'd0;
      beats_to_address <= 7'd0;
      bursts_open <= 4'd0;
      drain_read <= 1'b0;
      drain_done <= 1'b0;
      m_axi_awvalid <= 1'b0;
      m_axi_wvalid <= 1'b0;
      m_axi_wlast <= 1'b0;
      list_written <= 1'b0;
      list_discarded <= 1'b0;
      list_header <= 1'b0;
      response_error <= 1'b0;
    end else begin
      drain_read <= issue_read;
      drain_done <= 1'b0;
      list_header <= 1'b0;
      response_error <= response && response_code != 2'd0;
      list_written <= publish;
      list_discarded <= late_discard;

      if (ring_event) begin
        stale <= 1'b1;
      end

      case (state)
        // The dedupe drains half 0 first after a core reset, and the halves alternate
        IDLE: begin
          if (offer_valid && offer_half != last_half) begin
            state <= MEASURE;
            last_half <= offer_half;
            stale <= 1'b0;
            list_header <= 1'b1;
          end
        end
        MEASURE: begin
          state <= WRAP;
        end
        WRAP: begin
          state <= DECIDE;
        end
        DECIDE: begin
          if (fits && flight_count != 3'(LISTS)) begin
            state <= WRITE;
            header_pending <= 1'b1;
            next_row <= 7'd0;
            phase <= 4'd0;
            beats_reserved <= 2'd0;
            unpack_bits <= '0;
            unpack_bytes <= 4'd0;
            keys_left <= list_count;
            done_sent <= 1'b0;
            beat_position <= start_pointer[3:0];
            beats_to_send <= list_beats;
            burst_pointer <= start_pointer;
            beats_to_address <= list_beats;
          // A spoiled list completing in this cycle takes the discard event, so a list that does not fit waits a cycle
          end else if (!fits && !late_discard) begin
            state <= IDLE;
            drain_done <= 1'b1;
            list_discarded <= 1'b1;
          end
        end
        WRITE: begin
          header_pending <= 1'b0;
          if (reads_done && !header_pending && !done_sent) begin
            drain_done <= 1'b1;
            done_sent <= 1'b1;
          end
          if (sent) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      // Row reads
      if (issue_read) begin
        next_row <= next_row + 7'd1;
        phase <= phase_wraps ? phase - 4'((PAIR_BITS - ROW_BITS) / 8) : phase + 4'(ROW_BITS / 8);
        beats_reserved <= beats_reserved + row_beats;
      end
      read_valid <= {read_valid[READ_STAGES-2:0], issue_read};
      // A place is given back a cycle after its beat left, to keep wready away from the count
      beat_loaded <= load_beat;
      reserved <= reserved + 4'(reserve) - 4'(beat_loaded);

      // Unpacking
      if (state != DECIDE) begin
        if (pair_out) begin
          unpack_bits <= PAIR_BITS'(merged[PAIR_BITS+ROW_BITS-1:PAIR_BITS]);
          unpack_bytes <= 4'(merged_bytes - 5'(PAIR_BITS / 8));
          keys_left <= keys_left - 8'd2;
        end else if (single_out) begin
          unpack_bits <= '0;
          unpack_bytes <= 4'd0;
          keys_left <= 8'd0;
        end else begin
          unpack_bits <= merged[PAIR_BITS-1:0];
          unpack_bytes <= 4'(merged_bytes);
        end
      end

      // Beat queue and write channel
      if (push) begin
        queue_write <= queue_write == 3'(QUEUE_DEPTH - 1) ? 3'd0 : queue_write + 3'd1;
      end
      if (load_beat) begin
        queue_read <= queue_read == 3'(QUEUE_DEPTH - 1) ? 3'd0 : queue_read + 3'd1;
        beat_position <= beat_position + 4'd1;
        beats_to_send <= beats_to_send - 7'd1;
      end
      queue_count <= queue_count + 4'(push) - 4'(load_beat);
      if (load_beat) begin
        m_axi_wvalid <= 1'b1;
        m_axi_wlast <= beat_position == 4'd15 || beats_to_send == 7'd1;
      end else if (m_axi_wready) begin
        m_axi_wvalid <= 1'b0;
      end

      // Address channel
      if (load_burst) begin
        burst_pointer <= {next_block, 4'd0};
        beats_to_address <= beats_to_address - 7'(burst_beats);
        m_axi_awvalid <= 1'b1;
      end else if (m_axi_awready) begin
        m_axi_awvalid <= 1'b0;
      end
      bursts_open <= bursts_open + 4'(load_burst) - 4'(response);
    end
  end

  // The write pointer belongs to the registers, so only a register reset clears it
  always_ff @(posedge clk) begin
    if (register_reset) begin
      ring_write_pointer <= 20'd0;
    end else if (publish && !reset) begin
      ring_write_pointer <= flight_end[flight_head];
    end
  end

  // Header counts go to the counters at the list's start
  always_ff @(posedge clk) begin
    header_dropped <= offer_dropped;
    header_rejected <= offer_rejected;
  end

  assign list_active = offer_valid || state != IDLE || flight_count != 3'd0;

endmodule
