name,figure,value
elda_rtu,bench_cycles,2055
elda_rtu,bench_steady_end_ns,1770
elda_rtu,bench_steady_start_ns,258.8
elda_rtu,bench_tests_per_cycle,1.4545
elda_rtu,cell_area_um2,5223.63
elda_rtu,core_area_um2,177856
elda_rtu,die_area_um2,179738
elda_rtu,excepted_endpoints,2076
elda_rtu,exceptions,14
elda_rtu,hold_slack_ns,0.008505
elda_rtu,max_delays_ns,10.941
elda_rtu,period_ns,0.941
elda_rtu,power_mw,239.925
elda_rtu,setup_slack_ns,0.009605
elda_rtu,synth_cells,18685
elda_rtu,timed_endpoints,47213
elda_rtu,wire_length_um,1.28099e+06
elda_tile,bench_cycles,2055
elda_tile,bench_steady_end_ns,1770
elda_tile,bench_steady_start_ns,258.8
elda_tile,bench_tests_per_cycle,1.4545
elda_tile,cell_area_um2,3933.58
elda_tile,core_area_um2,6852.83
elda_tile,die_area_um2,6934.25
elda_tile,excepted_endpoints,592
elda_tile,exceptions,6
elda_tile,hold_slack_ns,0.006356
elda_tile,max_delays_ns,21.882
elda_tile,period_ns,0.941
elda_tile,power_mw,11.0738
elda_tile,setup_slack_ns,0.001313
elda_tile,synth_cells,23756
elda_tile,timed_endpoints,18806
elda_tile,wire_length_um,135664
