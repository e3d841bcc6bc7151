# vtf_lane, scan shift mode (ps, fF)

# core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The setup stores have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# scan_en is left free, so that its own transitions are timed: with the other inputs it may change 0 to 4 ns
# after the scan clock's edge, and is checked for setup at the next edge and for hold at the same edge, at every
# scan flop's SE pin and every clock gate's SE pin. It falls after the last shift edge and before the capture
# edge, and rises after the capture edge, so both of its transitions are covered. The flops' D paths are then
# timed at the scan clock too, which the functional mode already covers at full speed.

# boundary electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Scan and every other port get 4 ns at the shift clock, counted from the mean clock arrival at the
# partition's port registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inputs [all_inputs -no_clocks]

set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
