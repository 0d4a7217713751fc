name,figure,value
tdec_engine_1_0,bench_decode_cycles,10324
tdec_engine_1_0,bench_half_iteration_cycles,586
tdec_engine_1_0,bench_half_iteration_cycles_16qam,586
tdec_engine_1_0,bench_half_iteration_cycles_8psk,586
tdec_engine_1_0,cell_area_um2,1.03342e+06
tdec_engine_1_0,core_area_um2,2.3103e+06
tdec_engine_1_0,die_area_um2,2.34602e+06
tdec_engine_1_0,excepted_endpoints,200
tdec_engine_1_0,exceptions,12
tdec_engine_1_0,hold_slack_ns,0.088
tdec_engine_1_0,max_delays_ns,32.81
tdec_engine_1_0,period_ns,7.81
tdec_engine_1_0,power_mw,97.2337
tdec_engine_1_0,setup_slack_ns,0.295279
tdec_engine_1_0,synth_cells,54068
tdec_engine_1_0,timed_endpoints,32312
tdec_engine_1_0,wire_length_um,3.86701e+06
tdec_engine_1_2,bench_decode_cycles,10324
tdec_engine_1_2,bench_half_iteration_cycles,586
tdec_engine_1_2,bench_half_iteration_cycles_16qam,586
tdec_engine_1_2,bench_half_iteration_cycles_8psk,586
tdec_engine_1_2,cell_area_um2,1.04381e+06
tdec_engine_1_2,core_area_um2,2.3103e+06
tdec_engine_1_2,die_area_um2,2.34602e+06
tdec_engine_1_2,excepted_endpoints,200
tdec_engine_1_2,exceptions,12
tdec_engine_1_2,hold_slack_ns,0.088
tdec_engine_1_2,max_delays_ns,32.81
tdec_engine_1_2,period_ns,7.81
tdec_engine_1_2,power_mw,97.2393
tdec_engine_1_2,setup_slack_ns,0.295262
tdec_engine_1_2,synth_cells,54068
tdec_engine_1_2,timed_endpoints,32312
tdec_engine_1_2,wire_length_um,3.87327e+06
tdec_top_1_0,bench_burst_interval_cycles,2484
tdec_top_1_0,cell_area_um2,337435
tdec_top_1_0,core_area_um2,7.65016e+06
tdec_top_1_0,die_area_um2,1.48648e+07
tdec_top_1_0,excepted_endpoints,324
tdec_top_1_0,exceptions,12
tdec_top_1_0,hold_slack_ns,0.076252
tdec_top_1_0,max_delays_ns,32.81
tdec_top_1_0,period_ns,7.81
tdec_top_1_0,power_mw,413.944
tdec_top_1_0,setup_slack_ns,0.14711
tdec_top_1_0,synth_cells,14875
tdec_top_1_0,timed_endpoints,15692
tdec_top_1_0,wire_length_um,1.50902e+06
tdec_top_1_2,bench_burst_interval_cycles,2484
tdec_top_1_2,cell_area_um2,341922
tdec_top_1_2,core_area_um2,7.65016e+06
tdec_top_1_2,die_area_um2,1.48648e+07
tdec_top_1_2,excepted_endpoints,324
tdec_top_1_2,exceptions,12
tdec_top_1_2,hold_slack_ns,0.075988
tdec_top_1_2,max_delays_ns,32.81
tdec_top_1_2,period_ns,7.81
tdec_top_1_2,power_mw,413.983
tdec_top_1_2,setup_slack_ns,0.146212
tdec_top_1_2,synth_cells,14846
tdec_top_1_2,timed_endpoints,15696
tdec_top_1_2,wire_length_um,1.51796e+06
