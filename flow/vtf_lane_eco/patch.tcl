# Functional patch of the frozen lane: new cones in, dead cells out, new flops swapped to scan flops

source flow/common/open.tcl
source flow/common/settings.tcl
source flow/vtf_lane_eco/common.tcl
source $::env(PATCH)

# Fill comes back in the final stage, after routing, as in the frozen flow.
remove_fillers

# Every net the patch names is looked up before the first edit, since the edits move pins between nets.
set nets [dict create]
foreach net $eco_new_nets {
  dict set nets [reference_key [list new $net]] [odb::dbNet_create $block $net]
}
foreach row [concat $eco_connections $eco_reconnections $eco_relinks] {
  set reference [reference_key [lindex $row 2]]
  if {![dict exists $nets $reference]} { dict set nets $reference [layout_net $reference] }
}

# new cells
foreach row $eco_new_cells {
  lassign $row name master
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] [escaped $name]]
  if {$cell eq "NULL"} { error "eco: cannot create $name ($master)" }
}
foreach row $eco_connections {
  lassign $row name pin reference
  [[$block findInst [escaped $name]] findITerm $pin] connect [dict get $nets [reference_key $reference]]
}

# changed endpoints and scan links around removed flops
set touched [dict create]
foreach row [concat $eco_reconnections $eco_relinks] {
  lassign $row name pin reference
  set iterm [[$block findInst [escaped $name]] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect [dict get $nets [reference_key $reference]]
}
dict for {reference net} $nets { dict set touched [$net getName] 1 }

# dead cells
foreach name $eco_removed {
  set cell [$block findInst [escaped $name]]
  if {$cell eq "NULL"} { error "eco: no cell $name to remove" }
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
  odb::dbInst_destroy $cell
}
set emptied 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr emptied
  }
}

# The new flops take the scan flop as the frozen ones did; their chain links follow their placement.
source flow/common/scan_swap.tcl

# Each new cell starts at the mean place of the placed cells it shares logic nets with; cells that meet only
# new cells wait for a later round. The scan and clock pins are left out, since the new flops would otherwise
# be drawn to the scan enable's port.
set pending [lmap row $eco_new_cells { escaped [lindex $row 0] }]
for {set round 0} {$round < 20 && [llength $pending]} {incr round} {
  set waiting {}
  foreach name $pending {
    set cell [$block findInst $name]
    set xs {}
    set ys {}
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getName] in {SE SI CLK}} continue
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $cell || ![$neighbour isPlaced]} continue
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} {
      lappend waiting $name
      continue
    }
    $cell setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $cell setPlacementStatus PLACED
  }
  set pending $waiting
}
if {[llength $pending]} { error "eco: no place found for [llength $pending] new cells" }

# The router lays every net whose pins changed again.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $eco_new_cells] cells added, [llength $eco_removed] removed, [llength $eco_reconnections]\
  endpoints moved, [dict size $touched] nets to route again, $emptied nets emptied"

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
