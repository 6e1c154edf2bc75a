name,figure,value
adonara_fed,bench_tile_level_cycles,3912
adonara_fed,cell_area_um2,22659.7
adonara_fed,core_area_um2,55676.1
adonara_fed,die_area_um2,58264.3
adonara_fed,excepted_endpoints,10918
adonara_fed,exceptions,8
adonara_fed,hold_slack_ns,0.000466
adonara_fed,max_delays_ns,10.909
adonara_fed,period_ns,0.909
adonara_fed,power_mw,131.509
adonara_fed,setup_slack_ns,0.002726
adonara_fed,synth_cells,148199
adonara_fed,timed_endpoints,119601
adonara_fed,wire_length_um,1.06374e+06
adonara_fed_revb,bench_tile_level_cycles,3912
adonara_fed_revb,cell_area_um2,23837.1
adonara_fed_revb,core_area_um2,55676.1
adonara_fed_revb,die_area_um2,58264.3
adonara_fed_revb,excepted_endpoints,10918
adonara_fed_revb,exceptions,8
adonara_fed_revb,hold_slack_ns,0.005111
adonara_fed_revb,max_delays_ns,10.909
adonara_fed_revb,period_ns,0.909
adonara_fed_revb,power_mw,132.76
adonara_fed_revb,setup_slack_ns,0.002569
adonara_fed_revb,synth_cells,148199
adonara_fed_revb,timed_endpoints,119601
adonara_fed_revb,wire_length_um,1.07183e+06
