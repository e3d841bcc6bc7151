Runs 007 to 009: the dedupe's first placements
==============================================

The dedupe's first synthesis came out well over the plan (43,580 cells and 16,269 registers against 25,000
cells) and far from the period:

.. code-block:: text

   [FLOW-040] 43580 cells, 16269 of them registers, area 13894.3; the clock of 741 ps is missed by 133 ps
   [FLOW-046] the latest path runs from u_issue.first_lane[1]$_SDFF_PP0_/QN to g_lane[1].u_queue.key_ready$_SDFF_PP0_/D

Three things followed from it. Six scan chains would have held 2,712 flops each, so the package now gives
the dedupe ten (1,627 each). The spine of 72 um could not hold 7,700 um2 of cells beside 6,340 um2 of banks
and lists, so the outline was derived again from both partitions (run 001 has the lane's part). And the
placed timing in LVT (run 007, on a 101.1 um spine) missed by 127 ps on the issue stage, D0 to D1:

=================================================================== ===== ======= ======
Start to end (register groups)                                      Paths Worst   Cells
=================================================================== ===== ======= ======
``u_issue.first_lane[*]`` to ``g_lane[*].u_queue.key_ready``          3   -126.6  27
``g_lane[*].u_queue.head_key[*]`` to ``u_tile.tile_number[*]``       32   -121.0  24
``u_issue.first_lane[*]`` to ``u_issue.d2_row[*]``                   42   -120.7  27
``u_issue.first_lane[*]`` to ``u_issue.d2_key[*]``                  241   -117.3  27
``g_lane[*].u_queue.head_key[*]`` to ``u_issue.d2_key[*]``          111   -108.8  23
``u_tile.fill_half`` to ``u_tile.rejected[*]``                        9   -101.9  27
``g_bank[*].u_bank.first_valid`` to ``u_append.g_entry[*]``         385    -59.4  19
=================================================================== ===== ======= ======

Each path runs from the rotating priority and the four queue heads through the equal-key merge and the
bank and reservation checks to the issue decision, and back into the queues' pop, count and ready logic.

Run 008 opened SLVT to the placement's repair, with synthesis still in LVT. Repair swapped 15.3% of the
cells and placed at +20.3 ps on the final 105.8 um spine. The RTL then wrote the issue decision flat
(run 009), after which synthesis missed by 12 ps by its estimate and placement ended at +45.4 ps with 10.0%
SLVT. The clock tree stage kept +31.2 ps setup and +9.8 ps hold, with a tree of 260 to 329 ps.

============================== ======== ======== ======== =========
Figure                         Run 007  Run 008  Run 009  Run 009
                               place    place    place    tree
============================== ======== ======== ======== =========
Setup WNS (ps)                 -126.6   +20.3    +45.4    +31.2
Setup TNS (ps)                 -77,074  0        0        0
Hold WNS (ps)                                             +9.8
SLVT share                     0%       15.3%    10.0%
Utilization, cells and macros  65%      60%      59%      62%
============================== ======== ======== ======== =========

The floorplan check passed every item on run 009's placed DEF, and sign-off's early check passed lock,
placement (taps), constrained, exceptions and sdc on it. The tree's skew (69 ps) is wider than the lane's
(22 ps) and has not been held against sign-off's port-register check yet. Run 011 routed the dedupe with
no router violation at +19.6 ps setup and +8.6 ps hold on extracted parasitics, once fillers of both flavours
were placed.
