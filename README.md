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

Every figure below comes from one `make signoff RECORD=1` on a clean clone of commit `8f2cf28` with an empty build
folder (run 037, `runs/037-signoff-release-1.2.rst`), unless the last column names another run. Later commits change
only run records, documents, the layout picture, tools' notes and the reasons of the pending rows. The tops' release
runs were made afterwards on run 037's own build, one at a time.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | at most 128 cycles a tile | 128 (`FIGURE tile_cycles`) | run 037, top bench `+test=workload` |
| Throughput, late fabric, tiles up to 96 keys | at most 128 cycles a tile | 128 with responses 100 cycles late (218 before the write master change) | run 037, `+test=workload_late`; run 029 |
| Throughput, late fabric, full 128-key tiles | at most 128 cycles a tile | 158 (134 with a fabric that answers at once); missed, listed | `make late-fabric-full` in run 037; run 029 |
| Lane latency, sample to key | at most 14 cycles | 13, frozen and ECO lane | `make bench-lane`, ECO lane's goal in run 037 |
| Dedupe lookup | at most 7 cycles | 7 | `make bench-dedupe` in run 037 |
| Cells, all levels | about 280,000 | 288,260 synthesized (4 x 57,745 + 43,560 + 13,715); sign-off counts 286,685 at all levels | run 037 |
| SRAMs | 26 | 26 | |
| Die | 2:1, long side south, frozen outline | 552.528 x 277.56 um (153,360 um2), 1.99:1; lane 26,966 and dedupe 26,976 um2 | goals in run 037 |
| Starting utilization | 62% | lane 59.7%, dedupe 58.9%, top rows 25.1% (whole die 53.2%) | floorplan check |
| Lane, sign-off | SIGNOFF PASS | PASS: setup +46.9 ps, hold +6.6 ps, 71.0 mW, IR 0.55% / 0.47%; shift mode with `scan_en` free | run 037 |
| Dedupe, sign-off | SIGNOFF PASS | PASS: setup +16.1 ps, hold +8.3 ps, 80.0 mW, IR 0.46% / 0.49%; shift mode with `scan_en` free | run 037 |
| Top, sign-off | SIGNOFF PASS | OPEN: 27 checks pass (DRC, LVS, slack, clocks, electrical, gate-level runs, mutants, levels, power); only the static IR rows stay open, with reasons that start with 'tool:' | run 037 |
| Top, setup at SS and hold at FF (releases 1.1 and 1.2) | at least release 1.0's +15.1 and +8.2 ps | setup +23.6 ps at SS, hold +8.3 ps at FF (release 1.1: +47.2 / +8.8; 1.0: +15.1 / +8.2); met. Setup now binds on `scan_in[1]` to its chain's first SI within the functional half period | run 037 |
| Top's hold buffers (release 1.1) | at most 3,700 (a third of run 027's 11,129) | 1,342 (release 1.1: 1,333; release 1.0: 9,432 on its final layout); met | `make hold-groups-chiffon_vtf` on run 036's layout, the same DEF as run 037's |
| Top's core_clk insertion delay (release 1.1) | lower than release 1.0's 540 ps (sign-off's clock latency) | 513 ps (core_clk 513, reg_clk 510; release 1.1: 514; release 1.0: core_clk 525, reg_clk 540); met | run 037 |
| Static IR drop, top's grid under the whole current | 2.0% | 1.57% VDD, 1.54% VSS (`make ir-top`); sign-off's own figure 3.52% / 3.85% open (tool, see Status) | run 037 |
| Static IR drop, top and partition together | 3.0% | worst 2.03% (dedupe, VSS); lanes up to 1.33% | `make ir-top` in run 037 |
| Flat timing across the levels | no negative slack | setup +32.6 ps (slow), hold +7.6 ps (fast), shift mode met with `scan_en` free; in every lane | `make flat-timing` in run 037 |
| `scan_en` timed (release 1.2) | its transitions timed at every level and flat, at both corners | worst setup / hold at the enable pins: lane +4,601.2 / +30.8 ps, dedupe +4,067.3 / +42.9 ps, top on the views +2,958.8 / +16.6 ps, flat +2,967.0 / +15.8 ps (ECO lanes) and +2,965.7 / +15.8 ps; budget 0 to 4 ns from the scan clock's edge | `make level-timing`, `make flat-timing` in run 037 |
| `reg_clk` against `core_clk` at the pins (release 1.2) | a figure for the chip's clock plan | may lead by 17.9 ps and lag by 42.9 ps (fast corner binds; 60.5 / 78.5 ps at the slow one) | `make flat-timing` in run 037 |
| `scan_in[3]`, `scan_out[3]` on `reg_clk` (release 1.2) | the chain's own clock | timed on `reg_clk` in both modes; hold cells on `scan_in[3]` 2 before and 2 after | run 036 |
| SLVT share | at most 28% | lane 15.1%, dedupe 7.2%, top 0% of cells | floorplan check |
| Scan chains | at most 2,000 flops, one clock | lane 8 x 1,376 (ECO lane 1,375 to 1,383); dedupe 10 x 1,549; top 3 x 1,910 core + 1 x 218 reg | floorplan check, `make scan-shift` |
| Channels between partitions | at most 10 um | 4.32 and 8.64 um | floorplan check |
| Mutants | 85% of all, 70% of control | top 29/30, 20/20; lane 29/30, 20/20; dedupe 28/30, 19/20; ECO lane 29/30, 20/20 | run 037 (survivors in runs 028, 029) |
| Coverage | 90% lines and branches | top 100% / 99.6%; lane 100% / 99.3%; dedupe 100% / 100%; ECO lane 100% / 99.3% | run 037 |
| Equivalence, last netlist to RTL | proved | equivalent at all five levels | run 037 |
| Late change: changed instances | at most 3% | 142 of 72,445 (0.20%): 109 added, 31 removed, 2 resized, 0 moved | `make eco-count`, sign-off's goal, run 037 |
| Late change: ECO lane sign-off | SIGNOFF PASS | PASS: setup +46.9 ps, hold +5.5 ps, outline, pins and pin order unchanged | run 037 |
| Late change: top on the ECO lanes | SIGNOFF PASS | OPEN: 27 checks pass (the lanes as levels, 78.3 mW each); only the IR tool rows open (3.88% / 4.24%), `make ir-top-eco` passes | run 037 |
| Late change: flat timing and IR | no negative slack; 2.0% / 3.0% | flat timing met (+31.9 / +6.1 ps); `make ir-top-eco` 1.59% VDD, 1.54% VSS | run 037 |
| Release bars of both tops (releases 1.1 and 1.2) | run to the end | both ran alone to their last line: `SIGNOFF FAIL`, 29 passed, failed: ir (the IR 'tool:' rows only); DRC, LVS and every other bar passed | release runs, run 037 record |

The SRAM timing and power rest on the kit's typical-only fakeram views with a 10% derate, so every figure that
involves an SRAM is an estimate.

## Status

Signed off (SIGNOFF PASS in a whole run of the sign-off command, run 037 from a clean checkout): the lane
partition, the dedupe partition and the ECO lane. Both tops are SIGNOFF OPEN with only the two static IR rows open,
whose reasons start with 'tool:', and their stand-ins `make ir-top` and `make ir-top-eco` pass, so the block is not
signed off. Flat timing has no negative slack in either mode at either corner, in every instance, for the frozen
lanes and the ECO lanes.

The lanes' and the dedupe's RTL and layouts are those of release 1.0 (frozen at commit `a595747`, the lane's
simulation-only assertions added at `4ea17c3`); their timing views are written again from the same layouts with
`scan_en` free. The top keeps its RTL, outline, pins and partition placement.

Closed in this round (release 1.2; run records 036 and 037):

- `scan_en` is timed (design review C7): the shift mode of every level leaves it free, so both of its transitions
  are timed against the scan clock with the budget of 0 to 4 ns from the tester's edge that the interface
  specification (Scan) states, at both corners, at each level, through the partitions' views at the top, and in
  flat timing. The plan (Modes and scan) says why the setup check at the next edge and the hold check at the same
  one cover the enable's fall before a capture and its rise after it. `make level-timing` and `make flat-timing`
  print the worst setup and hold at the enable pins, the clock gates' SE pins apart; `make scan-enable-bad` shows
  them failing where the mode holds the enable. Sign-off's functional mode still holds `scan_en` at 0.
- The partitions' timing views carry `scan_en`'s and the chain ports' arcs, so a top-level run of the shift mode
  times them. With the new views the top's first flow left chain 2's first flop 539 um from its port and missed
  sign-off's functional setup by 28.3 ps on `scan_in[2]`; the scan order now starts each chain at the end nearer its
  port (run 036).
- `scan_in[3]` and `scan_out[3]` are timed on `reg_clk`, the clock of the chain they carry, in both modes (C8).
  The two hold cells on `scan_in[3]` stayed: they pad the port's 0 ps hold budget against the chain's first flop,
  and the two clocks' mean arrivals lie within a few picoseconds.
- The chip integration notes (Clocks) state how far `reg_clk`'s edge may lead and lag `core_clk`'s at the pins at
  each corner, from the crossings' worst setup and hold slack each way in flat timing and on the top's views (C5):
  17.9 ps of lead and 42.9 ps of lag, bound at the fast corner. The same runs move `reg_clk` by each figure and read
  the crossings' slack at 0.0 ps.
- The plan's Clocking section and review row C2 say what the flow builds: arrivals compared as read late
  (`CLOCK_LATE_DERATE = 1.0`), because the trial with arrivals before the derate missed flat timing (run 034).
- Margins: setup +23.6 ps at SS and hold +8.3 ps at FF at the top (release 1.0: +15.1 / +8.2; 1.1: +47.2 / +8.8),
  the partitions and the ECO lane unchanged; flat timing met in both modes at both corners, frozen and ECO lanes;
  `make ir-top` and `make ir-top-eco` pass; 1,342 hold buffers in the top.
- The tops' release runs: each top's `signoff run --release` ran alone on run 037's build to its last line (run 037
  record). Both end `SIGNOFF FAIL ... 29 passed; failed: ir`: every bar passed (DRC, LVS, the gate-level runs,
  mutants, slack, record and the rest) but the two static IR rows, which a release run does not allow to stay open.

