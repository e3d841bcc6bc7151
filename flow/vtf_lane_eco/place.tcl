# Placement of the patch: the new cells legalised around locked frozen cells, then their clock, scan enable
# and scan chain links

source flow/common/open.tcl
source flow/common/settings.tcl
source flow/vtf_lane_eco/common.tcl
source $::env(PATCH)

set new_cells [dict create]
foreach row $eco_new_cells { dict set new_cells [escaped [lindex $row 0]] 1 }

# legalise the new cells alone
set record [placement_record]
dict for {name state} $new_cells { dict unset record $name }
place_changed $record

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

proc nearest {cell candidates} {
  set best ""
  foreach candidate $candidates {
    if {$candidate eq "NULL"} continue
    set length [distance $cell $candidate]
    if {$best eq "" || $length < $best_length} {
      set best $candidate
      set best_length $length
    }
  }
  return $best
}

set touched [dict create]
proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

# clocks
# A new flop hangs on the clock tree leaf of the nearest flop that the patched netlist clocks alike, where
# that leaf has room under the fanout limit.
proc sinks {net} { llength [lsearch -all [lmap iterm [$net getITerms] { $iterm isInputSignal }] 1] }
foreach row $eco_clocks {
  lassign $row name pin siblings
  set cell [$block findInst [escaped $name]]
  set siblings [lmap sibling $siblings { $block findInst [escaped $sibling] }]
  set roomy [lmap sibling $siblings {
    if {$sibling eq "NULL" || [sinks [[$sibling findITerm $pin] getNet]] >= [setting MAX_FANOUT]} continue
    set sibling
  }]
  set sibling [nearest $cell [expr {[llength $roomy] ? $roomy : $siblings}]]
  move_pin [$cell findITerm $pin] [[$sibling findITerm $pin] getNet]
}

# scan enable and chain links
# A new flop takes the scan enable of its nearest frozen flop, behind the enable's buffer tree, and enters
# that flop's chain right after it.
proc is_link {iterm} {
  expr {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_buffer* [[$iterm getInst] getName]]}
}

# The pin where a flop's chain link leaves its output: the scan input that the output reaches through buffers
# and inverters, or the first of these whose whole fan-out is the link
proc chain_links {net} {
  set links {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set cell [$iterm getInst]
    if {[is_link $iterm]} {
      lappend links $iterm
    } elseif {[regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
      set output [[$cell findITerm Y] getNet]
      if {$output eq "NULL"} continue
      set below [chain_links $output]
      set pure [llength $below]
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && [lsearch -exact $below $load] < 0} { set pure 0 }
      }
      if {$pure} {
        lappend links $iterm
      } else {
        lappend links {*}$below
      }
    }
  }
  return $links
}

set frozen_flops {}
foreach cell [$block getInsts] {
  if {[string match SDFH* [[$cell getMaster] getName]] && ![dict exists $new_cells [$cell getName]]} {
    lappend frozen_flops $cell
  }
}
set stitched 0
foreach name [dict keys $new_cells] {
  set flop [$block findInst $name]
  if {![string match SDFH* [[$flop getMaster] getName]]} continue
  set neighbour [nearest $flop $frozen_flops]
  move_pin [$flop findITerm SE] [[$neighbour findITerm SE] getNet]

  # The new flop goes in where the link leaves the shared wiring, so that the link's inverters stay paired.
  set moved [chain_links [[$neighbour findITerm QN] getNet]]
  if {[llength $moved] != 1} { error "eco: [$neighbour getName] leads to [llength $moved] scan inputs" }
  set link [[lindex $moved 0] getNet]
  move_pin [lindex $moved 0] [[$flop findITerm QN] getNet]
  move_pin [$flop findITerm SI] $link
  incr stitched
}

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $new_cells] cells placed, [llength $eco_clocks] clock pins joined, $stitched flops stitched,\
  [dict size $touched] more nets to route again"

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
