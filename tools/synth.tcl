# Synthesis of one partition or the top, driven by tools.mk through the environment

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)
set_reset_inputs core_rst_n

# libraries
# The standard cells come first because the first Liberty sets the units (ps, fF). The memories are in ns.
foreach lib $::env(SYNTH_CELL_LIBS) { read_liberty $lib }
foreach lib $::env(SYNTH_MACRO_LIBS) { read_liberty $lib }
set_dont_use $::env(SYNTH_DONT_USE)

# registers stay as written
# Sign-off pairs every register of the netlist with the RTL, so none may be joined, inverted or dropped
# as constant. This costs about 5% in cells.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, so the clock tree is not charged to
# the ports. A zero latency tells synthesis so.
set_clock_latency 0 [all_clocks]

synthesize -stages $out/stages

# results
report_results
report_cell_usage > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/checks.txt
write_netlist $out/synth.v
