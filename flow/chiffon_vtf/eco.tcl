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

# The port budgets take their reference register as the constraints are read, so they are read again
# on each new set of parasitics.
proc read_constraints {} {
  read_sdc $::env(SDC)
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  set_propagated_clock [all_clocks]
}

# slack as routed
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
read_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# delay sections on extracted wires
# The placement estimate reads the partition trunk's long wires slow (lane 3's pin at 366 ps estimated,
# 292 ps extracted, run 034), so the register trees come out late against the partitions. Their delay sections
# are cut back here, by the cells that the extracted difference comes to.
source flow/chiffon_vtf/clock_plan.tcl
set target [partition_target]
set trimmed_nets {}
foreach clock {core_clk reg_clk} {
  # cells in the order they were added, the first next to the tree's root and the last next to the port
  set chain [lsort -command {apply {{a b} { expr {[regsub {.*\D} $a {}] - [regsub {.*\D} $b {}]} }}} \
    [lmap inst [get_cells clk_delay_${clock}*] { get_name $inst }]]
  set step 0.0
  foreach cell $chain {
    set step [expr {$step + [pin_arrival $cell/Y] - [pin_arrival $cell/A]}]
  }
  set step [expr {$step / max(1, [llength $chain])}]
  set late [expr {[mean_register_arrival $clock] - $target}]
  set count [expr {$step > 0 ? min([llength $chain], int(round($late / $step))) : 0}]
  puts [format "clock plan: %s registers %+.1f ps from the partitions' %.1f ps, %d of %d delay cells of %.1f ps removed" \
    $clock $late $target [expr {max(0, $count)}] [llength $chain] $step]
  if {$count > 0} {
    set removed [lrange $chain 0 [expr {$count - 1}]]
    foreach cell $removed {
      foreach pin {A Y} { lappend trimmed_nets [get_name [get_nets -of_objects [get_pins $cell/$pin]]] }
    }
    unset_dont_touch [get_cells $removed]
    remove_buffers $removed
    set left [llength [get_cells -quiet clk_delay_${clock}*]]
    if {$left != [llength $chain] - $count} { error "clock plan: $left $clock delay cells left, not [expr {[llength $chain] - $count}]" }
  }
}
if {[llength $trimmed_nets]} {
  extract_parasitics -for_timing -ext_model_file $rules
  read_constraints
}
# The partitions' sections were sized on placement estimates, where one delay cell reads about twice what it
# reads on extracted wires, so a branch can end up to a whole cell early. Each partition that is early here gets
# cells at its pin, one at a time, while that brings its flops nearer the target on the extracted wires.
foreach partition $partitions {
  puts [format "clock plan: %s flops at %.1f ps on extracted wires" [lindex $partition 0] [partition_flops [lindex $partition 0]]]
}
set delay_cell [setting CLOCK_DELAY_CELL]_ASAP7_75t_[setting CELL_FLAVOUR]
foreach partition $partitions {
  lassign $partition inst pin
  lassign [[[$block findInst $inst] findITerm $pin] getAvgXY] found x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 2.0}]]
  set late [expr {[partition_flops $inst] - $target}]
  set added 0
  while {$late < -[setting CLOCK_DELAY_TOLERANCE] && $added < 4} {
    set cell [insert_buffer -buffer_cell $delay_cell -load_pins [list $inst/$pin] -location $location \
      -buffer_name clk_delay_$inst -net_name clk_delay_$inst]
    extract_parasitics -for_timing -ext_model_file $rules
    read_constraints
    set now [expr {[partition_flops $inst] - $target}]
    if {abs($now) > abs($late)} {
      remove_buffers [list [get_name $cell]]
      extract_parasitics -for_timing -ext_model_file $rules
      read_constraints
      break
    }
    set_dont_touch [get_cells [get_name $cell]]
    foreach cell_pin {A Y} { lappend trimmed_nets [get_name [get_nets -of_objects [get_pins [get_name $cell]/$cell_pin]]] }
    set late $now
    incr added
  }
  puts [format "clock plan: %s section %d cells longer, flops %+.1f ps from the target on extracted wires" $inst $added $late]
}

