# Top scan chains in the order of the clock tree, after it is built
# The chains of placement are stitched again so that each link joins flops on the same leaf of the tree,
# or on neighbouring leaves, and shares as much clock path as the tree allows. The tree is walked from
# each clock port, the nearest branch first, and each leaf's flops are taken by nearest neighbour. The core
# flops are cut into CORE_CHAINS chains of equal count and the reg_clk flops make the last REG_CHAINS.

set core_chains $::env(CORE_CHAINS)
set reg_chains $::env(REG_CHAINS)

proc is_flop {inst} { string match SDFH* [[$inst getMaster] getName] }
proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}
proc location {inst} { lmap value [$inst getLocation] { expr {double($value) / $::dbu} } }

# flops of one leaf, nearest first from where the chain stands
proc nearest_order {flops from} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance Inf
    for {set i 0} {$i < [llength $flops]} {incr i} {
      lassign [location [lindex $flops $i]] x y
      set distance [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
      if {$distance < $best_distance} { set best $i; set best_distance $distance }
    }
    set flop [lindex $flops $best]
    lappend order $flop
    set from [location $flop]
    set flops [lreplace $flops $best $best]
  }
  return $order
}

proc tree_walk {net from} {
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} { lappend flops $inst }
    } elseif {![[$inst getMaster] isBlock]} {
      set next [driven_net $inst]
      if {$next ne "NULL"} { lappend branches [list $next {*}[location $inst]] }
    }
  }
  set order [nearest_order $flops $from]
  if {[llength $order]} { set from [location [lindex $order end]] }
  while {[llength $branches]} {
    set best 0
    set best_distance Inf
    for {set i 0} {$i < [llength $branches]} {incr i} {
      lassign [lindex $branches $i] net x y
      set distance [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
      if {$distance < $best_distance} { set best $i; set best_distance $distance }
    }
    set walk [tree_walk [lindex $branches $best 0] $from]
    set branches [lreplace $branches $best $best]
    if {[llength $walk]} {
      lappend order {*}$walk
      set from [location [lindex $walk end]]
    }
  }
  return $order
}

set sequences {}
set counted 0
foreach {clock count} [list core_clk $core_chains reg_clk $reg_chains] {
  set flops [tree_walk [[$block findBTerm $clock] getNet] {0 0}]
  set length [expr {([llength $flops] + $count - 1) / $count}]
  if {$length > 2000} { error "scan order: [llength $flops] $clock flops need chains of $length, over 2000" }
  for {set strip 0} {$strip < $count} {incr strip} {
    lappend sequences [lrange $flops [expr {$strip * $length}] [expr {($strip + 1) * $length - 1}]]
  }
  incr counted [llength $flops]
}
set all 0
foreach inst [$block getInsts] { if {[is_flop $inst]} { incr all } }
if {$counted != $all} { error "scan order: the clock trees reach $counted of the top's $all scan flops" }

# chain ends: the net behind each scan_in port's buffers, and each scan_out port
# Repair may have shared the buffers ahead of a scan_out port with the functional loads of the last flop's
# output, so the port is taken off them and gets a buffer of its own. Those that then drive nothing go below.
proc head_net {port} {
  set net [[$::block findBTerm $port] getNet]
  for {set depth 0} {$depth < 10} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} { return $net }
      if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { set next [driven_net [$iterm getInst]] }
    }
    if {$next eq "NULL"} break
    set net $next
  }
  error "scan order: $port reaches no scan input"
}
set heads {}
for {set chain 0} {$chain < [llength $sequences]} {incr chain} { lappend heads [head_net "scan_in\[$chain\]"] }

# A chain starts at whichever of its two ends lies nearer its scan_in port, since the functional mode times the
# port to the first flop's SI pin within half a period (the order of a strip is otherwise arbitrary).
proc port_location {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }
for {set chain 0} {$chain < [llength $sequences]} {incr chain} {
  set sequence [lindex $sequences $chain]
  set port [port_location "scan_in\[$chain\]"]
  set to_first [distance $port [location [lindex $sequence 0]]]
  set to_last [distance $port [location [lindex $sequence end]]]
  if {$to_last < $to_first} {
    lset sequences $chain [lreverse $sequence]
    puts [format "scan order: chain %d reversed, its scan_in port %.0f um from the head rather than %.0f" $chain $to_last $to_first]
  }
}

# take every link apart
set old_nets {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} continue
  set si [$inst findITerm SI]
  if {[$si getNet] ne "NULL"} { dict set old_nets [[$si getNet] getName] 1 }
  $si disconnect
}
for {set chain 0} {$chain < [llength $sequences]} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {[$port getNet] ne "NULL"} { dict set old_nets [[$port getNet] getName] 1 }
  $port disconnect
}

# stitch in the new order
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_[setting CELL_FLAVOUR]]
set chain 0
foreach sequence $sequences {
  set previous [lindex $heads $chain]
  foreach flop $sequence {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$flop getName]"]
      [$flop findITerm QN] connect $previous
    }
  }
  set out_net [odb::dbNet_create $block "scan_order_out_$chain"]
  [$block findBTerm "scan_out\[$chain\]"] connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_order_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[[lindex $sequence end] getLocation]
  $buffer setPlacementStatus PLACED
  puts "scan order: chain $chain has [llength $sequence] flops"
  incr chain
}

# Links of the old order that now drive nothing go, with the repair buffers that served only them.
proc drop_unloaded {net} {
  if {[llength [$net getBTerms]]} return
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    set driver [$iterm getInst]
  }
  if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input ne "NULL"} { drop_unloaded $input }
  } else {
    odb::dbNet_destroy $net
  }
}
set dropped 0
foreach name [dict keys $old_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set before [llength [$block getInsts]]
  drop_unloaded $net
  incr dropped [expr {$before - [llength [$block getInsts]]}]
}
puts "scan order: $dropped buffers of the old links removed"
