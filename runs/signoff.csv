name,figure,value
prs_slice,bench_cycles,2082
prs_slice,bench_updates_per_cycle,24
prs_slice,bench_window_end_ns,440.4
prs_slice,bench_window_start_ns,138.2
prs_slice,cell_area_um2,2760.64
prs_slice,core_area_um2,7965.64
prs_slice,die_area_um2,8137.68
prs_slice,excepted_endpoints,0
prs_slice,exceptions,2
prs_slice,hold_slack_ns,0.007447
prs_slice,period_ns,1.176
prs_slice,power_mw,6.71725
prs_slice,setup_slack_ns,0.023378
prs_slice,synth_cells,20481
prs_slice,timed_endpoints,6640
prs_slice,wire_length_um,235970
prs_slice_96,bench_cycles,2039
prs_slice_96,bench_updates_per_cycle,24
prs_slice_96,bench_window_end_ns,412.2
prs_slice_96,bench_window_start_ns,110
prs_slice_96,cell_area_um2,2053.18
prs_slice_96,core_area_um2,6021.48
prs_slice_96,die_area_um2,6151.54
prs_slice_96,excepted_endpoints,0
prs_slice_96,exceptions,2
prs_slice_96,hold_slack_ns,0.009281
prs_slice_96,period_ns,1.176
prs_slice_96,power_mw,4.98144
prs_slice_96,setup_slack_ns,0.026634
prs_slice_96,synth_cells,15564
prs_slice_96,timed_endpoints,5078
prs_slice_96,wire_length_um,159266
prs_slice_96_900,bench_cycles,2094
prs_slice_96_900,bench_updates_per_cycle,24
prs_slice_96_900,bench_window_end_ns,389.4
prs_slice_96_900,bench_window_start_ns,103.9
prs_slice_96_900,cell_area_um2,2026.04
prs_slice_96_900,core_area_um2,6021.48
prs_slice_96_900,die_area_um2,6151.54
prs_slice_96_900,excepted_endpoints,0
prs_slice_96_900,exceptions,2
prs_slice_96_900,hold_slack_ns,0.006632
prs_slice_96_900,period_ns,1.111
prs_slice_96_900,power_mw,5.13515
prs_slice_96_900,setup_slack_ns,0.028202
prs_slice_96_900,synth_cells,14765
prs_slice_96_900,timed_endpoints,5078
prs_slice_96_900,wire_length_um,148185
prs_slice_96_900_eco,bench_cycles,2094
prs_slice_96_900_eco,bench_updates_per_cycle,24
prs_slice_96_900_eco,bench_window_end_ns,389.4
prs_slice_96_900_eco,bench_window_start_ns,103.9
prs_slice_96_900_eco,cell_area_um2,2026.04
prs_slice_96_900_eco,core_area_um2,6021.48
prs_slice_96_900_eco,die_area_um2,6151.54
prs_slice_96_900_eco,excepted_endpoints,0
prs_slice_96_900_eco,exceptions,2
prs_slice_96_900_eco,hold_slack_ns,0.006715
prs_slice_96_900_eco,period_ns,1.111
prs_slice_96_900_eco,power_mw,5.14188
prs_slice_96_900_eco,setup_slack_ns,0.029012
prs_slice_96_900_eco,synth_cells,14570
prs_slice_96_900_eco,timed_endpoints,5078
prs_slice_96_900_eco,wire_length_um,150000
prs_slice_96_eco,bench_cycles,2039
prs_slice_96_eco,bench_updates_per_cycle,24
prs_slice_96_eco,bench_window_end_ns,412.2
prs_slice_96_eco,bench_window_start_ns,110
prs_slice_96_eco,cell_area_um2,2053.18
prs_slice_96_eco,core_area_um2,6021.48
prs_slice_96_eco,die_area_um2,6151.54
prs_slice_96_eco,excepted_endpoints,0
prs_slice_96_eco,exceptions,2
prs_slice_96_eco,hold_slack_ns,0.006498
prs_slice_96_eco,period_ns,1.176
prs_slice_96_eco,power_mw,4.98803
prs_slice_96_eco,setup_slack_ns,0.024935
prs_slice_96_eco,synth_cells,15740
prs_slice_96_eco,timed_endpoints,5078
prs_slice_96_eco,wire_length_um,160813
prs_slice_eco,bench_cycles,2082
prs_slice_eco,bench_updates_per_cycle,24
prs_slice_eco,bench_window_end_ns,440.4
prs_slice_eco,bench_window_start_ns,138.2
prs_slice_eco,cell_area_um2,2760.64
prs_slice_eco,core_area_um2,7965.64
prs_slice_eco,die_area_um2,8137.68
prs_slice_eco,excepted_endpoints,0
prs_slice_eco,exceptions,2
prs_slice_eco,hold_slack_ns,0.007443
prs_slice_eco,period_ns,1.176
prs_slice_eco,power_mw,6.72541
prs_slice_eco,setup_slack_ns,0.018783
prs_slice_eco,synth_cells,20612
prs_slice_eco,timed_endpoints,6640
prs_slice_eco,wire_length_um,237670
prs_top,bench_cycles,2082
prs_top,bench_updates_per_cycle,24
prs_top,bench_window_end_ns,440.4
prs_top,bench_window_start_ns,138.2
prs_top,cell_area_um2,748.843
prs_top,core_area_um2,132631
prs_top,die_area_um2,138211
prs_top,excepted_endpoints,604
prs_top,exceptions,22
prs_top,hold_slack_ns,0.015976
prs_top,max_delays_ns,1.176
prs_top,period_ns,1.176
prs_top,power_mw,190.069
prs_top,setup_slack_ns,0.047698
prs_top,synth_cells,3326
prs_top,timed_endpoints,5401
prs_top,wire_length_um,160440
prs_top_96,bench_cycles,2039
prs_top_96,bench_updates_per_cycle,24
prs_top_96,bench_window_end_ns,412.2
prs_top_96,bench_window_start_ns,110
prs_top_96,cell_area_um2,766.427
prs_top_96,core_area_um2,101424
prs_top_96,die_area_um2,106918
prs_top_96,excepted_endpoints,604
prs_top_96,exceptions,22
prs_top_96,hold_slack_ns,0.01358
prs_top_96,max_delays_ns,1.176
prs_top_96,period_ns,1.176
prs_top_96,power_mw,41.6316
prs_top_96,setup_slack_ns,0.042432
prs_top_96,synth_cells,3303
prs_top_96,timed_endpoints,5401
prs_top_96,wire_length_um,158148
prs_top_96_900,bench_cycles,2094
prs_top_96_900,bench_updates_per_cycle,24
prs_top_96_900,bench_window_end_ns,389.4
prs_top_96_900,bench_window_start_ns,103.9
prs_top_96_900,cell_area_um2,846.267
prs_top_96_900,core_area_um2,101424
prs_top_96_900,die_area_um2,106918
prs_top_96_900,excepted_endpoints,604
prs_top_96_900,exceptions,22
prs_top_96_900,hold_slack_ns,0.014224
prs_top_96_900,max_delays_ns,1.111
prs_top_96_900,period_ns,1.111
prs_top_96_900,power_mw,43.0494
prs_top_96_900,setup_slack_ns,0.046834
prs_top_96_900,synth_cells,3294
prs_top_96_900,timed_endpoints,5401
prs_top_96_900,wire_length_um,159190
prs_top_96_900_eco,bench_cycles,2094
prs_top_96_900_eco,bench_updates_per_cycle,24
prs_top_96_900_eco,bench_window_end_ns,389.4
prs_top_96_900_eco,bench_window_start_ns,103.9
prs_top_96_900_eco,cell_area_um2,846.267
prs_top_96_900_eco,core_area_um2,101424
prs_top_96_900_eco,die_area_um2,106918
prs_top_96_900_eco,excepted_endpoints,604
prs_top_96_900_eco,exceptions,22
prs_top_96_900_eco,hold_slack_ns,0.014224
prs_top_96_900_eco,max_delays_ns,1.111
prs_top_96_900_eco,period_ns,1.111
prs_top_96_900_eco,power_mw,43.1033
prs_top_96_900_eco,setup_slack_ns,0.046834
prs_top_96_900_eco,synth_cells,3294
prs_top_96_900_eco,timed_endpoints,5401
prs_top_96_900_eco,wire_length_um,159190
prs_top_96_eco,bench_cycles,2039
prs_top_96_eco,bench_updates_per_cycle,24
prs_top_96_eco,bench_window_end_ns,412.2
prs_top_96_eco,bench_window_start_ns,110
prs_top_96_eco,cell_area_um2,766.427
prs_top_96_eco,core_area_um2,101424
prs_top_96_eco,die_area_um2,106918
prs_top_96_eco,excepted_endpoints,604
prs_top_96_eco,exceptions,22
prs_top_96_eco,hold_slack_ns,0.01358
prs_top_96_eco,max_delays_ns,1.176
prs_top_96_eco,period_ns,1.176
prs_top_96_eco,power_mw,41.6843
prs_top_96_eco,setup_slack_ns,0.042432
prs_top_96_eco,synth_cells,3303
prs_top_96_eco,timed_endpoints,5401
prs_top_96_eco,wire_length_um,158148
prs_top_eco,bench_cycles,2082
prs_top_eco,bench_updates_per_cycle,24
prs_top_eco,bench_window_end_ns,440.4
prs_top_eco,bench_window_start_ns,138.2
prs_top_eco,cell_area_um2,748.843
prs_top_eco,core_area_um2,132631
prs_top_eco,die_area_um2,138211
prs_top_eco,excepted_endpoints,604
prs_top_eco,exceptions,22
prs_top_eco,hold_slack_ns,0.015976
prs_top_eco,max_delays_ns,1.176
prs_top_eco,period_ns,1.176
prs_top_eco,power_mw,190.137
prs_top_eco,setup_slack_ns,0.047189
prs_top_eco,synth_cells,3326
prs_top_eco,timed_endpoints,5401
prs_top_eco,wire_length_um,160436
