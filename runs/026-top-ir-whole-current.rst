Top: static IR drop under the block's whole current
===================================================

Sign-off (version 1.6d) draws each partition's whole current through one terminal node, tied to the centre of
each of the partition's pin straps, so its top-level drop is set by that point load. Its run 024 report reads, for VDD
(``ir/VDD.log`` and ``report.json`` of the top's run)::

    Total power : 3.85e-01 W
    Worstcase IR drop: 3.02e-02 V
    Percentage drop : 4.31 %
    4.3103 % (at most 2), 30.2 mV at u_lane2 (109.512, 216.984)
    4.8909 % (at most 2), 34.2 mV at u_lane3 (442.992, 216.096)

Its script gives u_lane0 to u_lane3 0.0719 W each and u_dedupe 0.0800 W, each on one terminal node, and its
current file shows 205 mA entering M6 at x = 442.992 um, the centre line of lanes 1 and 3. The analysis was given
the partitions' LEFs: the lane has 23 VDD and 23 VSS pin shapes on M6, each 0.288 um tall and running from x =
1.08 to 217.944 um (VDD from y = 3.024 to 122.112 um, VSS from 2.136 to 121.224 um); the dedupe has 47 and 47
shapes on M6 from x = 1.08 to 104.76 um. The 1.65% that an earlier probe read with the partitions at 0 mW came from
a run on an older DEF of the top.

``make ir-top`` (``scripts/ir_top``) replaces the IR share sum. It solves the top's VDD and VSS grids from the
final DEF with each partition's current on its own M6 pins, as the partition's own sign-off run measured it at
every M6 node (102.7 mA a lane, 114.3 mA for the dedupe), moved by each instance's placement and orientation,
and each top cell's power from sign-off's power report (33,677 cells, 17.25 mW), fed at sign-off's 242 M9 points
a net with sign-off's resistances. It reports the worst drop in the top's grid (2.0%) and, for each partition,
the top's worst drop at its pins plus the partition's own worst drop (3.0%). Drawn the way sign-off draws it
(``--lumped``), it reads 31.1 and 34.8 mV at the lanes' nodes, against sign-off's 30.2 and 34.2 mV; it reads the
top's own cells 9 to 20% higher than sign-off does. With three of every four M8 straps taken out of the DEF, it
fails both the top's line and a partition's line (``make ir-top-bad``); removing every other M8 strap was tried
as the bad input first, and on the new grid its VDD lines passed, so that input was dropped.

The strip's own drop came mostly from the path between the cells' rails and the M9 feed. For the worst cell at
(277.0, 5.67) um, with the partitions at 0 mW:

====================================================== ========
stage                                                  drop, mV
====================================================== ========
M9 feed to M8 (y = 18.58 um) to the top of M7          0.17
M7 (0.544 um wide) down 15.4 um to the lowest M6 strap 5.86
V6 and M6 sideways 4.6 um to the M5 strap              1.32
V5, two cuts a crossing                                1.78
M5 (0.12 um), 2.5 um                                   0.75
V4, V3 and V2 down to M2                               1.25
M1 and M2 rails to a stack every 10.8 um               2.39
====================================================== ========

The strip's only VDD strap on M8 lies at its north edge, and M7 can be no wider than 0.544 um in the kit. A first
new grid had M5 straps every 5.4 um, as in the partitions, and a second set of M8 straps a quarter of the feed
pitch above the first (VSS, VDD, VDD, VSS), so every feed point still sits on an M8 strap of its own net. Each grid
was built again on a copy of run 024's final database (the old script rebuilt the same DEF, byte for byte) and
solved by the check:

======================================= =============== ================ =============
whole current, ``make ir-top``          grid of run 024 M5 at 5.4, M8 x2 M8 x2 (kept)
======================================= =============== ================ =============
top, VDD                                2.01% (fail)    1.15%            1.67%
top, VSS                                1.91%           1.54%            1.71%
worst partition sum, VDD / VSS (dedupe) 2.03% / 2.40%   1.59% / 2.03%    1.59% / 2.03%
top's cells alone, VDD / VSS            1.93% / 1.68%   1.12% / 0.92%    not run
======================================= =============== ================ =============

The top's layout, run again with the first new grid (and the other changes of this round), ended detailed routing
with 2,171 violations, most of them end-of-line keep-outs and shorts on M2 and M4 in the strip, where the doubled M5
straps add an M2 to M5 via stack every 5.4 um. M8 carries no signals, so the kept grid has M5 back at 10.8 um and
only the second set of M8 straps.

Other grids tried: M5 straps under M7 read 2.17%, and M8 at half the feed pitch read 1.46% here but worse at sign-off, whose mesh
breaks one M9 strap between a feed point and a via 6.25 um away. M7 at 5.4 um read 1.20% / 1.14% but takes tracks
from the 118 mm of signal routing on M7. The new grid was judged here before the top's layout was run again; its
DRC and routing follow in the next top run. The rows of sign-off's own IR check stay open with reasons starting
'tool:', and ``make ir-top`` stands in for them. Its weaknesses: a partition's line adds the top's worst strap to
the partition's worst drop wherever they lie, a wide via array lands in thirds rather than cut by cut, a cell's
current lands at the middle of its span, and the figures use sign-off's 0.7 V and power corner.
