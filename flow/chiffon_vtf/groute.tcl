# Global routing of the placed top, and the congestion of the south strip

source flow/common/open.tcl
source flow/common/settings.tcl
source flow/common/outline.tcl

set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS)/congestion.rpt

# overflow in the strip
# The strip carries every east-west top wire, since the partitions leave the top only M7 above them.
set strip_top [um $partition_bottom]
set markers 0
set in_strip 0
if {[file exists $::env(REPORTS)/congestion.rpt]} {
  set handle [open $::env(REPORTS)/congestion.rpt]
  foreach line [split [read $handle] \n] {
    if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x0 y0 x1 y1]} {
      incr markers
      if {$y0 < $partition_bottom} { incr in_strip }
    }
  }
  close $handle
}
puts "congestion: $markers overflow markers, $in_strip of them in the south strip"

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $::env(OUTPUT)
