name,figure,value
demod,bench_vector_cycles,107
demod,cell_area_um2,949084
demod,core_area_um2,3.05937e+06
demod,die_area_um2,3.13787e+06
demod,excepted_endpoints,16400
demod,exceptions,16
demod,hold_slack_ns,0.076364
demod,max_delays_ns,6.944
demod,period_ns,6.944
demod,power_mw,18.889
demod,setup_slack_ns,0.281147
demod,synth_cells,40207
demod,timed_endpoints,48960
demod,wire_length_um,4.30686e+06
