# Incremental steps on a placed or routed layout: what a repair changed, legalised and unrouted alone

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
