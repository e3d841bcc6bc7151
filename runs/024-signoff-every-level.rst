Every level: whole sign-off on a rebuilt build folder, the top with its new ECO stage
=====================================================================================

``make signoff RECORD=1`` on the layouts of commit ``df52953`` (the ECO stage of run 023); the top's run read
the pending list of commit ``e9d132b``, which had put the IR rows back before it began. The build folder had been empty
at the start of this work; from this commit's files the partitions were built with seven threads and the top
with four (the default), and ``make signoff`` found every stage current. The sign-off command then ran whole
on the lane, the dedupe and the top in turn, and the project's checks, their bad inputs, the partition benches
and the equivalence of every level followed. It took 2 hours 11 minutes, the top's run about 72 minutes of it,
with its DRC deck ending last at 4,292 s.

::

  SIGNOFF PASS vtf_lane: 27 passed    setup +12.3 ps, hold +5.9 ps, IR 0.54% / 0.49%, mutants 29/30 20/20
  SIGNOFF PASS vtf_dedupe: 27 passed  setup +16.1 ps, hold +8.3 ps, IR 0.46% / 0.49%, mutants 28/30 19/20
  SIGNOFF OPEN chiffon_vtf: 28 passed; open: ir
    PASS  slack        setup/func/SS 0.007681 ns, rec_data[255] to u_record_input.arrived_data[255]
                       hold/func/SS 0.026342 ns; hold at FF 0.008328 ns
    PASS  clocks       port_skew/func/SS/core_clk 0.009941 ns (at most 0.037035)
    PASS  drc          ran 258 rules, 0 violations; lvs 7 of 7; routing 0 router violations
    PASS  levels       vtf_lane and vtf_dedupe report.json say PASS
    PASS  coverage     lines 100 % (1196 of 1196), branches 99.59 % (486 of 488)
    PASS  mutants      28 of 30 caught, control 19 of 20
    OPEN  ir           drop/VDD 4.3103 %, 30.2 mV at u_lane2 (109.512, 216.984)
                       drop/VSS 4.8909 %, 34.2 mV at u_lane3 (442.992, 216.096)   (tool rows)
    power 384.9 mW (partitions 367.6 mW from their own runs), wire 455,692 um

  make checks checks-bad partition-benches, equivalence of every level:
    flat_timing: flat_setup_func_slow worst -4.0 ps, total -12.8 ps, negative, listed in signoff/pending
    flat_timing: flat_hold_func_fast worst 5.5 ps; shift mode and the other corners positive
    ir_share: chiffon_vtf VDD 1.70 %, VSS 1.80 % (share 2.00 %); sums 2.24 % and 2.29 % (at most 3.00 %)
    scan shift of every level, unit benches, four-state check, bad inputs: as expected
    bench-lane: lane_latency_cycles 13; bench-dedupe: dedupe_lookup_cycles 7
    equivalence: EQUIVALENT (exit 0) at all three levels

The partitions' figures equal those of runs 020 and 022, so the rebuilt folder holds the same layouts. The
top's only open items are the two IR rows that start with 'tool:' (run 023): the static analysis draws each
lane's whole current at one node in its centre. The top's own cells read 1.70% (VDD) and 1.80% (VSS) of drop in
the same run (``make ir-share``), against the top's share of 2.0%. The flat timing miss inside the mirrored
lanes is the one of run 023.

A clean clone of commit ``8410785``, built by its CI at four threads into its own folder, wrote the same final
DEF as this build folder at all three levels (byte for byte), and its CI passed: 22 passed, 0 failed, 1,723 s.
