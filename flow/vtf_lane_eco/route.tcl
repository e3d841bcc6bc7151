# Routing of the patch: slew and load repair of the new nets, then global and detailed routing of every net
# that lost its wires

source flow/common/open.tcl
source flow/common/settings.tcl
source flow/vtf_lane_eco/common.tcl

# scan_en as in the lane's placement: free for hold, its setup left to the shift mode
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_max_fanout [setting MAX_FANOUT] [current_design]

set bottom [setting MIN_ROUTING_LAYER]
set top [setting MAX_ROUTING_LAYER]
set_routing_layers -signal $bottom-$top -clock [setting MIN_CLOCK_LAYER]-$top
set_global_routing_layer_adjustment $bottom-$top [setting ROUTING_ADJUSTMENT]

# The guides of a net that lost its wires belong to its old pins, so they go too.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  incr unrouted
}
puts "eco: $unrouted nets without wires"

# repair of slew, load and fanout on the new nets
set before [placement_record]
global_route -start_incremental
estimate_parasitics -placement
repair_design -slew_margin [setting ECO_SLEW_MARGIN]
place_changed $before
set changed [unroute_changed $before]
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_eco.rpt
puts "eco: $changed nets on cells that the repair changed"

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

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
report_check_types -max_slew -max_capacitance -max_fanout -violators
