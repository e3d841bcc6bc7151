# Die and partition outlines (um), read by the partitions' and the top's floorplans

# Heights are multiples of 2.16 um (eight rows, and a whole number of M4 tracks), widths of 0.432 um
# (whole sites and M5 tracks), so that pins of neighbouring partitions meet on the same tracks.
set strip_height 20.52
set strip_channel 2.16
set row_channel 8.64
set spine_channel 4.32

# Sizes come from the first synthesis of each partition, with cells and macros counted together against
# the core, as the floorplan check counts them. A lane has 8,400 um2 of cells, 9,200 with scan flops, and
# 6,224 um2 of setup stores. The dedupe has 7,700 um2 of cells, 8,900 with scan flops, and 6,340 um2 of
# banks and lists. Cores of 26,200 um2 for each start at 59 and 58%, and repair, the clock tree and hold
# buffers take them to about 63%. The dedupe keeps 2 points for the pipeline stages its issue logic still
# needs. The lane height then makes the die 2:1.
set lane_width 219.024
set lane_height 123.12
set dedupe_width 105.84
set dedupe_height [expr {2 * $lane_height + $row_channel}]

set die_width [expr {2 * $lane_width + 2 * $spine_channel + $dedupe_width}]
set die_height [expr {$strip_height + $strip_channel + $dedupe_height}]

# placement of each partition: lower-left corner of its outline and orientation
# The east lanes are mirrored about their vertical axis, so that every lane's key outputs face the spine.
set partition_bottom [expr {$strip_height + $strip_channel}]
set north_bottom [expr {$partition_bottom + $lane_height + $row_channel}]
set east_left [expr {$lane_width + 2 * $spine_channel + $dedupe_width}]
array set origin [list \
  u_lane0 [list 0.0 $partition_bottom R0] \
  u_lane1 [list $east_left $partition_bottom MY] \
  u_lane2 [list 0.0 $north_bottom R0] \
  u_lane3 [list $east_left $north_bottom MY] \
  u_dedupe [list [expr {$lane_width + $spine_channel}] $partition_bottom R0]]

# key link pins
# Each lane's key pins sit on its inner edge, and the dedupe's pins for that lane at the same height on
# the facing long side, so the top joins them with straight M4 wires across the channel.
set key_pitch 0.192
set key_first [expr {0.012 + 48 * round(($lane_height / 2 - 9.0) / 0.048) * 0.001}]
proc key_pin_names {} {
  set names {key_valid key_ready key_last key_mask[0] key_mask[1]}
  for {set bit 0} {$bit < 88} {incr bit} { lappend names "key_data\[$bit\]" }
  return $names
}
proc dedupe_key_pin_name {lane name} {
  if {[regexp {^(key_\w+)\[(\d+)\]$} $name -> bus bit]} {
    set width [expr {$bus eq "key_mask" ? 2 : 88}]
    return "$bus\[[expr {$lane * $width + $bit}]\]"
  }
  return "$name\[$lane\]"
}
