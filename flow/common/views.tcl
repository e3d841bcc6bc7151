# Hand-off views of a final partition, one corner or mode a session: SPEF, resolved constraints, Liberty
# and LEF, each where the environment names a file for it

source flow/common/open.tcl

# parasitics
if {[info exists ::env(OUTPUT_SPEF)]} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(OUTPUT_SPEF)
}
if {[info exists ::env(INPUT_SPEF)]} {
  read_spef $::env(INPUT_SPEF)
}

if {[info exists ::env(OUTPUT_SDC)]} {
  write_sdc $::env(OUTPUT_SDC)
}
if {[info exists ::env(OUTPUT_LIB)]} {
  write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) $::env(OUTPUT_LIB)
}
if {[info exists ::env(OUTPUT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
}
