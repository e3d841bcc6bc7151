Release 1.2: make signoff on a clean checkout, and the tops' release runs
=========================================================================

``make signoff RECORD=1`` ran on a clean clone of commit ``8f2cf28`` with an empty build folder, four threads and
four sign-off jobs, from 20:15 to 22:22 (127 minutes). It checked its prerequisites first, built every level, ran
the three partitions' sign-off side by side and then both tops, and then the project's checks, the late change's
checks and the equivalence of every level. Its last line: ``signoff: every level ran, and the project's checks
passed`` (exit 0).

========================= ========================================================================================
Level                     Verdict
========================= ========================================================================================
``vtf_lane``              SIGNOFF PASS: 27 passed, 7 not applicable
``vtf_dedupe``            SIGNOFF PASS: 27 passed, 7 not applicable
``vtf_lane_eco``          SIGNOFF PASS: 28 passed, 6 not applicable
``chiffon_vtf``           SIGNOFF OPEN: 27 passed, open: ir (3.52% / 3.85%, the 'tool:' rows)
``chiffon_vtf_eco``       SIGNOFF OPEN: 27 passed, open: ir (3.88% / 4.24%, the 'tool:' rows)
========================= ========================================================================================

The partitions' figures equal run 035's: their RTL and layouts did not change, and their shift modes now time
``scan_en`` without changing the worst slack. The top's layout of this run is the same file as that of the working
build of run 036's second trial (equal DEF).

The first release run below was started by mistake on this run's own output folder for the frozen top, and
emptied it before it was stopped three seconds in. That run's log (``build/signoff_logs/chiffon_vtf.log``) and its
recorded figures (``runs/signoff.csv``) remain, and the figures below come from them and from the ECO top's report,
whose top figures are the same.

The top before and after
------------------------

=========================================== ======================= =======================
Figure (sign-off)                           Release 1.1 (run 035)   Release 1.2 (run 037)
=========================================== ======================= =======================
Placed instances                            20,858                  20,714
Cell area                                   3,576 um2               3,615 um2
Top's own power (cells), its clock share    15.45 mW, 3.74 mW       15.55 mW, 3.59 mW
Hold buffers (hold groups report)           1,333                   1,342
Clock latency (sign-off's figure)           514 ps                  513 ps
Mean arrival at SS, core_clk / reg_clk      510 / 514 ps            513 / 510 ps
Mean arrival at FF, core_clk / reg_clk      309 / 299 ps            308 / 296 ps
Clock skew, port skew                       23.8, 11.0 ps           24.5, 15.6 ps
Setup at SS / FF                            +47.2 / +203.9 ps       +23.6 / +164.9 ps
Hold at SS / FF                             +22.6 / +8.8 ps         +22.4 / +8.3 ps
Flat timing, setup slow / hold fast         +31.8 / +1.1 ps         +32.6 / +7.6 ps
Flat timing on the ECO lanes                met                     +31.9 / +6.1 ps
make ir-top, VDD / VSS                      1.68% / 1.54%           1.57% / 1.54%
make ir-top-eco, VDD / VSS                  1.70% / 1.54%           1.59% / 1.54%
=========================================== ======================= =======================

The top's worst setup end is now ``scan_in[1]`` to its chain's first SI pin (the functional mode's half-period
budget), and the worst hold end a sample input register to its entry. The hold buffers come from ``make
hold-groups-chiffon_vtf`` on run 036's layout, which is the same DEF.

``scan_en`` and the crossings
-----------------------------

``make level-timing`` (each level alone, the top on the partitions' views) and ``make flat-timing`` (across the
levels), shift mode, worst slack from the ``scan_en`` port:

=============== ====================== ==================== ==================================
Level           Setup at SS / FF       Hold at SS / FF      Clock gates' SE alone, hold SS / FF
=============== ====================== ==================== ==================================
Lane            +4,601.2 / +5,246.5 ps +48.0 / +30.8 ps     +218.7 / +126.1 ps (53 gates)
Dedupe          +4,067.3 / +4,937.6 ps +83.9 / +42.9 ps     +380.8 / +207.4 ps (112 gates)
Top on views    +2,958.8 / +4,359.5 ps +36.3 / +16.6 ps     +958.9 / +539.4 ps (12 gates)
Flat            +2,965.7 / +4,359.0 ps +29.2 / +15.8 ps     +791.8 / +443.2 ps (336 gates)
Flat, ECO lanes +2,967.0 / +4,358.9 ps +31.8 / +15.8 ps     +794.3 / +443.2 ps (336 gates)
=============== ====================== ==================== ==================================

Sign-off's own shift mode at the top read setup +2,995.9 ps at SS from ``scan_en`` to ``u_dedupe/scan_en``
(run 036, same layout). Crossings between the clocks, functional mode, flat and on the views alike:

=========== ================================ ================================ =========== ==========
Corner      ``core_clk`` to ``reg_clk``      ``reg_clk`` to ``core_clk``      Lead        Lag
            setup / hold                     setup / hold
=========== ================================ ================================ =========== ==========
SS          +178.3 / +78.5 ps                +136.4 / +60.5 ps                60.5 ps     78.5 ps
FF          +419.3 / +42.9 ps                +403.3 / +17.9 ps                17.9 ps     42.9 ps
=========== ================================ ================================ =========== ==========

Moving ``reg_clk`` by each figure (``set_clock_latency -source``) left the crossings' worst slack at 0.0 ps.

Mutants
-------

Top 29/30 and 20/20, lane 29/30 and 20/20, ECO lane 29/30 and 20/20, dedupe 28/30 and 19/20 (run 035: 29/30).
The dedupe's survivors are 24 (``rst_n`` stuck at 1 for ``retry_valid``), 26 (``take_victim`` stuck at 1 on
``victim_key``) and control 101 (``bank_taken[3]`` stuck at 1 on ``d2_lane``), the three that run 028 studied in
lockstep and took as equivalent without a proof; in run 035 the draw had set 26 aside. No new test was written for
them in this round.

