# Clock trees of the top as planned in the design plan (Clocking), the scan order behind them, and setup repair

source flow/chiffon_vtf/open.tcl
source flow/common/settings.tcl
source flow/common/outline.tcl

# scan_en as in placement: free for hold, its setup left to the shift mode
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
set_max_fanout [setting MAX_FANOUT] [current_design]
set_wire_rc -clock -layer M5

set flavour [setting CELL_FLAVOUR]
set trunk_cell [setting TRUNK_CELL]_ASAP7_75t_$flavour
set delay_cell [setting CLOCK_DELAY_CELL]_ASAP7_75t_$flavour

source flow/chiffon_vtf/clock_plan.tcl

# 1. register trees
# The partitions' pins are taken off core_clk first, so that the tree builder balances the top's own
# registers alone, gated branches included, and pads nothing against the partitions' insertion delay.
foreach partition $partitions {
  lassign $partition inst pin
  [[$block findInst $inst] findITerm $pin] disconnect
}
set buffers [lmap cell [setting CLOCK_CELLS] { string cat $cell _ASAP7_75t_ $flavour }]
clock_tree_synthesis -no_tree_balance -root_buf [lindex $buffers end] -buf_list $buffers -max_skew [setting CLOCK_SKEW]

# 2. partition trunk
# The partitions' pins hang on a root buffer of their own beside the port, and the tree builder gives
# them a trunk that brings each pin's arrival plus its view's insertion delay to the same time.
set port_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set port_y [expr {double([$port_box yMin] + [$port_box yMax]) / 2 / $dbu}]
set partition_pins {}
foreach partition $partitions {
  lassign $partition inst pin
  [[$block findInst $inst] findITerm $pin] connect $port_net
  lappend partition_pins $inst/$pin
}
set partition_root [insert_buffer -buffer_cell $trunk_cell -load_pins $partition_pins -location [list 2.0 $port_y] \
  -buffer_name clk_partition_root -net_name clk_partitions]
set trunk_buffers [lmap cell [setting TRUNK_CELLS] { string cat $cell _ASAP7_75t_ $flavour }]
clock_tree_synthesis -clk_nets [get_name [get_nets -of_objects [get_pins [get_name $partition_root]/Y]]] \
  -no_tree_balance -root_buf $trunk_cell -buf_list $trunk_buffers -max_skew [setting CLOCK_SKEW]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# 3. target latency
# Every partition's flops sit at its pin's arrival plus the insertion delay that its view gives. The
# latest of them sets the target for all, and the top's registers of both clocks are brought to it.
foreach partition $partitions {
  lassign $partition inst pin
  puts [format "clock plan: %s pin at %.1f ps, flops at %.1f ps" $inst [pin_arrival $inst/$pin] [partition_flops $inst]]
}
set target [partition_target]
foreach clock {core_clk reg_clk} {
  set arrival [mean_register_arrival $clock]
  puts [format "clock plan: %s registers at %.1f ps before their delay section" $clock $arrival]
  set target [expr {max($target, $arrival)}]
}
puts [format "clock plan: target latency %.1f ps at the slow corner" $target]

# 4. delay sections
# Each register tree gets its delay at its root, where every register of that clock shares it, and each
# partition branch gets its own ahead of its tap. A section grows one cell at a time while that brings
# its end closer to the target.
proc delay_section {name load measure target} {
  set inst [$::block findInst [lindex [split $load /] 0]]
  if {[[$inst getMaster] isBlock]} {
    lassign [[$inst findITerm [lindex [split $load /] 1]] getAvgXY] found x y
    set location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu - 2.0}]]
  } else {
    set location [lmap value [$inst getLocation] { expr {double($value) / $::dbu} }]
  }
  set cells 0
  set step 0.0
  set late [expr {[$measure] - $target}]
  while {$late < -max($step / 2, [setting CLOCK_DELAY_TOLERANCE]) && $cells < 60} {
    set cell [insert_buffer -buffer_cell $::delay_cell -load_pins [list $load] -location $location \
      -buffer_name clk_delay_$name -net_name clk_delay_$name]
    estimate_parasitics -placement
    set now [expr {[$measure] - $target}]
    if {abs($now) > abs($late)} {
      remove_buffers [list [get_name $cell]]
      estimate_parasitics -placement
      break
    }
    set step [expr {$now - $late}]
    set late $now
    set load [get_name $cell]/A
    incr cells
  }
  puts [format "clock plan: %s delay section of %d cells, %+.1f ps from the target" $name $cells $late]
}
proc root_of {clock} {
  set roots {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports $clock]] -filter "direction==input"] {
    set name [get_name [get_property $pin instance]]
    if {![string match clk_partition_root* $name]} { lappend roots $name }
  }
  if {[llength $roots] != 1} { error "clock plan: $clock drives [llength $roots] tree roots: $roots" }
  return [lindex $roots 0]
}
foreach clock {core_clk reg_clk} {
  proc measure_$clock {} "mean_register_arrival $clock"
  delay_section $clock [root_of $clock]/A measure_$clock $target
}
foreach partition $partitions {
  lassign $partition inst pin
  proc measure_$inst {} "partition_flops $inst"
  delay_section $inst $inst/$pin measure_$inst $target
}
foreach inst [$block getInsts] {
  if {[regexp {^clk_(partition_root|delay)} [$inst getName]]} { set_dont_touch [get_cells [$inst getName]] }
}
detailed_placement

# 5. scan order by clock branch
source flow/chiffon_vtf/scan_order.tcl

# Port budgets take their reference register only now.
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]

# 6. setup repair
# Hold is repaired once, in the ECO stage on extracted wires.
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100 -setup_margin [setting CTS_SETUP_MARGIN]
detailed_placement
check_placement

# results
estimate_parasitics -placement
foreach clock {core_clk reg_clk} {
  puts [format "clock plan: %s registers at %.1f ps" $clock [mean_register_arrival $clock]]
}
foreach partition $partitions {
  lassign $partition inst pin
  puts [format "clock plan: %s flops at %.1f ps" $inst [partition_flops $inst]]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_clock_skew -digits 1
report_clock_latency -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(REPORTS)/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(REPORTS)/cts_hold.txt

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
