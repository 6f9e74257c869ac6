name,figure,value
dpd_tile,bench_cycles,55983
dpd_tile,cell_area_um2,5657.03
dpd_tile,core_area_um2,8242.25
dpd_tile,die_area_um2,8700.41
dpd_tile,excepted_endpoints,0
dpd_tile,exceptions,2
dpd_tile,hold_slack_ns,0.004372
dpd_tile,period_ns,0.741
dpd_tile,power_mw,12.0868
dpd_tile,setup_slack_ns,0.01036
dpd_tile,synth_cells,32563
dpd_tile,timed_endpoints,33408
dpd_tile,wire_length_um,183600
dpd_top,bench_passthrough_latency_cycles,10
dpd_top,bench_passthrough_latency_spread_cycles,0
dpd_top,bench_solver_iteration_cycles,12323.7
dpd_top,bench_sustained_rate_pct,100
dpd_top,cell_area_um2,8975.78
dpd_top,core_area_um2,172597
dpd_top,die_area_um2,174560
dpd_top,excepted_endpoints,0
dpd_top,exceptions,2
dpd_top,hold_slack_ns,0.007045
dpd_top,period_ns,0.741
dpd_top,power_mw,183.433
dpd_top,setup_slack_ns,0.002824
dpd_top,synth_cells,37386
dpd_top,timed_endpoints,100119
dpd_top,wire_length_um,582373
dpd_top_eco,bench_passthrough_latency_cycles,10
dpd_top_eco,bench_passthrough_latency_spread_cycles,0
dpd_top_eco,bench_solver_iteration_cycles,12323.7
dpd_top_eco,bench_sustained_rate_pct,100
dpd_top_eco,cell_area_um2,8975.78
dpd_top_eco,core_area_um2,172597
dpd_top_eco,die_area_um2,174560
dpd_top_eco,excepted_endpoints,0
dpd_top_eco,exceptions,2
dpd_top_eco,hold_slack_ns,0.007045
dpd_top_eco,period_ns,0.741
dpd_top_eco,power_mw,183.433
dpd_top_eco,setup_slack_ns,5.3e-05
dpd_top_eco,synth_cells,37529
dpd_top_eco,timed_endpoints,100119
dpd_top_eco,wire_length_um,582237
