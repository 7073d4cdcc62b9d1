name,figure,value
wpe,bench_cycles_per_region_reference,192
wpe,cell_area_um2,9704.59
wpe,core_area_um2,15809.6
wpe,die_area_um2,27703.2
wpe,excepted_endpoints,240
wpe,exceptions,8
wpe,hold_slack_ns,0.008248
wpe,max_delays_ns,0.68
wpe,period_ns,0.68
wpe,power_mw,78.0138
wpe,setup_slack_ns,0.01218
wpe,synth_cells,54617
wpe,timed_endpoints,47762
wpe,wire_length_um,330675
wpe_eco,bench_cycles_per_region_reference,192
wpe_eco,cell_area_um2,9704.59
wpe_eco,core_area_um2,15809.6
wpe_eco,die_area_um2,27703.2
wpe_eco,excepted_endpoints,248
wpe_eco,exceptions,8
wpe_eco,hold_slack_ns,0.003469
wpe_eco,max_delays_ns,0.68
wpe_eco,period_ns,0.68
wpe_eco,power_mw,78.0309
wpe_eco,setup_slack_ns,0.01218
wpe_eco,synth_cells,55335
wpe_eco,timed_endpoints,47774
wpe_eco,wire_length_um,330978
