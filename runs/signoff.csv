name,figure,value
hwc,bench_append_lines_per_cycle,1
hwc,bench_commands_per_cycle,1
hwc,bench_commands_per_cycle_one_dict,1
hwc,bench_hit_latency_max,6
hwc,bench_reads_per_cycle,8
hwc,cell_area_um2,20654
hwc,core_area_um2,65734.7
hwc,die_area_um2,68030
hwc,hold_slack_ns,0.011159
hwc,period_ns,0.8333
hwc,power_mw,164.023
hwc,setup_slack_ns,0.018233
hwc,synth_cells,110301
hwc,wire_length_um,1.96021e+06
hwc_dict,bench_append_lines_per_cycle,1
hwc_dict,bench_commands_per_cycle,1
hwc_dict,bench_commands_per_cycle_one_dict,1
hwc_dict,bench_hit_latency_max,6
hwc_dict,bench_reads_per_cycle,8
hwc_dict,cell_area_um2,21819
hwc_dict,core_area_um2,65734.7
hwc_dict,die_area_um2,68030
hwc_dict,hold_slack_ns,0.009669
hwc_dict,period_ns,0.8333
hwc_dict,power_mw,171.223
hwc_dict,setup_slack_ns,0.00333
hwc_dict,synth_cells,117730
hwc_dict,wire_length_um,2.06819e+06
