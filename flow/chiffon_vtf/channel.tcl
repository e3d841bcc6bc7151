# The north lanes' pipeline registers in the channel between the lane rows
# Placement takes nearly all of them there unaided, between their drivers in the strip and the lane's
# pins, and the few that it leaves in the strip are moved up for legalisation to seat. A region that held
# them did worse: legalisation keeps other cells out of a region, so repair buffers on the M7 wires up to
# the channel were carried up to 100 um sideways (-79 ps at placement, against +77 ps without it).

proc move_into_channels {{mode move}} {
  global block origin partition_bottom lane_height lane_width north_bottom
  set bottom [um [expr {$partition_bottom + $lane_height}]]
  set top [um $north_bottom]
  set middle [expr {($bottom + $top) / 2}]
  foreach lane {2 3} stage [setting NORTH_STAGES] {
    lassign $origin(u_lane$lane) x y orientation
    set left [um $x]
    set right [um [expr {$x + $lane_width}]]
    set inside 0
    set outside {}
    foreach inst [$block getInsts] {
      if {[string first "$stage." [string map {\\ ""} [$inst getName]]] != 0} continue
      lassign [$inst getLocation] cell_x cell_y
      if {$cell_x >= $left && $cell_x < $right && $cell_y >= $bottom && $cell_y < $top} {
        incr inside
        continue
      }
      lappend outside [$inst getName]
      if {$mode eq "move"} {
        $inst setLocation [expr {min(max($cell_x, $left), $right - [[$inst getMaster] getWidth])}] $middle
      }
    }
    puts "channel: $inside registers of $stage under lane $lane, [llength $outside] outside"
    if {$mode eq "-check" && ([llength $outside] || !$inside)} {
      error "registers of $stage outside the channel, such as [lindex $outside 0]"
    }
  }
}
