name,figure,value
qe_engine,bench_cycles,19612
qe_engine,bench_stated_cycles,19584
qe_engine,cell_area_um2,20151.8
qe_engine,core_area_um2,35626.8
qe_engine,die_area_um2,37283.1
qe_engine,excepted_endpoints,54340
qe_engine,exceptions,13
qe_engine,hold_slack_ns,-0.031681
qe_engine,max_delays_ns,10.943
qe_engine,period_ns,0.943
qe_engine,power_mw,154.785
qe_engine,setup_slack_ns,-0.01788
qe_engine,synth_cells,123729
qe_engine,throughput_ratio,0.998572
qe_engine,timed_endpoints,112684
qe_engine,wire_length_um,925971
