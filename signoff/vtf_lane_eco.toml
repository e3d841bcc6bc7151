# vtf_lane after the late change (per-primitive mip clamp), built as an ECO on the frozen lane's routed layout
include = "signoff/vtf_lane_eco.limits.toml"
design = "designs/vtf_lane_eco.json"

# the ECO's build folder and the frozen lane it starts from; -D layout=FOLDER judges a trial layout
[vars]
layout = "build/vtf_lane_eco"
start = "build/vtf_lane"

# files.synth is the synthesis of the patched RTL, to which equiv holds the final netlist
[files]
synth = "$layout/synth/synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vtf_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vtf_lane.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/src/sim/fakeram7_64x256.sv"]

# Partition ports: half the period for each side of every boundary, counted from the mean clock arrival
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Bits 30:16 of each sample slot are zero on the link, and the lane reads only the slot's fields and valid bit.
[[allow]]
what = "unread_input"
names = [
  "smp_data[16]", "smp_data[17]", "smp_data[18]", "smp_data[19]", "smp_data[20]", "smp_data[21]", "smp_data[22]", "smp_data[23]", "smp_data[24]", "smp_data[25]", "smp_data[26]", "smp_data[27]", "smp_data[28]", "smp_data[29]", "smp_data[30]",
  "smp_data[48]", "smp_data[49]", "smp_data[50]", "smp_data[51]", "smp_data[52]", "smp_data[53]", "smp_data[54]", "smp_data[55]", "smp_data[56]", "smp_data[57]", "smp_data[58]", "smp_data[59]", "smp_data[60]", "smp_data[61]", "smp_data[62]",
]
reason = "bits 30:16 of each sample slot are zero by the link's format and carry nothing"

# The lane bench is the design's own here, and its workload run sends lane 0's share of the top's workload.
[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement, the ECO's new flops alike"

# The ECO keeps the frozen lane's ports, pin shapes, pin order and outline.
[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the late change is taken as an ECO on the frozen lane, whose outline and pins the top's floorplan holds"

# changed instances, at most 3% of the lane's
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 3.0

# lane latency, sample to key, from the lane bench's line FIGURE lane_latency_cycles
[[goal]]
figure = "bench_lane_latency_cycles"
max = 14.0
