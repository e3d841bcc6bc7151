Hand-off constraints: scan_en timed, the reg_clk chain on reg_clk, the clock ports' tolerance
=============================================================================================

Trials in the working build, four threads, on release 1.1's layouts of the lane, the dedupe and the ECO lane. Each
top trial is a whole run of the top's flow from synthesis (about three minutes), since the partitions' views
changed. Sign-off's timing groups and its crossings check ran with ``--only timing,crossings`` and an output folder
of their own; the project's timing lines come from ``make level-timing`` and ``make flat-timing``. The layout of the
last trial is the one that run 037 rebuilt from a clean checkout.

What changed
------------

- The shift mode of every level leaves ``scan_en`` free (it was held at 1), so the enable's transitions are timed
  at the scan clock with the 0 to 4 ns budget of every scan port (plan, Modes and scan).
- ``scan_in[3]`` and ``scan_out[3]``, which carry the top's ``reg_clk`` chain, are timed on ``reg_clk`` in both
  of the top's modes (they were on ``core_clk``).
- The partitions' timing views are written from the functional constraints with ``scan_en`` free, so they carry
  setup and hold arcs for ``scan_en`` and ``scan_in`` and output arcs for ``scan_out``. The top's shift mode times
  the enable and the chain ports through them. The partitions' layouts are those of release 1.0.
- ``flat_timing.tcl`` prints the worst setup and hold from ``scan_en`` (to every pin, and to the clock gates' SE
  pins alone), and in the functional mode the worst setup and hold between the clocks each way and the lead and lag
  of ``reg_clk`` that they allow. ``make level-timing`` runs it on each level alone.

Trial 1: the new views
----------------------

With the partitions' new views the top's synthesis, placement and tree changed as a whole. Sign-off's timing failed
one end: setup at SS in the functional mode, -28.3 ps, from ``scan_in[2]`` to the first flop of chain 2
(``g_lane_feed[3].g_north.u_record_stage.data_out[174]``), through eight repair buffers. The functional mode times
the top's chain inputs to their first flop's SI pin within half a period (370 ps), since case analysis on
``scan_en`` does not disable the scan flops' SI arcs. The tree-order stitching cuts the walk of the tree into three
strips, and chain 2's strip happened to begin 539 um from its port. Hold was +8.5 ps at FF.

The cause is the chain's head, so the stitching now starts each chain at whichever end of its strip lies nearer its
``scan_in`` port. Chain 2 was reversed (its port 126 um from the new head); chains 0, 1 and 3 kept their order.

Trial 2: chain heads near their ports
-------------------------------------

================================== ===================== =====================
Timing sign-off, ``--only``        Release 1.1 (run 035) Trial 2
================================== ===================== =====================
Top setup at SS                    +47.2 ps              +23.6 ps (``scan_in[1]`` to its chain's first SI)
Top hold at FF                     +8.8 ps               +8.3 ps (a sample input register to its entry)
Top shift mode, setup at SS        (``scan_en`` held)    +2,995.9 ps, ``scan_en`` to ``u_dedupe/scan_en``
Top shift mode, hold at FF         +8.8 ps               +8.3 ps
Lane setup / hold                  +46.9 / +6.6 ps       +46.9 / +6.6 ps, shift mode with ``scan_en`` free
Dedupe setup / hold                +16.1 / +8.3 ps       +16.1 / +8.3 ps, shift mode with ``scan_en`` free
================================== ===================== =====================

Setup and hold stay at or above release 1.0's +15.1 and +8.2 ps. The lane's and the dedupe's checks of timing,
constraints and crossings pass on their released layouts with the new shift modes, so neither layout changed. The
top's worst setup end moved from the ``m_axi`` outputs to the chain inputs' SI paths, which the new views'
synthesis and placement left longer.

``scan_en``
~~~~~~~~~~~

Worst slack from the ``scan_en`` port, shift mode (``make level-timing``; ``make flat-timing`` across the levels):

=============== ================================== ===================================== ===============================
Level           Setup at SS / FF                   Hold at SS / FF                       Clock gates' SE, hold SS / FF
=============== ================================== ===================================== ===============================
Lane alone      +4,601.2 / +5,246.5 ps             +48.0 / +30.8 ps                      +218.7 / +126.1 ps (53 gates)
Dedupe alone    +4,067.3 / +4,937.6 ps             +83.9 / +42.9 ps                      +380.8 / +207.4 ps (112 gates)
Top on views    +2,958.8 / +4,359.5 ps             +36.3 / +16.6 ps                      +958.9 / +539.4 ps (12 gates)
Flat            +2,965.7 / +4,359.0 ps             +29.2 / +15.8 ps                      +791.8 / +443.2 ps (336 gates)
=============== ================================== ===================================== ===============================

The setup figures leave about 3 ns of the 10 ns cycle after the 4 ns budget and the enable's tree. The worst hold
is at the top's own dispatch registers (``u_dispatch.lane_data``), next to the port. ``make scan-enable-bad`` adds
``set_case_analysis 1 [get_ports scan_en]`` to the lane's shift constraints and fails with "no setup path from
scan_en is timed".

Crossings and the clock ports' tolerance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` and the top on its views (``make level-timing``) gave the same figures, since every crossing
lies in the top:

=========== ================================ ================================ =========== ==========
Corner      ``core_clk`` to ``reg_clk``      ``reg_clk`` to ``core_clk``      Lead        Lag
            setup / hold                     setup / hold
=========== ================================ ================================ =========== ==========
SS          +178.3 / +78.5 ps                +136.4 / +60.5 ps                60.5 ps     78.5 ps
FF          +419.3 / +42.9 ps                +403.3 / +17.9 ps                17.9 ps     42.9 ps
=========== ================================ ================================ =========== ==========

With ``set_clock_latency -source`` moving ``reg_clk`` by -17.9 and +42.9 ps at FF (-60.5 and +78.5 at SS), the
crossings' worst slack read 0.0 ps each time.

Hold cells on ``scan_in[3]``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make hold-groups-chiffon_vtf`` on release 1.1's final layout and on trial 2's:

================================== ============================ ============================
                                   Release 1.1 (``core_clk``)   Trial 2 (``reg_clk``)
================================== ============================ ============================
Hold buffers on ``scan_in[3]``     2 (FF slack 19.7 ps)         2 (FF slack 14.4 ps)
Hold buffers on every scan input   5                            3
All hold buffers                   1,333                        1,342
================================== ============================ ============================

Both pad the port's 0 ps hold budget against the chain's first flop (``u_axil_slave.read_index[3]``). The two
clocks' mean arrivals lie within a few picoseconds of each other, so timing the port on ``reg_clk`` removed no
hold cell there. In trial 2 the input ports' group counts 6,412 ends against 445, since the partitions' ``scan_en``
pins now have hold checks in their views; its buffers rose from 739 to 780.
