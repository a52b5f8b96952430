name,figure,value
karibib,bench_seg_lock_ns,240583
karibib,bench_throughput_msps,10.909
karibib,cell_area_um2,1.41919e+06
karibib,core_area_um2,3.47245e+06
karibib,die_area_um2,7.0225e+06
karibib,excepted_endpoints,14502
karibib,exceptions,21
karibib,hold_slack_ns,0.0518
karibib,max_delays_ns,38.333
karibib,period_ns,8.333
karibib,power_mw,64.8904
karibib,setup_slack_ns,0.330079
karibib,synth_cells,72187
karibib,timed_endpoints,99420
karibib,wire_length_um,4.3456e+06
