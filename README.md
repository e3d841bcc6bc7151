# Chiffon-VTF

Chiffon-VTF is the virtual-texture feedback unit of a tile-based GPU. It takes the visible samples of each 32x32 tile
and the tile's primitive setup records, computes a 44-bit texture page key for every sample (texture, mip level, page
x and y), removes the repeats and writes each tile's list of distinct pages to a ring buffer in memory over AXI4. It is
built in ASAP7 for 1.35 GHz at the SS corner, in three levels: four copies of the hardened lane partition `vtf_lane`
(two sample pipes each, four 64x256 setup-store SRAMs), one hardened dedupe partition `vtf_dedupe` (eight 256x64 bank
SRAMs and two 128x64 list SRAMs) and the top `chiffon_vtf` (dispatcher, setup broadcast, AXI4 write master and AXI4-Lite
registers). A late change, the per-primitive mip clamp, is taken into every lane as an ECO on the lane's routed
database (`vtf_lane_eco`), and the top is signed off again on those lanes (`chiffon_vtf_eco`).

![The top's final layout: lanes 0 and 1 south, 2 and 3 north, the dedupe spine in the middle and the top's strip along the south edge](doc/chiffon_vtf.png)

The specification is in `doc/plan.rst` (function, pipelines, arithmetic, clocks, resets, floorplan, power and the
derived sizes, and the late change), `doc/interface.rst` (ports, formats and registers), `doc/integration.rst` (what
is handed over and what an integrator needs) and `doc/design_review.rst`.

## Targets and results

Every figure below comes from one `make signoff RECORD=1` on a clean clone of commit `1f8f340` with an empty build
folder (run 031, `runs/031-signoff-release.rst`), unless the last column names another run. Later commits change
only run records, documents and the sign-off configuration of the top on the ECO lanes (run 032, on the same build).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | at most 128 cycles a tile | 128 (`FIGURE tile_cycles`) | run 031, top bench `+test=workload` |
| Throughput, late fabric, tiles up to 96 keys | at most 128 cycles a tile | 128 with responses 100 cycles late (218 before the write master change) | run 031, `+test=workload_late`; run 029 |
| Throughput, late fabric, full 128-key tiles | at most 128 cycles a tile | 158 (134 with a fabric that answers at once); missed, listed | `make late-fabric-full` in run 031; run 029 |
| Lane latency, sample to key | at most 14 cycles | 13, frozen and ECO lane | `make bench-lane`, ECO lane's goal in run 031 |
| Dedupe lookup | at most 7 cycles | 7 | `make bench-dedupe` in run 031 |
| Cells, all levels | about 280,000 | 288,260 synthesized (4 x 57,745 + 43,560 + 13,715); sign-off counts 286,685 at all levels | run 031 |
| SRAMs | 26 | 26 | |
| Die | 2:1, long side south, frozen outline | 552.528 x 277.56 um (153,360 um2), 1.99:1; lane 26,966 and dedupe 26,976 um2 | goals in run 031 |
| Starting utilization | 62% | lane 59.7%, dedupe 58.9%, top rows 25.1% (whole die 53.2%) | floorplan check |
| Lane, sign-off | SIGNOFF PASS | PASS: setup +46.9 ps, hold +6.6 ps, 71.0 mW, IR 0.55% / 0.47% | run 031 |
| Dedupe, sign-off | SIGNOFF PASS | PASS: setup +16.1 ps, hold +8.3 ps, 80.0 mW, IR 0.46% / 0.49% | run 031 |
| Top, sign-off | SIGNOFF PASS | OPEN: 27 checks pass (setup +15.1 ps, hold +8.2 ps, DRC, LVS, clocks, gate-level runs, levels); only the static IR rows stay open, with reasons that start with 'tool:' | run 031 |
| Static IR drop, top's grid under the whole current | 2.0% | 1.75% VDD, 1.54% VSS (`make ir-top`); sign-off's own figure 3.52% / 3.85% open (tool, see Status) | run 031 |
| Static IR drop, top and partition together | 3.0% | worst 2.03% (dedupe, VSS); lanes up to 1.33% | `make ir-top` in run 031 |
| Flat timing across the levels | no negative slack | setup +18.3 ps (slow), hold +7.6 ps (fast), shift mode met; in every lane | `make flat-timing` in run 031; run 025 |
| Top's hold buffers | | 11,129 (14,109 in run 024) | run 027 |
| SLVT share | at most 28% | lane 15.1%, dedupe 7.2%, top 0% of cells | floorplan check |
| Scan chains | at most 2,000 flops, one clock | lane 8 x 1,376 (ECO lane 1,375 to 1,383); dedupe 10 x 1,549; top 3 x 1,910 core + 1 x 218 reg | floorplan check, `make scan-shift` |
| Channels between partitions | at most 10 um | 4.32 and 8.64 um | floorplan check |
| Mutants | 85% of all, 70% of control | top 29/30, 20/20; lane 29/30, 20/20; dedupe 28/30, 19/20; ECO lane 29/30, 20/20 | run 031 (survivors in runs 028, 029) |
| Coverage | 90% lines and branches | top 100% / 99.6%; lane 100% / 99.3%; dedupe 100% / 100%; ECO lane 100% / 99.3% | run 031 |
| Equivalence, last netlist to RTL | proved | equivalent at all five levels | run 031, CI |
| Late change: changed instances | at most 3% | 142 of 72,445 (0.20%): 109 added, 31 removed, 2 resized, 0 moved | `make eco-count`, sign-off's goal, run 031 |
| Late change: ECO lane sign-off | SIGNOFF PASS | PASS: setup +46.9 ps, hold +5.5 ps, outline, pins and pin order unchanged | run 031 |
| Late change: top on the ECO lanes | SIGNOFF PASS | run 031's PASS not taken (the lanes were counted at 0 mW). Run 032 with the lanes as levels (78.3 mW each): OPEN in run 033: 28 checks pass (DRC, LVS, slack, levels, mutants, record); only the IR tool rows open (3.88% / 4.24%), `make ir-top-eco` passes | runs 031, 032, 033 |
| Late change: flat timing and IR | no negative slack; 2.0% / 3.0% | setup +18.3 ps, hold +6.1 ps; `make ir-top-eco` 1.79% VDD, 1.54% VSS | run 031 |

