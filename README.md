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

Every figure below comes from one `make signoff RECORD=1` on a clean clone of commit `f580d06` with an empty build
folder and nothing else running on the machine (run 044, `runs/044-signoff-release-1.4-clean.rst`), unless the last
column names another run. Its final layouts equal, byte for byte, those of run 043 (commit `7dc4fca`), whose figures
the run records of this release cite; every figure that both runs give is the same, except the tops' power, which run
043 recorded without the dedupe's (that run's dedupe sign-off had been killed out of memory), and the dedupe's mutant
score (below). The tops' release runs were then made on run 044's build, one at a time. Later commits change only run
records and documents.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | at most 128 cycles a tile | 128 (`FIGURE tile_cycles`) at every top | run 044, top bench `+test=workload` |
| Throughput, late fabric, tiles up to 96 keys | at most 128 cycles a tile | 128 with responses 100 cycles late | run 044, `+test=workload_late` (goal at every top) |
| Throughput, late fabric, full 128-key tiles | at most 128 cycles a tile | 128 (155 at 250-cycle responses, the check's bad input) | run 044, `+test=workload_late_full` (goal at every top), `make late-fabric-full` |
| Lane latency, sample to key | at most 14 cycles | 13, base and ECO lane | `make bench-lane`, ECO lane's goal in run 044 |
| Dedupe lookup | at most 7 cycles | 7 | `make bench-dedupe` in run 044 |
| Cells, all levels | about 280,000 | 290,161 synthesized (4 x 57,745 + 44,918 + 14,263 on the metal-only top); function cells placed: lane 70,445, dedupe 64,153, top 24,123; spare cells apart: 663 a lane, 663 in the dedupe, 275 at the top (0.9%, 1.0% and 1.1%) | run 044 |
| Cells, top | at most 30,000 | 14,244 synthesized (14,263 with the metal-only change's RTL) | run 044 |
| SRAMs | 26 | 26 | |
| Die | 2:1, long side south, frozen outline | 552.528 x 277.56 um (153,360 um2), 1.99:1 | goals in run 044 |
| Starting utilization | 62% | lane 60.0%, dedupe 59.9%, top rows 25.5% (whole die 53.6%) | floorplan check |
| Lane, sign-off | SIGNOFF PASS; release 1.3's +46.9 / +6.6 ps less at most 5 / 2 ps | PASS: setup +53.6 ps, hold +8.1 ps, 71.8 mW, IR 0.71% | run 044 |
| Dedupe, sign-off | SIGNOFF PASS; +51.6 / +10.7 ps less at most 5 / 2 ps | PASS: setup +79.9 ps at SS, hold +11.8 ps at FF, 81.2 mW, IR 0.53% | run 044 |
| Top, sign-off | SIGNOFF PASS; +31.4 / +9.9 ps less at most 5 / 2 ps | 27 checks pass, `levels` included; only the static IR rows stay open ('tool:'); setup +39.8 ps, hold +9.5 ps, 385.1 mW with the partitions (own 16.7 mW) | run 044, release run |
| Late change: ECO lane | SIGNOFF PASS; +46.9 / +5.5 ps less at most 5 / 2 ps | PASS: setup +53.5 ps, hold +4.9 ps, outline, pins and pin order unchanged | run 044 |
| Late change: changed instances | at most 3% | 135 of 74,268 (0.18%) | `make eco-count`, run 044 |
| Late change: top on the ECO lanes | SIGNOFF PASS | as the top: setup +39.8 ps, hold +9.5 ps; IR rows open ('tool:') | run 044, release run |
| Metal-only change: level `chiffon_vtf_metal_eco` | SIGNOFF OPEN with only the IR 'tool:' rows or PASS; at least +15.1 / +8.2 ps | 28 checks pass, `frozen` and `levels` included; only the IR rows stay open ('tool:'); setup +35.4 ps, hold +9.5 ps | run 044, release run |
| Metal-only change: what changed | no cell added, removed, moved or resized | 29 spares of five islands rewired, 54 nets routed again; masks M1 to M6 and V1 to V5 (eleven), M6 and V5 only on the register reset's net; V6 to V9 and M7 to M9 held by `frozen` | run 042, sign-off's frozen check in run 044 |
| Metal-only change: proof | equivalence of the final netlist to the patched RTL | proved (exit 0); the job fails on a netlist with the clear's gate tied wrong (exit 1) | `make equivalence-chiffon_vtf_metal_eco` and `-bad` in run 044 |
| Static IR drop, top's grid under the whole current | 2.0% | 1.81% VDD, 1.66% VSS at the top; 1.84% / 1.68% on the ECO lanes and at the metal-only top; top and partition together at most 2.08% (dedupe, VSS) against 3.0% (`make ir-top`, `-eco`, `-metal-eco`); sign-off's own figure 3.56% / 3.89% (top), 3.93% / 4.29% (ECO and metal-only) open ('tool:') | run 044 |
| Flat timing across the levels | no negative slack | met at every top: setup +17.6 ps (slow), hold +10.0 ps (fast; +5.1 ps on the ECO lanes and at the metal-only top); the outputs' worst hold +30.3 ps at `m_axi_wdata[4]` (fast), counted from the top's own port reference | `make flat-timing` and the ECO and metal-only levels' in run 044 |
| `scan_en` timed | at every level and flat, both corners | worst setup / hold at the enable pins: lane +4,807.0 / +38.8 ps, dedupe +4,568.3 / +20.3 ps, top on the views +3,763.9 / +23.3 ps, flat +3,762.3 / +23.3 ps (metal-only top: hold +21.0 ps); budget 0 to 4 ns from the scan clock's edge | `make level-timing`, `make flat-timing` in run 044 |
| `reg_clk` against `core_clk` at the pins | a figure for the chip's clock plan | the lead and lag that bind every version, in the integration notes (Clocks) | `make flat-timing` in run 044 |
| SLVT share | at most 28% | lane 14.5%, dedupe 1.9%, top 1.4% of cells | floorplan check |
| Scan chains | at most 2,000 flops, one clock | lane 8 x 1,379 to 1,381; dedupe 10 x 1,567 to 1,569; top 3 x 1,924 core + 1 x 221 reg, spare flops included; every chain flushes at every top | `make scan-shift` and the ECO and metal-only levels' in run 044 |
| Channels between partitions | at most 10 um | 4.32 and 8.64 um | floorplan check |
| Mutants | 85% of all, 70% of control | every top 96.7% and 100% (29 of 30, 20 of 20); lane and ECO lane 96.7% and 100%; dedupe 93.3% and 95.0% (survivors 7 and 24, and 102 of control; the sign-off command set 26 aside by its rule in this run, where run 043 counted it a survivor; the project's proofs of 102, 26 and 7 pass) | run 044 |
| Coverage | 90% lines and branches | every top 100% / 99.6%; lane and ECO lane 100% / 99.3%; dedupe 100% / 100% | run 044 |
| Equivalence, last netlist to RTL | proved | proved at all six levels | run 044 |
| Metal-only change's bench and faults | every outcome of the specification's Stop on error | seven STOP runs pass on the patched RTL, each fails without the change; 14 of 14 faults planted by hand caught (`make stop-mutants`) | run 044 (`bench-top-stop`, `bench-stop-bad`); `stop-mutants` in the change's development (run 042) |
| Top bench's write-master faults | caught | 3 of 3 (`make top-bench-faults`, with its bad input) | run 044 |
| Release bars of the tops | run to the end | all three ran to their last line, one at a time, after run 044: `SIGNOFF FAIL chiffon_vtf`, `chiffon_vtf_eco` (28 passed each) and `chiffon_vtf_metal_eco` (29 passed), each failing only `ir` (the 'tool:' rows); `record`, `levels`, `frozen`, DRC, LVS, equivalence, mutants and every other bar passed | release runs on run 044's build (18:13 to 19:06) |

The SRAM timing and power rest on the kit's typical-only fakeram views with a 10% derate, so every figure that
involves an SRAM is an estimate.

## Status

Signed off (SIGNOFF PASS in a whole run of the sign-off command, run 044 from a clean checkout): the lane partition,
the dedupe partition and the ECO lane. The three tops (the base top, the top on the ECO lanes and the metal-only top)
are not signed off: each is SIGNOFF OPEN in the record with only the two static IR rows open, whose reasons start with
'tool:' and whose stand-ins pass (`make ir-top`, `make ir-top-eco`, `make ir-top-metal-eco`), and their release runs
fail only those rows. Flat timing has no negative slack in either mode at either corner for all three versions. Every
project check of run 044 passed and failed on its bad input.

The RTL of the lanes, the dedupe and the top is that of release 1.3; the metal-only change's RTL, model and bench
edits are patches in `eco/`. Every level is laid out again for its spare cells, on the released outline, pins and
partition placement.

Closed in this round (release 1.4; run records 041 to 044):

- Spare cells at every level. A floorplan stage (`flow/common/spares.tcl`) places islands of 17 cells (two-input
  gates, inverters, a buffer, AND-OR cells, XOR, a scan flop, two ties; plan section Spare cells) on a grid found
  from the rows, macros and blockages by query, ties their inputs low, clocks their flops and leaves them to the
  scan stitchers: 39 islands (663 cells) in each partition within 24.3 um of every row point, 16 (275 cells) at the
  top within 49.2 um, three of them beside the register modules with the only `reg_clk` spare flops. Every level was
  laid out again from its unchanged RTL and the late change taken again on the new lane with its patch unchanged
  (135 of 74,268 instances changed, 0.18%). Cell counts give the spares apart (table above).
- The levels keep their margins against release 1.3 (run 041 gives the trials and causes): the dedupe pads its lane
  queues' port registers after routing and repairs setup to 50 ps, the lane pads its input ports after routing, the
  top's hold repair keeps 25 ps of setup, takes SLVT where repair needs it (1.4% of its cells) and pads paths into
  the partitions and behind its clock gates with margins of their own, and island cells stand two sites apart.
- `CTRL.STOP_ON_ERROR` as a metal-only change of the top on the ECO lanes, signed off as the sixth level
  `chiffon_vtf_metal_eco` (run 042): 29 spares of five islands rewired by a scripted stage, 54 nets routed again,
  no cell added, removed, moved or resized; layers M1 to M6 and V1 to V5 changed (M6 and V5 only by the register
  reset's net), and sign-off's frozen check holds the base layers, ports, pins, pin order, outline, V6 to V9 and M7
  to M9. The change's RTL, model and bench edits are patches in `eco/` (`make metal-eco-src`), its netlist is
  proved equal to the patched RTL, and its bench cases cover every outcome of the interface specification's Stop on
  error section, at RTL and on the level's netlists through sign-off's bench.
- The plan's Spare cells and Stop on error sections were reviewed against concrete cases before the RTL and the
  change; the findings are review rows P1 to P10 and M1 to M9 with their tests.
- The top-level testbench left the lock: its full-list comment describes release 1.3, and its cases `row_hold` and
  `end_hold` (run by sign-off as `fabric_holds`) catch the write master's two queue-reservation faults and the late
  phase wrap (`make top-bench-faults`, 3 of 3, with a bad input). Every earlier case keeps its figures.
- Flat timing counts the port budgets from a top register, as the top's own timing does: `m_axi_wdata[45]`'s hold at
  the fast corner reads +21.1 ps there on release 1.3's layouts (was +3.5 ps from a lane register); the remaining
  difference to the top's sign-off comes from the timers' handling of the reference (integration notes, Clocks).

Open:

- Sign-off's static IR check of the three tops (`chiffon_vtf:ir:drop/VDD` and `/VSS`, and the same rows for
  `chiffon_vtf_eco` and `chiffon_vtf_metal_eco`; reasons start with 'tool:'): version 1.6d, tried again in run 044,
  draws each partition's whole current through one node and reads 3.56% and 3.89% for the base top, 3.93% and
  4.29% on the ECO lanes and at the metal-only top. `make ir-top`, `make ir-top-eco` and `make ir-top-metal-eco` stand
  in and pass.
- From the clock review: the lanes' delay sections are one `BUFx2` and were not set again from their registers'
  arrival on extracted wires after the lanes were laid out again (C3 stays listed for the lanes).
- The metal-only change needed M6 and V5 for one net: the register reset's net gains a pin and had wire on M6, and the
  router routes such a net anew as a whole. The other nine masks are M1 to M5 and V1 to V4.
- The top's placement stage leaves two slew violations at a north lane's channel register, which the later stages
  repair; CI's gate `place_electrical_chiffon_vtf` is listed in `signoff/pending`.
- The lock reads not applicable in a clean clone that has no locked folder beside it; from the working checkout
  `signoff run --only lock` passes at every level.

Known weaknesses: the dedupe's mutant 24 (a reset of one cycle, which the interface excludes) survives without a proof
(the equivalence checker on the issue stage and bank ends undecided, and so did the open model checker on the same
pair with the reset held two cycles, stopped at 900 s after run 044); the proof of 102 reads its last step in the RTL,
that of 26 rests on the open model checker alone and that of 7 on the open synthesis suite's equivalence passes alone;
the tops' mutant 24/25 (the tile order's record gap) is caught only by the top's unit bench, since it moves a lane's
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
by random simulation, which the equivalence proofs back up; and the partitions' release figures for coverage and
mutants come from the top's bench alone.

The project's own checks, each seen to fail on its bad input (`make checks checks-bad`): scan shift through all 46
chains of the top with its partitions and through every partition's chains, the four-state X check after reset,
the unit benches, flat timing (with its port reference inside a lane as a second bad input), each level's timing
alone (`scan_en` and the crossings), the top's IR analysis, the full-list rate under a late fabric (and its miss at
250-cycle responses), the top bench's write-master faults, the proofs of the dedupe's mutants 102, 26 and 7, the lane
bench's assertions and the prerequisites; the late change adds its changed-instance count, scan shift through the ECO
lane, flat timing and the IR analysis on the ECO lanes; the metal-only change adds scan shift, flat timing and the IR
analysis on its level, the X check on its patched RTL, the STOP bench and its failure without the change, and its
equivalence job's failure on a wrong netlist. The floorplan check covers starting utilization, channels, pin edges and
order, SLVT share and chain lengths; the spare stage stops a floorplan whose islands leave a row point too far.

## Release

Release 1.4 is the commit that lands this README, with the records and documents that follow it, and the figures of
run 044 (commit `f580d06`, whose layouts it builds unchanged; they equal run 043's on `7dc4fca`). It adds spare cells at every level (a floorplan stage
and the repairs that keep each level's margins on the new layouts), lays every level out again, takes the late change
again on the new lane, and adds the metal-only change `CTRL.STOP_ON_ERROR` (its patches in `eco/`, the stage that
rewires the top's spares, and its level `chiffon_vtf_metal_eco` with sign-off, checks and hand-off views). The top
bench leaves the lock and gains `row_hold` and `end_hold`, and flat timing takes the top's port reference. The lane,
the dedupe and the ECO lane are signed off. The block is not signed off: the three tops fail only the sign-off
command's IR rows, whose stand-ins pass.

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
the top's GDS with it, the sign-off command's early check and routed-layout checks at every level and the ECO lane's
against the frozen lane, the flows' own slack and router figures, the count of the ECO's changed instances, the
floorplan and scan checks, the partition benches and the equivalence of each level's final netlist with its RTL, the
ECO lane's included, and the metal-only level: its patched copy, source checks, benches, coverage and mutants, the
change on the top's routed layout to GDS, its layout and frozen checks against the routed top, its equivalence and its
STOP bench. A failure passes only while `signoff/pending` lists it. CI runs everything at full size; it
leaves to `make signoff` the sign-off command's whole runs (DRC, LVS, the gate-level runs, power and IR, timing at
every corner) and the project's checks listed below. On this machine (15 cores), `.ci/run` on a clean clone of `2a3a874` with an
empty HOME and nothing else running ended `ci: 34 passed, 0 failed` after 1,507 s of `make ci`.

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
