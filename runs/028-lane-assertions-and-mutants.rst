Lane assertions after reset, and the partitions' surviving mutants
==================================================================

The lane's two internal protocol assertions (``read_write_apart`` in the pipe, ``no_overflow`` in the output
FIFO) are back where commit 72fd9b6 took them out. Each is held off until the partition's registered reset has
been seen low at a clock edge, by a simulation-only flag, because that reset is random until the core reset has
crossed the reset tree. Synthesis of the lane from the RTL before and after gave byte-identical netlists (57,745
cells), and lint passes at all three levels, also with the assertions' code read.

Each assertion stops a bad input (``make bench-lane-bad``), and neither fires in a normal run:

============================================================ =======================================================
run                                                          result
============================================================ =======================================================
lane bench ``+test=store_clash`` (record into the read half) ``read_write_apart`` fails, in both simulators
lane bench ``+test=fifo_overrun`` (48 tiles past the credit) ``no_overflow`` fails, in both simulators
``bench-lane-bad`` on the RTL without the assertions         fails: ``+test=store_clash ended without an assertion``
lane bench, random start, seeds 1 to 8                       pass, no assertion
top bench ``reset_lengths``, random start, 21 seeds          pass, no assertion
the same 21 seeds, assertions held off by reset_n alone      seeds 2, 4 and 10 fail at 0 to 1 ns, as before
============================================================ =======================================================

Four mutants survived in run 024's partition runs. Each was built by hand and run in lockstep against the
design on the partition's own bench and unit bench, comparing every output every cycle and counting the cycles
in which the mutated signal differs. None of the four can be killed by a legal input, so all four are taken as
equivalent to the design. This rests on the reasons below and on those lockstep runs, not on a formal proof.

``12,all,survived,,rtl/vtf_clock_gate.sv:9: ... clk inverted at pin CLK of u_output_fifo.g_entry[7].u_clock_gate.u_icg``
   Entry 7 then captures the same data half a cycle early. That shows only if entry 7 is read as the head in the
   cycle it is written, which needs a full FIFO (32 entries) being written. The sample credit counts a beat in
   flight, so at most 31 entries are held at a write at the link's 6-cycle round trip. Entry 7 differed in 19 to
   226 cycles of the lockstep runs (round trips 6, 7 and 8), with no output difference. A new step of the lane
   bench (``fill_to_credit``) fills the FIFO to the credit against a stalled key port and checks that exactly 32
   beats enter. It fails with a link slack of 7 (``no_overflow``) and of 9 (31 beats), and cannot kill this mutant.
``24,all,survived,,rtl/vtf_dedupe_bank.sv:211: rst_n stuck at 1 in 'if (!rst_n) begin', ... retry_valid``
   ``retry_valid`` can differ only in the first cycle of a reset, and the issue stage that reads it is held in
   the same reset. A new step of the dedupe bench applies a core reset at 8 points while bank 2 sends keys back
   for retry: ``retry_valid`` differs 6 times, the outputs never. A one-cycle reset, below the specified 16
   cycles, shows a difference in ``drain_count``, which the bench reads only while ``drain_valid`` is high.
``26,all,survived,,rtl/vtf_dedupe_bank.sv:203: g_bank[6].u_bank.take_victim stuck at 1 ... victim_key``
   The mutant writes only ``victim_key[victim_count]``, which no hit reads (a hit needs ``v < victim_count``).
   It differed in 218 to 3,755 cycles of the lockstep runs, with no output difference. Sign-off's draw now sets
   it aside and takes another mutant, which is caught.
``101,control,survived,,rtl/vtf_dedupe_issue.sv:236: u_issue.bank_taken[3] stuck at 1 ... d2_lane``
   ``d2_lane[3]`` changes only in cycles where ``d2_valid[3]`` is low, and the lane number is used only with a
   valid bit. It differed in 173 to 4,083 cycles, with no output difference.

Sign-off's bench, coverage and mutant groups on the new benches (``--only bench,coverage,mutants``, two jobs):

========== ======= ============================================ ============= ================
level      benches coverage, lines / branches                   mutants, all  mutants, control
========== ======= ============================================ ============= ================
vtf_lane   12 / 12 340 / 340, 146 / 147 (run 024: 332, 142/143) 29 / 30 (#12) 20 / 20
vtf_dedupe 12 / 12 424 / 424, 147 / 147                         29 / 30 (#24) 19 / 20 (#101)
========== ======= ============================================ ============= ================

Weaknesses found on the way: the sample credit leaves no margin (at the 6-cycle round trip the FIFO reaches
exactly 32 entries, and a 7-cycle round trip would overflow, which ``no_overflow`` now catches in every run); the
flag can be armed a few cycles early by a random low pulse of the registered reset before the real reset
arrives (no failure in 21 random-start seeds); the X check still runs with assertions off; and the dedupe bench
reads ``drain_count`` only while ``drain_valid`` is high.