The SRAM timing and power rest on the kit's typical-only fakeram views with a 10% derate, so every figure that
involves an SRAM is an estimate.

## Status

Signed off (SIGNOFF PASS in a whole run of the sign-off command, run 031 from a clean checkout): the lane
partition, the dedupe partition and the ECO lane. The top is SIGNOFF OPEN with only the two static IR rows open,
whose reasons start with 'tool:', and its stand-in `make ir-top` passes, so the top is not signed off. Flat timing
has no negative slack in either mode at either corner, in every instance, for the frozen lanes and the ECO lanes.

The lanes' and the dedupe's RTL is frozen at commit `a595747`; since then the lane has had only simulation-only
assertions added (`4ea17c3`), and its synthesized netlist is unchanged. The top's write master changed at `fd7cc2d`
(run 029). The outline is frozen at 552.528 x 277.56 um (plan, Frozen outline).

Closed in this round:

- Flat timing in the mirrored lanes (run 025): the -4.0 ps came from three adder carry arcs that the timer's
  joint-input timing made 5.4 to 7.0 ps slower in two of four identical instances, with the same input slews,
  arrivals and loads. The cause inside the timer was not isolated on a smaller case. The lane now repairs setup
  with 25 ps in hand and may use SLVT cells, and flat timing reads +18.3 ps in every lane.
- The top's IR drop under the whole current (run 026): `make ir-top` solves the top's grid with each partition's
  measured current on its own M6 pins. It read the old grid at 2.01%; a second set of M8 straps brings it to
  1.75% / 1.54%. A first new grid, with M5 straps at 5.4 um, left 2,171 router violations and was dropped.
