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

Every figure below comes from one `make signoff RECORD=1` on a clean clone of commit `be523e9` with an empty build
folder (run 040, `runs/040-signoff-release-1.3-equivalence.rst`), unless the last column names another run. Later
commits change only run records, documents, the layout picture, the tools' notes and the reasons of the pending rows.
The tops' release runs were made afterwards on run 040's own build, one at a time.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | at most 128 cycles a tile | 128 (`FIGURE tile_cycles`) | run 040, top bench `+test=workload` |
| Throughput, late fabric, tiles up to 96 keys | at most 128 cycles a tile | 128 with responses 100 cycles late | run 040, `+test=workload_late` (goal at both tops) |
| Throughput, late fabric, full 128-key tiles (release 1.3) | at most 128 cycles a tile | 128 with responses 0 to 200 cycles late (release 1.2: 158 at every delay); 155 at 250 | run 040, `+test=workload_late_full` (goal at both tops); runs 038 and 039 |
| Lane latency, sample to key | at most 14 cycles | 13, frozen and ECO lane | `make bench-lane`, ECO lane's goal in run 040 |
| Dedupe lookup | at most 7 cycles | 7 | `make bench-dedupe` in run 040 |
| Cells, all levels | about 280,000 | 290,115 synthesized (4 x 57,745 + 44,908 + 14,227); sign-off counts 288,545 at all levels | run 040 |
| Cells, rebuilt levels (release 1.3) | dedupe at most 50,000, top at most 30,000 | dedupe 44,908, top 14,227 synthesized (release 1.2: 43,560 and 13,715) | run 040 |
| SRAMs | 26 | 26 | |
| Die | 2:1, long side south, frozen outline | 552.528 x 277.56 um (153,360 um2), 1.99:1; lane 26,966 and dedupe 26,976 um2 | goals in run 040 |
| Starting utilization | 62% | lane 59.7%, dedupe 59.5%, top rows 25.1% (whole die 53.3%) | floorplan check |
| Lane, sign-off | SIGNOFF PASS | PASS: setup +46.9 ps, hold +6.6 ps, 71.0 mW, IR 0.55%; layout of release 1.0 | run 040 |
| Dedupe, sign-off | SIGNOFF PASS, at least release 1.2's +16.1 / +8.3 ps | PASS: setup +51.6 ps at SS, hold +10.7 ps at FF, 80.8 mW, IR 0.50%; layout redone in release 1.3 | run 040 |
| Top, sign-off | SIGNOFF PASS | OPEN: 27 checks pass (DRC, LVS, slack, clocks, electrical, gate-level runs, mutants, levels, power, goals); only the static IR rows stay open, with reasons that start with 'tool:' | run 040 |
| Top, setup at SS and hold at FF | at least release 1.0's +15.1 and +8.2 ps | setup +31.4 ps, hold +9.9 ps (release 1.2: +23.6 / +8.3; run 039: +31.0 / +11.3); met. The functional worst path is `u_reset.reset_master` to `u_write_master.m_axi_awvalid`; the top's own chain inputs get no functional setup check | run 040 |
| Top's hold buffers | at most 3,700 | 1,507 (release 1.2: 1,342); met | run 040's tree, routing and ECO stage logs |
| Top's core_clk insertion delay | lower than release 1.0's 540 ps | 512 ps (release 1.2: 513); met | run 040 |
| Static IR drop, top's grid under the whole current | 2.0% | 1.53% VDD, 1.64% VSS (`make ir-top`); sign-off's own figure 3.52% / 3.85% open (tool, see Status) | run 040 |
| Static IR drop, top and partition together | 3.0% | worst 2.04% (dedupe, VSS); lanes up to 1.33% | `make ir-top` in run 040 |
| Flat timing across the levels | no negative slack | setup +13.1 ps (slow), hold +3.5 ps (fast, at the output port `m_axi_wdata[45]`; +7.6 ps in the shift mode), shift mode met with `scan_en` free; in every lane | `make flat-timing` in run 040 |
| `scan_en` timed | its transitions timed at every level and flat, at both corners | worst setup / hold at the enable pins: lane +4,601.2 / +30.8 ps, dedupe +4,330.9 / +34.5 ps, top on the views +3,559.4 / +57.1 ps, flat +3,550.7 / +59.5 ps (ECO lanes: hold +57.8 ps); budget 0 to 4 ns from the scan clock's edge | `make level-timing`, `make flat-timing` in run 040 |
| `reg_clk` against `core_clk` at the pins | a figure for the chip's clock plan | may lead by 21.9 ps and lag by 45.3 ps (fast corner binds; 62.6 / 85.8 ps at the slow one) | `make flat-timing` in run 040 |
| `scan_in[3]`, `scan_out[3]` on `reg_clk` | the chain's own clock | timed on `reg_clk` in both modes | run 040 |
| SLVT share | at most 28% | lane 15.1%, dedupe 4.2%, top 0% of cells | floorplan check |
| Scan chains | at most 2,000 flops, one clock | lane 8 x 1,376 (ECO lane up to 1,384); dedupe 10 x 1,564 to 1,565; top 2 x 1,919 + 1 x 1,918 core + 1 x 218 reg | `make scan-shift` in run 040 |
| Channels between partitions | at most 10 um | 4.32 and 8.64 um | floorplan check |
| Mutants | 85% of all, 70% of control | top 29/30, 20/20; lane 29/30, 20/20; dedupe 93.3% (sign-off: 28 of 30 caught, one proved equivalent, one set aside), 19/20 (one set aside); ECO lane 29/30, 20/20 | run 040; survivors in run 040's record |
| Coverage | 90% lines and branches | top 100% / 99.6%; dedupe 100% / 100%; lane and ECO lane as in release 1.2 | run 040 |
| Equivalence, last netlist to RTL | proved | proved at every level: the lane, the dedupe, the ECO lane and both tops (the tops' jobs were undecided on run 039's netlist) | run 040 |
| Late change: changed instances | at most 3% | 142 of 72,445 (0.20%): 109 added, 31 removed, 2 resized, 0 moved | `make eco-count`, sign-off's goal, run 040 |
| Late change: ECO lane sign-off | SIGNOFF PASS | PASS: setup +46.9 ps, hold +5.5 ps, outline, pins and pin order unchanged | run 040 |
| Late change: top on the ECO lanes | SIGNOFF PASS | OPEN: 27 checks pass; only the IR tool rows open (3.88% / 4.24%), `make ir-top-eco` passes (1.56% / 1.66%) | run 040 |
| Late change: flat timing | no negative slack | met (setup +13.2 ps, hold +1.7 ps at `m_axi_wdata`, +6.1 ps in the shift mode) | run 040 |
| Release bars of both tops | run to the end | both ran to their last line: `SIGNOFF FAIL`, 28 passed, failed: ir (the IR 'tool:' rows only); DRC, LVS, equivalence and every other bar passed | release runs, run 040 record |

