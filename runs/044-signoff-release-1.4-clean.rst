Release 1.4: the clean record
=============================

One ``make signoff RECORD=1 SIGNOFF_JOBS=5`` on a clean clone of commit ``f580d06`` with an empty build folder, from
16:36 to 18:13, with nothing else running on the machine. Commit ``f580d06`` differs from run 043's ``7dc4fca`` only
in documents, run records, pictures and the reasons of pending rows. The run built every level with its spares, the
ECO lane, the top on it and the metal-only top, ran the sign-off command whole on the lane, the ECO lane and the dedupe
side by side (until 17:14) and then on the three tops side by side (17:14 to 17:57), and then the project's checks.
Every final DEF of this build equals, byte for byte, the one of run 043 (lane, ECO lane, dedupe, top and metal-only
top compared by checksum).

This run replaces run 043 as the record of release 1.4. In run 043 the dedupe's sign-off had been killed by the
out-of-memory guard while a CI run shared the machine, so that the tops failed ``levels`` and their recorded power
left out the dedupe. Here every level's run ended with its verdict, and ``make signoff`` ended ``signoff: every level
ran, and the project's checks passed``.

Verdicts
--------

The last lines, one a level::

    SIGNOFF PASS vtf_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vtf_lane_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vtf_dedupe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN chiffon_vtf (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN chiffon_vtf_eco (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN chiffon_vtf_metal_eco (not signed off): 28 passed; open: ir; not applicable: lock, antenna, rebuilt, faults, record

The only open check of each top is ``ir``, whose two rows (``drop/VDD``, ``drop/VSS``) are listed in
``signoff/pending`` with reasons that start with 'tool:'. The sign-off command (1.6d) was run on them again here and
read as before: 3.5639% at ``u_lane2`` and 3.8923% at ``u_lane3`` for the base top, 3.9293% and 4.2917% on the ECO
lanes and at the metal-only top, against 2%.

Figures
-------

============================= ========== ========== ========== ========== ========== ==============
Figure                        Lane       ECO lane   Dedupe     Top        Top, ECO   Metal-only
============================= ========== ========== ========== ========== ========== ==============
Setup, SS (ps)                +53.6      +53.5      +79.9      +39.8      +39.8      +35.4
Hold, FF (ps)                 +8.1       +4.9       +11.8      +9.5       +9.5       +9.5
Power (mW)                    71.8       79.2       81.2       385.1      414.7      414.8
Own power (mW)                                                 16.7       16.8       16.8
IR, sign-off's (%)            0.71       0.81       0.53       3.56/3.89  3.93/4.29  3.93/4.29
Placed cells (spares)         71,108     71,205     64,816     24,398     24,398     24,398
                              (663)      (663)      (663)      (275)      (275)      (275)
Mutants, all / control (%)    96.7/100   96.7/100   93.3/95.0  96.7/100   96.7/100   96.7/100
Lines / branches (%)          100/99.3   100/99.3   100/100    100/99.6   100/99.6   100/99.6
Clock insertion, SS (ps)      213        214        299        515        515        515
============================= ========== ========== ========== ========== ========== ==============

Setup, hold, cells, coverage and the tops' own power equal run 043's. The tops' power now counts every partition
(385.1 mW for the base top, 414.7 and 414.8 mW on the ECO lanes), as the release runs of run 043 did. Release 1.3's
figures were lane +46.9 / +6.6, ECO lane +46.9 / +5.5, dedupe +51.6 / +10.7 and top +31.4 / +9.9 ps: every level
keeps its setup, and the ECO lane loses 0.6 ps and the top 0.4 ps of hold.

The dedupe's mutants differ from run 043's run of the dedupe: the sign-off command drew the same 30 mutants, and this
time set mutant 26 aside by its rule (a change of a RAM's idle pins, unused reads or order of words) and drew 31 in its
place, which the bench caught; in run 043 it had counted 26 as a survivor. It proved 19 equivalent in both. Survivors:
7 and 24 of all and 102 of control, as in release 1.3; the project's proofs of 102, 26 and 7 passed again.

The project's checks
--------------------

Every project check passed and failed on its bad input. The figures equal run 043's:

=============================================== =====================================================================
Check                                           Result
=============================================== =====================================================================
``make flat-timing`` (base, ECO lanes,          no negative slack in either mode or corner: setup +17.6 / +17.7 /
metal-only top)                                 +17.6 ps (slow), hold +10.0 / +5.1 / +5.1 ps (fast); outputs' worst
                                                hold +30.3 ps at ``m_axi_wdata[4]``; ``reg_clk`` may lead by 23.5
                                                and lag by 31.7 ps (fast); ``flat-reference-bad`` fails as it should
``make level-timing``                           passed; ``scan_en`` hold at the fast corner: lane +38.8, dedupe
                                                +20.3, top on the views +23.3 ps
``make ir-top``, ``-eco``, ``-metal-eco``       PASS: 1.81 / 1.66%, 1.84 / 1.68%, 1.84 / 1.68% (VDD / VSS, limit
                                                2.0%); top and partition together at most 2.08% (limit 3.0%)
``make scan-shift`` and the ECO and metal-only  every chain flushes: lane 8 chains (longest 1,381 flops), ECO lane
levels'                                         (1,389), dedupe 10 (1,569), top 45 on ``core_clk`` (1,924) and 1
                                                on ``reg_clk`` (221)
``make xcheck`` and the metal-only level's      1,012 cycles, no unknown control output
``make late-fabric-full``                       128 cycles a tile (its bad input: 155)
``make top-bench-faults``                       3 of 3 caught (its bad input: the loose queue check survives
                                                ``+test=workload``)
``make bench-top-stop``, ``bench-stop-bad``     the STOP runs pass on the patched RTL and each fails without the
                                                change
``make equivalence-*``                          all six levels proved (exit 0); the metal-only level's bad input
                                                ends ``NOT-EQUIVALENT (exit 1)``
``make eco-count``                              135 of 74,268 instances changed (0.18%); its bad input fails at 4%
Unit benches, partition benches, mutant proofs  passed (lane latency 13 cycles, dedupe lookup 7); mutant proofs 102,
(102, 26, 7), prerequisites                     26 and 7 proved, each bad input differs
=============================================== =====================================================================

Release runs
------------

Each top's ``signoff run --release -j 14`` then ran alone on this run's build, with an output folder of its own
(chiffon_vtf 18:13 to 18:31, chiffon_vtf_eco 18:31 to 18:49, chiffon_vtf_metal_eco 18:49 to 19:06). Each reached its
last line::

    SIGNOFF FAIL chiffon_vtf (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF FAIL chiffon_vtf_eco (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF FAIL chiffon_vtf_metal_eco (not signed off): 29 passed; failed: ir; not applicable: lock, antenna, rebuilt, faults

``ir`` holds the two 'tool:' rows, which a release run does not let stay open (the same figures as in the record).
``record`` now passes at every top (``0 recorded figures were not measured``, power included), ``levels`` finds the
partitions' passing runs, and DRC, LVS, ``frozen`` (metal-only top: no change), equivalence, mutants and every other
bar pass. Release 1.4 is therefore signed off at the lane, the ECO lane and the dedupe, and open at the three tops on
the sign-off command's IR rows alone, whose stand-ins (``make ir-top``, ``-eco``, ``-metal-eco``) pass above.
