Release 1.1: make signoff on a clean checkout, and the tops' release runs
=========================================================================

``make signoff RECORD=1`` ran on a clean clone of commit ``4db58a9`` with an empty build folder, four threads and
four sign-off jobs, from 16:09 to 17:48 (99 minutes). It checked its prerequisites first, built every level,
ran the three partitions' sign-off side by side and then both tops, and then the project's checks, the late change's
checks and the equivalence of every level. Its last line: ``signoff: every level ran, and the project's checks passed`` (exit 0).

========================= ========================================================================================
Level                     Verdict
========================= ========================================================================================
``vtf_lane``              SIGNOFF PASS: 27 passed, 7 not applicable
``vtf_dedupe``            SIGNOFF PASS: 27 passed, 7 not applicable
``vtf_lane_eco``          SIGNOFF PASS: 28 passed, 6 not applicable
``chiffon_vtf``           SIGNOFF OPEN: 27 passed, open: ir (3.52% / 3.85%, the 'tool:' rows)
``chiffon_vtf_eco``       SIGNOFF OPEN: 27 passed, open: ir (3.88% / 4.24%, the 'tool:' rows)
========================= ========================================================================================

The partitions' figures equal run 031's: their RTL, flows and views did not change. The top's layout of this run
is the same file as that of the working build of run 034 (equal DEF), on which the release runs below were made.

The top before and after
------------------------

Release 1.0 is run 031. The top's own power is sign-off's power less the partitions', on the same workload (the top
bench).

============================================ ======================= =======================
Figure (sign-off)                            Release 1.0 (run 031)   Release 1.1 (run 035)
============================================ ======================= =======================
Placed instances                             28,912                  20,858
Cell area                                    4,267 um2               3,576 um2
Top's own power (cells), its clock share     16.45 mW, 3.57 mW       15.45 mW, 3.74 mW
Hold buffers (hold groups report)            9,432                   1,333
Clock latency (sign-off's figure)            540 ps                  514 ps
Mean arrival at SS, core_clk / reg_clk       525 / 540 ps            510 / 514 ps
Mean arrival at FF, core_clk / reg_clk       317 / 314 ps            309 / 299 ps
Clock skew, port skew                        25.6, 14.4 ps           23.8, 11.0 ps
Setup at SS / FF                             +15.1 / +160.1 ps       +47.2 / +203.9 ps
Hold at SS / FF                              +26.1 / +8.2 ps         +22.6 / +8.8 ps
Flat timing, setup slow / hold fast          +18.3 / +7.6 ps         +31.8 / +1.1 ps
make ir-top, VDD / VSS                       1.75% / 1.54%           1.68% / 1.54%
============================================ ======================= =======================

The top on the ECO lanes has the same top layout and the same figures for the top (power 408.6 mW with the ECO
lanes' own runs).

Hold buffers by the ends they pad (``make hold-groups-chiffon_vtf``, router's extraction; slack in ps at the end):

==================================== ============================ ============================
Group                                Release 1.0: ends, buffers,  Release 1.1: ends, buffers,
                                     FF slack min / med           FF slack min / med
==================================== ============================ ============================
scan links                           3,094, 5,072, 11.8 / 25.2    126, 126, 15.8 / 25.7
input ports                          451, 2,206, 12.7 (min)       445, 739, 14.1 / 20.6
register to register                 856, 1,143, 12.8 / 31.7      267, 257, 14.5 / 22.8
between ``reg_clk`` and ``core_clk`` 122, 534, 56.8 / 63.4        102, 121, 17.2 / 23.2
from a partition's pins              151, 451, 23.8 / 39.5        90, 90, 17.0 / 20.8
register to output port              23, 24, 33.1 / 38.3          none
All                                  9,432 buffers                1,333 buffers
==================================== ============================ ============================

In release 1.0 the input ports' row counted 5,959 more ends behind two buffers on ``scan_en``; the figures above
leave them out. Release 1.1's hold cells are the kit's hold cells (``HB1xp67`` to ``HB4xp67``, 1,256) and 77
buffers; one hold cell gives two to three buffers' delay.

The latency is set by lane 3, the sink furthest from the clock ports: its pin is reached at 352 ps (estimated)
and its view adds about 208 ps. The top's registers are brought to the partitions' mean, and no lower latency is
possible without a faster trunk to lane 3. Sign-off's figure fell from 540 to 514 ps, mostly because ``reg_clk`` no
longer overshoots ``core_clk``.

Release runs
------------

Both tops were run with ``--release -j 2`` on the working build, whose top layout is the same file as run 035's.
The first pair was stopped when a bug in the scan order was found (run 034). Of the second pair, the frozen top's
run was ended by the machine running out of memory (the kernel's log names its process, whose OOM score had been
raised so that run 035 would be spared) while run 035's partitions ran beside it; a third start had not finished
when this record was written. The run of the top on the ECO lanes passed lock, size, structure, placement, design,
equivalence, crossings, grid, macros, coverage, bench, constraints, exceptions, clocks, sdc, gate-level runs and
mutants, failed ir (the open rows), and had not finished its DRC and later bars. Neither top has a release verdict.

Not run or open
---------------

- The tops' release verdicts (above).
- The IR rows of both tops (tool), whose stand-ins pass.
- Full 128-key tiles under a late fabric, 158 cycles a tile.
- Review rows C3, C5, C7 and C8.
