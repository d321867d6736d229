name,figure,value
rpr_fsu,bench_decision_cycles,8
rpr_fsu,bench_transit_latency,9
rpr_fsu,cell_area_um2,881971
rpr_fsu,core_area_um2,2.68532e+06
rpr_fsu,die_area_um2,2.75628e+06
rpr_fsu,excepted_endpoints,0
rpr_fsu,exceptions,6
rpr_fsu,hold_slack_ns,0.051204
rpr_fsu,period_ns,7.5
rpr_fsu,power_mw,49.9889
rpr_fsu,setup_slack_ns,0.071672
rpr_fsu,synth_cells,28355
rpr_fsu,timed_endpoints,51728
rpr_fsu,wire_length_um,4.68725e+06
rpr_fsu_grade150,bench_decision_cycles,8
rpr_fsu_grade150,bench_transit_latency,9
rpr_fsu_grade150,cell_area_um2,793067
rpr_fsu_grade150,core_area_um2,2.68532e+06
rpr_fsu_grade150,die_area_um2,2.75628e+06
rpr_fsu_grade150,excepted_endpoints,0
rpr_fsu_grade150,exceptions,6
rpr_fsu_grade150,hold_slack_ns,0.03886
rpr_fsu_grade150,period_ns,6.667
rpr_fsu_grade150,power_mw,47.2552
rpr_fsu_grade150,setup_slack_ns,0.104304
rpr_fsu_grade150,synth_cells,29659
rpr_fsu_grade150,timed_endpoints,53038
rpr_fsu_grade150,wire_length_um,4.4315e+06
rpr_fsu_hop_mismatch,bench_decision_cycles,8
rpr_fsu_hop_mismatch,bench_transit_latency,9
rpr_fsu_hop_mismatch,cell_area_um2,881989
rpr_fsu_hop_mismatch,core_area_um2,2.68532e+06
rpr_fsu_hop_mismatch,die_area_um2,2.75628e+06
rpr_fsu_hop_mismatch,excepted_endpoints,0
rpr_fsu_hop_mismatch,exceptions,6
rpr_fsu_hop_mismatch,hold_slack_ns,0.051204
rpr_fsu_hop_mismatch,period_ns,7.5
rpr_fsu_hop_mismatch,power_mw,49.9902
rpr_fsu_hop_mismatch,setup_slack_ns,0.071675
rpr_fsu_hop_mismatch,synth_cells,28591
rpr_fsu_hop_mismatch,timed_endpoints,51728
rpr_fsu_hop_mismatch,wire_length_um,4.68775e+06
rpr_fsu_mend133,bench_decision_cycles,8
rpr_fsu_mend133,bench_transit_latency,9
rpr_fsu_mend133,cell_area_um2,824329
rpr_fsu_mend133,core_area_um2,2.68532e+06
rpr_fsu_mend133,die_area_um2,2.75628e+06
rpr_fsu_mend133,excepted_endpoints,0
rpr_fsu_mend133,exceptions,6
rpr_fsu_mend133,hold_slack_ns,0.056186
rpr_fsu_mend133,period_ns,7.5
rpr_fsu_mend133,power_mw,42.5
rpr_fsu_mend133,setup_slack_ns,1.04501
rpr_fsu_mend133,synth_cells,30404
rpr_fsu_mend133,timed_endpoints,53258
rpr_fsu_mend133,wire_length_um,4.44936e+06
rpr_fsu_mend150,bench_decision_cycles,8
rpr_fsu_mend150,bench_transit_latency,9
rpr_fsu_mend150,cell_area_um2,824329
rpr_fsu_mend150,core_area_um2,2.68532e+06
rpr_fsu_mend150,die_area_um2,2.75628e+06
rpr_fsu_mend150,excepted_endpoints,0
rpr_fsu_mend150,exceptions,6
rpr_fsu_mend150,hold_slack_ns,0.056186
rpr_fsu_mend150,period_ns,6.667
rpr_fsu_mend150,power_mw,47.8014
rpr_fsu_mend150,setup_slack_ns,0.237007
rpr_fsu_mend150,synth_cells,30404
rpr_fsu_mend150,timed_endpoints,53258
rpr_fsu_mend150,wire_length_um,4.44936e+06
rpr_fsu_planned,bench_decision_cycles,8
rpr_fsu_planned,bench_transit_latency,9
rpr_fsu_planned,cell_area_um2,792363
rpr_fsu_planned,core_area_um2,2.68532e+06
rpr_fsu_planned,die_area_um2,2.75628e+06
rpr_fsu_planned,excepted_endpoints,0
rpr_fsu_planned,exceptions,6
rpr_fsu_planned,hold_slack_ns,0.048106
rpr_fsu_planned,period_ns,7.5
rpr_fsu_planned,power_mw,42.9538
rpr_fsu_planned,setup_slack_ns,0.091334
rpr_fsu_planned,synth_cells,28591
rpr_fsu_planned,timed_endpoints,52875
rpr_fsu_planned,wire_length_um,4.62774e+06
rpr_fsu_recovery,bench_decision_cycles,8
rpr_fsu_recovery,bench_transit_latency,9
rpr_fsu_recovery,cell_area_um2,851801
rpr_fsu_recovery,core_area_um2,2.68532e+06
rpr_fsu_recovery,die_area_um2,2.75628e+06
rpr_fsu_recovery,excepted_endpoints,0
rpr_fsu_recovery,exceptions,6
rpr_fsu_recovery,hold_slack_ns,0.042453
rpr_fsu_recovery,period_ns,7.5
rpr_fsu_recovery,power_mw,48.254
rpr_fsu_recovery,setup_slack_ns,0.078245
rpr_fsu_recovery,synth_cells,28591
rpr_fsu_recovery,timed_endpoints,51728
rpr_fsu_recovery,wire_length_um,4.76042e+06
rpr_fsu_status_write,bench_decision_cycles,8
rpr_fsu_status_write,bench_transit_latency,9
rpr_fsu_status_write,cell_area_um2,792363
rpr_fsu_status_write,core_area_um2,2.68532e+06
rpr_fsu_status_write,die_area_um2,2.75628e+06
rpr_fsu_status_write,excepted_endpoints,0
rpr_fsu_status_write,exceptions,6
rpr_fsu_status_write,hold_slack_ns,0.047977
rpr_fsu_status_write,period_ns,7.5
rpr_fsu_status_write,power_mw,42.9585
rpr_fsu_status_write,setup_slack_ns,0.091334
rpr_fsu_status_write,synth_cells,27842
rpr_fsu_status_write,timed_endpoints,52875
rpr_fsu_status_write,wire_length_um,4.63218e+06
