# Metal-only change of the routed top: spare cells rewired into the change's gates, and the changed nets routed
# again on the lower metals, with every net that reaches the upper ones held where it is

source flow/chiffon_vtf/open.tcl
source flow/common/settings.tcl
source $::env(CHANGE)

set top $::env(ECO_MAX_LAYER)
set bottom [setting MIN_ROUTING_LAYER]
proc above_layers {net top} {
  set tech [[ord::get_db] getTech]
  set level [[$tech findLayer $top] getRoutingLevel]
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $level} { return 1 }
  }
  return 0
}

# registers by their RTL names, without the suffix that synthesis gives them
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regsub {\$_[A-Z_]+_$} $name {} name]} { dict set registers $name $inst }
}
proc register {name} {
  if {![dict exists $::registers $name]} { error "metal_eco: no register $name" }
  dict get $::registers $name
}
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "metal_eco: [$inst getName]/$pin has no net" }
  $iterm getNet
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# spares, with the clock of each spare flop
set free {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_[A-Z]+$} $master {} type
  if {[string match SDFH* $type]} {
    set clock [[pin_net $inst CLK] getName]
    if {[string match *reg_clk* $clock]} { set type flop_reg_clk } else { set type flop_core_clk }
  }
  dict lappend free $type $inst
}
puts "metal_eco: [llength [dict keys $free]] spare types: [lsort [dict keys $free]]"

# A source is q:REGISTER (the net on its output), d:REGISTER (the net on its D pin before any cut) or a gate
# of the change by its name.
set outputs {}
set touched {}
set nets_before [llength [$block getNets]]
# A register's output net with wire above the change's layers would be routed again below them, so a copy of it
# behind the flow's buffers is taken where one has none.
proc low_copy {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {![above_layers $current $::top]} { return $current }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend queue $output }
    }
  }
  return $net
}
proc source_net {source} {
  if {[regexp {^q:(.*)$} $source -> name]} { return [low_copy [pin_net [register $name] QN]] }
  if {[regexp {^d:(.*)$} $source -> name]} {
    if {![dict exists $::cut_nets $name]} { dict set ::cut_nets $name [pin_net [register $name] D] }
    return [dict get $::cut_nets $name]
  }
  if {![dict exists $::outputs $source]} { error "metal_eco: gate $source is used before it is made" }
  dict get $::outputs $source
}
set cut_nets {}
foreach {name pin} [concat {*}[lmap cut $cuts { lrange $cut 0 1 }]] { source_net d:$name }

# Each gate takes the free spare of its type nearest to the registers and gates that it reads and feeds, in the
# order of the list, so the gates next to the cut pins go first.
set used {}
set placed {}
foreach gate $gates {
  lassign $gate name type pins near
  set points [lmap register $near { centre [register $register] }]
  if {$near eq {}} {
  dict for {pin source} $pins {
    if {[regexp {^[qd]:(.*)$} $source -> register]} {
      lappend points [centre [register $register]]
    } elseif {[dict exists $placed $source]} {
      lappend points [dict get $placed $source]
    }
  }
  foreach cut $cuts {
    if {[lindex $cut 2] eq $name} { lappend points [centre [register [lindex $cut 0]]] }
  }
  foreach other $gates {
    if {[lsearch -exact [dict values [lindex $other 2]] $name] >= 0 && [dict exists $placed [lindex $other 0]]} {
      lappend points [dict get $placed [lindex $other 0]]
    }
  }
  }
  if {$points eq {}} { error "metal_eco: gate $name reads nothing placed" }
  set x [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / [llength $points]}]
  if {![dict exists $free $type] || [dict get $free $type] eq {}} { error "metal_eco: no free spare of type $type for $name" }
  set best ""
  foreach inst [dict get $free $type] {
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} { set best $inst; set best_distance $distance }
  }
  dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $best]
  dict set placed $name [centre $best]

  # Spares and their tie nets are held against the flow's repairs, and the change lifts that for what it takes.
  $best setDoNotTouch 0

  # its output on a net of its own
  set output [expr {[string match flop_* $type] ? "QN" : "Y"}]
  set iterm [$best findITerm $output]
  if {[$iterm getNet] ne "NULL"} {
    set net [$iterm getNet]
  } else {
    set net [odb::dbNet_create $block eco_$name]
    $iterm connect $net
  }
  dict set outputs $name $net
  lappend touched $net
  lappend used [list $name $best $pins [expr {$best_distance / double($dbu)}]]
}

# inputs, after every output exists
foreach entry $used {
  lassign $entry name inst pins distance
  dict for {pin source} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "metal_eco: [$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} { $old setDoNotTouch 0; lappend touched $old; $iterm disconnect }
    set net [source_net $source]
    $iterm connect $net
    lappend touched $net
  }
  puts [format "metal_eco: %-12s %-28s %s, %.1f um from its sources" $name [$inst getName] \
    [[$inst getMaster] getName] $distance]
}

