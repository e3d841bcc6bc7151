# vtf_lane partition: implementation files, modes and port budgets
include = "signoff/vtf_lane.limits.toml"
design = "designs/vtf_lane.json"

[files]
synth = "build/vtf_lane/synth/synth.v"
def = "build/vtf_lane/6_final.def"
gds = "build/vtf_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vtf_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vtf_lane.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"
