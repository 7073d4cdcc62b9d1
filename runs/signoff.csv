name,figure,value
wpe,bench_cycles_per_region_reference,192
wpe,cell_area_um2,9436.29
wpe,core_area_um2,15809.6
wpe,die_area_um2,27703.2
wpe,excepted_endpoints,248
wpe,exceptions,8
wpe,hold_slack_ns,0.008515
wpe,max_delays_ns,0.68
wpe,period_ns,0.68
wpe,power_mw,77.083
wpe,setup_slack_ns,0.066439
wpe,synth_cells,55458
wpe,timed_endpoints,47750
wpe,wire_length_um,328343
wpe_1g6,bench_cycles_per_region_reference,192
wpe_1g6,cell_area_um2,9436.29
wpe_1g6,core_area_um2,15809.6
wpe_1g6,die_area_um2,27703.2
wpe_1g6,excepted_endpoints,248
wpe_1g6,exceptions,8
wpe_1g6,hold_slack_ns,0.008515
wpe_1g6,max_delays_ns,0.625
wpe_1g6,period_ns,0.625
wpe_1g6,power_mw,82.2982
wpe_1g6,setup_slack_ns,0.011439
wpe_1g6,synth_cells,55458
wpe_1g6,timed_endpoints,47750
wpe_1g6,wire_length_um,328343
wpe_g3,bench_cycles_per_region_reference,128
wpe_g3,cell_area_um2,12789.2
wpe_g3,core_area_um2,21843.4
wpe_g3,die_area_um2,39395.2
wpe_g3,excepted_endpoints,248
wpe_g3,exceptions,8
wpe_g3,hold_slack_ns,0.008405
wpe_g3,max_delays_ns,0.68
wpe_g3,period_ns,0.68
wpe_g3,power_mw,110.072
wpe_g3,setup_slack_ns,0.013726
wpe_g3,synth_cells,74335
wpe_g3,timed_endpoints,64116
wpe_g3,wire_length_um,477930
wpe_w128,bench_cycles_per_region_reference,192
wpe_w128,cell_area_um2,9450.07
wpe_w128,core_area_um2,26176.6
wpe_w128,die_area_um2,27703.2
wpe_w128,excepted_endpoints,248
wpe_w128,exceptions,8
wpe_w128,hold_slack_ns,0.008428
wpe_w128,max_delays_ns,0.68
wpe_w128,period_ns,0.68
wpe_w128,power_mw,68.3557
wpe_w128,setup_slack_ns,0.011434
wpe_w128,synth_cells,55813
wpe_w128,timed_endpoints,47890
wpe_w128,wire_length_um,328663
