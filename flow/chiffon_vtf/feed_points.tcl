# Supply feed points of the top for sign-off's [power] table: tclsh flow/chiffon_vtf/feed_points.tcl
# The GPU's grid feeds the M9 straps where they cross the M8 straps of the same net, every FEED_PITCH in
# both directions. With the straps' offset of 5 um, pdngen puts VSS at 5 um and VDD half a pitch later.

source flow/common/outline.tcl
set handle [open flow/chiffon_vtf/settings.mk]
regexp -line {^FEED_PITCH\s*=\s*(\S+)} [read $handle] -> pitch
close $handle

puts "\[power\]"
foreach net {VSS VDD} first [list 5.0 [expr {5.0 + $pitch / 2}]] {
  set points {}
  for {set x $first} {$x < $die_width - 1.0} {set x [expr {$x + $pitch}]} {
    for {set y $first} {$y < $die_height - 1.0} {set y [expr {$y + $pitch}]} {
      lappend points [format {["M9", %.1f, %.1f]} $x $y]
    }
  }
  puts "sources.$net = \["
  foreach point $points { puts "  $point," }
  puts "\]"
}
