name,figure,value
hwc,bench_append_lines_per_cycle,1
hwc,bench_commands_per_cycle,1
hwc,bench_commands_per_cycle_beside_reads_closes,1
hwc,bench_commands_per_cycle_beside_reads_opens,1
hwc,bench_commands_per_cycle_one_dict,1
hwc,bench_cycles_per_command_attach,1.06
hwc,bench_cycles_per_command_attach_after_detach,1.04
hwc,bench_cycles_per_command_attach_after_detach_limit,1.05
hwc,bench_cycles_per_command_attach_limit,1.29
hwc,bench_cycles_per_command_attach_one_dict,1
hwc,bench_cycles_per_command_attach_one_dict_limit,1.05
hwc,bench_cycles_per_command_close,1.04
hwc,bench_cycles_per_command_close_limit,1.155
hwc,bench_cycles_per_command_close_open_appends,1
hwc,bench_cycles_per_command_close_open_appends_limit,1.05
hwc,bench_cycles_per_command_dict_load_after_detach,1.03
hwc,bench_cycles_per_command_dict_load_after_detach_limit,1.05
hwc,bench_cycles_per_command_open,1
hwc,bench_cycles_per_command_open_after_close,1.04
hwc,bench_cycles_per_command_open_after_close_limit,1.05
hwc,bench_cycles_per_command_open_attach,1
hwc,bench_cycles_per_command_open_attach_limit,1.05
hwc,bench_cycles_per_command_open_limit,1.05
hwc,bench_cycles_per_command_open_tag_after_close,1.03
hwc,bench_cycles_per_command_open_tag_after_close_limit,1.05
hwc,bench_hit_latency_max,6
hwc,bench_reads_per_cycle,8
hwc,bench_reads_per_cycle_beside_closes,8
hwc,bench_reads_per_cycle_beside_opens,8
hwc,cell_area_um2,21181.6
hwc,core_area_um2,65734.7
hwc,die_area_um2,68030
hwc,excepted_endpoints,364
hwc,exceptions,14
hwc,hold_slack_ns,0.009576
hwc,max_delays_ns,0.833
hwc,period_ns,0.8333
hwc,power_mw,164.746
hwc,setup_slack_ns,0.027572
hwc,synth_cells,113481
hwc,timed_endpoints,105730
hwc,wire_length_um,2.02175e+06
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
