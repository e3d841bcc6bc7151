# Chiffon-VTF

Chiffon-VTF is the virtual-texture feedback unit of a tile-based GPU. It takes the visible samples of each 32x32 tile
and the tile's primitive setup records, computes a 44-bit texture page key for every sample (texture, mip level, page
x and y), removes the repeats and writes each tile's list of distinct pages to a ring buffer in memory over AXI4. It is
built in ASAP7 for 1.35 GHz at the SS corner, in three levels: four copies of the hardened lane partition `vtf_lane`
(two sample pipes each, four 64x256 setup-store SRAMs), one hardened dedupe partition `vtf_dedupe` (eight 256x64 bank
SRAMs and two 128x64 list SRAMs) and the top `chiffon_vtf` (dispatcher, setup broadcast, AXI4 write master and AXI4-Lite
registers). Every level carries spare cells for changes in metal alone. A late change, the per-primitive mip clamp, is
taken into every lane as an ECO on the lane's routed database (`vtf_lane_eco`), and the top is signed off again on those
lanes (`chiffon_vtf_eco`). A second late change, `CTRL.STOP_ON_ERROR`, is made in the top's metal alone from its spare
cells, on the lanes of the first, and signed off as its own level (`chiffon_vtf_metal_eco`).

![The top's final layout: lanes 0 and 1 south, 2 and 3 north, the dedupe spine in the middle and the top's strip along the south edge](doc/chiffon_vtf.png)

The specification is in `doc/plan.rst` (function, pipelines, arithmetic, clocks, resets, floorplan, power, spare cells
and the derived sizes, and both late changes), `doc/interface.rst` (ports, formats and registers), `doc/integration.rst`
(what is handed over and what an integrator needs) and `doc/design_review.rst`.

## Targets and results