The SRAM timing and power rest on the kit's typical-only fakeram views with a 10% derate, so every figure that
involves an SRAM is an estimate.

## Status

Signed off (SIGNOFF PASS in a whole run of the sign-off command, run 040 from a clean checkout): the lane
partition, the dedupe partition and the ECO lane. Both tops are SIGNOFF OPEN with only the two static IR rows open,
whose reasons start with 'tool:', and their stand-ins `make ir-top` and `make ir-top-eco` pass, so the block is not
signed off. Flat timing has no negative slack in either mode at either corner, in every instance, for the frozen
lanes and the ECO lanes. Run 040's `make signoff` passed whole: every level ran and every project check passed,
the equivalence of all five levels included.

The lanes' RTL and layouts are those of release 1.0 (frozen at commit `a595747`, the lane's simulation-only
assertions added at `4ea17c3`), and the ECO lane's those of its release. The dedupe and the top are rebuilt from
the RTL of release 1.3; the dedupe's outline and the top's outline, pins and partition placement are unchanged.

Closed in this round (release 1.3; run records 038, 039 and 040):

- Full 128-key tiles take 128 cycles a tile with write responses up to 200 cycles late (158 in release 1.2 at
  every delay). The trace of release 1.2 (run 038) showed the write master's drain of a list setting the rate, with
  the dedupe's fill of one key a cycle (134 cycles a tile) behind it, and not the outstanding bursts. The keys are
  now packed 44 bits apiece into the list rows (88 rows for a full list), the append queue hands two keys a cycle to
  the list, the write master unpacks the rows through a six-beat queue and sends a beat every cycle, and eight bursts
  may be outstanding. The plan (List half cycle, Queues, Write master) derives each figure: a half is free 104
  cycles after its close, 24 before the tile after next can need it, and eight places carry five bursts a tile up to
  about 200 cycles of latency. The locked limits' goals on both tile rates pass at both tops; the pending row is
  gone. `make late-fabric-full` runs the full-list case and `make late-fabric-full-bad` sees 250-cycle responses
  miss it (155 cycles).
