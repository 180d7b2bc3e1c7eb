name,figure,value
hwc,cell_area_um2,21618.2
hwc,core_area_um2,65734.7
hwc,die_area_um2,68030
hwc,hold_slack_ns,0.003883
hwc,period_ns,0.8333
hwc,setup_slack_ns,0.00122
hwc,synth_cells,110273
hwc,wire_length_um,1.97412e+06