Every figure below comes from one `make signoff RECORD=1` on a clean clone of commit `b374b3e` with an empty build
folder and nothing else running on the machine (run 045, `runs/045-signoff-release-1.5.rst`), unless the last column
names another run. Later commits add a tile to the top bench's vectors, rebuild the benches when the vectors change,
and change documents, run records and pending reasons; CI on a clean clone of `3b7f50d` ran the sign-off command's
source checks, benches, coverage and mutants at every level with the new tile (the run record gives its figures, which equal run 045's).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | at most 128 cycles a tile | 128 (`FIGURE tile_cycles`) at every top | run 045, top bench `+test=workload` |
| Throughput, late fabric, tiles up to 96 keys | at most 128 cycles a tile | 128 with responses 100 cycles late | run 045, `+test=workload_late` (goal at every top) |
| Throughput, late fabric, full 128-key tiles | at most 128 cycles a tile | 128 (155 at 250-cycle responses, the check's bad input) | run 045, `+test=workload_late_full` (goal at every top), `make late-fabric-full` |
| Lane latency, sample to key | at most 14 cycles | 13, base and ECO lane | `make bench-lane`, ECO lane's goal in run 045 |
| Dedupe lookup | at most 7 cycles | 7 | `make bench-dedupe` in run 045 |
| Cells, all levels | about 280,000 | 290,020 synthesized (4 x 57,741 + 44,797 + 14,259); function cells placed: lane 70,445, dedupe 63,612, top 27,948; spare cells apart: 663 a lane, 663 in the dedupe, 275 at the top (0.9%, 1.0% and 1.0%) | run 045 |
| Cells, top | at most 30,000 | 14,259 synthesized (14,223 with the metal-only change's RTL) | run 045 |
| SRAMs | 26 | 26 | |
| Die | 2:1, long side south, frozen outline | 552.528 x 277.56 um (153,360 um2), 1.99:1 | goals in run 045 |
| Starting utilization | 62% | lane 60.0%, dedupe 60.1%, top rows 25.3% (whole die 53.6%) | floorplan check |
| Lane, sign-off | SIGNOFF PASS | PASS: setup +53.6 ps, hold +8.1 ps, 71.8 mW, IR 0.71% (layout of release 1.4, unchanged) | run 045 |
| Dedupe, sign-off | SIGNOFF PASS | PASS: setup +82.2 ps at SS, hold +11.3 ps at FF, 81.3 mW, IR 0.57% | run 045 |
| Top, sign-off | SIGNOFF PASS | 27 checks pass, `levels` included; only the static IR rows stay open ('tool:'); setup +41.8 ps, hold +8.1 ps, 385.0 mW with the partitions (16.5 mW its own, by difference) | run 045 |
| Late change: ECO lane | SIGNOFF PASS | PASS: setup +53.5 ps, hold +4.9 ps, outline, pins and pin order unchanged | run 045 |
| Late change: changed instances | at most 3% | 135 of 74,268 (0.18%) | `make eco-count`, run 045 |
| Late change: top on the ECO lanes | SIGNOFF PASS | 27 checks pass; IR rows open ('tool:'); setup +41.8 ps, hold +8.0 ps, 414.6 mW | run 045 |
| Metal-only change: level `chiffon_vtf_metal_eco` | SIGNOFF PASS | 28 checks pass, `frozen` and `levels` included; only the IR rows stay open ('tool:'); setup +41.0 ps, hold +8.0 ps | run 045 |
| Metal-only change: what changed | no cell added, removed, moved or resized | 29 spares of five islands rewired, 55 nets routed again; masks M1 to M5 and V1 to V4 (nine); M6 to M9 and V5 to V9 unchanged, V6 to V9 and M7 to M9 held by `frozen` | run 045 (`reports/layers.txt`, sign-off's frozen check) |
| Metal-only change: proof | equivalence of the final netlist to the patched RTL | proved (exit 0); the job fails on a netlist with the clear's gate tied wrong (exit 1) | `make equivalence-chiffon_vtf_metal_eco` and `-bad` in run 045 |
| Static IR drop, top's grid under the whole current | 2.0% | 1.49% VDD, 1.64% VSS at the top; 1.51% / 1.66% on the ECO lanes and at the metal-only top; top and partition together at most 2.10% (dedupe, VSS) against 3.0% (`make ir-top`, `-eco`, `-metal-eco`); sign-off's own figure 3.56% / 3.89% (top), 3.93% / 4.29% (ECO and metal-only) open ('tool:') | run 045 |
| Flat timing across the levels | no negative slack | met at every top: setup +29.9 ps (slow; +29.5 ps at the metal-only top), hold +10.0 ps (fast; +5.1 ps on the ECO lanes and at the metal-only top); the outputs' worst hold +20.7 ps at `m_axi_bready` (fast), counted from the top's own port reference | `make flat-timing` and the ECO and metal-only levels' in run 045 |
| `scan_en` timed | at every level and flat, both corners | worst setup / hold at the enable pins: lane +4,807.0 / +38.8 ps, dedupe +4,608.3 / +35.3 ps, top on the views +3,413.0 / +20.8 ps, flat +3,411.4 / +20.8 ps (metal-only top: hold +19.8 ps); budget 0 to 4 ns from the scan clock's edge | `make level-timing`, `make flat-timing` in run 045 |
| `reg_clk` against `core_clk` at the pins | a figure for the chip's clock plan | the lead and lag that bind every version, in the integration notes (Clocks) | `make flat-timing` in run 045 |
| SLVT share | at most 28% of cells | final layouts: lane and ECO lane 21.2%, dedupe 13.2%, top and metal-only top 11.6%; at placement lane 14.5%, dedupe 3.9%, top 1.8% | `make slvt-LEVEL` on each final layout in run 045 (ECO lane and metal-only top in CI on `3b7f50d`); floorplan check |
| Scan chains | at most 2,000 flops, one clock | lane 8 x up to 1,381 (ECO lane 1,389); dedupe 10 x up to 1,583; top 45 x up to 1,924 on `core_clk` + 1 x 221 on `reg_clk`, spare flops included; every chain flushes at every top | `make scan-shift` and the ECO and metal-only levels' in run 045 |
| Channels between partitions | at most 10 um | 4.32 and 8.64 um | floorplan check |
| Mutants | 85% of all, 70% of control | every top 96.7% and 100% (29 of 30, 20 of 20); lane and ECO lane 96.7% and 100%; dedupe 90.0% and 95.0% (survivors 7, 24 and 26, and 102 of control; the project's proofs of 102, 26 and 7 pass) | run 045 |
| Coverage | 90% lines and branches | every top 100% / 99.6%; lane and ECO lane 100% / 99.3%; dedupe 100% / 100% | run 045 |
| Equivalence, last netlist to RTL | proved | proved at all six levels | run 045 |
| Write master's ring and reset races | as the interface specification's Ring buffer | `+test=ring_races` passes at every level that runs the top bench, and fails on release 1.4's write master (16 errors) | run 045 (sign-off's bench); the failure in the change's development |
| Dedupe's retry order and full list | as the interface specification's Tile lists | `make bench-dedupe` (`collisions`: at most 4 later keys of a lane before a retried key; `full`: no listed key counted as dropped) and `make unit-dedupe` pass, and fail on release 1.4's dedupe | run 045; the failures in the change's development |
| Metal-only change's bench and faults | every outcome of the specification's Stop on error | seven STOP runs pass on the patched RTL, each fails without the change; 14 of 14 faults planted by hand caught (`make stop-mutants`) | run 045 (`bench-top-stop`, `bench-stop-bad`); `stop-mutants` in the change's development (run 042) |
| Top bench's write-master faults | caught | 3 of 3 (`make top-bench-faults`, with its bad input) | run 045 |

The SRAM timing and power rest on the kit's typical-only fakeram views with a 10% derate, so every figure that
involves an SRAM is an estimate.

## Status

Signed off (SIGNOFF PASS in a whole run of the sign-off command, run 045 from a clean checkout): the lane partition,
the dedupe partition and the ECO lane. The three tops (the base top, the top on the ECO lanes and the metal-only top)
are not signed off: each is SIGNOFF OPEN in the record with only the two static IR rows open, whose reasons start with
'tool:' and whose stand-ins pass (`make ir-top`, `make ir-top-eco`, `make ir-top-metal-eco`). Flat timing has no
negative slack in either mode at either corner for all three versions. Every project check of run 045 passed and
failed on its bad input.

The lanes keep release 1.4's RTL and layout. The dedupe and the top carry this release's mends and are laid out again
on the released outline, pins and partition placement; the late change is taken again on the unchanged lane with its
patch unchanged, and the metal-only change again on the new top by the same scripted stage. The metal-only change's
RTL, model and bench edits are patches in `eco/`.

Closed in this round (release 1.5; run record 045):

- The write master publishes no list in a cycle in which a ring write or a register reset reaches it, so such a write
  in the cycle of a list's last response spoils the list, and the next list starts from a `RING_WRPTR` that never
  moves back. A list that starts while the register reset's mark is up takes `ENABLE` as 0, because the mark reaches
  the master two core cycles before the registers' reset values; the counters, `TILE_PRESET` and the LOD path were
  read for the same skew and need no change. The top bench's `ring_publish` (a ring write swept over the cycles
  around a list's last response, 96 trials) and `reset_start` (a register reset swept over a list's start) run as
  `ring_races` at every level that runs the top bench, and the reference model's ring keeps its waiting lists and models both events.
- The dedupe's issue stage holds the lanes from a retry's issue to its decision as well as while it is queued, so a
  retried key is listed after at most the keys of its lane that issued within 6 cycles (at most 4 in the partition
  bench). Once a tile's list is full, a lookup that finds its row and victim entries taken still probes, up to the
  farthest row that the bank gave a key of the tile while the list filled, so a key in the list is always found and
  never counted as dropped. The partition bench's `collisions` and `full` cases and the unit bench cover both, and
  the top bench's `full_list` scenario gains a tile whose retried key takes its row only after the list is full.
- CI gates the metal-only level's setup and hold at both corners and its slew, capacitance and fanout report, runs
  the sign-off command's early check on all six levels, and measures the SLVT share on every final layout (`make
  slvt-LEVEL`, with `slvt-bad`), which `make signoff` also runs. The ECO stages' router gates fail on a missing log.
  The top's placement on this layout leaves no electrical violation, so CI's gate `place_electrical_chiffon_vtf`
  leaves `signoff/pending`.
- The top's hand-off Liberty views (and the metal-only top's) are written from constraints that keep the scan ports'
  arcs, so `scan_en` and every `scan_in` and `scan_out` have their setup, hold or output arcs; `make view-arcs-LEVEL`
  reads them at every level with views, and `view-arcs-bad` fails on the old constraints.
- The top's ECO stage sets every partition's clock delay section again from its flops' arrival on extracted wires,
  the lanes' included (review row C3). On this layout the clock-tree stage had left lane 0 44 ps and lane 2 63 ps
  before the dedupe, and the record link's paths into lane 0 missed setup after the hold repair; one or two cells
  more brought every partition within 6.5 ps before and 9.2 ps after the target.
- The metal-only change needs nine masks on this layout (M1 to M5, V1 to V4), since no changed net has wire on M6.
- The documents state at the ports what the design does: the link queues ahead of the records, list drops, ring
  spoiling, register latencies and field bits, the readies in a reset, the frozen layout's outline and pins, and the
  clock-plan figures once, in the integration notes.

Open:

- Sign-off's static IR check of the three tops (`chiffon_vtf:ir:drop/VDD` and `/VSS`, and the same rows for
  `chiffon_vtf_eco` and `chiffon_vtf_metal_eco`; reasons start with 'tool:'): version 1.6d, tried again in run 045,
  draws each partition's whole current through one node and reads 3.56% and 3.89% for the base top, 3.93% and
  4.29% on the ECO lanes and at the metal-only top. `make ir-top`, `make ir-top-eco` and `make ir-top-metal-eco` stand
  in and pass.
- The tops' release runs (`signoff run --release -j 14`, one at a time on run 045's build, 09:32 to 10:37) fail only `ir`,
  the two 'tool:' rows, which a release run does not let stay open: `SIGNOFF FAIL chiffon_vtf (not signed off): 28 passed; failed: ir`, `SIGNOFF FAIL chiffon_vtf_eco (not signed off): 28 passed; failed: ir`, `SIGNOFF FAIL chiffon_vtf_metal_eco (not signed off): 29 passed; failed: ir`.
- The lock reads not applicable in a clean clone that has no locked folder beside it; from the working checkout
  `signoff run --only lock` passes at every level.

Known weaknesses: the dedupe's mutant 24 (a reset of one cycle, which the interface excludes) survives without a proof
(the equivalence checker on the issue stage and bank ends undecided, and so did the open model checker on the same
pair with the reset held two cycles, stopped at 900 s after run 044, before this release's change to the bank); the proof of 102 reads its last step in the RTL,
that of 26 rests on the open model checker alone and that of 7 on the open synthesis suite's equivalence passes alone;
the tops' surviving mutant (the tile order's record gap) is caught only by the top's unit bench, since it moves a lane's
sample read closer to the tile's last record write but not before it, which the block's ports do not show (run 029);
`end_hold` catches the last-row reservation fault only with holds that start 2 cycles before to 0 cycles after a
list's header (12 lists of 13 keys) or at one row of a 45-key list, so a change of the write master's latency could
move it out of reach; the fault texts of `make top-bench-faults` are re-creations, since runs 039 and 040 kept only
their descriptions; the STOP bench's follower of `CTRL` assumes the count three core edges after a response is taken
and leaves out errors whose count a core reset cuts off, and no run reaches `AXI_ERRORS` at its maximum; the
equivalence job of the metal-only level pairs the two spare flops with their registers through a renamed copy of the
netlist; the top's fabric input `m_axi_wready` into the write master's counters is the top's tightest setup path,
whose slack moved by up to 40 ps between layouts of run 041; the dedupe and the lane pad hold once more after routing,
where the route stage's repair reads hold up to 23 ps better than the routed wires; the islands' places in front of
macro pin edges are not excluded; the 128-cycle rate needs at most 128 keys a lane a tile after the lanes' filters
(review row L3); the clock plan's late-derated comparison rests on run 034; the `reg_clk` lead and lag hold for this
layout only; the lane's sample credit leaves no margin at the link's 6-cycle round trip; the ECO finds changed cones
by random simulation, which the equivalence proofs back up; the partitions' release figures for coverage and
mutants come from the top's bench alone; the top bench's new `full_list` tile assumes that the key sharing the retried
key's beat issues before the retry holds the lane, so a change of the issue stage's timing would fail it on correct
RTL; the top's hold at sign-off is +8.1 ps on the new layout, 1.4 ps less than release 1.4's; the view-arcs check runs in `make signoff` only, since CI does not build the top's views; and a
failing gate in one CI step skips that step's later gates.

The project's own checks, each seen to fail on its bad input (`make checks checks-bad`): scan shift through all 46
chains of the top with its partitions and through every partition's chains, the four-state X check after reset,
the unit benches, flat timing (with its port reference inside a lane as a second bad input), each level's timing
alone (`scan_en` and the crossings), the top's IR analysis, the full-list rate under a late fabric (and its miss at
250-cycle responses), the top bench's write-master faults, the proofs of the dedupe's mutants 102, 26 and 7, the lane
bench's assertions and the prerequisites; the late change adds its changed-instance count, scan shift through the ECO
lane, flat timing and the IR analysis on the ECO lanes; the metal-only change adds scan shift, flat timing and the IR
analysis on its level, the X check on its patched RTL, the STOP bench and its failure without the change, and its
equivalence job's failure on a wrong netlist. The SLVT share of every final layout (`make slvt-LEVEL`, `slvt-bad`) and
the scan ports' arcs in every level's Liberty views (`make view-arcs-LEVEL`, `view-arcs-bad`) are checked too. The floorplan check covers starting utilization, channels, pin edges and
order, SLVT share and chain lengths; the spare stage stops a floorplan whose islands leave a row point too far.

## Release

Release 1.5 is the commit that lands this README, with the records and documents that follow it, and the figures of
run 045 (commit `b374b3e`). It mends the write master's ring-publish and register-reset races and the dedupe's retry
order and full-list drops, each with its bench cases, lays the dedupe and the top out again (the top's ECO stage now
sets every partition's clock section on extracted wires), takes both late changes again, restores the metal-only
level's CI gates, the early check at every level, the SLVT share on final layouts and the scan arcs in the top's
views, and corrects the documents at the ports. The lane, the dedupe and the ECO lane are signed off. The block is
not signed off: the three tops are open only on the sign-off command's IR rows, whose stand-ins pass. No script or
patch of an earlier ECO or metal change fell out of use: the lane ECO and the metal-only stage run on this release's
layouts as they are.

Release 1.4 is commit `85754ec` with the records that led to it, and the figures of run 044 (commit `f580d06`).
Release 1.3 is commit `8ebc1b0` with the records that led to it, and the figures of run 040 (commit `be523e9`); a
checkout of that commit builds release 1.3 with its own flows and scripts.

Release 1.2 is commit `56a2d02` with the records that follow it, and the figures of run 037 (commit `8f2cf28`).
Release 1.1 is commit `cb6a083` with the records that follow it, and the figures of run 035 (commit `4db58a9`).
Release 1.0 is commit `c066f18` with the records that follow it, and the figures of run 031 (commit `1f8f340`) and
of runs 032 and 033 for the top on the ECO lanes.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's source checks, benches, coverage and mutants at every level and on the ECO lane, both
partitions to GDS and their hand-off views, the top on those views through its clock tree, routing, ECO stage, final
stage and GDS, the late change's patched copy, the ECO on the lane through routing, repair and fill, its views and
the top's GDS with it, the sign-off command's early check at all six levels (on each placed layout, and on the routed
top for the top on the ECO lanes and for the metal-only top, which place nothing of their own), its routed-layout
checks at every level and the ECO lane's against the frozen lane, the flows' own slack, electrical and router figures,
the count of the ECO's changed instances, the floorplan and scan checks, the SLVT share of every final layout, the
partition benches and the equivalence of each level's final netlist with its RTL, the ECO lane's included, and the
metal-only level: its patched copy, source checks, benches, coverage and mutants, the change on the top's routed
layout to GDS, its layout and frozen checks against the routed top, its setup and hold at both corners and its
electrical report, its equivalence and its STOP bench. A failure passes only while `signoff/pending` lists it. CI runs
everything at full size; it leaves to `make signoff` the sign-off command's whole runs (DRC, LVS, the gate-level runs,
power and IR, timing at every corner) and the project's checks listed below. On this machine (15 cores), `.ci/run` on
a clean clone of `3b7f50d` with an empty HOME ended `ci: 43 passed, 0 failed` after 2,264 s of `make ci`; the first 27
minutes shared the machine with the end of run 045.

`make signoff` builds every level to GDS and its views, the ECO lane, the top on it and the metal-only top included,
runs the sign-off command whole on the lane, the dedupe and the ECO lane side by side and then on the three tops
(`RECORD=1` also records the figures in `runs/signoff.csv`), and then the project's own checks with their bad inputs
(`make checks checks-bad`: unit benches, four-state X check, scan shift through every chain, flat timing across the
levels, each level's timing alone with `scan_en`'s and the crossings' lines, the static IR analysis of the top under the whole current, the full-list rate under a late fabric, the proofs of
the dedupe's surviving mutants, the lane bench's assertions, and `scan_en`'s lines failing where the enable is held), the late change's checks (changed instances, scan shift through the ECO lane, flat timing and
the IR analysis of the top on the ECO lanes), the metal-only change's checks (scan shift, flat timing, the X check on
its patched RTL, its IR analysis, the STOP bench and its bad input, its equivalence job's bad input) and the
equivalence of every level. `make views` builds the hand-off
views (GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both modes) of every level in `build/LEVEL/views`, and
`doc/integration.rst` lists where each item lies. Other targets: `make vtf_lane`, `make vtf_dedupe`, `make
chiffon_vtf`, `make vtf_lane_eco` and `make chiffon_vtf_metal_eco` (each to its GDS), `make eco-src` and `make
metal-eco-src` (the patched copies), `make bench-top-stop` and `make stop-mutants` (the metal-only change's bench and
its hand-made faults), one stage such as `make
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
