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

# Hold on the routed wires. The repair above works on estimated wires, which in the dedupe read up to 23 ps more
# hold than the routed ones at a few port registers. Where ROUTED_HOLD_MARGIN is set, every end that misses it at
# either corner after extraction is padded, with every other net and cell held, and only the changed nets are
# routed again.
if {[dict exists $settings ROUTED_HOLD_MARGIN]} {
  source flow/common/incremental.tcl
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set margin [setting ROUTED_HOLD_MARGIN]
  set free_nets {}
  set free_cells {}
  # Input ports may take ROUTED_INPUT_HOLD_EXTRA more: sign-off's port reference reads them later than this one.
  set input_margin [expr {$margin + ([dict exists $settings ROUTED_INPUT_HOLD_EXTRA] ? [setting ROUTED_INPUT_HOLD_EXTRA] : 0)}]
  set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
  if {$input_margin > $margin} {
    lappend paths {*}[find_timing_paths -path_delay min -from [all_inputs -no_clocks] -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $input_margin]
  }
  foreach path $paths {
    set net [get_nets -of_objects [get_property $path endpoint]]
    lappend free_nets [get_full_name $net]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      lappend free_cells [get_full_name [get_cells -of_objects $driver]]
    }
  }
  set free_nets [lsort -unique $free_nets]
  set free_cells [lsort -unique $free_cells]
  puts "route: [llength $free_nets] ends miss the routed hold margin of $margin ps"
  if {[llength $free_nets]} {
    set held_nets [lmap net [get_nets *] { if {[get_full_name $net] in $free_nets} continue; set net }]
    set held_cells [lmap cell [get_cells *] { if {[get_full_name $cell] in $free_cells} continue; set cell }]
    set before [placement_record]
    global_route -start_incremental
    set_dont_touch $held_nets
    set_dont_touch $held_cells
    repair_timing -hold -hold_margin $input_margin
    unset_dont_touch $held_nets
    unset_dont_touch $held_cells
    place_changed $before
    set changed [unroute_changed $before]
    global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_hold.rpt
    puts "route: $changed nets to route again after the hold repair"
    if {$changed} {
      detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $::env(REPORTS)/hold_drc.rpt \
        -verbose 0
    }
  }
}

# The database is written before extraction, which drops the router's patches.
write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def

# results on extracted parasitics
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
