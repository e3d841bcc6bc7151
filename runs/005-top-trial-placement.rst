Run 005: the top's first placement and global routing
======================================================

The top was placed on the lane's placed abstract (all three corners) before the dedupe existed. The dedupe
stood in as a LEF and Liberty of its planned outline and ports, with key pins at the heights that the lanes
use and no timing arcs, so every path into or out of it is missing from these figures (153 endpoints were
unconstrained at sign-off's early check). The figures are estimates for that reason. The top's netlist was
synthesized from the RTL as committed at the time (13,300 cells, 5,778 registers).

The first placement closed at global routing with 3,551 overflow markers, none of them in the south strip.
They stood in the spine channels and at the ends of the row channels. The overflow report named repair
buffers that placement had put in the 4.32 um spine channels, whose only way out is across the partitions,
where the top has M7 alone:

.. code-block:: text

   violation type: Horizontal congestion
       comment: capacity:0 usage:1 congestion:1
       bbox = (308.3700, 188.1000) - (308.9400, 188.6700) on Layer -

The taps' halo across the partitions now spans half the spine channel, so that no row is left there, and
placement blockages keep global placement out of it. That removed the overflow.

The north lanes' registers were then held to a region in the row channel. Legalisation keeps every other
cell out of a region, so the repair buffers on the M7 wires up to the channel were carried up to 114 um
sideways, and 172 slews and the setup slack broke. Without the region, placement takes 340 of lane 2's 355
registers and 317 of lane 3's into the channel by itself, and the flow moves the rest up before
legalisation. Placement now stops if any of them ends outside its lane's channel.

=============================== ================= =============== =================
Figure                          Repair buffers in Registers held  Final flow
                                spine channels    to a region
=============================== ================= =============== =================
Setup slack at placement (ps)   +39.4             -79.0           +76.6
Slew violations at placement    not counted       172             0
Global-routing overflow markers 3,551             0               0
Overflow in the south strip     0                 0               0
Setup slack at global route     -29.3             -55.3           +42.1
=============================== ================= =============== =================

The strip carries at most 791 east-west wires (at x = 300 um) against 1,456 tracks on M2, M4 and M6, M2
being mostly taken by the rails. The floorplan check passed all 15 items, with the top's own cells at 23% of
its rows and the whole block at 51% of the die, and the placed netlist was proved equal to the RTL. Not run:
the clock tree and detailed routing of the top, hold, and anything with the dedupe's real abstract.
