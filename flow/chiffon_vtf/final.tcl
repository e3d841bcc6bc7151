# Final layout of the top: fill, supplies, the database, DEF and netlist that are handed off, and the slack
# at both corners on extracted parasitics

source flow/chiffon_vtf/open.tcl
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

# The netlist leaves out the cells that have no function, as the partitions' netlists do.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*} \
  [file rootname $::env(OUTPUT)].v

# results on extracted parasitics
# scan_en is held at 0 here, as sign-off's functional mode holds it. The constraints are read again on the
# extracted wires, as sign-off reads them, so that the port budgets count from the same reference register.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    puts [format "slack: %s %s %.1f ps" $check $corner $worst]
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/final_electrical.txt
report_clock_skew -digits 1
report_clock_latency -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(REPORTS)/final_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(REPORTS)/final_hold.txt
