# Timing repair of the routed patch on extracted parasitics at the slow and fast corners, with only the nets
# that the repair touched routed again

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

# slack as routed
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# repair
# The setup margin is the lane's own, which the frozen lane's paths already meet, so that only paths through
# the patch are taken on.
set before [placement_record]
global_route -start_incremental
repair_design -slew_margin [setting ECO_SLEW_MARGIN]
repair_timing -setup -repair_tns 100 -setup_margin [setting SETUP_MARGIN] -skip_pin_swap

# Hold repair would pad every end within a few ps of the margin across the whole lane, so every net and cell
# is held but the nets into the ends that miss the margin and their drivers.
set margin [setting ECO_HOLD_MARGIN]
set free_nets {}
set free_cells {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
  set net [get_nets -of_objects [get_property $path endpoint]]
  lappend free_nets [get_full_name $net]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    lappend free_cells [get_full_name [get_cells -of_objects $driver]]
  }
}
set held_nets {}
foreach net [get_nets *] {
  if {[get_full_name $net] ni $free_nets} { lappend held_nets $net }
}
set held_cells {}
foreach cell [get_cells *] {
  if {[get_full_name $cell] ni $free_cells} { lappend held_cells $cell }
}
puts "eco: [llength [lsort -unique $free_nets]] ends miss the hold margin"
set_dont_touch $held_nets
set_dont_touch $held_cells
repair_timing -hold -hold_margin $margin
unset_dont_touch $held_nets
unset_dont_touch $held_cells
place_changed $before
set changed [unroute_changed $before]
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_repair.rpt
puts "eco: $changed nets to route again after repair"

if {$changed} {
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $::env(REPORTS)/repair_drc.rpt \
    -verbose 0
}

# The database is written before extraction, which drops the router's patches.
write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def

# results on extracted parasitics
extract_parasitics -for_timing -ext_model_file $rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/repair_electrical.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(REPORTS)/repair_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(REPORTS)/repair_hold.txt
