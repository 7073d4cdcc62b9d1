name,figure,value
wpe,bench_cycles_per_region_reference,192
wpe,cell_area_um2,9394.77
wpe,core_area_um2,15809.6
wpe,die_area_um2,27703.2
wpe,excepted_endpoints,248
wpe,exceptions,8
wpe,hold_slack_ns,0.008294
wpe,max_delays_ns,0.68
wpe,period_ns,0.68
wpe,power_mw,76.7043
wpe,setup_slack_ns,0.071038
wpe,synth_cells,55537
wpe,timed_endpoints,47750
wpe,wire_length_um,333076
wpe_1g6,bench_cycles_per_region_reference,192
wpe_1g6,cell_area_um2,9394.77
wpe_1g6,core_area_um2,15809.6
wpe_1g6,die_area_um2,27703.2
wpe_1g6,excepted_endpoints,248
wpe_1g6,exceptions,8
wpe_1g6,hold_slack_ns,0.008294
wpe_1g6,max_delays_ns,0.625
wpe_1g6,period_ns,0.625
wpe_1g6,power_mw,81.8872
wpe_1g6,setup_slack_ns,0.016038
wpe_1g6,synth_cells,55537
wpe_1g6,timed_endpoints,47750
wpe_1g6,wire_length_um,333076