- The changed plan sections were reviewed against concrete cases before the RTL; the findings are review rows L1 to
  L14 with their tests. The dedupe's unit and partition benches and the top's unit bench now check lists through
  the packed rows, with directed tests of list sizes, handoffs, back-to-back full tiles, end-of-list holds, data
  after address and eight outstanding bursts; ten faults planted by hand in the new logic were each caught.
- The dedupe's surviving mutants of release 1.2: 26 is proved by the open model checker, where the equivalence
  checker ended undecided, and control 101 (now 102) by the equivalence checker in two parts (`make mutant-model-m26`,
  `make mutant-equivalence`, each with a bad input in `checks-bad`). The new survivor 7 is proved on the whole
  dedupe by the open synthesis suite's equivalence passes (`make mutant-structural-m7`, with its bad input).
- The project's equivalence jobs of both tops, undecided on run 039's netlist, prove the rebuilt one equal to the
  RTL (run 040).
  The write master's phase and its count of bits held were multiples of 8 from reset and now count bytes, the beats
  reserved are counted modulo 4, and the beat queue's head no longer reads past its six entries. The row shift lost
  three unused select stages on the way, which put the top's setup back at +31.4 ps after a trial at +6.1 ps. The
  top's unit bench gained a case (`row_hold`) that catches a planted fault in the phase's wrap, which every other
  case missed.
- Margins: dedupe +51.6 ps setup at SS and +10.7 ps hold at FF (release 1.2: +16.1 / +8.3); top +31.4 / +9.9 ps
  (release 1.0: +15.1 / +8.2) with 1,507 hold buffers, the same on the ECO lanes; flat timing +13.1 / +3.5 ps
  (+13.2 / +1.7 ps on the ECO lanes); `make ir-top` and `make ir-top-eco` pass; `scan_en`'s worst setup and hold
  and `reg_clk`'s allowed lead (21.9 ps) and lag (45.3 ps) measured again and the integration notes brought up to
  date.
- The functional mode treats the top's own chain inputs as it treats the partitions': no setup from them, since
  with `scan_en` at 0 they reach only unselected SI pins. The top's functional worst path is now
  `u_reset.reset_master` to `u_write_master.m_axi_awvalid` (+31.4 ps).
- The dedupe's clock delay section at the top (review row C3) is set again after routing from its flops' arrival on
  the extracted wires. The top's ECO pads the crossings between the clocks and the input ports' paths to margins of
  their own, since sign-off reads the deep `core_clk` leaves later than the router's extraction.

Open:

- Sign-off's static IR check of the top (`chiffon_vtf:ir:drop/VDD` and `/VSS`, and the same rows for the top on the
  ECO lanes; reasons start with 'tool:'): version 1.6d, tried again in run 040, draws each partition's whole current
  through one node, and reads 3.52% and 3.85% for the frozen top, 3.88% and 4.24% on the ECO lanes. `make ir-top`
  and `make ir-top-eco` stand in and pass.
- From the clock review: the lanes' delay sections are one `BUFx2` and are not redone on extracted wires (C3).
- The tops' release runs fail only on those IR rows (`SIGNOFF FAIL chiffon_vtf` and `chiffon_vtf_eco`, 28 passed,
  failed: ir). The lock reads not applicable in a clean clone that has no locked folder beside it; from the working
  checkout `signoff run --only lock` passes at every level.

