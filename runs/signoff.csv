name,figure,value
ondangwa_wis,bench_line_rate_pct,100
ondangwa_wis,cell_area_um2,13231.6
ondangwa_wis,core_area_um2,31151.9
ondangwa_wis,die_area_um2,31919
ondangwa_wis,excepted_endpoints,4516
ondangwa_wis,exceptions,20
ondangwa_wis,hold_slack_ns,0.005113
ondangwa_wis,max_delays_ns,16.7149
ondangwa_wis,period_ns,1
ondangwa_wis,power_mw,50.0977
ondangwa_wis,setup_slack_ns,0.225632
ondangwa_wis,synth_cells,57839
ondangwa_wis,timed_endpoints,94547
ondangwa_wis,wire_length_um,367006
