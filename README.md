# Chiffon-VTF

Chiffon-VTF is the virtual-texture feedback unit of a tile-based GPU. It takes the visible samples of each 32x32 tile
and the tile's primitive setup records, computes a 44-bit texture page key for every sample (texture, mip level, page
x and y), removes the repeats and writes each tile's list of distinct pages to a ring buffer in memory over AXI4. It is
built in ASAP7 for 1.35 GHz at the SS corner, in three levels: four copies of the hardened lane partition `vtf_lane`
(two sample pipes each, four 64x256 setup-store SRAMs), one hardened dedupe partition `vtf_dedupe` (eight 256x64 bank
SRAMs and two 128x64 list SRAMs) and the top `chiffon_vtf` (dispatcher, setup broadcast, AXI4 write master and AXI4-Lite
registers).

![The top after global routing: lanes 0 and 1 south, 2 and 3 north, the dedupe spine in the middle and the top's strip along the south edge](doc/chiffon_vtf.png)

The specification is in `doc/plan.rst` (function, pipelines, arithmetic, clocks, resets, floorplan, power and the
derived sizes), `doc/interface.rst` (ports, formats and registers), `doc/integration.rst` and `doc/design_review.rst`.

## Targets and results

Figures come from commit `b940f74` and the runs named in the last column (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at most 128 cycles a tile | 128 (`FIGURE tile_cycles`) | top testbench, `+test=workload` |
| Lane latency, sample to key | at most 14 cycles | 13 | lane bench, `make bench-lane` |
| Dedupe lookup | at most 7 cycles | 7 | dedupe bench, `make bench-dedupe` |
| Cells, all levels | about 280,000 | 288,997 synthesized (4 x 57,745 + 43,594 + 13,423) | synthesis counts, CI |
| SRAMs | 26 | 26 | |
| Die | 2:1, long side south | 552.5 x 277.6 um (153,400 um2) | `flow/common/outline.tcl` |
| Starting utilization | 62% | lane 61.0%, dedupe 59.0%, top strip rows 23.6% (whole die 53.8%) | floorplan check, runs 010, 012 |
| Lane setup / hold, sign-off | no negative slack | +12.3 ps / +5.9 ps | run 015, SIGNOFF PASS |
| Dedupe setup / hold | no negative slack | +35.7 ps / +6.1 ps (sign-off, 10.8 um grid); +20.1 / +8.3 ps (flow, 5.4 um grid) | runs 014, 015 |
| Top setup at global routing | no negative slack | +67.6 ps, no overflow, none in the south strip | run 012 |
| Static IR drop, partitions | 1.0% each | lane 0.54% VDD, 0.49% VSS; dedupe 1.32% VSS (open) | run 015 |
| Static IR drop, top | 2.0% | not run | |
| SLVT share | at most 28% | lane 0%, dedupe 10%, top 0% | floorplan check |
| Scan chains | at most 2,000 flops, one clock | lane 8 x 1,376; dedupe 10 x 1,549; top 3 x 1,877 core + 1 x 218 reg | `make scan-shift`, floorplan check |
| Channels between partitions | at most 10 um | 4.32 and 8.64 um | `flow/common/outline.tcl` |
| Mutants | 26 of 30, 14 of 20 control | top 28/30, 19/20; lane 28/30, 19/20; dedupe 26/30, 18/20 | CI trial on commit `3ef5a46` |
| Coverage | 90% lines and branches | top 100% / 99.6%; lane 100% / 99.3%; dedupe 100% / 100% | sign-off `--only coverage` |
| Equivalence, last netlist to RTL | proved | lane and top proved; dedupe undecided (listed) | CI |

The SRAM timing and power rest on the kit's typical-only fakeram views with a 10% derate, so every figure that
involves an SRAM is an estimate.

## Status

Signed off: the lane partition (`signoff run signoff/vtf_lane.toml`, SIGNOFF PASS in run 015).

Open:

- The dedupe's static VSS drop is 1.32% against 1.0% (`signoff/pending`), and its whole sign-off run has not been
  repeated on the 5.4 um grid.
- The dedupe's equivalence proof of the final netlist against the RTL is undecided, with and without the core reset
  named, and is listed in `signoff/pending`. The lane's and the top's netlists are proved equal to the RTL.
- The top is placed and globally routed only. Its clock tree, detailed routing, GDS merge with the partitions, whole
  sign-off run, IR run with the partitions' power, and the flat timing across the levels (`make flat-timing`) have not
  been run. The RTL is not frozen yet.
- The late change (per-primitive mip clamp from the record's spare byte) has not been started.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's source checks and mutants at every level, both partitions through detailed routing and
GDS, the top through global routing, the sign-off command's early check at every level, the floorplan and scan check,
the partition benches and the equivalence of each level's last netlist with its RTL.

Other targets: `make vtf_lane` and `make vtf_dedupe` (to GDS and abstracts), `make chiffon_vtf` (top through global
routing), `make views` (GDS, LEF, Liberty per corner, netlist, SPEF and SDC of the partitions), `make unit`,
`make checks` (scan shift, four-state X check, flat timing, unit benches), `make model` (the Murphi models of the
dedupe's tile protocol and bank pipeline, outside CI) and `make lint`.

Required tools: the installed `signoff` command, which is the project's sign-off, and the synthesis, place-and-route,
simulation and equivalence tools listed with their versions in `tools/README.rst`, with OpenROAD, KLayout, Verilator,
rumur (for `make model`) and the ASAP7 platform under `$FLOW_HOME`.