- The top's clock spread and hold buffers (run 027): the 270 ps spread in the tree log counted the partitions'
  clock pins; the top's own registers sit within 30 ps. The flow now reads its constraints again on each set of
  parasitics and repairs hold once, on extracted wires, which took the hold buffers from 14,109 to 11,129 and the
  top's setup from +7.7 to +15.1 ps at sign-off, with eight of sign-off's ten worst ends within 1 ps in the flow.
- Throughput with a late fabric (run 029): the interface specification states the fabric's requirements, and the
  write master takes the next list while up to four wait for their responses, publishing the write pointer in list
  order. Tiles of up to 96 keys keep 128 cycles with responses 100 cycles late (218 before).
- Tests (run 028): the lane's two protocol assertions are back, held off until reset has been seen, and fail on
  their bad inputs. Every surviving mutant of run 024 got a test or a reason: the partitions' four survivors are
  equivalent under legal inputs (lockstep runs, no formal proof), the top's #4 and #96 sites are gone with the
  write master's change, and #23 (samples up to 7 cycles earlier, invisible at the block's ports) stays listed.
- The late change (runs 030, 031): specified with its review findings E1 to E9 answered, kept as patches in `eco/`,
  and taken into the lane as a scripted ECO on the frozen lane's routed database.

Open:

- Sign-off's static IR check of the top (`chiffon_vtf:ir:drop/VDD` and `/VSS`, and the same rows for the top on the
  ECO lanes; reasons start with 'tool:'): version 1.6d draws each partition's whole current through one node, and
  reads 3.52% and 3.85% (run 031). A partition whose own run is absent gets 0.0 mW without a note. `make ir-top`
  and `make ir-top-eco` stand in and pass.
- Full 128-key tiles under a fabric that answers 100 cycles late take 158 cycles a tile (`late_fabric_full_lists`
  in `signoff/pending`). The frozen lanes and dedupe alone take 134 cycles a tile for such tiles, so no write master
  change can reach 128 for them; tiles of up to 96 keys keep 128.
- The top on the ECO lanes: run 031's SIGNOFF PASS is not taken, because its configuration gave the lane macro a
  netlist and the sign-off command then counted the lanes at 0 mW (96.6 mW for the block, IR 1.91%) and left them
  out of the check of the levels. Run 032, with the lanes as levels, counts each at 78.3 mW from the ECO lane's own
  run; its IR rows are open as the frozen top's (3.88% / 4.24%, tool), 27 checks pass (DRC, LVS, slack, power,
  gate-level runs, coverage, mutants, levels), and its verdict is SIGNOFF FAIL on the record alone, which compared
  its 409.6 mW with run 031's recorded 96.6 mW. With the power recorded again by a power-only run, run 033 on the
  same build gave SIGNOFF OPEN: 28 checks pass and only the IR tool rows are open, whose stand-in passes.
