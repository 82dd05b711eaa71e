name,figure,value
demod,bench_vector_cycles,109
demod,cell_area_um2,995746
demod,core_area_um2,3.05937e+06
demod,die_area_um2,3.13787e+06
demod,excepted_endpoints,16260
demod,exceptions,16
demod,hold_slack_ns,0.020541
demod,max_delays_ns,6.944
demod,period_ns,6.944
demod,power_mw,45.1351
demod,setup_slack_ns,0.518197
demod,synth_cells,49346
demod,timed_endpoints,48234
demod,wire_length_um,4.66337e+06
