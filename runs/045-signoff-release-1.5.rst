Release 1.5: the mended write master and dedupe, laid out and signed off
=========================================================================

One ``make signoff RECORD=1 SIGNOFF_JOBS=5`` on a clean clone of commit ``b374b3e`` with an empty build folder, from
07:30 to 09:21, with nothing else running on the machine until the project's checks (CI on ``3b7f50d`` started beside
them at 08:54). The commit carries the write master's mends (ring writes and the register reset in a list's
last-response cycle, lists started under the reset's mark), the dedupe's (the lanes held from a retry's issue to its
decision, and a full list's probe reach), the checks restored for the metal-only level, the early check at every level,
the SLVT share on final layouts, the top's views with the scan ports' arcs, and the top's ECO stage that sets every
partition's clock section on extracted wires. The lanes' RTL and layout are release 1.4's; the dedupe, the top and
both late changes were built anew.

Trial layouts before the record
-------------------------------

A trial build with the mended RTL and release 1.4's flow left the top's final stage at -7.7 ps of setup::

    Startpoint: u_broadcast.rec_data[162]$_DFF_P_
    Endpoint: u_lane0 (rising edge-triggered flip-flop clocked by core_clk)
            -7.7   slack (VIOLATED)

Only two paths failed, both on the record link into lane 0. The ECO stage's clock log showed the cause: the clock-tree
stage sizes each partition's delay section on placement estimates, where one ``BUFx2`` reads about 38 ps, and on this
layout it left lane 0 without a cell. On extracted wires lane 0's flops sat at 512.0 ps and lane 2's at 493.0 ps
against the dedupe's 556.4 ps, and the ECO stage moved only the dedupe's section. The hold repair's 4,196 cells and
the nets routed again around them then took the rest of the record link's setup. The ECO stage now gives every
partition's section cells at its pin while that brings its flops nearer the target on extracted wires (review row C3).
The same trial layout then read +7.5 / +10.8 ps at the final stage and +17.1 / +7.7 ps in sign-off's timing.

The dedupe's RTL changed once more after that trial (the full list's probe reach), and the layout of the record reads:

============== ============ ============ ============
Partition      Flops before After, from  Cells added
               (ps)         the target
============== ============ ============ ============
u_dedupe       553.0        +0.0 ps      0
u_lane0        538.0        +1.4 ps      1
u_lane1        511.1        -6.5 ps      1
u_lane2        511.2        -1.5 ps      1
u_lane3        506.8        +9.2 ps      2
============== ============ ============ ============

The target is the dedupe's 553.0 ps. The top's final stage read +30.4 / +9.8 ps and the metal-only stage +30.2 / +9.8 ps (slow setup, fast hold).

Verdicts
--------