- Release bars (`signoff run --release`): the lane passed every bar but the record of figures, which held run 024's
  figures then (since replaced by run 031's); the dedupe passed. The top cannot pass a release while its IR rows are
  open, and its release run was ended by the machine running out of memory and not run again. The ECO lane passed its release run (SIGNOFF PASS with `--release`, on run 031's build).

Known weaknesses: a register reset cannot cancel a preset already handed to the dedupe (specified as applied); the
lane's sample credit leaves no margin at the link's 6-cycle round trip (an overflow would stop on `no_overflow`);
the top's mutant #23 is caught only by the top's unit bench; the ECO finds changed cones by random simulation,
which the equivalence proofs back up; and the partitions' release figures for coverage and mutants come from the
top's bench alone, where the lane's control mutant `tile_first stuck at 1` survives.

The project's own checks, each seen to fail on its bad input (`make checks checks-bad`): scan shift through all 46
chains of the top with its partitions and through every partition's chains, the four-state X check after reset,
the unit benches, flat timing, the top's IR analysis, the full-list rate under a late fabric and the lane bench's
assertions; the late change adds its changed-instance count, scan shift through the ECO lane, flat timing and the
IR analysis on the ECO lanes. The floorplan check covers starting utilization, channels, pin edges and order, SLVT
share and chain lengths.

## Release

Release 1.0 is commit `c066f18` with the records and documents that follow it, and the figures of run 031 (commit
`1f8f340`, whose layouts `c066f18` builds unchanged) and of runs 032 and 033 for the top on the ECO lanes. It holds the
frozen lane, dedupe and top and the ECO lane, their GDS and databases as `make views` builds them, and the late
change's patches in `eco/` (`doc/integration.rst` lists each item). The lane, the dedupe and the ECO lane are signed
off. The block is not signed off: the top is SIGNOFF OPEN on the sign-off command's IR rows, whose stand-in
passes, and full 128-key tiles under a late fabric miss the tile rate.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's source checks, benches, coverage and mutants at every level and on the ECO lane, both
partitions to GDS and their hand-off views, the top on those views through its clock tree, routing, ECO stage, final
stage and GDS, the late change's patched copy, the ECO on the lane through routing, repair and fill, its views and
the top's GDS with it, the sign-off command's early check and routed-layout checks at every level and the ECO lane's
against the frozen lane, the flows' own slack and router figures, the count of the ECO's changed instances, the
floorplan and scan checks, the partition benches and the equivalence of each level's final netlist with its RTL, the
ECO lane's included. A failure passes only while `signoff/pending` lists it. CI runs everything at full size; it
leaves to `make signoff` the sign-off command's whole runs (DRC, LVS, the gate-level runs, power and IR, timing at
every corner) and the project's checks listed below.

`make signoff` builds every level to GDS and its views, the ECO lane and the top on it included, runs the sign-off
command whole on the lane, the dedupe and the ECO lane side by side and then on the top and the top on the ECO lanes
(`RECORD=1` also records the figures in `runs/signoff.csv`), and then the project's own checks with their bad inputs
(`make checks checks-bad`: unit benches, four-state X check, scan shift through every chain, flat timing across the
levels, the static IR analysis of the top under the whole current, the full-list rate under a late fabric, the lane
bench's assertions), the late change's checks (changed instances, scan shift through the ECO lane, flat timing and
the IR analysis of the top on the ECO lanes) and the equivalence of every level. `make views` builds the hand-off
views (GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both modes) of every level in `build/LEVEL/views`, and
`doc/integration.rst` lists where each item lies. Other targets: `make vtf_lane`, `make vtf_dedupe`, `make
chiffon_vtf` and `make vtf_lane_eco` (each to its GDS), `make eco-src` (the patched copy), one stage such as `make
route-chiffon_vtf`, `make pictures`, `make model` (the Murphi models of the dedupe's tile protocol and bank
pipeline, outside CI) and `make lint`.

`make signoff` and `make ci` begin with `make prerequisites`, which takes a few seconds and stops before the first
synthesis when anything that the run calls is missing. It names every missing item with the Debian package or the
machine's install that provides it. A run needs the installed `signoff` command, which is the project's sign-off,
the synthesis, place-and-route, simulation and equivalence tools listed with their versions under `tools/`,
OpenROAD, KLayout, Verilator with perl and a C++ compiler, Yosys and its ABC (which the sign-off command calls),
common Debian tools such as gawk and patch, and the ASAP7 platform under `$FLOW_HOME`. The scripts that the recipes
start with a bare `python3` need only its standard library. The static IR analysis needs NumPy and SciPy in the
interpreter that `IR_PYTHON` names, which is Debian's `/usr/bin/python3` (`python3-numpy`, `python3-scipy`) unless
set otherwise, and the GDS merge needs the `klayout.db` module in KLayout's own Python. The check tries each
interpreter for the modules of its own scripts, and `make prerequisites-bad` (part of `make checks-bad`) shows it
failing on a `python3` without site packages. `make model` also needs rumur, which the check leaves out because
sign-off does not run the models.
