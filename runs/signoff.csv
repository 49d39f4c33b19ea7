name,figure,value
rtu_tile,bench_cycles,62544
rtu_tile,bench_node_latency_cycles,16
rtu_tile,cell_area_um2,12053.5
rtu_tile,core_area_um2,21208.7
rtu_tile,die_area_um2,21510
rtu_tile,excepted_endpoints,0
rtu_tile,exceptions,2
rtu_tile,hold_slack_ns,0.003498
rtu_tile,period_ns,1.111
rtu_tile,power_mw,17.1857
rtu_tile,setup_slack_ns,0.005361
rtu_tile,synth_cells,75182
rtu_tile,timed_endpoints,48954
rtu_tile,wire_length_um,487447
rtu_top,bench_cycles,9795
rtu_top,bench_triangle_tests_per_cycle,0.619
rtu_top,cell_area_um2,10680.3
rtu_top,core_area_um2,482412
rtu_top,die_area_um2,484060
rtu_top,excepted_endpoints,416
rtu_top,exceptions,20
rtu_top,hold_slack_ns,0.0028
rtu_top,max_delays_ns,16.111
rtu_top,period_ns,1.111
rtu_top,power_mw,247.709
rtu_top,setup_slack_ns,0.022417
rtu_top,synth_cells,28174
rtu_top,timed_endpoints,48376
rtu_top,wire_length_um,2.65358e+06
