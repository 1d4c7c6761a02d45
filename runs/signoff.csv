name,figure,value
edenton_mds,bench_idle_end_ns,16081
edenton_mds,bench_idle_start_ns,12748
edenton_mds,bench_latency_cycles,31
edenton_mds,bench_load_end_ns,22756
edenton_mds,bench_load_start_ns,16081
edenton_mds,bench_samples_per_cycle,2
edenton_mds,cell_area_um2,8229.42
edenton_mds,core_area_um2,36232.9
edenton_mds,die_area_um2,37082.8
edenton_mds,excepted_endpoints,364
edenton_mds,exceptions,18
edenton_mds,hold_slack_ns,0.010054
edenton_mds,max_delays_ns,16.111
edenton_mds,period_ns,1.111
edenton_mds,power_mw,76.3951
edenton_mds,setup_slack_ns,0.004926
edenton_mds,synth_cells,65409
edenton_mds,timed_endpoints,21610
edenton_mds,wire_length_um,394603
edenton_mds_1ghz,bench_idle_end_ns,14460
edenton_mds_1ghz,bench_idle_start_ns,11463
edenton_mds_1ghz,bench_latency_cycles,31
edenton_mds_1ghz,bench_load_end_ns,20462
edenton_mds_1ghz,bench_load_start_ns,14460
edenton_mds_1ghz,bench_samples_per_cycle,2
edenton_mds_1ghz,cell_area_um2,8378.29
edenton_mds_1ghz,core_area_um2,36232.9
edenton_mds_1ghz,die_area_um2,37082.8
edenton_mds_1ghz,excepted_endpoints,484
edenton_mds_1ghz,exceptions,18
edenton_mds_1ghz,hold_slack_ns,0.010018
edenton_mds_1ghz,max_delays_ns,16
edenton_mds_1ghz,period_ns,1
edenton_mds_1ghz,power_mw,85.5621
edenton_mds_1ghz,setup_slack_ns,0.01904
edenton_mds_1ghz,synth_cells,66100
edenton_mds_1ghz,timed_endpoints,21918
edenton_mds_1ghz,wire_length_um,405989
edenton_mds_eco,bench_idle_end_ns,16081
edenton_mds_eco,bench_idle_start_ns,12748
edenton_mds_eco,bench_latency_cycles,31
edenton_mds_eco,bench_load_end_ns,22756
edenton_mds_eco,bench_load_start_ns,16081
edenton_mds_eco,bench_samples_per_cycle,2
edenton_mds_eco,cell_area_um2,8232.63
edenton_mds_eco,core_area_um2,36232.9
edenton_mds_eco,die_area_um2,37082.8
edenton_mds_eco,excepted_endpoints,364
edenton_mds_eco,exceptions,18
edenton_mds_eco,hold_slack_ns,0.010076
edenton_mds_eco,max_delays_ns,16.111
edenton_mds_eco,period_ns,1.111
edenton_mds_eco,power_mw,76.4029
edenton_mds_eco,setup_slack_ns,0.015252
edenton_mds_eco,synth_cells,65559
edenton_mds_eco,timed_endpoints,21610
edenton_mds_eco,wire_length_um,399542
