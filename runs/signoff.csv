name,figure,value
demod,bench_vector_cycles,108
demod,cell_area_um2,943047
demod,core_area_um2,3.05937e+06
demod,die_area_um2,3.13787e+06
demod,excepted_endpoints,16500
demod,exceptions,16
demod,hold_slack_ns,0.106462
demod,max_delays_ns,6.944
demod,period_ns,6.944
demod,power_mw,11.343
demod,setup_slack_ns,0.557206
demod,synth_cells,41702
demod,timed_endpoints,49694
demod,wire_length_um,4.1685e+06
demod-irq,bench_vector_cycles,108
demod-irq,cell_area_um2,935318
demod-irq,core_area_um2,3.05937e+06
demod-irq,die_area_um2,3.13787e+06
demod-irq,excepted_endpoints,16662
demod-irq,exceptions,16
demod-irq,hold_slack_ns,0.112035
demod-irq,max_delays_ns,6.944
demod-irq,period_ns,6.944
demod-irq,power_mw,11.7531
demod-irq,setup_slack_ns,0.555654
demod-irq,synth_cells,41551
demod-irq,timed_endpoints,49794
demod-irq,wire_length_um,4.20373e+06
