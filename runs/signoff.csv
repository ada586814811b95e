name,figure,value
dochart_arx,bench_combiner_loop_cycles,341
dochart_arx,bench_user_chip_cycles,64
dochart_arx,cell_area_um2,1.34413e+06
dochart_arx,core_area_um2,5.32903e+06
dochart_arx,die_area_um2,9.1143e+06
dochart_arx,excepted_endpoints,13094
dochart_arx,exceptions,34
dochart_arx,hold_slack_ns,0.000481
dochart_arx,max_delays_ns,8.51
dochart_arx,multicycles,10
dochart_arx,period_ns,42.55
dochart_arx,power_mw,87.9905
dochart_arx,setup_slack_ns,0.101723
dochart_arx,synth_cells,56502
dochart_arx,timed_endpoints,97420
dochart_arx,wire_length_um,4.68925e+06
