name,figure,value
elda_tile,bench_cycles,2055
elda_tile,bench_steady_end_ns,1770
elda_tile,bench_steady_start_ns,258.8
elda_tile,bench_tests_per_cycle,1.4545
elda_tile,cell_area_um2,3951.41
elda_tile,core_area_um2,6614.89
elda_tile,die_area_um2,6695.14
elda_tile,excepted_endpoints,592
elda_tile,exceptions,6
elda_tile,hold_slack_ns,0.005411
elda_tile,max_delays_ns,21.882
elda_tile,period_ns,0.941
elda_tile,power_mw,11.7086
elda_tile,setup_slack_ns,0.011505
elda_tile,synth_cells,23756
elda_tile,timed_endpoints,18808
elda_tile,wire_length_um,136007