# cut pins move from their old nets to the gates' outputs
foreach cut $cuts {
  lassign $cut name pin gate
  set iterm [[register $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $outputs $gate]
  lappend touched $old
  puts "metal_eco: $name/$pin moves from [$old getName] to [[dict get $outputs $gate] getName]"
}

# Every net whose pins changed loses its wires and guides and is routed again on the change's layers. The router
# routes a net with wire above its top layer anew in any case, so such a net is named: its old upper layers change.
set touched [lsort -unique $touched]
set rerouted {}
foreach net $touched {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set layers {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL"} { dict set layers [$layer getName] 1 }
    }
    set above [lmap layer [dict keys $layers] {
      if {[[$block getTech] findLayer $layer] ne "NULL" && [[[$block getTech] findLayer $layer] getRoutingLevel] > [[[$block getTech] findLayer $top] getRoutingLevel]} { set layer } else continue
    }]
    if {$above ne {}} { puts "metal_eco: [$net getName] had wire on [lsort $above], routed again below" }
    odb::dbWire_destroy $wire
  }
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  lappend rerouted [$net getName]
}
set rerouted [lsort $rerouted]
puts "metal_eco: [llength $used] spares used, [llength $rerouted] nets rerouted: $rerouted"

set_routing_layers -signal $bottom-$top
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_metal_eco.rpt
# The changed nets are routed on the change's layers. A net with wire above those layers is marked fixed for the
# call, so that the router neither routes it anew nor moves it, and the upper layers stay as they are. Other nets
# keep their wires but may be moved to make way: held fixed too, wires beside an island's pins left end-of-line
# faults that no route of the changed nets could clear.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [lsearch -exact -sorted $rerouted [$net getName]] >= 0} continue
  if {![above_layers $net $top]} continue
  lappend held [list $net [$net getWireType]]
  $net setWireType FIXED
}
proc violations {report} {
  set handle [open $report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}
set first [lsearch -all -inline -not $rerouted spare_*_tie]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -first_nets $first \
  -output_drc $::env(REPORTS)/metal_eco_drc.rpt -verbose 0

# A check of the whole layout follows each route, and each further call starts from the wires as they are.
set check $::env(REPORTS)/metal_eco_check.rpt
for {set round 1} {1} {incr round} {
  detailed_route -check_only -output_drc $check -verbose 0
  set found [violations $check]
  puts "metal_eco: check $round finds $found violations"
  if {!$found} break
  if {$round == 3} { error "metal_eco: $found violations left after [expr {$round - 1}] more routes" }
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -first_nets $first \
    -output_drc $::env(REPORTS)/metal_eco_drc.rpt -verbose 0
}
foreach entry $held { [lindex $entry 0] setWireType [lindex $entry 1] }
puts "metal_eco: [llength $held] nets with wire above $top held while the changed ones were routed"

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*} [file rootname $::env(OUTPUT)].v

# the patch: every pin that changed its net
set handle [open [file rootname $::env(OUTPUT)].patch w]
puts $handle "# metal-only change: spare, type, pin and net"
foreach entry $used {
  lassign $entry name inst pins
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    puts $handle [format "%-12s %s %s %s" $name [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
  }
}
foreach cut $cuts {
  lassign $cut name pin gate
  puts $handle [format "%-12s %s %s %s" cut [[register $name] getName] $pin [[dict get $outputs $gate] getName]]
}
close $handle

# the spare flops and the registers of the RTL that they took
set handle [open [file rootname $::env(OUTPUT)].registers w]
puts $handle "# spare flop and the RTL register that it holds"
dict for {gate register} $flop_registers {
  set entry [lsearch -inline -index 0 $used $gate]
  if {$entry eq ""} { error "metal_eco: register $register names gate $gate, which the change does not make" }
  puts $handle "[[lindex $entry 1] getName] $register"
}
close $handle

# the new paths and the worst of the level on extracted parasitics
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    puts [format "slack: %s %s %.1f ps" $check $corner $worst]
  }
}
set endpoints {}
foreach entry $used {
  lassign $entry name inst
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend endpoints [get_pins [$inst getName]/D] }
}
foreach cut $cuts { lappend endpoints [get_pins [[register [lindex $cut 0]] getName]/[lindex $cut 1]] }
foreach corner {slow fast} {
  foreach delay {max min} {
    report_checks -to $endpoints -path_delay $delay -corner $corner -group_path_count 4 -endpoint_path_count 1 \
      -format full_clock_expanded -digits 1 >> $::env(REPORTS)/metal_eco_paths.txt
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/metal_eco_electrical.txt
