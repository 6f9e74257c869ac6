name,figure,value
dpd_tile,bench_cycles,55485
dpd_tile,cell_area_um2,5637.23
dpd_tile,core_area_um2,8242.25
dpd_tile,die_area_um2,8700.41
dpd_tile,excepted_endpoints,0
dpd_tile,exceptions,2
dpd_tile,hold_slack_ns,0.003861
dpd_tile,period_ns,0.741
dpd_tile,power_mw,14.2198
dpd_tile,setup_slack_ns,0.003877
dpd_tile,synth_cells,32126
dpd_tile,timed_endpoints,23554
dpd_tile,wire_length_um,190159
dpd_top,bench_passthrough_latency_cycles,10
dpd_top,bench_passthrough_latency_spread_cycles,0
dpd_top,bench_solver_iteration_cycles,12323.7
dpd_top,bench_sustained_rate_pct,100
dpd_top,cell_area_um2,8080.18
dpd_top,core_area_um2,172597
dpd_top,die_area_um2,174560
dpd_top,excepted_endpoints,0
dpd_top,exceptions,2
dpd_top,hold_slack_ns,0.004418
dpd_top,period_ns,0.741
dpd_top,power_mw,240.298
dpd_top,setup_slack_ns,0.026095
dpd_top,synth_cells,37076
dpd_top,timed_endpoints,65940
dpd_top,wire_length_um,504970
