Late change: the per-primitive mip clamp as an ECO on the frozen lane
=====================================================================

The late change (plan, section Per-primitive mip clamp) is kept as patches in ``eco/`` and taken into the lane as
an ECO on the frozen lane's routed database (``make vtf_lane_eco``, scripts in ``flow/vtf_lane_eco``). The patched
RTL adds an 8-bit ``read_spare`` register to each pipe's store read and merges the record's clamp into the existing
``min_l2`` and ``last_level_l2`` registers, so the lane keeps its 13 cycles (``FIGURE lane_latency_cycles 13`` from
the lane bench on the patched copy).

The ECO synthesizes the patched RTL with the lane's settings (58,327 cells, 16 registers more than the frozen
lane), then finds the registers whose fan-in cone changed by simulating every net of both synthesized netlists on
the same random patterns. Comparing the gates' structure first flagged 5,498 endpoints, because synthesis had
restructured unrelated logic; comparing behaviour leaves the 24 real ones (``min_l2`` and ``last_level_l2`` of both
pipes) and the 16 new registers. Before patching, the script checks that the frozen layout behaves as the frozen
synthesis at every endpoint. The stages then save a database each:

========== =================================================================================================
stage      work
========== =================================================================================================
patch      copies the changed cones in, sweeps the gates left dead, swaps the new flops to scan flops
place      places the new cells with every frozen cell locked, hangs each new flop on its nearest sibling's
           clock leaf and stitches it into the chain after its nearest frozen flop
route      incremental global route, the touched nets' wires destroyed, detailed route
repair     setup and hold at both corners on extracted wires, then fill
final      reports, netlist, GDS and the views under the cell name ``vtf_lane``
========== =================================================================================================

Left alone, the hold repair padded the whole lane (1,110 buffers). It now runs with every cell held except the ends
below the margin, and adds 21 buffers. Two runs from the same database wrote byte-identical final DEFs and netlists.

On the lane rebuilt with the 25 ps setup margin (run 025):

=============================================== ==========================================================
figure                                          result
=============================================== ==========================================================
changed instances (``make eco-count``)          142 of 72,445 (0.20%): 109 added, 31 removed, 2 resized, 0 moved
the same with fill and decap cells              933 of 205,242 (0.45%)
sign-off's frozen figures                       cells_added 109, removed 31, resized 2, moved 0; 0.205%
router violations, route and repair stages      0 and 0
flow's final slack                              setup +39.9 ps, hold +6.1 ps
sign-off slack (``--only`` run)                 setup +46.9 ps, hold +5.5 ps
flat timing with the ECO lane in all four lanes setup +15.6 ps, hold +6.1 ps
scan shift through the lane's chains            8 chains, 11,023 flops (1,375 to 1,383 a chain)
equivalence, ECO lane and top on it             equivalent (both)
=============================================== ==========================================================

``make eco-count-bad`` moves 4% of the frozen DEF's instances by one site, and the count fails at 4.00% against 3%.
The ECO lane's sign-off configuration keeps ports, pins, pin order and outline of the frozen lane; a functional ECO
changes the logic, and the swept cells change the placement, so neither is kept. The route stage's ``repair_design``
runs over the whole lane and resized two frozen cells.

These figures come from the ECO's own runs on a rebuild of the lane in a scratch folder, at the same commit as
the frozen lane's; the figures of ``make signoff`` are in run 031. Weaknesses: the cone comparison by random
simulation is no proof, so a change that shows only under rare conditions could be missed, which the equivalence
proofs of the ECO lane and the top would catch; the sign-off configurations read ``build/eco/src``, which ``make
eco-src`` writes again; and the top on the ECO lanes copies its supply feed points from the frozen top's
configuration, so both must change together.
