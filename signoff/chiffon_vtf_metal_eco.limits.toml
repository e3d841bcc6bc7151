# Chiffon-VTF top level after a metal-only change, on the lanes of the late change: the same targets as the frozen top
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 1.4814
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# sample link from the tile buffer, which abuts the block
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.26]
output_ns = [0.0, 0.26]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# setup record link
[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [0.0, 0.37]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# AXI4 write master to the fabric stop
[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6.0

# AXI4-Lite register slave on reg_clk
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 0.74]
output_ns = [0.0, 0.74]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# clocks, resets and scan in the functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# every port while shifting at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# throughput: one tile per 128 cycles, from the sustained workload
[[goal]]
figure = "bench_tile_cycles"
max = 128.0

# throughput under the fabric that the interface allows (write responses 100 cycles late), tiles of 96 keys
[[goal]]
figure = "bench_tile_cycles_late_fabric"
max = 128.0

# the same with full tiles of 128 keys
[[goal]]
figure = "bench_tile_cycles_late_fabric_full_lists"
max = 128.0

# outline frozen with the RTL: 552.528 x 277.56 um, 2:1, long side south
[[goal]]
figure = "die_area_um2"
max = 153360.0

# a metal-only change: every cell and fill in its place, ports, pin shapes, pin order and outline as at the start
[frozen]
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
