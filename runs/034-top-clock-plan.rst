Top: a planned clock structure, scan order by clock branch and one hold repair
==============================================================================

The top of release 1.0 was rebuilt from its placement, over and over, in the working build with four threads, on
the partitions' release views. Each trial below is a whole run of the top's tree, route, ECO and final stages
(about two minutes). Sign-off's slack group was run on five of them, and its clocks and electrical groups on three, with ``--only`` and an
output folder of their own. The layout that came out of the last trial is the one that run 035 rebuilt from a clean
checkout.

Where the hold buffers came from
--------------------------------

``make hold-groups-chiffon_vtf`` traces each hold buffer to the ends it pads. On release 1.0's final layout:

==================================== ====== ======== ===========================
Ends padded                          Ends   Buffers  Hold slack at FF, min / med
==================================== ====== ======== ===========================
scan links (Q to SI)                 3,094  5,072    11.8 / 25.2 ps
input ports (without ``scan_en``)    451    2,206    12.7 ps (min)
register to register                 856    1,143    12.8 / 31.7 ps
between ``reg_clk`` and ``core_clk`` 122    534      56.8 / 63.4 ps
from a partition's pins              151    451      23.8 / 39.5 ps
register to output port              23     24       33.1 / 38.3 ps
==================================== ====== ======== ===========================

That layout has 9,432 hold buffers (6,436 from the tree stage, 105 from routing, 2,891 from the ECO stage). The
figure of 11,129 in run 027 came from an earlier layout. The tree builder balanced the top's registers against the
partitions' insertion by padding each branch on its own (levels 4 to 8 of a 13-level tree were single-fanout
buffers), so two neighbouring registers shared little of their 550 ps. The scan chains were stitched by location
before the tree existed, so most links crossed branches.

What changed
------------

The tree stage builds the register trees of both clocks with the partitions' pins taken off ``core_clk``, gives
the five partition pins a trunk of their own that the tree builder balances against their views' insertion, and
brings every register tree and partition branch to the latest partition's flops with a delay section at its root
(the plan's Clocking section). The scan chains are stitched again in the tree's order. Hold is repaired once, in
the ECO stage, on extracted wires.

Trials that decided the settings
--------------------------------

============================================================ ============================================================
Trial                                                        Result
============================================================ ============================================================
Register tree of ``BUFx4`` to ``BUFx12`` from the port       485 to 491 ps alone (the row channels' registers near lane 3
                                                             set it). With ``BUFx16f`` and ``BUFx24`` allowed: 388 to
                                                             402 ps, kept
Register tree from a root at the registers' middle           Gated branches not balanced: registers 359 ps apart.
(``-clk_nets`` with the gates' nets)                         Dropped
Own partition trunk, ``BUFx12`` every 53 um / ``BUFx16f``    Lane 3's pin at 436 / 424 ps estimated, against 369 to
every 62 um                                                  376 ps from the tree builder's trunk. Dropped
Tree builder's trunk with ``BUFx16f``                        200 ps slew at ``u_lane1``'s pin. Dropped
Hold repair on the same routed layout, default / with        4,148 / 1,177 cells; setup after repair +1.5 / +33.2 ps.
``-hold_missed_only``                                        The second kept
ECO hold margin 12 / 18 ps                                   Sign-off hold at FF +5.3 / +10.9 ps, with 1,060 / 5,003
                                                             cells. Neither kept
Extra hold uncertainty on the gated registers' clock pins    The repair padded nothing more. Dropped
A second hold pass on the gated registers alone, +7 / +3 ps  2,554 / 236 more cells. +3 kept: sign-off hold at FF +9.1 ps
Partition mean from the view's latest flop, in place of the  Flat timing failed at the slow corner: hold -9.9 ps on
middle of earliest and latest                                ``smp_data[123]``, setup -4.0 ps on ``m_axi_awaddr[14]``.
                                                             Dropped
============================================================ ============================================================

The worst hold end at the fast corner, in every trial, was a shift of ``u_sample_input.arrived_data`` into an entry
register behind its clock gate, through one inverter. Sign-off read it 6.3 ps worse than the router's extraction
(capture clock 357.2 against 344.5 ps, launch 299.3 against 291.8 ps):

.. code-block:: text

   sign-off FF   u_sample_input.arrived_data[212] -> g_entry[2].stored[212]   slack 0.0054 ns
   flow FF       same path                                                   slack 11.7 ps

The placement estimates read the partition trunk's long wires slow, and the register trees nearly right:

=========================== ============ ==========
Slow corner, late, ps       Estimate     Extracted
=========================== ============ ==========
``u_lane3`` pin             366          292
``u_dedupe`` pin            304          256
``core_clk`` registers      605          571
=========================== ============ ==========

So the ECO stage measures the partitions and the register trees again on extracted wires and trims the root
sections. Its first version removed nothing, because the cells were dont_touch, and its log said otherwise. The
stage now stops when the count left differs from what it logged, which it did once on a cell that drove the
port.

The last trial
--------------

========================================= ===================
Figure                                    Last trial
========================================= ===================
Hold cells (tree stage / ECO / gated)     15 / 1,180 / 183
Flow slack, setup / hold                  +18.2 / +11.7 ps
Sign-off slack, setup SS / hold FF        +48.3 / +9.1 ps
Flat timing, setup / hold, worst          +4.0 / +7.6 ps
========================================= ===================

Not run on these trials: the whole sign-off, the release bars, equivalence and the scan shift check (run 035 runs
them on a clean checkout). Sign-off's clocks group passed on the last trial and on two before it, and its
electrical group on those two.
