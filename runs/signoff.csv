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
silkmoth_hpm-core_reset,bench_cycles_per_footprint,1
silkmoth_hpm-core_reset,bench_point_stall_cycles,0
silkmoth_hpm-core_reset,cell_area_um2,1.1084e+06
silkmoth_hpm-core_reset,core_area_um2,4.3009e+06
silkmoth_hpm-core_reset,die_area_um2,4.38858e+06
silkmoth_hpm-core_reset,excepted_endpoints,624
silkmoth_hpm-core_reset,exceptions,8
silkmoth_hpm-core_reset,hold_slack_ns,0.059943
silkmoth_hpm-core_reset,max_delays_ns,12.5
silkmoth_hpm-core_reset,period_ns,12.5
silkmoth_hpm-core_reset,power_mw,145.164
silkmoth_hpm-core_reset,setup_slack_ns,0.498085
silkmoth_hpm-core_reset,synth_cells,74344
silkmoth_hpm-core_reset,timed_endpoints,63816
silkmoth_hpm-core_reset,wire_length_um,5.05581e+06
silkmoth_hpm-frame_tag,bench_cycles_per_footprint,1
silkmoth_hpm-frame_tag,bench_point_stall_cycles,0
silkmoth_hpm-frame_tag,cell_area_um2,1.09221e+06
silkmoth_hpm-frame_tag,core_area_um2,4.3009e+06
silkmoth_hpm-frame_tag,die_area_um2,4.38858e+06
silkmoth_hpm-frame_tag,excepted_endpoints,624
silkmoth_hpm-frame_tag,exceptions,8
silkmoth_hpm-frame_tag,hold_slack_ns,0.059949
silkmoth_hpm-frame_tag,max_delays_ns,12.5
silkmoth_hpm-frame_tag,period_ns,12.5
silkmoth_hpm-frame_tag,power_mw,144.882
silkmoth_hpm-frame_tag,setup_slack_ns,0.504301
silkmoth_hpm-frame_tag,synth_cells,73289
silkmoth_hpm-frame_tag,timed_endpoints,63814
silkmoth_hpm-frame_tag,wire_length_um,5.0409e+06
silkmoth_hpm-safe,bench_cycles_per_footprint,1
silkmoth_hpm-safe,bench_point_stall_cycles,0
silkmoth_hpm-safe,cell_area_um2,1.1084e+06
silkmoth_hpm-safe,core_area_um2,4.3009e+06
silkmoth_hpm-safe,die_area_um2,4.38858e+06
silkmoth_hpm-safe,excepted_endpoints,624
silkmoth_hpm-safe,exceptions,8
silkmoth_hpm-safe,hold_slack_ns,0.059943
silkmoth_hpm-safe,max_delays_ns,12.5
silkmoth_hpm-safe,period_ns,12.5
silkmoth_hpm-safe,power_mw,145.164
silkmoth_hpm-safe,setup_slack_ns,0.498085
silkmoth_hpm-safe,synth_cells,74126
silkmoth_hpm-safe,timed_endpoints,63816
silkmoth_hpm-safe,wire_length_um,5.0557e+06
silkmoth_hpm-spare,bench_cycles_per_footprint,1
silkmoth_hpm-spare,bench_point_stall_cycles,0
silkmoth_hpm-spare,cell_area_um2,1.10898e+06
silkmoth_hpm-spare,core_area_um2,4.3009e+06
silkmoth_hpm-spare,die_area_um2,4.38858e+06
silkmoth_hpm-spare,excepted_endpoints,624
silkmoth_hpm-spare,exceptions,8
silkmoth_hpm-spare,hold_slack_ns,0.059943
silkmoth_hpm-spare,max_delays_ns,12.5
silkmoth_hpm-spare,period_ns,12.5
silkmoth_hpm-spare,power_mw,145.176
silkmoth_hpm-spare,setup_slack_ns,0.497696
silkmoth_hpm-spare,synth_cells,73289
silkmoth_hpm-spare,timed_endpoints,63814
silkmoth_hpm-spare,wire_length_um,5.05565e+06
