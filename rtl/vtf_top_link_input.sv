// Registered valid/ready input link with a four-beat queue
//
// The port's ready is a register, so a beat can still arrive two cycles after the queue was last seen to have room. Ready
// is raised only when the queue, after this cycle, has room for the beat that may already be in flight and for one more.
// The port data register loads every cycle, and the transfer is taken from the registered valid and the ready that was
// driven in the same cycle.
module vtf_top_link_input #(
  parameter int WIDTH = 257
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             open,
  input  logic             port_valid,
  output logic             port_ready,
  input  logic [WIDTH-1:0] port_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_take
);

  localparam int DEPTH = 4;

  logic             arrived_valid;
  logic             arrived_accepted;
  logic [WIDTH-1:0] arrived_data;
  logic             push;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count;
  logic [2:0]       count_next;
  logic [3:0]       committed;
  logic [DEPTH-1:0] entry_clk;
  logic [WIDTH-1:0] entry [DEPTH];

  // Port registers
  always_ff @(posedge clk) begin
    arrived_data <= port_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      arrived_valid <= 1'b0;
      arrived_accepted <= 1'b0;
    end else begin
      arrived_valid <= port_valid;
      arrived_accepted <= port_ready;
    end
  end

  assign push = arrived_valid && arrived_accepted;

  // Queue entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    vtf_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer == 2'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= arrived_data;
    end

    assign entry[i] = stored;
  end

  assign head_valid = count != 3'd0;
  assign head_data = entry[read_pointer];

  // Pointers and ready
  assign count_next = count + 3'(push) - 3'(head_take);
  assign committed = {1'b0, count_next} + 4'(port_ready) + 4'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      port_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (head_take) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count_next;
      port_ready <= open && committed <= 4'(DEPTH);
    end
  end

endmodule
