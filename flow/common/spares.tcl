# Spare cell islands on a grid over the placeable rows, fixed before global placement
# Sourced from a level's floorplan after its taps, grid and scan flops. Every spare input is tied low by its
# island's TIELOx1, and each spare flop is clocked, enabled from scan_en and left for the stitcher to join.

set flavour [setting CELL_FLAVOUR]
set pitch_x [setting SPARE_PITCH_X]
set pitch_y [setting SPARE_PITCH_Y]
set distance_limit [setting SPARE_DISTANCE]
set spare_clocks [setting SPARE_CLOCKS]
set near_modules [expr {[dict exists $settings SPARE_NEAR] ? [setting SPARE_NEAR] : {}}]
# clocks whose spare flops stand only in the islands beside the named modules, where that clock's logic is
set near_clocks [expr {[dict exists $settings SPARE_NEAR_CLOCKS] ? [setting SPARE_NEAR_CLOCKS] : {}}]

# island contents: name and master, in the order they stand in the row
# The kit's xp drive strengths of the two-input and AOI/OAI gates are on the flow's dont-use list, so the
# islands take their x1 sizes, which repair and a later metal change may both use.
set island_cells {
  nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1 and2_0 AND2x2 or2_0 OR2x2
  inv_0 INVx1 inv_1 INVx1 buf_0 BUFx2 ao21_0 AO21x1 aoi21_0 AOI21x1 oai21_0 OAI21x1 ao22_0 AO22x1
  xor2_0 XOR2x1 tielo_0 TIELOx1 tiehi_0 TIEHIx1
}
foreach clock $spare_clocks { lappend island_cells flop_$clock SDFHx1 }

# Cells stand SPARE_GAP_SITES apart. Abutted, a used cell's output and its tied neighbour's first input took pin
# vias on one M2 track 54 nm apart, an end-of-line fault that the router could not clear in a metal-only change.
set db [ord::get_db]
set gap [expr {[setting SPARE_GAP_SITES] * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set total_width 0
foreach {name cell} $island_cells {
  set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} { error "spares: no cell ${cell}_ASAP7_75t_$flavour in the kit" }
  dict set masters $name $master
  incr total_width [expr {[$master getWidth] + $gap}]
}

# An island stands in two rows, so that it fits the narrow channels between macros.
set halves {{} {}}
set lower_width 0
foreach {name cell} $island_cells {
  set width [expr {[[dict get $masters $name] getWidth] + $gap}]
  set half [expr {2 * ($lower_width + $width) <= $total_width ? 0 : 1}]
  if {!$half} { incr lower_width $width }
  lset halves $half [concat [lindex $halves $half] [list $name $cell]]
}
set island_width [expr {max($lower_width, $total_width - $lower_width)}]

# keep-outs: macros with their halo, and hard blockages
set halo 0
foreach key {MACRO_HALO PARTITION_HALO} {
  if {[dict exists $settings $key]} { set halo [um [setting $key]] }
}
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc subtract {intervals lo hi} {
  set kept {}
  foreach interval $intervals {
    lassign $interval a b
    if {$hi <= $a || $lo >= $b} { lappend kept $interval; continue }
    if {$lo > $a} { lappend kept [list $a $lo] }
    if {$hi < $b} { lappend kept [list $hi $b] }
  }
  return $kept
}

# free row segments, each row keyed by its lower edge
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set free [list [list [$box xMin] [$box xMax]]]
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$ky1 <= $y0 || $ky0 >= $y1} continue
    set free [subtract $free $kx0 $kx1]
  }
  set segments [expr {[dict exists $rows $y0] ? [dict get $rows $y0 free] : {}}]
  foreach segment $free { lappend segments [list {*}$segment [$box xMin]] }
  dict set rows $y0 [dict create top $y1 site [[$row getSite] getWidth] orient [$row getOrient] free $segments]
}
if {![dict size $rows]} { error "spares: no placeable rows" }

# A trial placement finds where the named modules settle, and is then taken back.
set near_targets {}
if {[llength $near_modules]} {
  global_placement -density [setting PLACE_DENSITY] -pad_left 1 -pad_right 1
  foreach module $near_modules {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
      if {[string first "$module." [string map {\\ ""} [$inst getName]]] != 0} continue
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
    if {!$count} { error "spares: no cells of $module" }
    lappend near_targets [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] $module]
    puts [format "spares: %s settles at %.1f %.1f in a trial placement" $module \
      [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus NONE }
  }
}

# cells already standing in the rows: taps and end caps
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# sample points of the free rows, every 1.08 um along each row's middle
set step [um 1.08]
set samples {}
dict for {y0 entry} $rows {
  set middle [expr {($y0 + [dict get $entry top]) / 2}]
  foreach segment [dict get $entry free] {
    lassign $segment a b
    for {set x [expr {$a + $step / 2}]} {$x < $b} {incr x $step} { lappend samples [list $x $middle] }
  }
}

# grid cells: the core cut into equal cells no larger than the pitch, the target of each being the
# centre of the free row samples inside it
set core [$block getCoreArea]
set columns [expr {int(ceil(double([$core dx]) / [um $pitch_x]))}]
set grid_rows [expr {int(ceil(double([$core dy]) / [um $pitch_y]))}]
set cell_x [expr {double([$core dx]) / $columns}]
set cell_y [expr {double([$core dy]) / $grid_rows}]
set members {}
foreach sample $samples {
  lassign $sample x y
  set column [expr {min($columns - 1, int(($x - [$core xMin]) / $cell_x))}]
  set grid_row [expr {min($grid_rows - 1, int(($y - [$core yMin]) / $cell_y))}]
  dict lappend members [list $column $grid_row] $sample
}
set targets {}
foreach key [lsort -dictionary [dict keys $members]] {
  set points [dict get $members $key]
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  lappend targets [list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}] grid]
}
lappend targets {*}$near_targets

