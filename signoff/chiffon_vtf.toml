# chiffon_vtf top level: implementation files, modes, partitions and supply feed
include = "signoff/chiffon_vtf.limits.toml"
design = "designs/chiffon_vtf.json"

# reg_clk is core_clk divided by two outside the block, rising with every second core_clk edge.
related_clocks = [["core_clk", "reg_clk"]]

[files]
synth = "build/chiffon_vtf/synth/synth.v"
def = "build/chiffon_vtf/6_final.def"
gds = "build/chiffon_vtf/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/chiffon_vtf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chiffon_vtf.shift.sdc"]

# partitions, by their abstracts
[[macro]]
name = "vtf_lane"
lef = "build/vtf_lane/abstract/vtf_lane.lef"
gds = "build/vtf_lane/6_final.gds"
lib = { slow = "build/vtf_lane/abstract/vtf_lane_ss.lib", typical = "build/vtf_lane/abstract/vtf_lane_tt.lib", fast = "build/vtf_lane/abstract/vtf_lane_ff.lib" }

[[macro]]
name = "vtf_dedupe"
lef = "build/vtf_dedupe/abstract/vtf_dedupe.lef"
gds = "build/vtf_dedupe/6_final.gds"
lib = { slow = "build/vtf_dedupe/abstract/vtf_dedupe_ss.lib", typical = "build/vtf_dedupe/abstract/vtf_dedupe_tt.lib", fast = "build/vtf_dedupe/abstract/vtf_dedupe_ff.lib" }

# memories inside the partitions
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped in after the floorplan and stitched after the first placement"
