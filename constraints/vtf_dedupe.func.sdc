# vtf_dedupe, functional mode (ps, fF)

# core clock
create_clock -name core_clk -period 740.7 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The banks and list memories have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# Scan shift is off in this mode, so the flops' scan inputs and the clock gates' test enables are held inactive.
set_case_analysis 0 [get_ports scan_en]

# boundary electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets: the top and this partition get half the period each at every port, counted from the
# mean clock arrival at the partition's port registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inputs [all_inputs -no_clocks]

set_input_delay {*}$outside -max 370.35 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 370.35 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
