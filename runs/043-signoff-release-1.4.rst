Release 1.4: spare cells at every level and the metal-only level
================================================================

One ``make signoff RECORD=1 SIGNOFF_JOBS=5`` on a clean clone of commit ``7dc4fca`` with an empty build folder, from
12:38 to 14:39. It built every level with its spares, the ECO lane, the top on it and the metal-only top, ran the
sign-off command whole on each of the six levels, and then the project's checks. Every final DEF of this build equals,
byte for byte, the one of the working build that run 041's last trial and run 042 were made on.

The machine was shared for part of the run. A CI run of the same commit (``.ci/run`` on another clean clone, started
at 12:38) ran beside the partitions' sign-off, and the kernel's out-of-memory guard killed the dedupe's sign-off
process before its verdict. The dedupe's sign-off was run again by hand on the same build (``signoff run
signoff/vtf_dedupe.toml -j 4 --record``, 13:13 to 13:54), beside the tops' runs and with no CI, and passed. The tops
had started at 13:09, before it ended, and their ``levels`` check found no passing run of the dedupe's GDS; that and
the IR rows are their only failures. ``make signoff``'s last line therefore names the dedupe as failed. The tops'
release runs below ran after the dedupe's passing run and pass ``levels``.

Verdicts
--------

The last lines, one a level::

    SIGNOFF PASS vtf_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vtf_lane_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vtf_dedupe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL chiffon_vtf (not signed off): 26 passed; failed: levels; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL chiffon_vtf_eco (not signed off): 26 passed; failed: levels; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL chiffon_vtf_metal_eco (not signed off): 27 passed; failed: levels; open: ir; not applicable: lock, antenna, rebuilt, faults, record

The dedupe's line is that of its run again by hand; its first run in the record ended without one.

The tops' ``levels`` item: ``fail vtf_dedupe: no run of its own has judged this GDS``.

Figures
-------

============================= ========== ========== ========== ========== ========== ==============
Figure                        Lane       ECO lane   Dedupe     Top        Top, ECO   Metal-only
============================= ========== ========== ========== ========== ========== ==============
Setup, SS (ps)                +53.6      +53.5      +79.9      +39.8      +39.8      +35.4
Hold, FF (ps)                 +8.1       +4.9       +11.8      +9.5       +9.5       +9.5
Power (mW)                    71.8       79.2       81.2       304.0      333.6      333.6
Own power (mW)                                                 16.7       16.8       16.8
IR, sign-off's (%)            0.71                  0.53       3.56/3.89  3.93/4.29  3.93/4.29
Placed cells (spares)         71,108     71,205     64,816     24,398     24,398     24,398
                              (663)      (663)      (663)      (275)      (275)      (275)
Mutants, all / control (%)    96.7/100   96.7/100   90.0/95.0  96.7/100   96.7/100   96.7/100
Lines / branches (%)          100/99.3   100/99.3   100/100    100/99.6   100/99.6   100/99.6
============================= ========== ========== ========== ========== ========== ==============

The tops' power in this run leaves out the dedupe's 81.2 mW: sign-off counts each partition with the power of its own
run, and the dedupe's had been killed when the tops started (a partition whose run is absent counts 0 mW). The
release runs below count it (385.1 mW for the base top) and therefore fail their ``record`` check against these rows.
The own power of each top (16.7 to 16.8 mW) is not affected. The top's clock insertion is 515 ps at the slow corner. Release 1.3's figures were lane +46.9 / +6.6, ECO lane
+46.9 / +5.5, dedupe +51.6 / +10.7 and top +31.4 / +9.9 ps: every level keeps its setup, and the ECO lane loses 0.6 ps
and the top 0.4 ps of hold.

The project's checks
--------------------

Every project check passed and failed on its bad input; ``make signoff``'s list of failures names only the four
levels above. Figures:

=============================================== =====================================================================
Check                                           Result
=============================================== =====================================================================
``make flat-timing`` (base, ECO lanes,          no negative slack in either mode or corner: setup +17.6 / +17.7 /
metal-only top)                                 +17.6 ps (slow), hold +10.0 / +5.1 / +5.1 ps (fast); outputs' worst
                                                hold +30.3 ps at ``m_axi_wdata[4]`` (+38.3 at the metal-only top);
                                                ``reg_clk`` may lead by 23.5 and lag by 31.7 ps (fast; 23.4 / 31.8
                                                at the metal-only top); ``flat-reference-bad`` fails as it should
``make level-timing``                           passed; ``scan_en`` hold at the fast corner: lane +38.8, dedupe
                                                +20.3, top on the views +23.3 ps
``make ir-top``, ``-eco``, ``-metal-eco``       PASS: 1.81 / 1.66%, 1.84 / 1.68%, 1.84 / 1.68% (VDD / VSS, limit
                                                2.0%); top and partition together at most 2.08% (limit 3.0%)
``make scan-shift`` and the metal-only level's  every chain flushes: 65,865 flops (base), 65,929 (metal-only top on
                                                the ECO lanes), 11,046 a lane, 11,062 an ECO lane, 15,688 the dedupe
``make xcheck`` and the metal-only level's      1,012 cycles, no unknown control output, on both RTLs
``make late-fabric-full``                       128 cycles a tile (its bad input: 155)
``make top-bench-faults``                       3 of 3 caught (its bad input: the loose queue check survives
                                                ``+test=workload``)
``make bench-top-stop``, ``bench-stop-bad``     seven STOP runs pass on the patched RTL and each fails without the
                                                change
``make equivalence-*``                          all six levels proved (exit 0); the metal-only level's bad input
                                                ends ``NOT-EQUIVALENT (exit 1)``
``make eco-count``                              135 of 74,268 instances changed (0.18%); its bad input fails at 4%
Unit benches, partition benches, mutant proofs  passed (lane latency 13 cycles, dedupe lookup 7); mutant proofs 102,
(102, 26, 7), prerequisites                     26 and 7 proved, each bad input differs
=============================================== =====================================================================


Release runs
------------

Each top's ``signoff run --release -j 14`` ran alone on this run's build, after the dedupe's passing run, with an
output folder of its own (chiffon_vtf 14:42 to 15:06, chiffon_vtf_eco 15:06 to 15:31, chiffon_vtf_metal_eco 15:31
to 15:58). Each reached its last line::

    SIGNOFF FAIL chiffon_vtf (not signed off): 27 passed; failed: ir, record; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF FAIL chiffon_vtf_eco (not signed off): 27 passed; failed: ir, record; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF FAIL chiffon_vtf_metal_eco (not signed off): 28 passed; failed: ir, record; not applicable: lock, antenna, rebuilt, faults

``levels`` passes in each. ``ir`` holds the two 'tool:' rows, which a release run does not let stay open, and
``record`` compares the power with the record's rows, which left out the dedupe (``power_mw: 385.14, recorded as
303.97``; 414.75 against 333.58 on the ECO lanes; 414.75 at the metal-only top). Every other bar passed.


Run 044 (``runs/044-signoff-release-1.4-clean.rst``) repeats this record alone on the machine, on layouts equal to
these, and replaces it as the record of release 1.4.
