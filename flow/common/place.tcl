# Placement of a partition: global placement, scan stitching, port buffers, repair and legalisation

source flow/common/open.tcl
source flow/common/settings.tcl

# The functional constraints hold scan_en at 0. The flow frees it, so that the scan links get their hold
# repair; sign-off times each mode with its own case analysis. scan_en itself changes only under the
# 10 ns shift clock, so its setup at the functional period would only mislead repair.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
set_max_fanout [setting MAX_FANOUT] [current_design]

# first placement, for the scan order
global_placement -density [setting PLACE_DENSITY] -pad_left 1 -pad_right 1
source flow/common/scan_stitch.tcl

# timing-driven placement of the stitched netlist
buffer_ports
global_placement -density [setting PLACE_DENSITY] -pad_left 1 -pad_right 1 -timing_driven -routability_driven \
  -incremental

# repair and legalise
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement

# results
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  > $::env(REPORTS)/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/place_electrical.txt

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
write_verilog [file rootname $::env(OUTPUT)].v
