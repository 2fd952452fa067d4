name,figure,value
bawku_tg,bench_cycles,46324
bawku_tg,bench_grants_per_kcycle,1000
bawku_tg,cell_area_um2,14836.4
bawku_tg,core_area_um2,25985.5
bawku_tg,die_area_um2,25985.5
bawku_tg,excepted_endpoints,2764
bawku_tg,exceptions,22
bawku_tg,hold_slack_ns,0.010586
bawku_tg,max_delays_ns,10.8
bawku_tg,period_ns,0.8
bawku_tg,power_mw,104.701
bawku_tg,setup_slack_ns,0.010482
bawku_tg,synth_cells,96586
bawku_tg,timed_endpoints,55716
bawku_tg,wire_length_um,813675
bawku_tg_eco,bench_cycles,23133
bawku_tg_eco,bench_grants_per_kcycle,1000
bawku_tg_eco,cell_area_um2,13290.1
bawku_tg_eco,core_area_um2,25985.5
bawku_tg_eco,die_area_um2,25985.5
bawku_tg_eco,excepted_endpoints,1448
bawku_tg_eco,exceptions,20
bawku_tg_eco,hold_slack_ns,0.010642
bawku_tg_eco,max_delays_ns,10.8
bawku_tg_eco,period_ns,0.8
bawku_tg_eco,power_mw,129.189
bawku_tg_eco,setup_slack_ns,0.004954
bawku_tg_eco,synth_cells,86212
bawku_tg_eco,timed_endpoints,51870
bawku_tg_eco,wire_length_um,772106
