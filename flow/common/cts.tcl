# Clock tree of a partition, then setup and hold repair against the tree

source flow/common/open.tcl
source flow/common/settings.tcl

# scan_en is free here as in placement, so that the scan links get their hold repair, and its own setup
# is left to the shift mode
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
set_max_fanout [setting MAX_FANOUT] [current_design]

# tree
# The clock nets are estimated on M5, where the tree is routed, rather than at the platform's mean.
set_wire_rc -clock -layer M5
set flavour [setting CELL_FLAVOUR]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$flavour \
  -buf_list [list BUFx4_ASAP7_75t_$flavour BUFx8_ASAP7_75t_$flavour BUFx12_ASAP7_75t_$flavour] \
  -sink_clustering_enable
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival at the registers, which exists only now: the constraints are
# read again, so that every port delay takes its reference pin.
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]

# repair
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin [setting SETUP_MARGIN]
repair_timing -hold -hold_margin [setting HOLD_MARGIN]
detailed_placement
check_placement

# results
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(REPORTS)/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(REPORTS)/cts_hold.txt

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
