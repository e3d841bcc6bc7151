# Routing of a partition: global route, repair on its parasitics and detailed route

source flow/common/open.tcl
source flow/common/settings.tcl

# scan_en as in placement: free for hold, its setup left to the shift mode
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_max_fanout [setting MAX_FANOUT] [current_design]

# layers
set bottom [setting MIN_ROUTING_LAYER]
set top [setting MAX_ROUTING_LAYER]
set_routing_layers -signal $bottom-$top -clock [setting MIN_CLOCK_LAYER]-$top
set_global_routing_layer_adjustment $bottom-$top [setting ROUTING_ADJUSTMENT]

# global route and repair
global_route -congestion_report_file $::env(REPORTS)/congestion.rpt
estimate_parasitics -global_routing
repair_design
repair_timing -setup -repair_tns 100 -setup_margin [setting SETUP_MARGIN]
repair_timing -hold -hold_margin [setting HOLD_MARGIN]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_after_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# detailed route
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $::env(REPORTS)/route_drc.rpt \
  -verbose 0

# The database is written before extraction, which drops the router's patches.
write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def

# results on extracted parasitics
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
