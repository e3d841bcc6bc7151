name,figure,value
chiffon_vtf,bench_lane0_sample_to_list_cycles,44
chiffon_vtf,bench_lane1_sample_to_list_cycles,44
chiffon_vtf,bench_lane2_sample_to_list_cycles,45
chiffon_vtf,bench_lane3_sample_to_list_cycles,45
chiffon_vtf,bench_tile_cycles,128
chiffon_vtf,bench_tile_cycles_late_fabric,128
chiffon_vtf,bench_tile_cycles_late_fabric_full_lists,128
chiffon_vtf,cell_area_um2,3705.75
chiffon_vtf,core_area_um2,83661.4
chiffon_vtf,die_area_um2,153360
chiffon_vtf,excepted_endpoints,92
chiffon_vtf,exceptions,4
chiffon_vtf,hold_slack_ns,0.009868
chiffon_vtf,period_ns,0.7407
chiffon_vtf,power_mw,380.73
chiffon_vtf,setup_slack_ns,0.03143
chiffon_vtf,synth_cells,14227
chiffon_vtf,timed_endpoints,33877
chiffon_vtf,wire_length_um,441672
chiffon_vtf_eco,bench_lane0_sample_to_list_cycles,44
chiffon_vtf_eco,bench_lane1_sample_to_list_cycles,44
chiffon_vtf_eco,bench_lane2_sample_to_list_cycles,45
chiffon_vtf_eco,bench_lane3_sample_to_list_cycles,45
chiffon_vtf_eco,bench_tile_cycles,128
chiffon_vtf_eco,bench_tile_cycles_late_fabric,128
chiffon_vtf_eco,bench_tile_cycles_late_fabric_full_lists,128
chiffon_vtf_eco,cell_area_um2,3705.75
chiffon_vtf_eco,core_area_um2,83661.4
chiffon_vtf_eco,die_area_um2,153360
chiffon_vtf_eco,excepted_endpoints,92
chiffon_vtf_eco,exceptions,4
chiffon_vtf_eco,hold_slack_ns,0.009868
chiffon_vtf_eco,period_ns,0.7407
chiffon_vtf_eco,power_mw,409.778
chiffon_vtf_eco,setup_slack_ns,0.03143
chiffon_vtf_eco,synth_cells,14227
chiffon_vtf_eco,timed_endpoints,33877
chiffon_vtf_eco,wire_length_um,441672
vtf_dedupe,bench_lane0_sample_to_list_cycles,44
vtf_dedupe,bench_lane1_sample_to_list_cycles,44
vtf_dedupe,bench_lane2_sample_to_list_cycles,45
vtf_dedupe,bench_lane3_sample_to_list_cycles,45
vtf_dedupe,bench_tile_cycles,128
vtf_dedupe,cell_area_um2,10240.7
vtf_dedupe,core_area_um2,26202
vtf_dedupe,die_area_um2,26976.5
vtf_dedupe,excepted_endpoints,0
vtf_dedupe,exceptions,1
vtf_dedupe,hold_slack_ns,0.010738
vtf_dedupe,period_ns,0.7407
vtf_dedupe,power_mw,80.7732
vtf_dedupe,setup_slack_ns,0.05161
vtf_dedupe,synth_cells,44908
vtf_dedupe,timed_endpoints,80431
vtf_dedupe,wire_length_um,480033
vtf_lane,bench_lane0_sample_to_list_cycles,44
vtf_lane,bench_lane1_sample_to_list_cycles,44
vtf_lane,bench_lane2_sample_to_list_cycles,45
vtf_lane,bench_lane3_sample_to_list_cycles,45
vtf_lane,bench_tile_cycles,128
vtf_lane,cell_area_um2,10135.1
vtf_lane,core_area_um2,26231.9
vtf_lane,die_area_um2,26966.2
vtf_lane,excepted_endpoints,0
vtf_lane,exceptions,1
vtf_lane,hold_slack_ns,0.00662
vtf_lane,period_ns,0.7407
vtf_lane,power_mw,71.0286
vtf_lane,setup_slack_ns,0.04692
vtf_lane,synth_cells,57741
vtf_lane,timed_endpoints,56478
vtf_lane,wire_length_um,421348
vtf_lane_eco,bench_lane_beats_taken_stalled,32
vtf_lane_eco,bench_lane_latency_cycles,13
vtf_lane_eco,bench_lane_marker_cycles,14
vtf_lane_eco,cell_area_um2,10147.7
vtf_lane_eco,core_area_um2,26231.9
vtf_lane_eco,die_area_um2,26966.2
vtf_lane_eco,eco_changed_pct,0.20472
vtf_lane_eco,excepted_endpoints,0
vtf_lane_eco,exceptions,1
vtf_lane_eco,hold_slack_ns,0.005457
vtf_lane_eco,period_ns,0.7407
vtf_lane_eco,power_mw,78.2619
vtf_lane_eco,setup_slack_ns,0.046937
vtf_lane_eco,synth_cells,58323
vtf_lane_eco,timed_endpoints,56558
vtf_lane_eco,wire_length_um,424509
