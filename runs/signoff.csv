name,figure,value
lec_density,bench_pass2_shots_per_kcycle,3876
lec_density,cell_area_um2,2743.04
lec_density,core_area_um2,9473.5
lec_density,die_area_um2,9928.4
lec_density,excepted_endpoints,0
lec_density,exceptions,2
lec_density,hold_slack_ns,0.009637
lec_density,period_ns,1
lec_density,power_mw,35.6427
lec_density,setup_slack_ns,0.029259
lec_density,synth_cells,13419
lec_density,timed_endpoints,15956
lec_density,wire_length_um,96440.9
lec_density_1100,bench_pass2_shots_per_kcycle,3876
lec_density_1100,cell_area_um2,2588.36
lec_density_1100,core_area_um2,9473.5
lec_density_1100,die_area_um2,9928.4
lec_density_1100,excepted_endpoints,0
lec_density_1100,exceptions,2
lec_density_1100,hold_slack_ns,0.013649
lec_density_1100,period_ns,0.909
lec_density_1100,power_mw,38.4392
lec_density_1100,setup_slack_ns,0.043613
lec_density_1100,synth_cells,14173
lec_density_1100,timed_endpoints,15956
lec_density_1100,wire_length_um,92398.8
lec_lane,bench_pass2_shots_per_kcycle,3876
lec_lane,cell_area_um2,2853.45
lec_lane,core_area_um2,10013
lec_lane,die_area_um2,10573.4
lec_lane,excepted_endpoints,0
lec_lane,exceptions,2
lec_lane,hold_slack_ns,0.009996
lec_lane,period_ns,1
lec_lane,power_mw,38.0989
lec_lane,setup_slack_ns,0.058037
lec_lane,synth_cells,15982
lec_lane,timed_endpoints,15802
lec_lane,wire_length_um,102315
lec_lane_1100,bench_pass2_shots_per_kcycle,3876
lec_lane_1100,cell_area_um2,2774.36
lec_lane_1100,core_area_um2,10013
lec_lane_1100,die_area_um2,10573.4
lec_lane_1100,excepted_endpoints,0
lec_lane_1100,exceptions,2
lec_lane_1100,hold_slack_ns,0.011044
lec_lane_1100,period_ns,0.909
lec_lane_1100,power_mw,41.6109
lec_lane_1100,setup_slack_ns,0.029658
lec_lane_1100,synth_cells,16526
lec_lane_1100,timed_endpoints,15862
lec_lane_1100,wire_length_um,105302
lec_lane_1100_metal_eco,bench_pass2_shots_per_kcycle,3876
lec_lane_1100_metal_eco,cell_area_um2,2781.06
lec_lane_1100_metal_eco,core_area_um2,10013
lec_lane_1100_metal_eco,die_area_um2,10573.4
lec_lane_1100_metal_eco,excepted_endpoints,0
lec_lane_1100_metal_eco,exceptions,2
lec_lane_1100_metal_eco,hold_slack_ns,0.008933
lec_lane_1100_metal_eco,metal_eco_cells_added,0
lec_lane_1100_metal_eco,metal_eco_cells_moved,0
lec_lane_1100_metal_eco,metal_eco_cells_removed,0
lec_lane_1100_metal_eco,metal_eco_cells_resized,0
lec_lane_1100_metal_eco,period_ns,0.909
lec_lane_1100_metal_eco,power_mw,41.5898
lec_lane_1100_metal_eco,setup_slack_ns,0.028294
lec_lane_1100_metal_eco,synth_cells,16692
lec_lane_1100_metal_eco,timed_endpoints,15862
lec_lane_1100_metal_eco,wire_length_um,107648
lec_lane_eco,bench_pass2_shots_per_kcycle,3876
lec_lane_eco,cell_area_um2,2880.83
lec_lane_eco,core_area_um2,10013
lec_lane_eco,die_area_um2,10573.4
lec_lane_eco,eco_touched_share,0.0311413
lec_lane_eco,excepted_endpoints,0
lec_lane_eco,exceptions,2
lec_lane_eco,hold_slack_ns,0.006918
lec_lane_eco,period_ns,1
lec_lane_eco,power_mw,38.1347
lec_lane_eco,setup_slack_ns,0.052431
lec_lane_eco,synth_cells,15863
lec_lane_eco,timed_endpoints,15862
lec_lane_eco,wire_length_um,104533
lec_top,bench_pass2_shots_per_kcycle,3876
lec_top,cell_area_um2,3727.67
lec_top,core_area_um2,68172.6
lec_top,die_area_um2,69315.7
lec_top,excepted_endpoints,16
lec_top,exceptions,6
lec_top,hold_slack_ns,0.003234
lec_top,max_delays_ns,3
lec_top,period_ns,1
lec_top,power_mw,197.131
lec_top,setup_slack_ns,0.051029
lec_top,synth_cells,18161
lec_top,timed_endpoints,18860
lec_top,wire_length_um,199440
lec_top_1100,bench_pass2_shots_per_kcycle,3876
lec_top_1100,cell_area_um2,3579.13
lec_top_1100,core_area_um2,68172.6
lec_top_1100,die_area_um2,69315.7
lec_top_1100,excepted_endpoints,16
lec_top_1100,exceptions,6
lec_top_1100,hold_slack_ns,0.005693
lec_top_1100,max_delays_ns,2.727
lec_top_1100,period_ns,0.909
lec_top_1100,power_mw,214.666
lec_top_1100,setup_slack_ns,0.046994
lec_top_1100,synth_cells,18042
lec_top_1100,timed_endpoints,18864
lec_top_1100,wire_length_um,201262
lec_top_1100_metal_eco,bench_pass2_shots_per_kcycle,3876
lec_top_1100_metal_eco,cell_area_um2,3542.95
lec_top_1100_metal_eco,core_area_um2,68172.6
lec_top_1100_metal_eco,die_area_um2,69315.7
lec_top_1100_metal_eco,excepted_endpoints,16
lec_top_1100_metal_eco,exceptions,6
lec_top_1100_metal_eco,hold_slack_ns,0.006679
lec_top_1100_metal_eco,max_delays_ns,2.727
lec_top_1100_metal_eco,metal_eco_cells_added,0
lec_top_1100_metal_eco,metal_eco_cells_removed,0
lec_top_1100_metal_eco,metal_eco_cells_resized,0
lec_top_1100_metal_eco,period_ns,0.909
lec_top_1100_metal_eco,power_mw,214.416
lec_top_1100_metal_eco,setup_slack_ns,0.027807
lec_top_1100_metal_eco,synth_cells,18002
lec_top_1100_metal_eco,timed_endpoints,18860
lec_top_1100_metal_eco,wire_length_um,197549
lec_top_eco,bench_pass2_shots_per_kcycle,3876
lec_top_eco,cell_area_um2,3734.05
lec_top_eco,core_area_um2,68172.6
lec_top_eco,die_area_um2,69315.7
lec_top_eco,eco_touched_share,0.00301593
lec_top_eco,excepted_endpoints,16
lec_top_eco,exceptions,6
lec_top_eco,hold_slack_ns,0.003844
lec_top_eco,max_delays_ns,3
lec_top_eco,period_ns,1
lec_top_eco,power_mw,197.277
lec_top_eco,setup_slack_ns,0.052523
lec_top_eco,synth_cells,17985
lec_top_eco,timed_endpoints,18864
lec_top_eco,wire_length_um,199829