Release runs
------------

Each top's ``signoff run --release`` ran alone on this run's build, with twelve jobs and an output folder of its
own, the frozen top from 22:23 to 22:53 and the top on the ECO lanes from 22:53 to 23:18. Nothing else large ran
beside them. Each reached its last line; in each, every bar passed but ``ir``, whose two items are the sign-off
command's static IR rows that ``signoff/pending`` lists with 'tool:' reasons, and which a release run does not allow
to stay open. The deck ran on 314 of the die's 1,568 windows in each.

Frozen top, last lines::

  FAIL  ir           0 of 2 items passed, 747 s
          fail drop/VDD: 3.5243 % (at most 2), 24.7 mV at u_lane2 (109.512, 216.984) [open: tool: ...]
          fail drop/VSS: 3.8496 % (at most 2), 26.9 mV at u_lane3 (442.992, 216.096) [open: tool: ...]
  PASS  mutants      2 of 2 items passed, 750 s
  PASS  lvs          7 of 7 items passed, 976 s
  PASS  drc          3 of 3 items passed, 1793 s
  PASS  levels       2 of 2 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF FAIL chiffon_vtf (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

Top on the ECO lanes, last lines::

  FAIL  ir           0 of 2 items passed, 524 s
          fail drop/VDD: 3.8831 % (at most 2), 27.2 mV at u_lane2 (109.512, 216.984) [open: tool: ...]
          fail drop/VSS: 4.2414 % (at most 2), 29.7 mV at u_lane3 (442.992, 216.096) [open: tool: ...]
  PASS  mutants      2 of 2 items passed, 644 s
  PASS  lvs          7 of 7 items passed, 730 s
  PASS  drc          3 of 3 items passed, 1475 s
  PASS  levels       2 of 2 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF FAIL chiffon_vtf_eco (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The other checks of both runs passed: lock, size, structure, placement, design, crossings, grid, equiv, rtl,
parasitics, electrical, corners, slack, bench, coverage, macros, gatesim, exceptions, clocks, constrained, power,
sdc and routing. ``record`` compared each run with the figures that run 037 recorded.

Release 1.1's run of the top on the ECO lanes had in fact reached its last line after that release's notes were
written: ``SIGNOFF FAIL chiffon_vtf_eco (not signed off): 27 passed; failed: ir, drc, lvs``, with 466,772 wires and
85,032 cells of the database missing from the GDS. It ran on the working build, not on a clean one, and its cause
was not traced. On run 037's build, which nothing else touched during the release runs, the same checks pass for
both tops.
