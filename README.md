# Chiffon-VTF

Chiffon-VTF is the virtual-texture feedback unit of a tile-based GPU. It takes the visible samples of each 32x32 tile
and the tile's primitive setup records, computes a 44-bit texture page key for every sample (texture, mip level, page
x and y), removes the repeats and writes each tile's list of distinct pages to a ring buffer in memory over AXI4. It is
built in ASAP7 for 1.35 GHz at the SS corner, in three levels: four copies of the hardened lane partition `vtf_lane`
(two sample pipes each, four 64x256 setup-store SRAMs), one hardened dedupe partition `vtf_dedupe` (eight 256x64 bank
SRAMs and two 128x64 list SRAMs) and the top `chiffon_vtf` (dispatcher, setup broadcast, AXI4 write master and AXI4-Lite
registers).

![The top's final layout: lanes 0 and 1 south, 2 and 3 north, the dedupe spine in the middle and the top's strip along the south edge](doc/chiffon_vtf.png)

The specification is in `doc/plan.rst` (function, pipelines, arithmetic, clocks, resets, floorplan, power and the
derived sizes), `doc/interface.rst` (ports, formats and registers), `doc/integration.rst` and `doc/design_review.rst`.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`), on layouts that commit `df52953` builds
(later commits change none of the layouts' inputs; a clean clone's CI build of `8410785` wrote the same final DEF
at every level).
The RTL is frozen at commit `a595747` (see Status).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at most 128 cycles a tile | 128 (`FIGURE tile_cycles`) | top testbench, `+test=workload` |
| Lane latency, sample to key | at most 14 cycles | 13 | lane bench, `make bench-lane` |
| Dedupe lookup | at most 7 cycles | 7 | dedupe bench, `make bench-dedupe` |
| Cells, all levels | about 280,000 | 287,919 synthesized (4 x 57,741 + 43,560 + 13,395); sign-off counts 286,365 at all levels | synthesis counts and sign-off run 024 |
| SRAMs | 26 | 26 | |
| Die | 2:1, long side south | 552.528 x 277.56 um (153,360 um2), 1.99:1, frozen | floorplan check |
| Starting utilization | 62% | lane 60.4%, dedupe 58.9%, top rows 23.9% (whole die 53.6%) | floorplan check |
| Lane, sign-off | SIGNOFF PASS | PASS: setup +12.3 ps, hold +5.9 ps | run 024 (as run 022) |
| Dedupe, sign-off | SIGNOFF PASS | PASS: setup +16.1 ps, hold +8.3 ps | run 024 (as run 020) |
| Top, sign-off | SIGNOFF PASS | OPEN: 28 checks pass (setup +7.7 ps, hold +8.3 ps, DRC, LVS, clocks, levels); only the static IR rows stay open, listed with reasons that start with 'tool:' | run 024 |
| Flat timing across the levels | no negative slack | setup -4.0 ps inside the mirrored lanes 1 and 3 (slow, listed), hold +5.5 ps | `make flat-timing` on the run 024 layouts |
| Static IR drop, partitions | 1.0% each | lane 0.54% VDD, 0.49% VSS; dedupe 0.46%, 0.49% | run 024 |
| Static IR drop, top | 2.0% | top cells 1.70% VDD, 1.80% VSS (sums with a partition 2.24%, 2.29% of 3.0%); sign-off's figure open (tool, see Status) | `make ir-share` on run 024 |
| SLVT share | at most 28% | lane 0%, dedupe 10%, top 0% | floorplan check |
| Scan chains | at most 2,000 flops, one clock | lane 8 x 1,376; dedupe 10 x 1,549; top 3 x 1,877 core + 1 x 218 reg | `make scan-shift`, floorplan check |
| Channels between partitions | at most 10 um | 4.32 and 8.64 um | floorplan check |
| Mutants | 85% of all, 70% of control | top 28/30, 19/20; lane 29/30, 20/20; dedupe 28/30, 19/20 | run 024 |
| Coverage | 90% lines and branches | top 100% / 99.6%; lane 100% / 99.3%; dedupe 100% / 100% | run 024 |
| Equivalence, last netlist to RTL | proved | proved at all three levels | `make equivalence-LEVEL` in run 024, CI |

The SRAM timing and power rest on the kit's typical-only fakeram views with a 10% derate, so every figure that
involves an SRAM is an estimate.

## Status

Signed off (SIGNOFF PASS in a whole run of the sign-off command): the lane partition and the dedupe partition,
both on the frozen RTL (run 024, with the same figures as runs 022 and 020). Both reached GDS, and their
hand-off views are built by `make views`.

The RTL is frozen at commit `a595747`, the last RTL change (the dedupe's issue order, run 020). The outline is
frozen with it at 552.528 x 277.56 um (plan, Frozen outline). From here an RTL change needs a reason from a report,
a review finding or a failing test.

The top is routed, merged with its partitions into one GDS and run whole (run 024), with the verdict SIGNOFF
OPEN: 28 checks pass, among them slack (setup +7.7 ps, hold +8.3 ps), DRC, LVS, clocks, electrical, power,
gate-level runs, coverage, mutants and the check of the levels, and only the two static IR rows are open. The
setup miss of run 021 on the input paths is closed by the ECO stage's second setup repair, which may only resize
cells (run 023). The top is not signed off while those rows are open.

Open, each listed in `signoff/pending`:

- Top static IR drop (reasons start with 'tool:'): the sign-off command, version 1.6d too, draws each lane's
  whole current (71.9 mW, from the lane's own run) at one node in the lane's centre, which reads 4.31% (VDD) and
  4.89% (VSS) at the north lanes' centres against 2.0%. Where a partition's own run is absent, it gives that
  partition no current and says nothing (run 023). In its place `make ir-share` reads the same run's voltages:
  the top's own cells drop 1.70% and 1.80% against the top's 2.0%, the partitions 0.54% / 0.49% (lane) and
  0.46% / 0.49% (dedupe) against 1.0%, and the sums 2.24% and 2.29% against 3.0%. The drop in the top's grid at
  the partitions' pins is measured by neither.
- Flat timing across the levels (`make flat-timing`, slow and fast corner, both modes, every level's final netlist
  and extracted parasitics): -4.0 ps at the slow corner in the functional mode, inside the mirrored lanes 1 and 3
  only, on a path that reads +15.2 ps in lanes 0 and 2 with the same netlist and parasitics. The difference lies
  in three full-adder carry arcs that the router's timer, which the check uses, times as switching together with
  a second input carrying the same signal; a probe session without that joint timing read +15.5 ps in every lane
  (run 023). The lane alone signs off at +12.3 ps. Hold and the shift mode have no negative slack.

The project's own checks, each seen to fail on its bad input (`make checks checks-bad`): scan shift through all 46
chains of the top with its partitions (65,361 flops) and through every partition's chains, the four-state X check
after reset, the unit benches, flat timing and the IR share. The floorplan check covers starting utilization,
channels, pin edges and order, SLVT share and chain lengths.

Known weaknesses, not answered yet: the write master takes one list at a time, so tiles that list more than about
80 keys under a slow fabric take more than 128 cycles (no run measures it); a register reset cannot cancel a preset
already handed to the dedupe (specified as applied). The late change (per-primitive mip clamp
from the record's spare byte) has not been started.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's source checks, benches, coverage and mutants at every level, both partitions to GDS
and their hand-off views, the top on those views through its clock tree, routing, ECO stage, final stage and GDS,
the sign-off command's early check and routed-layout checks at every level, the flow's own slack and router figures,
the floorplan and scan check, the partition benches and the equivalence of each level's final netlist with its RTL.
A failure passes only while `signoff/pending` lists it.

`make signoff` builds every level to GDS and its views, runs the sign-off command whole on the lane, the dedupe and
the top in that order (`RECORD=1` also records the figures in `runs/signoff.csv`), and then the project's own checks
with their bad inputs (`make checks checks-bad`: unit benches, four-state X check, scan shift through every chain,
flat timing across the levels, IR share of each level) and the equivalence of every level. `make views` builds the
hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both modes) of every level in
`build/LEVEL/views`. Other targets: `make vtf_lane`, `make vtf_dedupe` and `make chiffon_vtf` (each level to its
GDS), one stage such as `make route-chiffon_vtf`, `make pictures`, `make model` (the Murphi models of the dedupe's
tile protocol and bank pipeline, outside CI) and `make lint`.

Required tools: the installed `signoff` command, which is the project's sign-off, and the synthesis, place-and-route,
simulation and equivalence tools listed with their versions in `tools/README.rst`, with OpenROAD, KLayout, Verilator,
rumur (for `make model`) and the ASAP7 platform under `$FLOW_HOME`.