::

    SIGNOFF PASS vtf_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vtf_lane_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vtf_dedupe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN chiffon_vtf (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN chiffon_vtf_eco (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN chiffon_vtf_metal_eco (not signed off): 28 passed; open: ir; not applicable: lock, antenna, rebuilt, faults, record

``make signoff`` ended "signoff: every level ran, and the project's checks passed". The only open check of each top is
``ir``, whose rows read as in runs 043 and 044 (3.5634% at ``u_lane2`` and 3.8921% at ``u_lane3`` for the base top,
3.929% and 4.2916% on the ECO lanes and at the metal-only top).

Figures
-------

============================= ========== ========== ========== ========== ========== ==============
Figure                        Lane       ECO lane   Dedupe     Top        Top, ECO   Metal-only
============================= ========== ========== ========== ========== ========== ==============
Setup, SS (ps)                +53.6      +53.5      +82.2      +41.8      +41.8      +41.0
Setup in run 044 (ps)         +53.6      +53.5      +79.9      +39.8      +39.8      +35.4
Hold, FF (ps)                 +8.1       +4.9       +11.3      +8.1       +8.0       +8.0
Hold in run 044 (ps)          +8.1       +4.9       +11.8      +9.5       +9.5       +9.5
Power (mW)                    71.8       79.2       81.3       385.0      414.6      414.6
Placed cells (spares)         71,108     71,205     64,275     28,223     28,223     28,223
                              (663)      (663)      (663)      (275)      (275)      (275)
SLVT share, final layout      21.2%      21.2%      13.2%      11.6%      11.6%      11.6%
Mutants, all / control (%)    96.7/100   96.7/100   90.0/95.0  96.7/100   96.7/100   96.7/100
Lines / branches (%)          100/99.3   100/99.3   100/100    100/99.6   100/99.6   100/99.6
Clock latency, SS (ps)        213        213        293        533        533        534
============================= ========== ========== ========== ========== ========== ==============

The top places 3,825 cells more than in release 1.4 (24,398); this run did not break the difference down. Its ECO
stage added 3,352 hold and repair cells (3,946 on release 1.4's layout). The ECO lane's and the
metal-only top's SLVT shares come from CI's ``slvt-LEVEL`` on ``3b7f50d``, whose layouts are this run's. The
dedupe's survivors are mutants 7, 24 and 26 of all and 102 of control; the sign-off command counted 26 as a survivor
this time, and the project's proofs of 102, 26 and 7 passed. The metal-only change rewired 29 spares and routed 55
nets again, and changed nine layers (``layers: 9 layers changed: M1 M2 M3 M4 M5 V1 V2 V3 V4``).

The project's checks
--------------------

=============================================== =====================================================================
Check                                           Result
=============================================== =====================================================================
``make flat-timing`` (base, ECO lanes,          no negative slack in either mode or corner: setup +29.9 / +29.9 /
metal-only top)                                 +29.5 ps (slow), hold +10.0 / +5.1 / +5.1 ps (fast); outputs' worst
                                                hold +20.7 ps at ``m_axi_bready``; ``reg_clk`` may lead by 21.9 and
                                                lag by 22.5 ps (fast; 22.0 / 22.5 ps at the metal-only top)
``make level-timing``                           passed; ``scan_en`` hold at the fast corner: lane +38.8, dedupe
                                                +35.3, top on the views +20.8 ps
``make ir-top``, ``-eco``, ``-metal-eco``       PASS: 1.49 / 1.64%, 1.51 / 1.66%, 1.51 / 1.66% (VDD / VSS, limit
                                                2.0%); top and partition together at most 2.10% (limit 3.0%)
``make scan-shift`` and the ECO and metal-only  every chain flushes: lane 8 chains (longest 1,381 flops), ECO lane
levels'                                         (1,389), dedupe 10 (1,583), top 45 on ``core_clk`` (1,924) and 1
                                                on ``reg_clk`` (221)
``make slvt-LEVEL``, ``view-arcs-LEVEL``        PASS at every level; the bad inputs fail (60.6% SLVT; ``scan_en``
                                                and ``scan_in[0]`` to ``[3]`` without their arcs)
``make late-fabric-full``                       128 cycles a tile (its bad input: 155)
``make top-bench-faults``                       3 of 3 caught
``make bench-top-stop``, ``bench-stop-bad``     pass on the patched RTL; each STOP run fails without the change
``make equivalence-*``                          all six levels proved (exit 0); the metal-only level's bad input
                                                ends ``NOT-EQUIVALENT (exit 1)``
``make eco-count``                              135 of 74,268 instances changed (0.18%); its bad input fails at 4%
Unit and partition benches, mutant proofs       passed (lane latency 13 cycles, dedupe lookup 7, a retried key after
                                                at most 4 later keys of its lane, full tiles 128 cycles)
=============================================== =====================================================================

Release runs
------------

Each top's ``signoff run --release -j 14`` then ran alone on this run's build, with an output folder of its own
(09:32 to 10:37), and reached its last line::

    SIGNOFF FAIL chiffon_vtf (not signed off): 28 passed; failed: ir
    SIGNOFF FAIL chiffon_vtf_eco (not signed off): 28 passed; failed: ir
    SIGNOFF FAIL chiffon_vtf_metal_eco (not signed off): 29 passed; failed: ir

``ir`` holds the two 'tool:' rows, which a release run does not let stay open; every other bar, ``record``,
``levels``, DRC, LVS, ``frozen``, equivalence and mutants included, passed.

Not run or left open
--------------------

The sign-off command's bench,
coverage and mutants in this run used the vectors of ``b374b3e``; the top bench's ``full_list`` tile for the full
list's probe reach came later, and CI on ``3b7f50d`` ran those checks with it at the lane, the ECO lane, the dedupe,
the top and the metal-only top: every bench passed, and mutants and coverage equal this run's (dedupe 90.0% / 95.0%
with survivors 7, 24 and 26 and control 102; every other level 96.7% / 100%). CI runs no source checks for the top
on the ECO lanes. The IR rows stay 'tool:'.