Open:

- Sign-off's static IR check of the top (`chiffon_vtf:ir:drop/VDD` and `/VSS`, and the same rows for the top on the
  ECO lanes; reasons start with 'tool:'): version 1.6d, tried again in run 037, draws each partition's whole current
  through one node, and reads 3.52% and 3.85% for the frozen top, 3.88% and 4.24% on the ECO lanes. `make ir-top`
  and `make ir-top-eco` stand in and pass.
- Full 128-key tiles under a fabric that answers 100 cycles late take 158 cycles a tile (`late_fabric_full_lists`
  in `signoff/pending`). The frozen lanes and dedupe alone take 134 cycles a tile for such tiles; tiles of up to 96
  keys keep 128.
- From the clock review: the partitions' delay sections are one `BUFx2` and are not redone on extracted wires (C3).
- The tops' release runs fail only on those IR rows (`SIGNOFF FAIL chiffon_vtf` and `chiffon_vtf_eco`, 29 passed,
  failed: ir).

Known weaknesses: the plan compares late-derated arrivals because a trial with nominal ones failed flat timing
(run 034), so the balance rests on that trial and not on the partitions' registers as flat timing measures them;
the reg_clk lead and lag hold for this layout only; the top's setup now binds on the chain inputs' SI paths, which
the functional mode times because case analysis on `scan_en` leaves the scan flops' SI arcs in place; the gated
registers' extra hold margin was measured on one family of paths; the hold groups report classifies a buffer by the
worst hold path through it; a register reset cannot cancel a preset already handed to the dedupe (specified as
applied); the lane's sample credit leaves no margin at the link's 6-cycle round trip; the top's mutant #23 is caught
only by the top's unit bench; the dedupe's surviving mutants of run 037 (24, 26 and control 101) are taken as
equivalent from lockstep runs (run 028), not from a proof; the ECO finds changed cones by random simulation, which
the equivalence proofs back up; and the partitions' release figures for coverage and mutants come from the top's
bench alone.

