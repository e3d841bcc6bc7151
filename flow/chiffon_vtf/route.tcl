# Routing of the top: global route, repair on its parasitics and detailed route

source flow/chiffon_vtf/open.tcl
source flow/common/settings.tcl

# scan_en as in placement: free for hold, its setup left to the shift mode
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_max_fanout [setting MAX_FANOUT] [current_design]

proc read_constraints {} {
  read_sdc $::env(SDC)
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  set_propagated_clock [all_clocks]
}

# layers
set bottom [setting MIN_ROUTING_LAYER]
set top [setting MAX_ROUTING_LAYER]
set_routing_layers -signal $bottom-$top -clock [setting MIN_CLOCK_LAYER]-$top
set_global_routing_layer_adjustment $bottom-$top [setting ROUTING_ADJUSTMENT]

# global route
global_route -congestion_report_file $::env(REPORTS)/congestion.rpt
estimate_parasitics -global_routing

# The port budgets take their reference register as the constraints are read, so they are read again
# once the wires have values. Read before any parasitics, they counted from a register 34 ps early.
read_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# setup repair on the global routes
# Hold is left to the ECO stage, on extracted wires. On these estimates the core_clk tree sits later
# against reg_clk and the partitions' pins than it does once routed, and hold repair here added 5,530
# buffers, most of them on paths that ended 60 to 140 ps past their margin.
repair_timing -setup -repair_tns 100 -setup_margin [setting ROUTE_SETUP_MARGIN]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_after_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(REPORTS)/groute_paths.txt

# detailed route
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $::env(REPORTS)/route_drc.rpt \
  -verbose 0

# The database is written before extraction, which drops the router's patches.
write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def

# results on extracted parasitics
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(REPORTS)/route_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(REPORTS)/route_hold.txt
