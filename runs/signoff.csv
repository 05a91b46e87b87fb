name,figure,value
mcr,bench_cycles,7073
mcr,bench_hit_samples_per_cycle,4
mcr,cell_area_um2,3656.02
mcr,core_area_um2,78590.5
mcr,die_area_um2,81275.3
mcr,excepted_endpoints,16
mcr,exceptions,4
mcr,hold_slack_ns,0.002315
mcr,max_delays_ns,0.9375
mcr,period_ns,0.9375
mcr,power_mw,680.431
mcr,setup_slack_ns,-0.000917
mcr,synth_cells,17725
mcr,timed_endpoints,25060
mcr,wire_length_um,545114
mcr_lane,bench_cycles,7073
mcr_lane,bench_hit_samples_per_cycle,4
mcr_lane,cell_area_um2,6065.41
mcr_lane,core_area_um2,15984
mcr_lane,die_area_um2,16181.9
mcr_lane,excepted_endpoints,0
mcr_lane,exceptions,1
mcr_lane,hold_slack_ns,0.005777
mcr_lane,period_ns,0.9375
mcr_lane,power_mw,149.636
mcr_lane,setup_slack_ns,0.019303
mcr_lane,synth_cells,36288
mcr_lane,timed_endpoints,24870
mcr_lane,wire_length_um,302668
