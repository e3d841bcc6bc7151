# Placement of the top: channel registers, global placement, scan stitching, port buffers, repair

source flow/common/open.tcl
source flow/common/settings.tcl
source flow/common/outline.tcl

# The functional constraints hold scan_en at 0. The flow frees it, so that the scan links and the
# scan_en tree are timed and repaired too; sign-off times each mode with its own case analysis.
unset_case_analysis [get_ports scan_en]

# scan_en crosses the whole die from the west edge, and half a core period cannot carry it to the far
# flops. Repair still buffers its tree for fanout and slew; its timing is the shift mode's, at 100 MHz.
set_false_path -from [get_ports scan_en]

set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
set_max_fanout [setting MAX_FANOUT] [current_design]

# north lanes' pipeline registers
# The registers in front of each north lane stand in the channel between the lane rows, under the
# inner three quarters of that lane, where its inputs come in. Held to the inner half, they crowded the
# channel's horizontal tracks (228 overflows at global routing against none).
set channel_bottom [expr {$partition_bottom + $lane_height}]
foreach lane {2 3} stage [setting NORTH_STAGES] {
  lassign $origin(u_lane$lane) x y orientation
  set left [expr {$orientation eq "R0" ? $x + $lane_width / 4 : $x}]
  set right [expr {$left + 3 * $lane_width / 4}]
  set region [odb::dbRegion_create $block "north_stage_$lane"]
  odb::dbBox_create $region [um $left] [um $channel_bottom] [um $right] [um $north_bottom]
  set group [odb::dbGroup_create $region "north_stage_$lane"]
  set members 0
  foreach inst [$block getInsts] {
    if {[string first "$stage." [string map {\\ ""} [$inst getName]]] == 0} {
      $group addInst $inst
      incr members
    }
  }
  if {!$members} { error "no instance of $stage found for the channel of lane $lane" }
  puts "channel: $members cells of $stage under lane $lane"
}

# first placement, for the scan order
global_placement -density [setting PLACE_DENSITY] -pad_left 1 -pad_right 1
source flow/chiffon_vtf/scan_stitch.tcl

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
