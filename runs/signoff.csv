name,figure,value
dochart_arx,bench_combiner_loop_cycles,341
dochart_arx,bench_user_chip_cycles,64
dochart_arx,cell_area_um2,1.32871e+06
dochart_arx,core_area_um2,5.32903e+06
dochart_arx,die_area_um2,9.1143e+06
dochart_arx,excepted_endpoints,2276
dochart_arx,exceptions,29
dochart_arx,hold_slack_ns,-4.33132
dochart_arx,max_delays_ns,8.51
dochart_arx,multicycles,10
dochart_arx,period_ns,42.55
dochart_arx,setup_slack_ns,-12.4825
dochart_arx,synth_cells,55430
dochart_arx,timed_endpoints,96732
dochart_arx,wire_length_um,5.24249e+06
