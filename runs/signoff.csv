name,figure,value
gwe,bench_mpixels_per_s,111.11
gwe,cell_area_um2,1.07731e+06
gwe,core_area_um2,3.53296e+06
gwe,die_area_um2,3.61656e+06
gwe,excepted_endpoints,358
gwe,exceptions,8
gwe,hold_slack_ns,0.048203
gwe,multicycles,3
gwe,period_ns,8.695
gwe,power_mw,88.073
gwe,setup_slack_ns,0.943605
gwe,synth_cells,42671
gwe,timed_endpoints,45867
gwe,wire_length_um,3.12057e+06
gwe_130,bench_mpixels_per_s,125.59
gwe_130,cell_area_um2,1.09073e+06
gwe_130,core_area_um2,3.53296e+06
gwe_130,die_area_um2,3.61656e+06
gwe_130,excepted_endpoints,358
gwe_130,exceptions,8
gwe_130,hold_slack_ns,0.100119
gwe_130,multicycles,3
gwe_130,period_ns,7.692
gwe_130,power_mw,99.6709
gwe_130,setup_slack_ns,0.249616
gwe_130,synth_cells,42593
gwe_130,timed_endpoints,45867
gwe_130,wire_length_um,3.18105e+06
gwe_compact,bench_mpixels_per_s,111.11
gwe_compact,cell_area_um2,1.08898e+06
gwe_compact,core_area_um2,2.8399e+06
gwe_compact,die_area_um2,2.91491e+06
gwe_compact,excepted_endpoints,358
gwe_compact,exceptions,8
gwe_compact,hold_slack_ns,0.113226
gwe_compact,multicycles,3
gwe_compact,period_ns,8.695
gwe_compact,power_mw,87.7696
gwe_compact,setup_slack_ns,0.959406
gwe_compact,synth_cells,42622
gwe_compact,timed_endpoints,45867
gwe_compact,wire_length_um,2.91261e+06
gwe_eco,bench_mpixels_per_s,111.11
gwe_eco,cell_area_um2,1.07798e+06
gwe_eco,core_area_um2,3.53296e+06
gwe_eco,die_area_um2,3.61656e+06
gwe_eco,eco_disturbance_pct,0.0868219
gwe_eco,excepted_endpoints,358
gwe_eco,exceptions,8
gwe_eco,hold_slack_ns,0.048686
gwe_eco,multicycles,3
gwe_eco,period_ns,8.695
gwe_eco,power_mw,88.1555
gwe_eco,setup_slack_ns,0.943605
gwe_eco,synth_cells,42671
gwe_eco,timed_endpoints,45867
gwe_eco,wire_length_um,3.14099e+06
gwe_lp,bench_mpixels_per_s,111.11
gwe_lp,cell_area_um2,1.05701e+06
gwe_lp,core_area_um2,2.8399e+06
gwe_lp,die_area_um2,2.91491e+06
gwe_lp,excepted_endpoints,358
gwe_lp,exceptions,8
gwe_lp,hold_slack_ns,0.105904
gwe_lp,multicycles,3
gwe_lp,period_ns,8.695
gwe_lp,power_mw,74.0956
gwe_lp,setup_slack_ns,0.898707
gwe_lp,synth_cells,37624
gwe_lp,timed_endpoints,46701
gwe_lp,wire_length_um,2.76814e+06
