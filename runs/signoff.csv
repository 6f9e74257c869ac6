name,figure,value
dpd_tile,bench_cycles,55983
dpd_tile,cell_area_um2,5525.95
dpd_tile,core_area_um2,8242.25
dpd_tile,die_area_um2,8700.41
dpd_tile,excepted_endpoints,0
dpd_tile,exceptions,2
dpd_tile,hold_slack_ns,0.004405
dpd_tile,period_ns,0.741
dpd_tile,power_mw,11.4398
dpd_tile,setup_slack_ns,0.003433
dpd_tile,synth_cells,32103
dpd_tile,timed_endpoints,22272
dpd_tile,wire_length_um,181852
dpd_tile_1400,bench_cycles,55983
dpd_tile_1400,cell_area_um2,5657.03
dpd_tile_1400,core_area_um2,8242.25
dpd_tile_1400,die_area_um2,8700.41
dpd_tile_1400,excepted_endpoints,0
dpd_tile_1400,exceptions,2
dpd_tile_1400,hold_slack_ns,0.004372
dpd_tile_1400,period_ns,0.741
dpd_tile_1400,power_mw,12.0868
dpd_tile_1400,setup_slack_ns,0.01036
dpd_tile_1400,synth_cells,32563
dpd_tile_1400,timed_endpoints,33408
dpd_tile_1400,wire_length_um,183600
dpd_top,bench_passthrough_latency_cycles,10
dpd_top,bench_passthrough_latency_spread_cycles,0
dpd_top,bench_solver_iteration_cycles,12323.7
dpd_top,bench_sustained_rate_pct,100
dpd_top,cell_area_um2,8478.44
dpd_top,core_area_um2,172597
dpd_top,die_area_um2,174560
dpd_top,excepted_endpoints,0
dpd_top,exceptions,2
dpd_top,hold_slack_ns,0.002812
dpd_top,period_ns,0.741
dpd_top,power_mw,174.612
dpd_top,setup_slack_ns,0.019322
dpd_top,synth_cells,37318
dpd_top,timed_endpoints,66746
dpd_top,wire_length_um,586794
dpd_top_1400,bench_passthrough_latency_cycles,10
dpd_top_1400,bench_passthrough_latency_spread_cycles,0
dpd_top_1400,bench_solver_iteration_cycles,12323.7
dpd_top_1400,bench_sustained_rate_pct,100
dpd_top_1400,cell_area_um2,8973.65
dpd_top_1400,core_area_um2,172597
dpd_top_1400,die_area_um2,174560
dpd_top_1400,excepted_endpoints,0
dpd_top_1400,exceptions,2
dpd_top_1400,hold_slack_ns,0.007045
dpd_top_1400,period_ns,0.741
dpd_top_1400,power_mw,183.431
dpd_top_1400,setup_slack_ns,0.00594
dpd_top_1400,synth_cells,37386
dpd_top_1400,timed_endpoints,100119
dpd_top_1400,wire_length_um,582697
dpd_top_eco,bench_passthrough_latency_cycles,10
dpd_top_eco,bench_passthrough_latency_spread_cycles,0
dpd_top_eco,bench_solver_iteration_cycles,12323.7
dpd_top_eco,bench_sustained_rate_pct,100
dpd_top_eco,cell_area_um2,8478.44
dpd_top_eco,core_area_um2,172597
dpd_top_eco,die_area_um2,174560
dpd_top_eco,excepted_endpoints,0
dpd_top_eco,exceptions,2
dpd_top_eco,hold_slack_ns,0.002807
dpd_top_eco,period_ns,0.741
dpd_top_eco,power_mw,174.612
dpd_top_eco,setup_slack_ns,0.00456
dpd_top_eco,synth_cells,37281
dpd_top_eco,timed_endpoints,66746
dpd_top_eco,wire_length_um,586822
dpd_top_eco_1400,bench_passthrough_latency_cycles,10
dpd_top_eco_1400,bench_passthrough_latency_spread_cycles,0
dpd_top_eco_1400,bench_solver_iteration_cycles,12323.7
dpd_top_eco_1400,bench_sustained_rate_pct,100
dpd_top_eco_1400,cell_area_um2,8973.65
dpd_top_eco_1400,core_area_um2,172597
dpd_top_eco_1400,die_area_um2,174560
dpd_top_eco_1400,excepted_endpoints,0
dpd_top_eco_1400,exceptions,2
dpd_top_eco_1400,hold_slack_ns,0.007045
dpd_top_eco_1400,period_ns,0.741
dpd_top_eco_1400,power_mw,183.431
dpd_top_eco_1400,setup_slack_ns,0.00594
dpd_top_eco_1400,synth_cells,37529
dpd_top_eco_1400,timed_endpoints,100119
dpd_top_eco_1400,wire_length_um,582560
