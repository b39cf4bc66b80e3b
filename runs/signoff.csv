name,figure,value
pyrrhotite_ec,bench_decode_latency_cycles,5
pyrrhotite_ec,bench_symbols_per_kcycle,1333
pyrrhotite_ec,cell_area_um2,12680.6
pyrrhotite_ec,core_area_um2,84246.6
pyrrhotite_ec,die_area_um2,85516.1
pyrrhotite_ec,excepted_endpoints,68
pyrrhotite_ec,exceptions,6
pyrrhotite_ec,hold_slack_ns,0.009781
pyrrhotite_ec,macro_liberty_power_mw,32.3917
pyrrhotite_ec,max_delays_ns,10.952
pyrrhotite_ec,period_ns,0.952
pyrrhotite_ec,power_mw,155.743
pyrrhotite_ec,setup_slack_ns,0.023929
pyrrhotite_ec,standard_cell_power_mw,31.3512
pyrrhotite_ec,synth_cells,88779
pyrrhotite_ec,timed_endpoints,57588
pyrrhotite_ec,wire_length_um,1.24184e+06
pyrrhotite_ec_eco2,bench_decode_latency_cycles,5
pyrrhotite_ec_eco2,bench_symbols_per_kcycle,1333
pyrrhotite_ec_eco2,cell_area_um2,12680.6
pyrrhotite_ec_eco2,core_area_um2,84246.6
pyrrhotite_ec_eco2,die_area_um2,85516.1
pyrrhotite_ec_eco2,excepted_endpoints,72
pyrrhotite_ec_eco2,exceptions,6
pyrrhotite_ec_eco2,hold_slack_ns,0.009977
pyrrhotite_ec_eco2,macro_liberty_power_mw,32.3917
pyrrhotite_ec_eco2,max_delays_ns,10.952
pyrrhotite_ec_eco2,period_ns,0.952
pyrrhotite_ec_eco2,power_mw,155.763
pyrrhotite_ec_eco2,setup_slack_ns,0.025041
pyrrhotite_ec_eco2,standard_cell_power_mw,31.3715
pyrrhotite_ec_eco2,synth_cells,87807
pyrrhotite_ec_eco2,timed_endpoints,57620
pyrrhotite_ec_eco2,wire_length_um,1.24456e+06