# free gaps of one row: its segments less the cells already there
proc gaps {y0} {
  global rows taken
  set result {}
  foreach segment [dict get $rows $y0 free] {
    lassign $segment a b origin
    set pieces [list [list $a $b]]
    if {[dict exists $taken $y0]} {
      foreach interval [dict get $taken $y0] { set pieces [subtract $pieces {*}$interval] }
    }
    foreach piece $pieces { lappend result [list {*}$piece $origin] }
  }
  return $result
}

# seat an island in the pair of rows whose common gap lies nearest its target, on whole sites
proc seat {target} {
  global rows taken island_width
  lassign $target tx ty
  set best {}
  set best_cost Inf
  dict for {y0 entry} $rows {
    set y1 [dict get $entry top]
    if {![dict exists $rows $y1]} continue
    set dy [expr {abs($y1 - $ty)}]
    if {$dy >= $best_cost} continue
    set site [dict get $entry site]
    set upper [gaps $y1]
    foreach gap [gaps $y0] {
      lassign $gap a0 b0 origin
      foreach other $upper {
        lassign $other a1 b1
        set a [expr {max($a0, $a1)}]
        set b [expr {min($b0, $b1)}]
        set first [expr {$origin + (($a - $origin + $site - 1) / $site) * $site}]
        set last [expr {$origin + (($b - $island_width - $origin) / $site) * $site}]
        if {$last < $first} continue
        set wanted [expr {$origin + round(double($tx - $island_width / 2 - $origin) / $site) * $site}]
        set x [expr {min(max($wanted, $first), $last)}]
        set cost [expr {abs($x + $island_width / 2 - $tx) + $dy}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $x $y0 $y1]
        }
      }
    }
  }
  if {![llength $best]} { error "spares: no room for an island near $tx $ty" }
  lassign $best x y0 y1
  dict lappend taken $y0 [list $x [expr {$x + $island_width}]]
  dict lappend taken $y1 [list $x [expr {$x + $island_width}]]
  return $best
}

# islands
set scan_enable [[$block findBTerm scan_en] getNet]
set counts {}
set island 0
set centres {}
set report_islands {}
foreach target $targets {
  lassign [seat $target] x y0 y1
  set prefix [format spare_i%02d $island]
  set tie [odb::dbNet_create $block ${prefix}_tie]
  foreach half $halves y [list $y0 $y1] {
    set left $x
    foreach {name cell} $half {
      set master [dict get $masters $name]
      if {$cell eq "SDFHx1" && [string range $name 5 end] in $near_clocks && [lindex $target 2] eq "grid"} {
        incr left [expr {[$master getWidth] + $gap}]
        continue
      }
      set inst [odb::dbInst_create $block $master ${prefix}_$name]
      dict incr counts $cell
      $inst setOrient [dict get $rows $y orient]
      $inst setLocation $left $y
      $inst setPlacementStatus FIRM
      incr left [expr {[$master getWidth] + $gap}]
      switch $cell {
        TIELOx1 { [$inst findITerm L] connect $tie }
        TIEHIx1 {}
        SDFHx1 {
          [$inst findITerm D] connect $tie
          [$inst findITerm CLK] connect [[$block findBTerm [string range $name 5 end]] getNet]
          [$inst findITerm SE] connect $scan_enable
        }
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $tie }
          }
        }
      }
    }
  }
  $tie setDoNotTouch 1
  lappend centres [list [expr {$x + $island_width / 2}] $y1]
  lappend report_islands [format "%-10s %9.3f %9.3f  %s" $prefix [expr {double($x) / $dbu}] \
    [expr {double($y0) / $dbu}] [lindex $target 2]]
  incr island
}

# kept from repair
# The flops stay open to edits, because the stitchers connect their SI and QN after placement and the
# database refuses any connection to a dont-touch cell. Being FIRM, they still keep their place.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_$flavour"} {
    $inst setDoNotTouch 1
  }
}

# worst distance from a free row point to the nearest island centre
set worst 0
set worst_at {0 0}
foreach sample $samples {
  lassign $sample x y
  set nearest Inf
  foreach centre $centres {
    set d [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$d < $nearest} { set nearest $d }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_at $sample
  }
}
set worst_um [expr {double($worst) / $dbu}]

# report
set spare_count [tcl::mathop::+ {*}[dict values $counts]]
set handle [open $::env(REPORTS)/spares.txt w]
puts $handle "islands            $island"
puts $handle "spare cells        $spare_count"
puts $handle [format "grid               %d x %d cells of %.2f x %.2f um (pitch %s x %s um)" $columns $grid_rows \
  [expr {$cell_x / $dbu}] [expr {$cell_y / $dbu}] $pitch_x $pitch_y]
puts $handle [format "worst distance     %.2f um at %.2f %.2f (limit %s um)" $worst_um \
  [expr {double([lindex $worst_at 0]) / $dbu}] [expr {double([lindex $worst_at 1]) / $dbu}] $distance_limit]
puts $handle ""
puts $handle "cell               count"
dict for {cell count} $counts { puts $handle [format "%-18s %5d" ${cell}_ASAP7_75t_$flavour $count] }
puts $handle ""
puts $handle "island     x (um)    y (um)     placed by"
foreach line $report_islands { puts $handle $line }
close $handle
puts [format "spares: %d islands, %d cells, worst distance %.2f um" $island $spare_count $worst_um]

if {$worst_um > $distance_limit} {
  error [format "spares: a row point lies %.2f um from the nearest island, over %s um" $worst_um $distance_limit]
}