proc placement_record {} {
  set record [dict create]
  foreach inst [$::block getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $record
}

# repair
# With the constraints read on the extracted wires, the final stage reads eight of sign-off's ten worst
# ends within 1 ps. Port paths can read up to 6 ps better here, since sign-off takes the budgets' reference
# register for each corner alone. Paths between the two clocks' trees read more: the router's extraction
# makes the core_clk tree about 3% faster than sign-off's while reg_clk's buffer chain barely moves, and
# scan_in[3] into u_axil_slave.read_index[3] reads 11 ps better here. The setup margin covers that. The
# hold margin covers what the router's second pass moves: at 8 ps one input path ended at 1.1 ps. It also
# does not cover the deep core_clk leaves, which sign-off reads later (below).
set before [placement_record]
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -setup_margin [setting ECO_SETUP_MARGIN] -skip_pin_swap
# The kit's hold cells give two to three buffers' delay each. They are kept out of every other step.
# Hold repair leaves every path at least ECO_HOLD_SETUP_MARGIN of setup. Without it an input port's hold cell
# went onto the port's trunk and took 45 ps from its setup path (m_axi_wready into the write master's queue count,
# +6.9 ps at sign-off on the first layout with spares).
set hold_cells [lmap cell [setting HOLD_CELLS] { get_lib_cells */${cell}_ASAP7_75t_[setting CELL_FLAVOUR] }]
unset_dont_use $hold_cells
# Ends that meet the margin get nothing more. Without -hold_missed_only the repair kept slack in hand at
# every end it touched, and put 4,148 cells where 1,177 met the same margin (run 034).
repair_timing -hold -hold_margin [setting ECO_HOLD_MARGIN] -hold_missed_only \
  -max_buffer_percent [setting HOLD_BUFFER_PERCENT] -setup_margin [setting ECO_HOLD_SETUP_MARGIN]
# Registers behind the clock gates capture from ungated neighbours across the gate's branch, which sign-off
# reads up to 7 ps later than this extraction does (run 034), and 8 ps on the layout with spares (run 041). A second pass pads only those ends to a margin
# that much larger, with every other end taken out of the hold checks while it runs.
proc gated_registers {nets} {
  set cells {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend cells [$inst getName]
      } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend cells {*}[gated_registers [list [[$inst findITerm Y] getNet]]]
      }
    }
  }
  return $cells
}
set gate_outputs {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gate_outputs [[$inst findITerm GCLK] getNet] }
}
set gated [gated_registers $gate_outputs]
set ungated {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {([string match SDFH* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]) && $name ni $gated} { lappend ungated $name }
}
puts "hold: [llength $gated] registers behind clock gates"
set others [concat [get_cells $ungated] [all_outputs]]
set_false_path -hold -to $others
repair_timing -hold -hold_margin [expr {[setting ECO_HOLD_MARGIN] + [setting GATED_HOLD_EXTRA]}] -hold_missed_only \
  -max_buffer_percent [setting HOLD_BUFFER_PERCENT] -setup_margin [setting ECO_HOLD_SETUP_MARGIN]
unset_path_exceptions -hold -to $others
# Sign-off reads the deep core_clk leaves about 8 ps later at the fast corner than this extraction does, so a
# reg_clk to core_clk crossing held here at 11.6 ps read 3.2 ps there, and an input port path held at 12 ps read
# 6.3 ps (run 039). Two more passes pad only the crossings between the two clocks, and then only the paths from
# the input ports, each to a margin larger by its own figure, with every other end out of the hold checks.
foreach clock {core_clk reg_clk} {
  set_false_path -hold -from [get_clocks $clock] -to [get_clocks $clock]
}
repair_timing -hold -hold_margin [expr {[setting ECO_HOLD_MARGIN] + [setting CROSSING_HOLD_EXTRA]}] -hold_missed_only \
  -max_buffer_percent [setting HOLD_BUFFER_PERCENT] -setup_margin [setting ECO_HOLD_SETUP_MARGIN]
foreach clock {core_clk reg_clk} {
  unset_path_exceptions -hold -from [get_clocks $clock] -to [get_clocks $clock]
}
set registers [get_cells [concat $ungated $gated]]
set_false_path -hold -from $registers
repair_timing -hold -hold_margin [expr {[setting ECO_HOLD_MARGIN] + [setting INPUT_HOLD_EXTRA]}] -hold_missed_only \
  -max_buffer_percent [setting HOLD_BUFFER_PERCENT] -setup_margin [setting ECO_HOLD_SETUP_MARGIN]
unset_path_exceptions -hold -from $registers
# Paths into the partitions' pins read up to 7 ps less hold at sign-off, on the partitions' views, than here, so
# they get a pass of their own to a margin larger by PARTITION_HOLD_EXTRA.
set flops [get_cells [lmap inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  $inst getName
}]]
set_false_path -hold -to [concat $flops [all_outputs]]
repair_timing -hold -hold_margin [expr {[setting ECO_HOLD_MARGIN] + [setting PARTITION_HOLD_EXTRA]}] -hold_missed_only \
  -max_buffer_percent [setting HOLD_BUFFER_PERCENT] -setup_margin [setting ECO_HOLD_SETUP_MARGIN]
unset_path_exceptions -hold -to [concat $flops [all_outputs]]
set_dont_use $hold_cells
# Ends that meet the margin get nothing more. Without -hold_missed_only the repair kept slack in hand at
# every end it touched, and put 4,148 cells where 1,177 met the same margin (run 034).
repair_timing -hold -hold_margin [setting ECO_HOLD_MARGIN] -hold_missed_only \
  -max_buffer_percent [setting HOLD_BUFFER_PERCENT] -setup_margin [setting ECO_HOLD_SETUP_MARGIN]
set_dont_use $hold_cells
# No setup repair follows. On global-route estimates it read -63.5 ps where the extraction had read
# +18.7 ps before the hold repair, and its sizing sped up hold buffers.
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
foreach name $trimmed_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set touched $name $net }
}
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
read_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/eco_electrical.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(REPORTS)/eco_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(REPORTS)/eco_hold.txt
