name,figure,value
rpr_fsu,bench_decision_cycles,8
rpr_fsu,bench_transit_latency,9
rpr_fsu,cell_area_um2,865099
rpr_fsu,core_area_um2,2.68532e+06
rpr_fsu,die_area_um2,2.75628e+06
rpr_fsu,excepted_endpoints,0
rpr_fsu,exceptions,7
rpr_fsu,hold_slack_ns,-0.347933
rpr_fsu,period_ns,7.5
rpr_fsu,power_mw,50.1111
rpr_fsu,setup_slack_ns,-2.20197
rpr_fsu,synth_cells,28457
rpr_fsu,timed_endpoints,51722
rpr_fsu,wire_length_um,4.70406e+06
