name,figure,value
fdp_slice,bench_node_updates_per_kcycle,2999.9
fdp_slice,bench_slices,6
fdp_slice,bench_window_end_ns,224396
fdp_slice,bench_window_start_ns,66147.8
fdp_slice,cell_area_um2,6042.21
fdp_slice,core_area_um2,19712.6
fdp_slice,die_area_um2,19970.3
fdp_slice,excepted_endpoints,0
fdp_slice,exceptions,4
fdp_slice,hold_slack_ns,0.003391
fdp_slice,period_ns,1.111
fdp_slice,power_mw,57.5521
fdp_slice,setup_slack_ns,0.002389
fdp_slice,synth_cells,44266
fdp_slice,timed_endpoints,23318
fdp_slice,wire_length_um,306050
fdp_slice_eco,bench_node_updates_per_kcycle,2999.9
fdp_slice_eco,bench_slices,6
fdp_slice_eco,bench_window_end_ns,224396
fdp_slice_eco,bench_window_start_ns,66147.8
fdp_slice_eco,cell_area_um2,6058.44
fdp_slice_eco,cells_moved_pct,0
fdp_slice_eco,core_area_um2,19712.6
fdp_slice_eco,die_area_um2,19970.3
fdp_slice_eco,excepted_endpoints,0
fdp_slice_eco,exceptions,4
fdp_slice_eco,hold_slack_ns,0.003391
fdp_slice_eco,period_ns,1.111
fdp_slice_eco,power_mw,57.5949
fdp_slice_eco,setup_slack_ns,0.006859
fdp_slice_eco,synth_cells,43690
fdp_slice_eco,timed_endpoints,23418
fdp_slice_eco,wire_length_um,307870
fdp_tile,bench_node_updates_per_kcycle,2999.9
fdp_tile,bench_slices,6
fdp_tile,bench_window_end_ns,224396
fdp_tile,bench_window_start_ns,66147.8
fdp_tile,cell_area_um2,4633.35
fdp_tile,core_area_um2,155540
fdp_tile,die_area_um2,156181
fdp_tile,excepted_endpoints,320
fdp_tile,exceptions,16
fdp_tile,hold_slack_ns,0.001268
fdp_tile,max_delays_ns,11.111
fdp_tile,node_updates_per_slice_cycle,0.499983
fdp_tile,period_ns,1.111
fdp_tile,power_mw,350.535
fdp_tile,setup_slack_ns,0.005455
fdp_tile,synth_cells,30653
fdp_tile,timed_endpoints,20735
fdp_tile,wire_length_um,368482
fdp_tile_eco,bench_node_updates_per_kcycle,2999.9
fdp_tile_eco,bench_slices,6
fdp_tile_eco,bench_window_end_ns,224396
fdp_tile_eco,bench_window_start_ns,66147.8
fdp_tile_eco,cell_area_um2,4633.35
fdp_tile_eco,core_area_um2,155540
fdp_tile_eco,die_area_um2,156181
fdp_tile_eco,excepted_endpoints,320
fdp_tile_eco,exceptions,16
fdp_tile_eco,hold_slack_ns,0.001268
fdp_tile_eco,max_delays_ns,11.111
fdp_tile_eco,node_updates_per_slice_cycle,0.499983
fdp_tile_eco,period_ns,1.111
fdp_tile_eco,power_mw,350.792
fdp_tile_eco,setup_slack_ns,0.005455
fdp_tile_eco,synth_cells,30653
fdp_tile_eco,timed_endpoints,20735
fdp_tile_eco,wire_length_um,368482
