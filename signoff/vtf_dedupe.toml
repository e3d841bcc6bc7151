# vtf_dedupe partition: implementation files, modes and port budgets
include = "signoff/vtf_dedupe.limits.toml"
design = "designs/vtf_dedupe.json"

[files]
synth = "build/vtf_dedupe/synth/synth.v"
def = "build/vtf_dedupe/6_final.def"
gds = "build/vtf_dedupe/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vtf_dedupe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vtf_dedupe.shift.sdc"]

# bench at the partition's own ports
[[extra_bench]]
top = "vtf_tb_dedupe"
files = ["tb/vtf_tb_dedupe.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=latency", "+test=random +seed=1", "+test=random +seed=2", "+test=collisions", "+test=full", "+test=epoch", "+test=reset", "+test=sizes", "+test=handoff", "+test=back_to_back"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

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

# The partition is tested where it stands in the top's bench, so its power is that of the top's workload.
[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"
