# chiffon_vtf top level after its metal-only change (CTRL.STOP_ON_ERROR), on the lanes of the late change
include = "signoff/chiffon_vtf_metal_eco.limits.toml"
design = "designs/chiffon_vtf_metal_eco.json"
# the top is read flat with its five partitions, so every tool gets three times its usual time
patience = 3

# reg_clk is core_clk divided by two outside the block, rising with every second core_clk edge.
related_clocks = [["core_clk", "reg_clk"]]

# the changed layout with its GDS merged with the ECO lanes and the dedupe, its start, and the ECO lane's folder
[vars]
layout = "build/chiffon_vtf_metal_eco"
start = "build/chiffon_vtf"
lane = "build/vtf_lane_eco"

# The reference netlist is the patched RTL synthesized again, since the change is one of function.
[files]
synth = "$layout/synth/synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# The change's new wires stay on M1 to M5. The register reset's net, which gains a pin and had wire on M6, is routed
# again below M6, so M6 and V5 change too; V6 and everything above keep their masks.
[frozen]
start = "$start/6_final.def"
layers = ["V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "a metal-only change: the base layers, ports, pins and outline of the routed top, and its upper metals, stay"

[[mode]]
name = "func"
sdc = ["constraints/chiffon_vtf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chiffon_vtf.shift.sdc"]

# The list state register is only ever loaded with its named states.
[[coverage.exclude]]
module = "vtf_top_write_master"
text = ["default: begin"]
reason = "the list state is loaded only with named states, so no input reaches the default branch"

# partitions, the lanes by the ECO lane's views and its own sign-off run. A netlist here would make the lane a
# hardened block of its netlist, whose power is only what its Liberty states (none), and leave it out of levels.
[[macro]]
name = "vtf_lane"
lef = "$lane/views/vtf_lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "$lane/views/vtf_lane_ss.lib", typical = "$lane/views/vtf_lane_tt.lib", fast = "$lane/views/vtf_lane_ff.lib" }
report = "build/signoff/vtf_lane_eco/report.json"

[[macro]]
name = "vtf_dedupe"
lef = "build/vtf_dedupe/views/vtf_dedupe.lef"
gds = "build/vtf_dedupe/6_final.gds"
lib = { slow = "build/vtf_dedupe/views/vtf_dedupe_ss.lib", typical = "build/vtf_dedupe/views/vtf_dedupe_tt.lib", fast = "build/vtf_dedupe/views/vtf_dedupe_ff.lib" }

# memories inside the partitions
[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/src/sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/eco/src/sim/fakeram7_128x64.sv"]

# The write master sends only whole 16-byte beats in incrementing bursts (interface specification, AXI4
# write master), and the registers are word addressed.
[[allow]]
what = "constant_output"
names = ["m_axi_awsize", "m_axi_awburst", "m_axi_wstrb"]
reason = "every burst is INCR with whole 16-byte beats, so size, burst type and byte strobes are fixed by the interface"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "the registers are 32-bit words, so address bits 1:0 are ignored, as the interface specification states"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped in after the floorplan and stitched after the first placement"

# supply feed, the same points as the frozen top's (written by tclsh flow/chiffon_vtf/feed_points.tcl)
[power]
sources.VSS = [
  ["M9", 6.08, 6.08],
  ["M9", 6.08, 31.08],
  ["M9", 6.08, 56.08],
  ["M9", 6.08, 81.08],
  ["M9", 6.08, 106.08],
  ["M9", 6.08, 131.08],
  ["M9", 6.08, 156.08],
  ["M9", 6.08, 181.08],
  ["M9", 6.08, 206.08],
  ["M9", 6.08, 231.08],
  ["M9", 6.08, 256.08],
  ["M9", 31.08, 6.08],
  ["M9", 31.08, 31.08],
  ["M9", 31.08, 56.08],
  ["M9", 31.08, 81.08],
  ["M9", 31.08, 106.08],
  ["M9", 31.08, 131.08],
  ["M9", 31.08, 156.08],
  ["M9", 31.08, 181.08],
  ["M9", 31.08, 206.08],
  ["M9", 31.08, 231.08],
  ["M9", 31.08, 256.08],
  ["M9", 56.08, 6.08],
  ["M9", 56.08, 31.08],
  ["M9", 56.08, 56.08],
  ["M9", 56.08, 81.08],
  ["M9", 56.08, 106.08],
  ["M9", 56.08, 131.08],
  ["M9", 56.08, 156.08],
  ["M9", 56.08, 181.08],
  ["M9", 56.08, 206.08],
  ["M9", 56.08, 231.08],
  ["M9", 56.08, 256.08],
  ["M9", 81.08, 6.08],
  ["M9", 81.08, 31.08],
  ["M9", 81.08, 56.08],
  ["M9", 81.08, 81.08],
  ["M9", 81.08, 106.08],
  ["M9", 81.08, 131.08],
  ["M9", 81.08, 156.08],
  ["M9", 81.08, 181.08],
  ["M9", 81.08, 206.08],
  ["M9", 81.08, 231.08],
  ["M9", 81.08, 256.08],
  ["M9", 106.08, 6.08],
  ["M9", 106.08, 31.08],
  ["M9", 106.08, 56.08],
  ["M9", 106.08, 81.08],
  ["M9", 106.08, 106.08],
  ["M9", 106.08, 131.08],
  ["M9", 106.08, 156.08],
  ["M9", 106.08, 181.08],
  ["M9", 106.08, 206.08],
  ["M9", 106.08, 231.08],
  ["M9", 106.08, 256.08],
  ["M9", 131.08, 6.08],
  ["M9", 131.08, 31.08],
  ["M9", 131.08, 56.08],
  ["M9", 131.08, 81.08],
  ["M9", 131.08, 106.08],
  ["M9", 131.08, 131.08],
  ["M9", 131.08, 156.08],
  ["M9", 131.08, 181.08],
  ["M9", 131.08, 206.08],
  ["M9", 131.08, 231.08],
  ["M9", 131.08, 256.08],
  ["M9", 156.08, 6.08],
  ["M9", 156.08, 31.08],
  ["M9", 156.08, 56.08],
  ["M9", 156.08, 81.08],
  ["M9", 156.08, 106.08],
  ["M9", 156.08, 131.08],
  ["M9", 156.08, 156.08],
  ["M9", 156.08, 181.08],
  ["M9", 156.08, 206.08],
  ["M9", 156.08, 231.08],
  ["M9", 156.08, 256.08],
  ["M9", 181.08, 6.08],
  ["M9", 181.08, 31.08],
  ["M9", 181.08, 56.08],
  ["M9", 181.08, 81.08],
  ["M9", 181.08, 106.08],
  ["M9", 181.08, 131.08],
  ["M9", 181.08, 156.08],
  ["M9", 181.08, 181.08],
  ["M9", 181.08, 206.08],
  ["M9", 181.08, 231.08],
  ["M9", 181.08, 256.08],
  ["M9", 206.08, 6.08],
  ["M9", 206.08, 31.08],
  ["M9", 206.08, 56.08],
  ["M9", 206.08, 81.08],
  ["M9", 206.08, 106.08],
  ["M9", 206.08, 131.08],
  ["M9", 206.08, 156.08],
  ["M9", 206.08, 181.08],
  ["M9", 206.08, 206.08],
  ["M9", 206.08, 231.08],
  ["M9", 206.08, 256.08],
  ["M9", 231.08, 6.08],
  ["M9", 231.08, 31.08],
  ["M9", 231.08, 56.08],
  ["M9", 231.08, 81.08],
  ["M9", 231.08, 106.08],
  ["M9", 231.08, 131.08],
  ["M9", 231.08, 156.08],
  ["M9", 231.08, 181.08],
  ["M9", 231.08, 206.08],
  ["M9", 231.08, 231.08],
  ["M9", 231.08, 256.08],
  ["M9", 256.08, 6.08],
  ["M9", 256.08, 31.08],
  ["M9", 256.08, 56.08],
  ["M9", 256.08, 81.08],
  ["M9", 256.08, 106.08],
  ["M9", 256.08, 131.08],
  ["M9", 256.08, 156.08],
  ["M9", 256.08, 181.08],
  ["M9", 256.08, 206.08],
  ["M9", 256.08, 231.08],
  ["M9", 256.08, 256.08],
  ["M9", 281.08, 6.08],
  ["M9", 281.08, 31.08],
  ["M9", 281.08, 56.08],
  ["M9", 281.08, 81.08],
  ["M9", 281.08, 106.08],
  ["M9", 281.08, 131.08],
  ["M9", 281.08, 156.08],
  ["M9", 281.08, 181.08],
  ["M9", 281.08, 206.08],
  ["M9", 281.08, 231.08],
  ["M9", 281.08, 256.08],
  ["M9", 306.08, 6.08],
  ["M9", 306.08, 31.08],
  ["M9", 306.08, 56.08],
  ["M9", 306.08, 81.08],
  ["M9", 306.08, 106.08],
  ["M9", 306.08, 131.08],
  ["M9", 306.08, 156.08],
  ["M9", 306.08, 181.08],
  ["M9", 306.08, 206.08],
  ["M9", 306.08, 231.08],
  ["M9", 306.08, 256.08],
  ["M9", 331.08, 6.08],
  ["M9", 331.08, 31.08],
  ["M9", 331.08, 56.08],
  ["M9", 331.08, 81.08],
  ["M9", 331.08, 106.08],
  ["M9", 331.08, 131.08],
  ["M9", 331.08, 156.08],
  ["M9", 331.08, 181.08],
  ["M9", 331.08, 206.08],
  ["M9", 331.08, 231.08],
  ["M9", 331.08, 256.08],
  ["M9", 356.08, 6.08],
  ["M9", 356.08, 31.08],
  ["M9", 356.08, 56.08],
  ["M9", 356.08, 81.08],
  ["M9", 356.08, 106.08],
  ["M9", 356.08, 131.08],
  ["M9", 356.08, 156.08],
  ["M9", 356.08, 181.08],
  ["M9", 356.08, 206.08],
  ["M9", 356.08, 231.08],
  ["M9", 356.08, 256.08],
  ["M9", 381.08, 6.08],
  ["M9", 381.08, 31.08],
  ["M9", 381.08, 56.08],
  ["M9", 381.08, 81.08],
  ["M9", 381.08, 106.08],
  ["M9", 381.08, 131.08],
  ["M9", 381.08, 156.08],
  ["M9", 381.08, 181.08],
  ["M9", 381.08, 206.08],
  ["M9", 381.08, 231.08],
  ["M9", 381.08, 256.08],
  ["M9", 406.08, 6.08],
  ["M9", 406.08, 31.08],
  ["M9", 406.08, 56.08],
  ["M9", 406.08, 81.08],
  ["M9", 406.08, 106.08],
  ["M9", 406.08, 131.08],
  ["M9", 406.08, 156.08],
  ["M9", 406.08, 181.08],
  ["M9", 406.08, 206.08],
  ["M9", 406.08, 231.08],
  ["M9", 406.08, 256.08],
  ["M9", 431.08, 6.08],
  ["M9", 431.08, 31.08],
  ["M9", 431.08, 56.08],
  ["M9", 431.08, 81.08],
  ["M9", 431.08, 106.08],
  ["M9", 431.08, 131.08],
  ["M9", 431.08, 156.08],
  ["M9", 431.08, 181.08],
  ["M9", 431.08, 206.08],
  ["M9", 431.08, 231.08],
  ["M9", 431.08, 256.08],
  ["M9", 456.08, 6.08],
  ["M9", 456.08, 31.08],
  ["M9", 456.08, 56.08],
  ["M9", 456.08, 81.08],
  ["M9", 456.08, 106.08],
  ["M9", 456.08, 131.08],
  ["M9", 456.08, 156.08],
  ["M9", 456.08, 181.08],
  ["M9", 456.08, 206.08],
  ["M9", 456.08, 231.08],
  ["M9", 456.08, 256.08],
  ["M9", 481.08, 6.08],
  ["M9", 481.08, 31.08],
  ["M9", 481.08, 56.08],
  ["M9", 481.08, 81.08],
  ["M9", 481.08, 106.08],
  ["M9", 481.08, 131.08],
  ["M9", 481.08, 156.08],
  ["M9", 481.08, 181.08],
  ["M9", 481.08, 206.08],
  ["M9", 481.08, 231.08],
  ["M9", 481.08, 256.08],
  ["M9", 506.08, 6.08],
  ["M9", 506.08, 31.08],
  ["M9", 506.08, 56.08],
  ["M9", 506.08, 81.08],
  ["M9", 506.08, 106.08],
  ["M9", 506.08, 131.08],
  ["M9", 506.08, 156.08],
  ["M9", 506.08, 181.08],
  ["M9", 506.08, 206.08],
  ["M9", 506.08, 231.08],
  ["M9", 506.08, 256.08],
  ["M9", 531.08, 6.08],
  ["M9", 531.08, 31.08],
  ["M9", 531.08, 56.08],
  ["M9", 531.08, 81.08],
  ["M9", 531.08, 106.08],
  ["M9", 531.08, 131.08],
  ["M9", 531.08, 156.08],
  ["M9", 531.08, 181.08],
  ["M9", 531.08, 206.08],
  ["M9", 531.08, 231.08],
  ["M9", 531.08, 256.08],
]
sources.VDD = [
  ["M9", 18.58, 18.58],
  ["M9", 18.58, 43.58],
  ["M9", 18.58, 68.58],
  ["M9", 18.58, 93.58],
  ["M9", 18.58, 118.58],
  ["M9", 18.58, 143.58],
  ["M9", 18.58, 168.58],
  ["M9", 18.58, 193.58],
  ["M9", 18.58, 218.58],
  ["M9", 18.58, 243.58],
  ["M9", 18.58, 268.58],
  ["M9", 43.58, 18.58],
  ["M9", 43.58, 43.58],
  ["M9", 43.58, 68.58],
  ["M9", 43.58, 93.58],
  ["M9", 43.58, 118.58],
  ["M9", 43.58, 143.58],
  ["M9", 43.58, 168.58],
  ["M9", 43.58, 193.58],
  ["M9", 43.58, 218.58],
  ["M9", 43.58, 243.58],
  ["M9", 43.58, 268.58],
  ["M9", 68.58, 18.58],
  ["M9", 68.58, 43.58],
  ["M9", 68.58, 68.58],
  ["M9", 68.58, 93.58],
  ["M9", 68.58, 118.58],
  ["M9", 68.58, 143.58],
  ["M9", 68.58, 168.58],
  ["M9", 68.58, 193.58],
  ["M9", 68.58, 218.58],
  ["M9", 68.58, 243.58],
  ["M9", 68.58, 268.58],
  ["M9", 93.58, 18.58],
  ["M9", 93.58, 43.58],
  ["M9", 93.58, 68.58],
  ["M9", 93.58, 93.58],
  ["M9", 93.58, 118.58],
  ["M9", 93.58, 143.58],
  ["M9", 93.58, 168.58],
  ["M9", 93.58, 193.58],
  ["M9", 93.58, 218.58],
  ["M9", 93.58, 243.58],
  ["M9", 93.58, 268.58],
  ["M9", 118.58, 18.58],
  ["M9", 118.58, 43.58],
  ["M9", 118.58, 68.58],
  ["M9", 118.58, 93.58],
  ["M9", 118.58, 118.58],
  ["M9", 118.58, 143.58],
  ["M9", 118.58, 168.58],
  ["M9", 118.58, 193.58],
  ["M9", 118.58, 218.58],
  ["M9", 118.58, 243.58],
  ["M9", 118.58, 268.58],
  ["M9", 143.58, 18.58],
  ["M9", 143.58, 43.58],
  ["M9", 143.58, 68.58],
  ["M9", 143.58, 93.58],
  ["M9", 143.58, 118.58],
  ["M9", 143.58, 143.58],
  ["M9", 143.58, 168.58],
  ["M9", 143.58, 193.58],
  ["M9", 143.58, 218.58],
  ["M9", 143.58, 243.58],
  ["M9", 143.58, 268.58],
  ["M9", 168.58, 18.58],
  ["M9", 168.58, 43.58],
  ["M9", 168.58, 68.58],
  ["M9", 168.58, 93.58],
  ["M9", 168.58, 118.58],
  ["M9", 168.58, 143.58],
  ["M9", 168.58, 168.58],
  ["M9", 168.58, 193.58],
  ["M9", 168.58, 218.58],
  ["M9", 168.58, 243.58],
  ["M9", 168.58, 268.58],
  ["M9", 193.58, 18.58],
  ["M9", 193.58, 43.58],
  ["M9", 193.58, 68.58],
  ["M9", 193.58, 93.58],
  ["M9", 193.58, 118.58],
  ["M9", 193.58, 143.58],
  ["M9", 193.58, 168.58],
  ["M9", 193.58, 193.58],
  ["M9", 193.58, 218.58],
  ["M9", 193.58, 243.58],
  ["M9", 193.58, 268.58],
  ["M9", 218.58, 18.58],
  ["M9", 218.58, 43.58],
  ["M9", 218.58, 68.58],
  ["M9", 218.58, 93.58],
  ["M9", 218.58, 118.58],
  ["M9", 218.58, 143.58],
  ["M9", 218.58, 168.58],
  ["M9", 218.58, 193.58],
  ["M9", 218.58, 218.58],
  ["M9", 218.58, 243.58],
  ["M9", 218.58, 268.58],
  ["M9", 243.58, 18.58],
  ["M9", 243.58, 43.58],
  ["M9", 243.58, 68.58],
  ["M9", 243.58, 93.58],
  ["M9", 243.58, 118.58],
  ["M9", 243.58, 143.58],
  ["M9", 243.58, 168.58],
  ["M9", 243.58, 193.58],
  ["M9", 243.58, 218.58],
  ["M9", 243.58, 243.58],
  ["M9", 243.58, 268.58],
  ["M9", 268.58, 18.58],
  ["M9", 268.58, 43.58],
  ["M9", 268.58, 68.58],
  ["M9", 268.58, 93.58],
  ["M9", 268.58, 118.58],
  ["M9", 268.58, 143.58],
  ["M9", 268.58, 168.58],
  ["M9", 268.58, 193.58],
  ["M9", 268.58, 218.58],
  ["M9", 268.58, 243.58],
  ["M9", 268.58, 268.58],
  ["M9", 293.58, 18.58],
  ["M9", 293.58, 43.58],
  ["M9", 293.58, 68.58],
  ["M9", 293.58, 93.58],
  ["M9", 293.58, 118.58],
  ["M9", 293.58, 143.58],
  ["M9", 293.58, 168.58],
  ["M9", 293.58, 193.58],
  ["M9", 293.58, 218.58],
  ["M9", 293.58, 243.58],
  ["M9", 293.58, 268.58],
  ["M9", 318.58, 18.58],
  ["M9", 318.58, 43.58],
  ["M9", 318.58, 68.58],
  ["M9", 318.58, 93.58],
  ["M9", 318.58, 118.58],
  ["M9", 318.58, 143.58],
  ["M9", 318.58, 168.58],
  ["M9", 318.58, 193.58],
  ["M9", 318.58, 218.58],
  ["M9", 318.58, 243.58],
  ["M9", 318.58, 268.58],
  ["M9", 343.58, 18.58],
  ["M9", 343.58, 43.58],
  ["M9", 343.58, 68.58],
  ["M9", 343.58, 93.58],
  ["M9", 343.58, 118.58],
  ["M9", 343.58, 143.58],
  ["M9", 343.58, 168.58],
  ["M9", 343.58, 193.58],
  ["M9", 343.58, 218.58],
  ["M9", 343.58, 243.58],
  ["M9", 343.58, 268.58],
  ["M9", 368.58, 18.58],
  ["M9", 368.58, 43.58],
  ["M9", 368.58, 68.58],
  ["M9", 368.58, 93.58],
  ["M9", 368.58, 118.58],
  ["M9", 368.58, 143.58],
  ["M9", 368.58, 168.58],
  ["M9", 368.58, 193.58],
  ["M9", 368.58, 218.58],
  ["M9", 368.58, 243.58],
  ["M9", 368.58, 268.58],
  ["M9", 393.58, 18.58],
  ["M9", 393.58, 43.58],
  ["M9", 393.58, 68.58],
  ["M9", 393.58, 93.58],
  ["M9", 393.58, 118.58],
  ["M9", 393.58, 143.58],
  ["M9", 393.58, 168.58],
  ["M9", 393.58, 193.58],
  ["M9", 393.58, 218.58],
  ["M9", 393.58, 243.58],
  ["M9", 393.58, 268.58],
  ["M9", 418.58, 18.58],
  ["M9", 418.58, 43.58],
  ["M9", 418.58, 68.58],
  ["M9", 418.58, 93.58],
  ["M9", 418.58, 118.58],
  ["M9", 418.58, 143.58],
  ["M9", 418.58, 168.58],
  ["M9", 418.58, 193.58],
  ["M9", 418.58, 218.58],
  ["M9", 418.58, 243.58],
  ["M9", 418.58, 268.58],
  ["M9", 443.58, 18.58],
  ["M9", 443.58, 43.58],
  ["M9", 443.58, 68.58],
  ["M9", 443.58, 93.58],
  ["M9", 443.58, 118.58],
  ["M9", 443.58, 143.58],
  ["M9", 443.58, 168.58],
  ["M9", 443.58, 193.58],
  ["M9", 443.58, 218.58],
  ["M9", 443.58, 243.58],
  ["M9", 443.58, 268.58],
  ["M9", 468.58, 18.58],
  ["M9", 468.58, 43.58],
  ["M9", 468.58, 68.58],
  ["M9", 468.58, 93.58],
  ["M9", 468.58, 118.58],
  ["M9", 468.58, 143.58],
  ["M9", 468.58, 168.58],
  ["M9", 468.58, 193.58],
  ["M9", 468.58, 218.58],
  ["M9", 468.58, 243.58],
  ["M9", 468.58, 268.58],
  ["M9", 493.58, 18.58],
  ["M9", 493.58, 43.58],
  ["M9", 493.58, 68.58],
  ["M9", 493.58, 93.58],
  ["M9", 493.58, 118.58],
  ["M9", 493.58, 143.58],
  ["M9", 493.58, 168.58],
  ["M9", 493.58, 193.58],
  ["M9", 493.58, 218.58],
  ["M9", 493.58, 243.58],
  ["M9", 493.58, 268.58],
  ["M9", 518.58, 18.58],
  ["M9", 518.58, 43.58],
  ["M9", 518.58, 68.58],
  ["M9", 518.58, 93.58],
  ["M9", 518.58, 118.58],
  ["M9", 518.58, 143.58],
  ["M9", 518.58, 168.58],
  ["M9", 518.58, 193.58],
  ["M9", 518.58, 218.58],
  ["M9", 518.58, 243.58],
  ["M9", 518.58, 268.58],
  ["M9", 543.58, 18.58],
  ["M9", 543.58, 43.58],
  ["M9", 543.58, 68.58],
  ["M9", 543.58, 93.58],
  ["M9", 543.58, 118.58],
  ["M9", 543.58, 143.58],
  ["M9", 543.58, 168.58],
  ["M9", 543.58, 193.58],
  ["M9", 543.58, 218.58],
  ["M9", 543.58, 243.58],
  ["M9", 543.58, 268.58],
]
