name,figure,value
elda_tile,bench_cycles,2055
elda_tile,bench_steady_end_ns,1770
elda_tile,bench_steady_start_ns,258.8
elda_tile,bench_tests_per_cycle,1.4545
elda_tile,cell_area_um2,3951.08
elda_tile,core_area_um2,6614.89
elda_tile,die_area_um2,6695.14
elda_tile,excepted_endpoints,0
elda_tile,exceptions,4
elda_tile,hold_slack_ns,0.006986
elda_tile,period_ns,0.941
elda_tile,power_mw,11.7116
elda_tile,setup_slack_ns,0.010775
elda_tile,synth_cells,23756
elda_tile,timed_endpoints,18806
elda_tile,wire_length_um,135802
