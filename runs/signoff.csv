name,figure,value
bratsk_psu,bench_codeword_cycles,6163
bratsk_psu,cell_area_um2,7404.18
bratsk_psu,core_area_um2,24538.2
bratsk_psu,die_area_um2,25922.2
bratsk_psu,excepted_endpoints,134
bratsk_psu,exceptions,10
bratsk_psu,hold_slack_ns,0.004381
bratsk_psu,max_delays_ns,1.16
bratsk_psu,period_ns,1.16257
bratsk_psu,power_mw,95.0197
bratsk_psu,setup_slack_ns,0.083336
bratsk_psu,synth_cells,52603
bratsk_psu,timed_endpoints,28742
bratsk_psu,wire_length_um,585107
bratsk_psu_eco,bench_codeword_cycles,6163
bratsk_psu_eco,cell_area_um2,7420.43
bratsk_psu_eco,core_area_um2,24538.2
bratsk_psu_eco,die_area_um2,25922.2
bratsk_psu_eco,eco_cells,152
bratsk_psu_eco,excepted_endpoints,136
bratsk_psu_eco,exceptions,10
bratsk_psu_eco,hold_slack_ns,0.004381
bratsk_psu_eco,max_delays_ns,1.16
bratsk_psu_eco,period_ns,1.16257
bratsk_psu_eco,power_mw,95.0248
bratsk_psu_eco,setup_slack_ns,0.083336
bratsk_psu_eco,synth_cells,51910
bratsk_psu_eco,timed_endpoints,28746
bratsk_psu_eco,wire_length_um,586245
