name,figure,value
demod,bench_vector_cycles,107
demod,cell_area_um2,944613
demod,core_area_um2,3.05937e+06
demod,die_area_um2,3.13787e+06
demod,excepted_endpoints,16404
demod,exceptions,16
demod,hold_slack_ns,0.100483
demod,max_delays_ns,6.944
demod,period_ns,6.944
demod,power_mw,11.2773
demod,setup_slack_ns,0.180189
demod,synth_cells,40168
demod,timed_endpoints,49022
demod,wire_length_um,3.96134e+06
