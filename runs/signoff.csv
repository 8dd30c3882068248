name,figure,value
rayl,bench_beam_cycles,17.82
rayl,bench_node_visits,13.99
rayl,bench_triangle_tests,5.87
rayl,cell_area_um2,11139.6
rayl,core_area_um2,26244
rayl,die_area_um2,27662.3
rayl,excepted_endpoints,8
rayl,exceptions,5
rayl,hold_slack_ns,0.00592
rayl,max_delays_ns,11
rayl,period_ns,1
rayl,power_mw,62.9483
rayl,setup_slack_ns,0.024154
rayl,synth_cells,74431
rayl,timed_endpoints,53003
rayl,wire_length_um,415803
rayl_no_return,bench_beam_cycles,17.82
rayl_no_return,bench_node_visits,13.99
rayl_no_return,bench_triangle_tests,5.87
rayl_no_return,cell_area_um2,11168.8
rayl_no_return,core_area_um2,26244
rayl_no_return,die_area_um2,27662.3
rayl_no_return,excepted_endpoints,8
rayl_no_return,exceptions,5
rayl_no_return,hold_slack_ns,0.005924
rayl_no_return,max_delays_ns,11
rayl_no_return,period_ns,1
rayl_no_return,power_mw,62.951
rayl_no_return,setup_slack_ns,0.024137
rayl_no_return,synth_cells,74993
rayl_no_return,timed_endpoints,53172
rayl_no_return,wire_length_um,417743
