name,figure,value
chiffon_vtf,bench_lane0_sample_to_list_cycles,44
chiffon_vtf,bench_lane1_sample_to_list_cycles,44
chiffon_vtf,bench_lane2_sample_to_list_cycles,45
chiffon_vtf,bench_lane3_sample_to_list_cycles,45
chiffon_vtf,bench_tile_cycles,128
chiffon_vtf,bench_tile_cycles_late_fabric,128
chiffon_vtf,bench_tile_cycles_late_fabric_full_lists,128
chiffon_vtf,cell_area_um2,4130.47
chiffon_vtf,core_area_um2,83661.4
chiffon_vtf,die_area_um2,153360
chiffon_vtf,excepted_endpoints,92
chiffon_vtf,exceptions,4
chiffon_vtf,hold_slack_ns,0.008081
chiffon_vtf,period_ns,0.7407
chiffon_vtf,power_mw,384.999
chiffon_vtf,setup_slack_ns,0.04185
chiffon_vtf,synth_cells,14259
chiffon_vtf,timed_endpoints,33934
chiffon_vtf,wire_length_um,450963
chiffon_vtf_eco,bench_lane0_sample_to_list_cycles,44
chiffon_vtf_eco,bench_lane1_sample_to_list_cycles,44
chiffon_vtf_eco,bench_lane2_sample_to_list_cycles,45
chiffon_vtf_eco,bench_lane3_sample_to_list_cycles,45
chiffon_vtf_eco,bench_tile_cycles,128
chiffon_vtf_eco,bench_tile_cycles_late_fabric,128
chiffon_vtf_eco,bench_tile_cycles_late_fabric_full_lists,128
chiffon_vtf_eco,cell_area_um2,4130.47
chiffon_vtf_eco,core_area_um2,83661.4
chiffon_vtf_eco,die_area_um2,153360
chiffon_vtf_eco,excepted_endpoints,92
chiffon_vtf_eco,exceptions,4
chiffon_vtf_eco,hold_slack_ns,0.008029
chiffon_vtf_eco,period_ns,0.7407
chiffon_vtf_eco,power_mw,414.599
chiffon_vtf_eco,setup_slack_ns,0.04185
chiffon_vtf_eco,synth_cells,14259
chiffon_vtf_eco,timed_endpoints,33934
chiffon_vtf_eco,wire_length_um,450963
chiffon_vtf_metal_eco,bench_lane0_sample_to_list_cycles,44
chiffon_vtf_metal_eco,bench_lane1_sample_to_list_cycles,44
chiffon_vtf_metal_eco,bench_lane2_sample_to_list_cycles,45
chiffon_vtf_metal_eco,bench_lane3_sample_to_list_cycles,45
chiffon_vtf_metal_eco,bench_tile_cycles,128
chiffon_vtf_metal_eco,bench_tile_cycles_late_fabric,128
chiffon_vtf_metal_eco,bench_tile_cycles_late_fabric_full_lists,128
chiffon_vtf_metal_eco,cell_area_um2,4130.47
chiffon_vtf_metal_eco,core_area_um2,83661.4
chiffon_vtf_metal_eco,die_area_um2,153360
chiffon_vtf_metal_eco,excepted_endpoints,92
chiffon_vtf_metal_eco,exceptions,4
chiffon_vtf_metal_eco,hold_slack_ns,0.008029
chiffon_vtf_metal_eco,period_ns,0.7407
chiffon_vtf_metal_eco,power_mw,414.603
chiffon_vtf_metal_eco,setup_slack_ns,0.041041
chiffon_vtf_metal_eco,synth_cells,14223
chiffon_vtf_metal_eco,timed_endpoints,33938
chiffon_vtf_metal_eco,wire_length_um,452463
vtf_dedupe,bench_lane0_sample_to_list_cycles,44
vtf_dedupe,bench_lane1_sample_to_list_cycles,44
vtf_dedupe,bench_lane2_sample_to_list_cycles,45
vtf_dedupe,bench_lane3_sample_to_list_cycles,45
vtf_dedupe,bench_tile_cycles,128
vtf_dedupe,cell_area_um2,10390.2
vtf_dedupe,core_area_um2,26202
vtf_dedupe,die_area_um2,26976.5
vtf_dedupe,excepted_endpoints,0
vtf_dedupe,exceptions,1
vtf_dedupe,hold_slack_ns,0.011348
vtf_dedupe,period_ns,0.7407
vtf_dedupe,power_mw,81.3215
vtf_dedupe,setup_slack_ns,0.082199
vtf_dedupe,synth_cells,44797
vtf_dedupe,timed_endpoints,81213
vtf_dedupe,wire_length_um,478492
vtf_lane,bench_lane0_sample_to_list_cycles,44
vtf_lane,bench_lane1_sample_to_list_cycles,44
vtf_lane,bench_lane2_sample_to_list_cycles,45
vtf_lane,bench_lane3_sample_to_list_cycles,45
vtf_lane,bench_tile_cycles,128
vtf_lane,cell_area_um2,10341.6
vtf_lane,core_area_um2,26231.9
vtf_lane,die_area_um2,26966.2
vtf_lane,excepted_endpoints,0
vtf_lane,exceptions,1
vtf_lane,hold_slack_ns,0.008099
vtf_lane,period_ns,0.7407
vtf_lane,power_mw,71.8154
vtf_lane,setup_slack_ns,0.053601
vtf_lane,synth_cells,57741
vtf_lane,timed_endpoints,56595
vtf_lane,wire_length_um,422464
vtf_lane_eco,bench_lane_beats_taken_stalled,32
vtf_lane_eco,bench_lane_latency_cycles,13
vtf_lane_eco,bench_lane_marker_cycles,14
vtf_lane_eco,cell_area_um2,10355.6
vtf_lane_eco,core_area_um2,26231.9
vtf_lane_eco,die_area_um2,26966.2
vtf_lane_eco,eco_changed_pct,0.189593
vtf_lane_eco,excepted_endpoints,0
vtf_lane_eco,exceptions,1
vtf_lane_eco,hold_slack_ns,0.004903
vtf_lane_eco,period_ns,0.7407
vtf_lane_eco,power_mw,79.1854
vtf_lane_eco,setup_slack_ns,0.053548
vtf_lane_eco,synth_cells,58323
vtf_lane_eco,timed_endpoints,56675
vtf_lane_eco,wire_length_um,425528