Known weaknesses: the dedupe's mutant 24 (a reset of one cycle, which the interface excludes) survives without a
proof (equivalence checker undecided after 503 s); the proof of 102 reads its last step in the RTL, that of 26
rests on the open model checker alone and that of 7 on the open synthesis suite's equivalence passes alone; the
locked top bench misses two planted faults of the write master's queue reservation, which only the top's unit bench
catches, and was not tried on the late phase wrap that only `row_hold` catches; flat hold at the output port
`m_axi_wdata[45]` is +3.5 ps (+1.7 ps on the ECO lanes), where the top's own sign-off reads +45.9 ps, because in
flat timing the budgets' reference, the mean clock arrival that the constraints pick, falls on a lane register at
325.0 ps (fast corner, run 040); the dedupe issues at most one key of each lane a cycle, so the 128-cycle
rate needs at most 128 keys a lane a tile after the lanes' filters (review row L3); the plan compares late-derated
arrivals because a trial with nominal ones failed flat timing (run 034); the `reg_clk` lead and lag hold for this
layout only; the gated registers' extra hold margin was measured on one family of paths; the lane's sample credit
leaves no margin at the link's 6-cycle round trip; the top's mutant #24 (the tile order's record gap) is caught only
by the top's unit bench; the ECO finds changed cones by random simulation, which the equivalence proofs back up;
and the partitions' release figures for coverage and mutants come from the top's bench alone.

The project's own checks, each seen to fail on its bad input (`make checks checks-bad`): scan shift through all 46
chains of the top with its partitions and through every partition's chains, the four-state X check after reset,
the unit benches, flat timing, each level's timing alone (`scan_en` and the crossings), the top's IR analysis, the
full-list rate under a late fabric (and its miss at 250-cycle responses), the proofs of the dedupe's mutants 102,
26 and 7, the lane bench's assertions and the prerequisites; the late change adds its
changed-instance count, scan shift through the ECO lane, flat timing and the IR analysis on the ECO lanes. The
floorplan check covers starting utilization, channels, pin edges and order, SLVT share and chain lengths. `make
hold-groups-bad` shows the hold report failing on a missing layout, a cut hold buffer and renamed buffers.

## Release

Release 1.3 is the commit that lands this README, with the records and documents that follow it, and the figures of
run 040 (commit `be523e9`, whose layouts it builds unchanged; later commits touch only documents, records, the layout
picture, the tools' notes and the reasons of the pending rows). Run 039 (commit `adb4f6e`) recorded it first, with the
tops' equivalence jobs undecided; the write master's counts and queue head were then mended and the top rebuilt. It
changes the dedupe's RTL (packed list rows, two keys a cycle into the list), the top's write master (unpacking, a
six-beat queue of 88-bit entries, a beat every cycle, eight outstanding bursts), the top's functional constraints (no
setup from its own chain inputs), the dedupe's hold margin, the top's ECO stage (crossing and input hold passes, the
dedupe's delay section on extracted wires), and the benches, checks and documents around them. The lanes and the ECO
lane keep their RTL, layouts, GDS and sign-off. The lane, the dedupe and the ECO lane are signed off. The block is not
signed off: both tops are SIGNOFF OPEN on the sign-off command's IR rows, whose stand-ins pass.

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
ECO lane's included. A failure passes only while `signoff/pending` lists it. CI runs everything at full size; it
leaves to `make signoff` the sign-off command's whole runs (DRC, LVS, the gate-level runs, power and IR, timing at
every corner) and the project's checks listed below.

`make signoff` builds every level to GDS and its views, the ECO lane and the top on it included, runs the sign-off
command whole on the lane, the dedupe and the ECO lane side by side and then on the top and the top on the ECO lanes
(`RECORD=1` also records the figures in `runs/signoff.csv`), and then the project's own checks with their bad inputs
(`make checks checks-bad`: unit benches, four-state X check, scan shift through every chain, flat timing across the
levels, each level's timing alone with `scan_en`'s and the crossings' lines, the static IR analysis of the top under the whole current, the full-list rate under a late fabric, the proofs of
the dedupe's surviving mutants, the lane bench's assertions, and `scan_en`'s lines failing where the enable is held), the late change's checks (changed instances, scan shift through the ECO lane, flat timing and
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
