Run 001: first lane synthesis and placement
===========================================

The lane's first synthesis sized its outline. Synthesis met the period by its own estimate once the
clock tree was no longer charged to the ports (the registered key outputs had read 26 ps short though
they are one inverter from their pins):

.. code-block:: text

   [FLOW-040] 58141 cells, 10977 of them registers, area 14445.1; the clock of 741 ps is met with 0 ps to spare

The area holds 6,070 um2 of setup stores by their Liberty, so the cells take 8,400 um2, and the scan flops
add 0.073 um2 for each of the 10,977 registers. With the stores' 6,224 um2 of LEF area, an outline of
227.2 x 118.8 um (core 225.1 x 116.6 um) starts placement at 59% with cells and macros counted together, as
the floorplan check counts them. The lane height sets the spine's, and the width makes the die 535.2 x
268.9 um, which is 2:1.

Placement stitched eight chains of 1,362 flops and ended with positive slack:

.. code-block:: text

   worst slack max 17.2
   tns max 0.0
   Design area 15886 um^2 61% utilization.

=============================== ============= =========
Figure                          Synthesis     Placement
=============================== ============= =========
Worst setup slack (ps)          0 (estimate)  +17.2
Utilization, cells and macros   59% with scan 61%
=============================== ============= =========

The floorplan check passed every item on placed DEFs of this outline, and sign-off's early check passed lock, placement (taps),
constrained, exceptions and sdc, with a design file kept under build/ because ``designs/vtf_lane.json`` did not
exist yet. Hold, the clock tree and routing were not run here.
