name,figure,value
gwe,bench_mpixels_per_s,111.11
gwe,cell_area_um2,1.0645e+06
gwe,core_area_um2,3.53296e+06
gwe,die_area_um2,3.61656e+06
gwe,excepted_endpoints,358
gwe,exceptions,8
gwe,hold_slack_ns,0.045094
gwe,multicycles,3
gwe,period_ns,8.695
gwe,power_mw,87.6234
gwe,setup_slack_ns,0.92208
gwe,synth_cells,41988
gwe,timed_endpoints,45277
gwe,wire_length_um,3.13075e+06
