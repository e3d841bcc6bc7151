# ECO on the routed top: the setup and hold misses left on extracted parasitics are repaired, and only the
# nets that the repair touched are routed again

source flow/chiffon_vtf/open.tcl
source flow/common/settings.tcl

# scan_en as in placement: free for hold, its setup left to the shift mode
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

proc placement_record {} {
  set record [dict create]
  foreach inst [$::block getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $record
}

# repair
# The setup margin covers the gap to sign-off's own extraction, which read 0.9 ps where this stage read
# 9.0 ps with a margin of 5. The hold margin leaves room for flat timing, which reads hold inside the
# partitions a few ps worse than their views do.
set before [placement_record]
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -setup_margin [setting ECO_SETUP_MARGIN] -skip_pin_swap
repair_timing -hold -hold_margin [setting ECO_HOLD_MARGIN]
# The hold repair pads the input paths (record link, register chain scan input) and takes them below the
# setup margin; a second setup repair on global-route estimates wins it back by sizing alone. With buffering
# allowed there, a new buffer broke the slew limit at sign-off, and a slew repair after it took 4,210 cells.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -setup_margin [setting ECO_SETUP_MARGIN] -skip_pin_swap -skip_buffering
detailed_placement
check_placement
set after [placement_record]

# Every net on a cell that is new, resized or moved loses its wires, so that the router lays them again.
set touched [dict create]
dict for {name state} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
set removed 0
dict for {name state} $before {
  if {![dict exists $after $name]} { incr removed }
}
puts "eco: [expr {[dict size $after] - [dict size $before] + $removed}] cells added, $removed removed,\
  [dict size $touched] nets to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_eco.rpt

if {[dict size $touched]} {
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $::env(REPORTS)/eco_drc.rpt \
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
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/eco_electrical.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(REPORTS)/eco_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(REPORTS)/eco_hold.txt
