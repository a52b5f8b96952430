name,figure,value
karibib,bench_throughput_msps,10.909
karibib,cell_area_um2,1.78119e+06
karibib,core_area_um2,3.84862e+06
karibib,die_area_um2,7.5625e+06
karibib,excepted_endpoints,15496
karibib,exceptions,21
karibib,hold_slack_ns,-0.026536
karibib,max_delays_ns,38.333
karibib,period_ns,8.333
karibib,power_mw,45.9246
karibib,setup_slack_ns,-2.13332
karibib,synth_cells,86518
karibib,timed_endpoints,110066
karibib,wire_length_um,5.32667e+06
