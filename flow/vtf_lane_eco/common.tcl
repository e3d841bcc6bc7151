# Names and nets shared by the ECO stages

# Cell names from the netlist use plain brackets; the database escapes them.
proc escaped {name} {
  string map {\\[ \\[ \\] \\] [ \\[ ] \\]} $name
}

# A net named by the patch: the one on a driving pin, a port's own net, or a new one
proc layout_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    pin {
      set cell [$::block findInst [escaped $name]]
      if {$cell eq "NULL"} { error "eco: no cell $name in the layout" }
      set net [[$cell findITerm $pin] getNet]
    }
    port_net { set net [[$::block findBTerm $name] getNet] }
    default { error "eco: unknown net reference $reference" }
  }
  if {$net eq "NULL"} { error "eco: no net on $reference" }
  return $net
}

proc reference_key {reference} { list {*}$reference }

# The ECO's own settings join the lane's.
set handle [open flow/vtf_lane_eco/settings.mk]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*([A-Z_][A-Z0-9_]*)\s*=\s*(.*?)\s*$} $line -> key value]} { dict set ::settings $key $value }
}
close $handle

# Placement state of every cell, to tell which ones a step resized, moved or added
proc placement_record {} {
  set record [dict create]
  foreach cell [$::block getInsts] {
    dict set record [$cell getName] [list [[$cell getMaster] getName] {*}[$cell getLocation] [$cell getOrient]]
  }
  return $record
}

# Legalise only the cells that are not as they were in the record.
proc place_changed {record} {
  set locked {}
  foreach cell [$::block getInsts] {
    set name [$cell getName]
    if {[$cell getPlacementStatus] ne "PLACED" || ![dict exists $record $name]} continue
    if {[dict get $record $name] ne [list [[$cell getMaster] getName] {*}[$cell getLocation] [$cell getOrient]]} continue
    $cell setPlacementStatus LOCKED
    lappend locked $cell
  }
  detailed_placement
  foreach cell $locked { $cell setPlacementStatus PLACED }
  check_placement
}

# Nets on every cell that is not as it was in the record lose their wires, so that the router lays them again.
proc unroute_changed {record} {
  set nets [dict create]
  foreach cell [$::block getInsts] {
    set name [$cell getName]
    if {[dict exists $record $name] && [dict get $record $name] eq \
        [list [[$cell getMaster] getName] {*}[$cell getLocation] [$cell getOrient]]} continue
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  return [dict size $nets]
}
