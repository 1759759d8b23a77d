name,figure,value
gwe,bench_mpixels_per_s,111.11
gwe,cell_area_um2,1.07977e+06
gwe,core_area_um2,3.53296e+06
gwe,die_area_um2,3.61656e+06
gwe,excepted_endpoints,358
gwe,exceptions,8
gwe,hold_slack_ns,0.052182
gwe,multicycles,3
gwe,period_ns,8.695
gwe,power_mw,87.9036
gwe,setup_slack_ns,0.866653
gwe,synth_cells,42727
gwe,timed_endpoints,45852
gwe,wire_length_um,3.10773e+06
gwe_130,bench_mpixels_per_s,125.59
gwe_130,cell_area_um2,1.09047e+06
gwe_130,core_area_um2,3.53296e+06
gwe_130,die_area_um2,3.61656e+06
gwe_130,excepted_endpoints,358
gwe_130,exceptions,8
gwe_130,hold_slack_ns,0.110767
gwe_130,multicycles,3
gwe_130,period_ns,7.692
gwe_130,power_mw,99.6595
gwe_130,setup_slack_ns,0.312513
gwe_130,synth_cells,42726
gwe_130,timed_endpoints,45852
gwe_130,wire_length_um,3.19001e+06
gwe_compact,bench_mpixels_per_s,111.11
gwe_compact,cell_area_um2,1.08783e+06
gwe_compact,core_area_um2,2.8399e+06
gwe_compact,die_area_um2,2.91491e+06
gwe_compact,excepted_endpoints,358
gwe_compact,exceptions,8
gwe_compact,hold_slack_ns,0.092283
gwe_compact,multicycles,3
gwe_compact,period_ns,8.695
gwe_compact,power_mw,87.3413
gwe_compact,setup_slack_ns,1.00385
gwe_compact,synth_cells,42750
gwe_compact,timed_endpoints,45852
gwe_compact,wire_length_um,2.8942e+06
gwe_eco,bench_mpixels_per_s,111.11
gwe_eco,cell_area_um2,1.08047e+06
gwe_eco,core_area_um2,3.53296e+06
gwe_eco,die_area_um2,3.61656e+06
gwe_eco,eco_disturbance_pct,0.0868219
gwe_eco,excepted_endpoints,358
gwe_eco,exceptions,8
gwe_eco,hold_slack_ns,0.052543
gwe_eco,multicycles,3
gwe_eco,period_ns,8.695
gwe_eco,power_mw,87.9838
gwe_eco,setup_slack_ns,0.858756
gwe_eco,synth_cells,42727
gwe_eco,timed_endpoints,45852
gwe_eco,wire_length_um,3.12822e+06
gwe_lp,bench_mpixels_per_s,111.11
gwe_lp,cell_area_um2,1.05592e+06
gwe_lp,core_area_um2,2.8399e+06
gwe_lp,die_area_um2,2.91491e+06
gwe_lp,excepted_endpoints,358
gwe_lp,exceptions,8
gwe_lp,hold_slack_ns,0.086653
gwe_lp,multicycles,3
gwe_lp,period_ns,8.695
gwe_lp,power_mw,74.0889
gwe_lp,setup_slack_ns,1.03459
gwe_lp,synth_cells,37523
gwe_lp,timed_endpoints,46686
gwe_lp,wire_length_um,2.78311e+06
