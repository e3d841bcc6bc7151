# chiffon_vtf floorplan: outline, partitions, pins, keep-outs, taps, grid and scan flops

source flow/chiffon_vtf/open.tcl
source flow/common/settings.tcl
source flow/common/outline.tcl

# outline
set margin [setting CORE_MARGIN]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# partitions
# They stand against the die's edges, outside the core, whose margin keeps the rows' rails clear of the
# top's pins, so they are placed directly rather than by the macro placer, which keeps to the core. Each
# is moved onto the top's M4 and M5 tracks (0.048 um pitch, 0.012 um offset), which its pins follow from
# its own origin, or mirrored from its far edge: the outline's 22.68 um is half a pitch off them, and so
# is the east lanes' mirrored edge, which left 1,494 pins that the router could not reach. A partition
# moves half a pitch at most, towards the middle of the die.
proc on_track {position size mirrored middle} {
  set pitch [um 0.048]
  set wanted [expr {$mirrored ? (2 * [um 0.012] - $size) % $pitch : 0}]
  set below [expr {$position - ($position - $wanted) % $pitch}]
  if {$below == $position} { return $position }
  set above [expr {$below + $pitch}]
  if {$position - $below != $above - $position} {
    return [expr {$position - $below < $above - $position ? $below : $above}]
  }
  return [expr {$position + $size / 2 < $middle ? $above : $below}]
}

foreach name [lsort [array names origin]] {
  lassign $origin($name) x y orientation
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "partition $name is not in the netlist" }
  set master [$inst getMaster]
  set track_x [on_track [um $x] [$master getWidth] [expr {$orientation eq "MY"}] [um [expr {$die_width / 2}]]]
  set track_y [on_track [um $y] [$master getHeight] 0 [um [expr {$die_height / 2}]]]
  $inst setOrient $orientation
  $inst setLocation $track_x $track_y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] != $track_x || [$box yMin] != $track_y} { error "partition $name is not where it was put" }
  puts [format "partition: %s at %.3f %.3f %s" $name [expr {double($track_x) / $dbu}] [expr {double($track_y) / $dbu}] $orientation]
}

# keep-outs over the partitions for top cells
foreach name [lsort [array names origin]] {
  set box [[$block findInst $name] getBBox]
  odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The spine channels keep no rows beside the lanes (see the taps), and these blockages keep global
# placement out of them too, or legalisation would carry its cells 100 um to the nearest row.
foreach left [list $lane_width [expr {$lane_width + $spine_channel + $dedupe_width}]] {
  set right [expr {$left + $spine_channel}]
  foreach {bottom top} [list $partition_bottom [expr {$partition_bottom + $lane_height}] $north_bottom $die_height] {
    odb::dbBlockage_create $block [um $left] [um $bottom] [um $right] [um $top]
  }
}

# south pins: sample link, record link and AXI4 master from west to east, each in bit order
proc ordered_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
  }
  return $names
}

# The samples enter under lane 0's inner end, the records under the spine and the AXI4 master beyond
# it, under lane 1's inner end.
set spine_left [expr {$lane_width + $spine_channel}]
set spine_right [expr {$spine_left + $dedupe_width}]
set sample_span [list [expr {$lane_width - [setting SAMPLE_PIN_SPAN]}] $lane_width]
set record_span [list $spine_left $spine_right]
set axi_span [list $east_left [expr {$east_left + [setting AXI_PIN_SPAN]}]]
foreach {patterns span} [list \
  {smp_valid smp_ready smp_last smp_data*} $sample_span \
  {rec_valid rec_ready rec_last rec_data*} $record_span \
  {m_axi_aw* m_axi_w* m_axi_b*} $axi_span] {
  lassign $span left right
  set_io_pin_constraint -pin_names [ordered_ports $patterns] -region bottom:$left-$right -group -order
}

# west pins: AXI4-Lite, clocks and resets, scan, from south to north, in the strip below lane 0
set bottom [setting WEST_PIN_MARGIN]
set top [expr {$partition_bottom - [setting WEST_PIN_MARGIN]}]
set_io_pin_constraint -pin_names [ordered_ports {s_axil_* core_clk reg_clk core_rst_n reg_rst_n scan_en scan_in* scan_out*}] \
  -region left:$bottom-$top -group -order
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 0.096

source flow/chiffon_vtf/power.tcl

# routing keep-outs
# Over the partitions the top routes on M7 alone. The placed partitions' abstracts block only the layers
# that they already use, so the top blocks M1 to M6 itself, stopping short of the edges where the
# partitions' pins are.
set inset [um [setting PIN_CLEARANCE]]
set tech [[ord::get_db] getTech]
foreach name [lsort [array names origin]] {
  set box [[$block findInst $name] getBBox]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [expr {[$box xMin] + $inset}] \
      [expr {[$box yMin] + $inset}] [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
  }
}

source flow/common/scan_swap.tcl
source flow/common/spares.tcl

write_db $::env(OUTPUT)
