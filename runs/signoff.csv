name,figure,value
mcr,bench_cycles,7073
mcr,bench_hit_samples_per_cycle,4
mcr,cell_area_um2,3538.33
mcr,core_area_um2,82491.6
mcr,die_area_um2,85205.9
mcr,excepted_endpoints,96
mcr,exceptions,4
mcr,hold_slack_ns,0.003375
mcr,max_delays_ns,0.9375
mcr,period_ns,0.9375
mcr,power_mw,666.951
mcr,setup_slack_ns,0.016058
mcr,synth_cells,17735
mcr,timed_endpoints,29446
mcr,wire_length_um,566494
mcr_eco,bench_cycles,7043
mcr_eco,bench_fill_samples_per_cycle,2.7471
mcr_eco,bench_fill_stall_cycles,0
mcr_eco,bench_hit_samples_per_cycle,4
mcr_eco,cell_area_um2,3538.33
mcr_eco,core_area_um2,82491.6
mcr_eco,die_area_um2,85205.9
mcr_eco,excepted_endpoints,96
mcr_eco,exceptions,4
mcr_eco,hold_slack_ns,0.003375
mcr_eco,max_delays_ns,0.9375
mcr_eco,period_ns,0.9375
mcr_eco,power_mw,667.544
mcr_eco,setup_slack_ns,0.016058
mcr_eco,synth_cells,17735
mcr_eco,timed_endpoints,29446
mcr_eco,wire_length_um,566494
mcr_lane,bench_cycles,7073
mcr_lane,bench_hit_samples_per_cycle,4
mcr_lane,cell_area_um2,5177.64
mcr_lane,core_area_um2,14785.6
mcr_lane,die_area_um2,14976
mcr_lane,excepted_endpoints,0
mcr_lane,exceptions,1
mcr_lane,hold_slack_ns,0.003864
mcr_lane,period_ns,0.9375
mcr_lane,power_mw,145.989
mcr_lane,setup_slack_ns,0.006718
mcr_lane,synth_cells,32550
mcr_lane,timed_endpoints,27527
mcr_lane,wire_length_um,258878
mcr_lane_eco,bench_cycles,7043
mcr_lane_eco,bench_fill_samples_per_cycle,2.7471
mcr_lane_eco,bench_fill_stall_cycles,0
mcr_lane_eco,bench_hit_samples_per_cycle,4
mcr_lane_eco,cell_area_um2,5191.92
mcr_lane_eco,core_area_um2,14785.6
mcr_lane_eco,die_area_um2,14976
mcr_lane_eco,eco_cells_changed,143
mcr_lane_eco,excepted_endpoints,0
mcr_lane_eco,exceptions,1
mcr_lane_eco,hold_slack_ns,0.002666
mcr_lane_eco,period_ns,0.9375
mcr_lane_eco,power_mw,146.126
mcr_lane_eco,setup_slack_ns,0.006151
mcr_lane_eco,synth_cells,32946
mcr_lane_eco,timed_endpoints,27529
mcr_lane_eco,wire_length_um,262882
