Run 012: the top placed on both partitions' abstracts
=====================================================

This is the first top run on the real views of both partitions: their placed abstracts of the 219.0 x 123.1
um lanes and the 105.8 x 254.9 um dedupe, at all three corners, on the 552.5 x 277.6 um die. Synthesis gave
13,450 cells with 5,848 registers. Scan stitching made three chains of 1,876 to 1,877 flops on ``core_clk``
and one of 218 on ``reg_clk``. Placement seated 332 of lane 2's 355 channel registers and 325 of lane 3's,
and the flow moved the rest up into the channel before legalisation.

Global routing first left the record broadcast to lane 1 short, on a chain of eight repair buffers along the
strip:

.. code-block:: text

   Startpoint: u_broadcast.rec_addr[4]$_DFF_P_
   Endpoint: u_lane1 (rising edge-triggered flip-flop clocked by core_clk)
        589.6   data arrival time
        -23.7   slack (VIOLATED)

The global-routing stage now repairs on its own parasitics and routes the changes again, which closed it.

=============================== ================ ==================
Figure                          Placement        Global routing
=============================== ================ ==================
Setup slack (ps)                +50.2            -23.7, then +67.6
Overflow markers                                 0
Overflow in the south strip                      0
Wires across the strip, most                     881 at x = 300 um
Electrical violations           0
=============================== ================ ==================

The strip's 1,456 tracks on M2, M4 and M6 count M2, which the rails mostly take. The floorplan check passed
all 15 items: the top's cells fill 23.6% of its rows, and the whole block 53.8% of the die. Sign-off's early
check passed lock, placement (taps), exceptions, constrained and sdc in both modes, and the netlist after
global routing was proved equal to the RTL. Not run here: the top's clock tree and detailed routing, hold, and
flat timing across the levels. The partitions' abstracts come from placement, so the top sees none of their
insertion delay (run 006).
