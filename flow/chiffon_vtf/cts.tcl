# Clock trees of the top, then setup and hold repair against them

source flow/common/open.tcl
source flow/common/settings.tcl

# scan_en as in placement: free for hold, its setup left to the shift mode
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
set_max_fanout [setting MAX_FANOUT] [current_design]

# trees
# The partitions' abstracts carry their insertion delay, which the tree builder balances the top's
# registers against. The skew limit holds the top's own registers together, since the port budgets count
# from their mean arrival.
set_wire_rc -clock -layer M5
set flavour [setting CELL_FLAVOUR]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$flavour \
  -buf_list [list BUFx4_ASAP7_75t_$flavour BUFx8_ASAP7_75t_$flavour BUFx12_ASAP7_75t_$flavour] \
  -max_skew [setting CLOCK_SKEW]
set_propagated_clock [all_clocks]

# Port budgets take their reference register only now.
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]

# repair
# The scan links between neighbouring flops need most of the hold buffers, which the default share of
# the design's cells cuts off halfway (3,854 buffers, -54 ps).
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin [setting HOLD_MARGIN] -max_buffer_percent [setting HOLD_BUFFER_PERCENT]
detailed_placement
check_placement

# results
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(REPORTS)/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(REPORTS)/cts_hold.txt

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
