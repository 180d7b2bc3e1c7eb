name,figure,value
hwc,bench_append_lines_per_cycle,1
hwc,bench_commands_per_cycle,1
hwc,bench_commands_per_cycle_one_dict,1
hwc,bench_hit_latency_max,6
hwc,bench_reads_per_cycle,8
hwc,cell_area_um2,20644.5
hwc,core_area_um2,65734.7
hwc,die_area_um2,68030
hwc,excepted_endpoints,364
hwc,exceptions,14
hwc,hold_slack_ns,0.011128
hwc,max_delays_ns,0.833
hwc,period_ns,0.8333
hwc,power_mw,164.019
hwc,setup_slack_ns,0.02291
hwc,synth_cells,110301
hwc,timed_endpoints,104686
hwc,wire_length_um,1.94413e+06
hwc_dict,bench_append_lines_per_cycle,1
hwc_dict,bench_commands_per_cycle,1
hwc_dict,bench_commands_per_cycle_one_dict,1
hwc_dict,bench_hit_latency_max,6
hwc_dict,bench_reads_per_cycle,8
hwc_dict,cell_area_um2,22043.4
hwc_dict,core_area_um2,65734.7
hwc_dict,die_area_um2,68030
hwc_dict,excepted_endpoints,364
hwc_dict,exceptions,14
hwc_dict,hold_slack_ns,0.008758
hwc_dict,max_delays_ns,0.833
hwc_dict,period_ns,0.8333
hwc_dict,power_mw,171.983
hwc_dict,setup_slack_ns,0.0131
hwc_dict,synth_cells,117450
hwc_dict,timed_endpoints,107270
hwc_dict,wire_length_um,2.06166e+06
