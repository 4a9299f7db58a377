name,figure,value
silkmoth_hpm,bench_cycles_per_footprint,1
silkmoth_hpm,bench_point_stall_cycles,0
silkmoth_hpm,cell_area_um2,1.09197e+06
silkmoth_hpm,core_area_um2,4.3009e+06
silkmoth_hpm,die_area_um2,4.38858e+06
silkmoth_hpm,excepted_endpoints,624
silkmoth_hpm,exceptions,8
silkmoth_hpm,hold_slack_ns,0.059971
silkmoth_hpm,max_delays_ns,12.5
silkmoth_hpm,period_ns,12.5
silkmoth_hpm,power_mw,144.864
silkmoth_hpm,setup_slack_ns,0.496327
silkmoth_hpm,synth_cells,73438
silkmoth_hpm,timed_endpoints,63806
silkmoth_hpm,wire_length_um,5.02768e+06