The project's own checks, each seen to fail on its bad input (`make checks checks-bad`): scan shift through all 46
chains of the top with its partitions and through every partition's chains, the four-state X check after reset,
the unit benches, flat timing, each level's timing alone (`scan_en` and the crossings), the top's IR analysis, the
full-list rate under a late fabric, the lane bench's assertions and the prerequisites; the late change adds its
changed-instance count, scan shift through the ECO lane, flat timing and the IR analysis on the ECO lanes. The
floorplan check covers starting utilization, channels, pin edges and order, SLVT share and chain lengths. `make
hold-groups-bad` shows the hold report failing on a missing layout, a cut hold buffer and renamed buffers.

## Release

Release 1.2 is the commit that lands this README, with the records and documents that follow it, and the figures of
run 037 (commit `8f2cf28`, whose layouts it builds unchanged). It changes the constraints (the shift mode with
`scan_en` free at every level, the `reg_clk` chain's ports on `reg_clk`), the partitions' timing views (written
with `scan_en` free, from unchanged layouts), the top's scan order (each chain starts at the end nearer its port),
so the top's layout, and the checks and documents around them. The lanes, the dedupe and the ECO lane keep release
1.0's RTL, layouts and GDS. The lane, the dedupe and the ECO lane are signed off. The block is not signed off: both
tops are SIGNOFF OPEN on the sign-off command's IR rows, whose stand-ins pass, and full 128-key tiles under a late
fabric miss the tile rate.

Release 1.1 is commit `cb6a083` with the records that follow it, and the figures of run 035 (commit `4db58a9`).
Release 1.0 is commit `c066f18` with the records that follow it, and the figures of run 031 (commit `1f8f340`) and
of runs 032 and 033 for the top on the ECO lanes.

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
levels, each level's timing alone with `scan_en`'s and the crossings' lines, the static IR analysis of the top under the whole current, the full-list rate under a late fabric, the lane
bench's assertions, and `scan_en`'s lines failing where the enable is held), the late change's checks (changed instances, scan shift through the ECO lane, flat timing and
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
