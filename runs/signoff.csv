name,figure,value
mud_solver,bench_cycles,103487
mud_solver,bench_steady_end_ns,89259.6
mud_solver,bench_steady_start_ns,14315.8
mud_solver,bench_throughput_mres,39.389
mud_solver,cell_area_um2,5556.45
mud_solver,core_area_um2,24919
mud_solver,die_area_um2,25635.1
mud_solver,excepted_endpoints,0
mud_solver,exceptions,2
mud_solver,hold_slack_ns,0.011182
mud_solver,period_ns,1.01725
mud_solver,power_mw,51.8945
mud_solver,setup_slack_ns,0.030398
mud_solver,synth_cells,31834
mud_solver,timed_endpoints,23810
mud_solver,wire_length_um,357608
mud_top,bench_cycles,103487
mud_top,bench_steady_end_ns,89259.6
mud_top,bench_steady_start_ns,14315.8
mud_top,bench_throughput_mres,39.389
mud_top,cell_area_um2,6663.32
mud_top,core_area_um2,43646.7
mud_top,die_area_um2,164472
mud_top,excepted_endpoints,0
mud_top,exceptions,2
mud_top,hold_slack_ns,0.007277
mud_top,period_ns,1.01725
mud_top,power_mw,237.983
mud_top,setup_slack_ns,0.064595
mud_top,synth_cells,27439
mud_top,timed_endpoints,52368
mud_top,wire_length_um,614803
