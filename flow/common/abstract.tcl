# Abstract of a partition for the top: LEF, and Liberty at the one corner loaded in this session
# The constraints come without set_driving_cell, since a timing model would otherwise count the driver of
# the clock port into every arc.

source flow/common/open.tcl

estimate_parasitics -placement
write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) $::env(OUTPUT_LIB)
if {[info exists ::env(OUTPUT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
}
