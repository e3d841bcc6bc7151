Top: the clock tree's spread, its hold buffers and the flow's timing against sign-off's
=======================================================================================

The top of run 024 was rebuilt from its placement and clock tree in its own folder, on a snapshot of the
partitions' views, with four threads, and judged by the sign-off command's slack, electrical and clock groups
(``--only slack,electrical,clocks -D layout=build/clock_work``). Synthesis, the floorplan, placement and the
clock tree are those of run 024.

The tree stage reports core_clk from 388.7 to 682.2 ps, but that range counts the partitions' clock pins as
sinks. The lowest figure is the dedupe's pin, whose view adds 285 to 291 ps inside, and the lanes' pins
(431 to 455 ps) get 233 to 240 ps more. The top's own registers sit within about 30 ps of each other:

.. code-block:: text

   [INFO CTS-0901]  Latency 388.7 - 682.2 ps, skew 293.5 ps, largest slew at a register 38.5 ps
   top registers, slow corner, sign-off parasitics:  core_clk 624 to 654 ps, reg_clk 653 to 660 ps
   partitions' pins:  u_dedupe 364.6, u_lane0 to 3 406.6 to 431.7 ps (plus the views' insertion delay)
   sign-off, run 024:  clock_skew 27.2 ps, port_skew 17.3 ps, latency 649 ps

The hold buffers do not come from skew between groups of registers. They come from a deep tree (650 ps at
the slow corner, 380 ps at the fast one) whose 5% derates count in full wherever two ends share no clock
path, and from three hold repairs on three different estimates of it. Run 024 added 7,753 hold buffers at the
tree, 5,530 at global routing and 826 in the ECO stage (14,109 in all). Traced from each buffer to the end it
pads, on the final layout:

=============================== ====== ======== ================================
Ends padded                     Ends   Buffers  Hold slack at the end, min / median
=============================== ====== ======== ================================
scan links (Q to SI)            2,744  4,486    12.4 / 22.8 ps
input ports (rec, smp, axil)    449    3,061    15.8 / 45.1 ps
register to register            851    2,692    23.0 / 47.5 ps
reg_clk to core_clk             107    1,545    95.4 / 142.6 ps
from a partition's pins         150    799      60.3 / 90.4 ps
=============================== ====== ======== ================================

The crossings and the partitions' pins end 60 to 140 ps past their margin. On the global routes the core_clk
tree sits later against reg_clk and the partitions' pins than it does once routed, and the route stage's
hold repair padded them against that. The tree stage's placement estimates also read core_clk 42 ps and
reg_clk 16 ps later than extracted at the fast corner.

The flow read the input paths 14 ps better than sign-off because the port budgets take their reference
register when the constraints are read, and the route, ECO and final stages read them before any
parasitics. The final stage then counted from ``u_broadcast.index[0]`` at 646.9 ps, where sign-off, which reads
the constraints on its extraction, counts from a register at 681.2 ps. Read again after extraction, the
flow's figure on run 024's layout fell from +21.4 to +12.5 ps, and to +12.0 ps on sign-off's own parasitics.
The last 4.3 ps is the reference itself: sign-off runs one corner a session and takes the register nearest
each corner's mean, and the flow takes one register for both. The extraction rules (via resistance,
couplings, context), joint-input timing, derates, uncertainty and CRPR changed nothing that we could measure.
The router's extraction reads the long clock wires 4 to 15% lighter than sign-off's, so both clocks arrive
about 3% earlier in the flow, which cancels on paths within one clock.

The route, ECO and final stages now read the constraints again on each new set of parasitics. The route
stage repairs only setup, and hold is repaired once more, on extracted wires, in the ECO stage, with a
margin of 12 ps (at 8 ps one input path ended at 1.1 ps after the router's second pass). The ECO stage's
second setup repair is gone: on global-route estimates it read -63.5 ps where extraction had read +18.7 ps,
and its sizing sped up hold buffers.

=================================== ===================== =====================
Figure                              Run 024               This run
=================================== ===================== =====================
Hold buffers (tree, route, ECO)     7,753 / 5,530 / 826   7,753 / 135 / 3,241
Hold buffers in all                 14,109                11,129
Flow setup, slow / fast (ps)        +21.4 / +163.4        +19.4 / +165.5
Flow hold, slow / fast (ps)         +28.6 / +9.1          +23.2 / +12.0
Sign-off setup, SS / FF (ps)        +7.7 / +163.8         +18.0 / +158.3
Sign-off hold, SS / FF (ps)         +26.3 / +8.3          +21.6 / +11.7
Sign-off clock skew / port skew     27.2 / 17.3 ps        25.2 / 15.9 ps
Sign-off electrical, clocks         pass, pass            pass, pass
=================================== ===================== =====================

On the same ends, eight of sign-off's ten worst (five setup ends at SS, five hold ends at FF, all scan links)
read within 0.6 ps in the flow. Two port paths and one internal path differ:

========================================================== ========== ========
End                                                        Flow       Sign-off
========================================================== ========== ========
scan_in[3] to u_axil_slave.read_index[3] (SI)              +29.3      +18.3
core_rst_n to u_reset.core_west_n                          +23.7      +18.0
u_lists_discarded.value[1] to value[8]                     +19.6      +29.6
========================================================== ========== ========

The first is timed from a core_clk reference register into a reg_clk register. The router's extraction makes
the wire-heavy core_clk tree about 3% faster than sign-off's, while reg_clk's chain of buffers hardly moves,
so the two clocks' shift does not cancel there (in the dropped trial below, 20.6 ps at the reference and
7.0 ps at the capture). The second is the reference register (2.8 ps) and the data path (2.6 ps). The third
is a data path that reads 10 ps slower in the flow. The ECO stage's setup margin of 15 ps therefore stays, to
cover the 11 ps of the first kind. With 5 ps the flow read +5.3 ps, and that layout was not judged by
sign-off.

A trial that left all hold repair to the ECO stage added 10,979 buffers there (11,153 in all) and read +9.3 ps
of setup, so the tree stage keeps its hold repair. The tree stage still pads the crossings against its own
estimate, where reg_clk arrives 23 ps before core_clk at the fast corner; they end about 60 ps past their
margin (799 buffers). Leaving those paths out of the tree stage's hold repair saved 181 buffers (10,948 in
all) but sign-off then read +6.8 ps on scan_in[3], against +19.5 ps in the flow, so that trial was dropped.

Not run: DRC, LVS and the rest of a whole sign-off, flat timing, equivalence and the scan shift check on the
new netlist. The layouts carry the synthesis, floorplan and grid of run 024, not the later changes in the
working tree.
