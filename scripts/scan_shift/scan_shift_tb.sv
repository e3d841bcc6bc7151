// Shift-mode simulation of a stitched netlist through every scan chain
//
// Every flop starts unknown, and a different pseudo-random pattern goes into each chain. A chain of L flops shows its
// first known bit L edges later, and from then on the pattern itself, inverted when L is odd because each scan flop
// passes its input on from QN. Only the clock named by +clock= runs, so a chain that crosses into the other clock
// stays unknown. +expect= gives, chain 0 first, a 1 for every chain that must shift on that clock and a 0 for every
// chain that must stay unknown.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = `CHAINS;
  localparam int MAX_LENGTH = 2000;
  localparam int EDGES = MAX_LENGTH + 200;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `DESIGN dut (
    .core_clk(core_clk),
`ifdef REG_CLK
    .reg_clk(reg_clk),
    .reg_rst_n(1'b1),
`endif
    .core_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // 100 MHz shift clock on the chosen port
  string clock_name;
  string expect_text;
  logic  run_core;
  logic  run_reg;

  initial begin
    if (!$value$plusargs("clock=%s", clock_name)) $fatal(1, "scan_shift: no +clock=");
    if (!$value$plusargs("expect=%s", expect_text)) $fatal(1, "scan_shift: no +expect=");
    if (expect_text.len() != CHAINS) $fatal(1, "scan_shift: +expect= has %0d chains, the netlist %0d", expect_text.len(), CHAINS);
    run_core = clock_name == "core_clk";
    run_reg = clock_name == "reg_clk";
    if (!run_core && !run_reg) $fatal(1, "scan_shift: unknown clock %s", clock_name);
  end

  task automatic pulse();
    #5;
    if (run_core) core_clk = 1'b1;
    if (run_reg) reg_clk = 1'b1;
    #5;
    core_clk = 1'b0;
    reg_clk = 1'b0;
  endtask

  // one 31-bit LFSR a chain, each from its own seed
  logic [30:0] lfsr [CHAINS];
  logic        sent [CHAINS][EDGES + 1];

  function automatic logic [30:0] advance(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // results
  int length [CHAINS];
  int mismatches [CHAINS];
  int failures = 0;
  int shifting = 0;
  int longest = 0;

  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 31'h1234567 + 31'(chain) * 31'h9E3779B;
      length[chain] = -1;
      mismatches[chain] = 0;
    end

    // Bit k goes in before edge k, and flop L holds it, passed through L inversions, after edge k + L - 1.
    for (int edge_number = 1; edge_number <= EDGES; edge_number++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = advance(lfsr[chain]);
        sent[chain][edge_number] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      pulse();
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0 && !$isunknown(scan_out[chain])) length[chain] = edge_number;
        if (length[chain] > 0) begin
          if (scan_out[chain] !== (sent[chain][edge_number - length[chain] + 1] ^ 1'(length[chain] % 2))) begin
            mismatches[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      string verdict;
      verdict = "ok";
      if (expect_text[chain] == "1") begin
        if (length[chain] < 0) verdict = "no bit came out";
        else if (length[chain] > MAX_LENGTH) verdict = "longer than 2000 flops";
        else if (mismatches[chain] != 0) verdict = $sformatf("%0d bits differ from the pattern", mismatches[chain]);
        if (length[chain] > 0) shifting++;
        if (length[chain] > longest) longest = length[chain];
      end else if (length[chain] >= 0) begin
        verdict = "shifts on the wrong clock";
      end
      if (verdict != "ok") failures++;
      $display("scan_shift: chain %0d on %s: length %0d, %s", chain, clock_name,
               length[chain] < 0 ? 0 : length[chain], expect_text[chain] == "1" ? verdict : {"idle, ", verdict});
    end
    $display("scan_shift: %0d chains shifted on %s, longest %0d flops, %0d failed", shifting, clock_name,
             longest, failures);
    if (failures != 0) $fatal(1, "scan_shift: FAIL");
    $display("scan_shift: PASS");
    $finish;
  end

endmodule
