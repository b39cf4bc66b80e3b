name,figure,value
pyrrhotite_ec,bench_decode_latency_cycles,5
pyrrhotite_ec,bench_symbols_per_kcycle,1333
pyrrhotite_ec,cell_area_um2,12750.1
pyrrhotite_ec,core_area_um2,84246.6
pyrrhotite_ec,die_area_um2,85516.1
pyrrhotite_ec,excepted_endpoints,68
pyrrhotite_ec,exceptions,6
pyrrhotite_ec,hold_slack_ns,0.007369
pyrrhotite_ec,max_delays_ns,10.952
pyrrhotite_ec,period_ns,0.952
pyrrhotite_ec,power_mw,258.209
pyrrhotite_ec,setup_slack_ns,0.048015
pyrrhotite_ec,synth_cells,85700
pyrrhotite_ec,timed_endpoints,57266
pyrrhotite_ec,wire_length_um,1.21028e+06
pyrrhotite_ec_eco1,bench_decode_latency_cycles,5
pyrrhotite_ec_eco1,bench_symbols_per_kcycle,1333
pyrrhotite_ec_eco1,cell_area_um2,12900.7
pyrrhotite_ec_eco1,core_area_um2,84246.6
pyrrhotite_ec_eco1,die_area_um2,85516.1
pyrrhotite_ec_eco1,excepted_endpoints,68
pyrrhotite_ec_eco1,exceptions,6
pyrrhotite_ec_eco1,hold_slack_ns,0.005222
pyrrhotite_ec_eco1,max_delays_ns,10.952
pyrrhotite_ec_eco1,period_ns,0.952
pyrrhotite_ec_eco1,power_mw,258.796
pyrrhotite_ec_eco1,setup_slack_ns,0.020516
pyrrhotite_ec_eco1,synth_cells,86426
pyrrhotite_ec_eco1,timed_endpoints,57266
pyrrhotite_ec_eco1,wire_length_um,1.25662e+06
