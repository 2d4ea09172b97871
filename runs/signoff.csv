name,figure,value
fie_tile,bench_cycles,11499
fie_tile,bench_region_cycles,528
fie_tile,bench_region_cycles_in_band,528
fie_tile,cell_area_um2,1923.95
fie_tile,core_area_um2,3055.5
fie_tile,die_area_um2,3177.33
fie_tile,excepted_endpoints,0
fie_tile,exceptions,2
fie_tile,hold_slack_ns,0.010987
fie_tile,period_ns,0.943
fie_tile,power_mw,3.94935
fie_tile,setup_slack_ns,0.025601
fie_tile,synth_cells,9880
fie_tile,timed_endpoints,10420
fie_tile,wire_length_um,71619
fie_tile-2.0,bench_cycles,11499
fie_tile-2.0,bench_region_cycles,528
fie_tile-2.0,bench_region_cycles_in_band,528
fie_tile-2.0,cell_area_um2,1976.92
fie_tile-2.0,core_area_um2,3055.5
fie_tile-2.0,die_area_um2,3177.33
fie_tile-2.0,excepted_endpoints,0
fie_tile-2.0,exceptions,2
fie_tile-2.0,grade_mpixel_per_s,582.051
fie_tile-2.0,hold_slack_ns,0.01117
fie_tile-2.0,period_ns,0.833
fie_tile-2.0,power_mw,4.46956
fie_tile-2.0,setup_slack_ns,0.018747
fie_tile-2.0,synth_cells,10176
fie_tile-2.0,timed_endpoints,10420
fie_tile-2.0,wire_length_um,75261.4
fie_tile-2.1,bench_cycles,11499
fie_tile-2.1,bench_region_cycles,528
fie_tile-2.1,bench_region_cycles_in_band,528
fie_tile-2.1,cell_area_um2,1997.01
fie_tile-2.1,core_area_um2,3055.5
fie_tile-2.1,die_area_um2,3177.33
fie_tile-2.1,excepted_endpoints,0
fie_tile-2.1,exceptions,2
fie_tile-2.1,grade_mpixel_per_s,582.051
fie_tile-2.1,hold_slack_ns,0.011537
fie_tile-2.1,period_ns,0.833
fie_tile-2.1,power_mw,2.54497
fie_tile-2.1,setup_slack_ns,0.012278
fie_tile-2.1,synth_cells,10336
fie_tile-2.1,timed_endpoints,10490
fie_tile-2.1,wire_length_um,79360.7
fie_tile-spares,bench_cycles,11499
fie_tile-spares,bench_region_cycles,528
fie_tile-spares,bench_region_cycles_in_band,528
fie_tile-spares,cell_area_um2,1942.73
fie_tile-spares,core_area_um2,3055.5
fie_tile-spares,die_area_um2,3177.33
fie_tile-spares,excepted_endpoints,0
fie_tile-spares,exceptions,2
fie_tile-spares,hold_slack_ns,0.010988
fie_tile-spares,period_ns,0.943
fie_tile-spares,power_mw,3.94953
fie_tile-spares,setup_slack_ns,0.024157
fie_tile-spares,synth_cells,9880
fie_tile-spares,timed_endpoints,10420
fie_tile-spares,wire_length_um,71735.4
mocoa_fie,bench_cycles,11499
mocoa_fie,bench_region_cycles,528
mocoa_fie,bench_region_cycles_in_band,528
mocoa_fie,cell_area_um2,5312.73
mocoa_fie,core_area_um2,136348
mocoa_fie,die_area_um2,136348
mocoa_fie,excepted_endpoints,724
mocoa_fie,exceptions,16
mocoa_fie,hold_slack_ns,0.011885
mocoa_fie,max_delays_ns,0.943
mocoa_fie,mpixel_per_s,514.155
mocoa_fie,period_ns,0.943
mocoa_fie,power_mw,188.909
mocoa_fie,setup_slack_ns,0.032402
mocoa_fie,synth_cells,14878
mocoa_fie,timed_endpoints,38545
mocoa_fie,wire_length_um,904102
mocoa_fie-2.0,bench_cycles,11499
mocoa_fie-2.0,bench_region_cycles,528
mocoa_fie-2.0,bench_region_cycles_in_band,528
mocoa_fie-2.0,cell_area_um2,5371.39
mocoa_fie-2.0,core_area_um2,136348
mocoa_fie-2.0,die_area_um2,136348
mocoa_fie-2.0,excepted_endpoints,840
mocoa_fie-2.0,exceptions,16
mocoa_fie-2.0,grade_mpixel_per_s,582.051
mocoa_fie-2.0,hold_slack_ns,0.011157
mocoa_fie-2.0,max_delays_ns,0.833
mocoa_fie-2.0,mpixel_per_s,582.051
mocoa_fie-2.0,period_ns,0.833
mocoa_fie-2.0,power_mw,204.936
mocoa_fie-2.0,setup_slack_ns,0.007138
mocoa_fie-2.0,synth_cells,15546
mocoa_fie-2.0,timed_endpoints,38927
mocoa_fie-2.0,wire_length_um,895106
mocoa_fie-2.1,bench_cycles,11499
mocoa_fie-2.1,bench_region_cycles,528
mocoa_fie-2.1,bench_region_cycles_in_band,528
mocoa_fie-2.1,cell_area_um2,4715.41
mocoa_fie-2.1,core_area_um2,136348
mocoa_fie-2.1,die_area_um2,136348
mocoa_fie-2.1,excepted_endpoints,847
mocoa_fie-2.1,exceptions,19
mocoa_fie-2.1,grade_mpixel_per_s,582.051
mocoa_fie-2.1,hold_slack_ns,0.010642
mocoa_fie-2.1,max_delays_ns,1.196
mocoa_fie-2.1,mpixel_per_s,582.051
mocoa_fie-2.1,own_power_mw,22.5642
mocoa_fie-2.1,period_ns,0.833
mocoa_fie-2.1,power_mw,170.558
mocoa_fie-2.1,setup_slack_ns,0.002153
mocoa_fie-2.1,synth_cells,15554
mocoa_fie-2.1,timed_endpoints,38920
mocoa_fie-2.1,wire_length_um,841022
mocoa_fie-eco,bench_cycles,11499
mocoa_fie-eco,bench_region_cycles,528
mocoa_fie-eco,bench_region_cycles_in_band,528
mocoa_fie-eco,cell_area_um2,5387.57
mocoa_fie-eco,core_area_um2,136348
mocoa_fie-eco,die_area_um2,136348
mocoa_fie-eco,excepted_endpoints,840
mocoa_fie-eco,exceptions,16
mocoa_fie-eco,hold_slack_ns,0.011885
mocoa_fie-eco,max_delays_ns,0.943
mocoa_fie-eco,mpixel_per_s,514.155
mocoa_fie-eco,period_ns,0.943
mocoa_fie-eco,power_mw,188.974
mocoa_fie-eco,setup_slack_ns,0.0324
mocoa_fie-eco,synth_cells,15345
mocoa_fie-eco,timed_endpoints,38913
mocoa_fie-eco,wire_length_um,921627
mocoa_fie-metal,bench_cycles,11499
mocoa_fie-metal,bench_region_cycles,528
mocoa_fie-metal,bench_region_cycles_in_band,528
mocoa_fie-metal,cell_area_um2,5477.74
mocoa_fie-metal,core_area_um2,136348
mocoa_fie-metal,die_area_um2,136348
mocoa_fie-metal,excepted_endpoints,840
mocoa_fie-metal,exceptions,16
mocoa_fie-metal,hold_slack_ns,0.011885
mocoa_fie-metal,max_delays_ns,0.943
mocoa_fie-metal,mpixel_per_s,514.155
mocoa_fie-metal,period_ns,0.943
mocoa_fie-metal,power_mw,188.957
mocoa_fie-metal,setup_slack_ns,0.0324
mocoa_fie-metal,synth_cells,15361
mocoa_fie-metal,timed_endpoints,38921
mocoa_fie-metal,wire_length_um,925181
mocoa_fie-spares,bench_cycles,11499
mocoa_fie-spares,bench_region_cycles,528
mocoa_fie-spares,bench_region_cycles_in_band,528
mocoa_fie-spares,cell_area_um2,5476.57
mocoa_fie-spares,core_area_um2,136348
mocoa_fie-spares,die_area_um2,136348
mocoa_fie-spares,excepted_endpoints,840
mocoa_fie-spares,exceptions,16
mocoa_fie-spares,hold_slack_ns,0.011885
mocoa_fie-spares,max_delays_ns,0.943
mocoa_fie-spares,mpixel_per_s,514.155
mocoa_fie-spares,period_ns,0.943
mocoa_fie-spares,power_mw,188.955
mocoa_fie-spares,setup_slack_ns,0.0324
mocoa_fie-spares,synth_cells,15352
mocoa_fie-spares,timed_endpoints,38913
mocoa_fie-spares,wire_length_um,924873
