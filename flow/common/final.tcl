# Final layout of a partition: fill, supplies, and the database, DEF and netlist that are handed off

source flow/common/open.tcl
source flow/common/settings.tcl

# fill
# Every threshold flavour in the layout needs its own fillers, which carry its implant.
set fillers {}
foreach flavour [lmap vt [setting VT] { string map {VT {}} $vt }] {
  lappend fillers FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour DECAPx1_ASAP7_75t_$flavour DECAPx2_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def

# The netlist leaves out the cells that have no function, as the top and the simulator expect.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*} \
  [file rootname $::env(OUTPUT)].v

# results on extracted parasitics
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/final_electrical.txt
report_clock_skew -digits 1
