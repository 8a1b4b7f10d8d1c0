name,figure,value
tfs_lane,bench_cycles_per_plane,256
tfs_lane,bench_macs,20
tfs_lane,cell_area_um2,9554.55
tfs_lane,core_area_um2,43147.5
tfs_lane,die_area_um2,43624.5
tfs_lane,excepted_endpoints,0
tfs_lane,exceptions,7
tfs_lane,hold_slack_ns,0.00143
tfs_lane,period_ns,0.943
tfs_lane,power_mw,58.4813
tfs_lane,setup_slack_ns,0.001862
tfs_lane,synth_cells,51526
tfs_lane,timed_endpoints,72560
tfs_lane,wire_length_um,354258
tfs_top,bench_cycles_per_plane,256
tfs_top,bench_macs,20
tfs_top,cell_area_um2,5028.76
tfs_top,core_area_um2,516162
tfs_top,die_area_um2,520000
tfs_top,excepted_endpoints,3688
tfs_top,exceptions,22
tfs_top,hold_slack_ns,0.004846
tfs_top,max_delays_ns,33.943
tfs_top,period_ns,0.943
tfs_top,plane_cycles_over_rate,0
tfs_top,power_mw,477.686
tfs_top,setup_slack_ns,0.009122
tfs_top,synth_cells,22553
tfs_top,timed_endpoints,34459
tfs_top,wire_length_um,586036
tfs_top_eco,bench_cycles_per_plane,256
tfs_top_eco,bench_macs,20
tfs_top_eco,cell_area_um2,5029.63
tfs_top_eco,core_area_um2,516162
tfs_top_eco,die_area_um2,520000
tfs_top_eco,excepted_endpoints,3700
tfs_top_eco,exceptions,22
tfs_top_eco,hold_slack_ns,0.004848
tfs_top_eco,max_delays_ns,33.943
tfs_top_eco,period_ns,0.943
tfs_top_eco,plane_cycles_over_rate,0
tfs_top_eco,power_mw,477.696
tfs_top_eco,setup_slack_ns,0.011767
tfs_top_eco,synth_cells,22491
tfs_top_eco,timed_endpoints,34921
tfs_top_eco,wire_length_um,591462
