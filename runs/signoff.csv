name,figure,value
prs_slice,bench_cycles,2082
prs_slice,bench_updates_per_cycle,24
prs_slice,bench_window_end_ns,440.4
prs_slice,bench_window_start_ns,138.2
prs_slice,cell_area_um2,2752.46
prs_slice,core_area_um2,7965.64
prs_slice,die_area_um2,8137.68
prs_slice,excepted_endpoints,0
prs_slice,exceptions,2
prs_slice,hold_slack_ns,0.008654
prs_slice,period_ns,1.176
prs_slice,power_mw,6.69824
prs_slice,setup_slack_ns,0.008597
prs_slice,synth_cells,20626
prs_slice,timed_endpoints,6640
prs_slice,wire_length_um,237951
prs_slice_96,bench_cycles,2039
prs_slice_96,bench_updates_per_cycle,24
prs_slice_96,bench_window_end_ns,412.2
prs_slice_96,bench_window_start_ns,110
prs_slice_96,cell_area_um2,2059.06
prs_slice_96,core_area_um2,6021.48
prs_slice_96,die_area_um2,6151.54
prs_slice_96,excepted_endpoints,0
prs_slice_96,exceptions,2
prs_slice_96,hold_slack_ns,0.004254
prs_slice_96,period_ns,1.176
prs_slice_96,power_mw,4.9818
prs_slice_96,setup_slack_ns,0.025974
prs_slice_96,synth_cells,15547
prs_slice_96,timed_endpoints,5078
prs_slice_96,wire_length_um,160724
prs_slice_96_900,bench_cycles,2094
prs_slice_96_900,bench_updates_per_cycle,24
prs_slice_96_900,bench_window_end_ns,389.4
prs_slice_96_900,bench_window_start_ns,103.9
prs_slice_96_900,cell_area_um2,2038.17
prs_slice_96_900,core_area_um2,6021.48
prs_slice_96_900,die_area_um2,6151.54
prs_slice_96_900,excepted_endpoints,0
prs_slice_96_900,exceptions,2
prs_slice_96_900,hold_slack_ns,0.007492
prs_slice_96_900,period_ns,1.111
prs_slice_96_900,power_mw,5.13857
prs_slice_96_900,setup_slack_ns,0.020673
prs_slice_96_900,synth_cells,14686
prs_slice_96_900,timed_endpoints,5078
prs_slice_96_900,wire_length_um,146134
prs_slice_96_900_eco,bench_cycles,2094
prs_slice_96_900_eco,bench_updates_per_cycle,24
prs_slice_96_900_eco,bench_window_end_ns,389.4
prs_slice_96_900_eco,bench_window_start_ns,103.9
prs_slice_96_900_eco,cell_area_um2,2038.17
prs_slice_96_900_eco,core_area_um2,6021.48
prs_slice_96_900_eco,die_area_um2,6151.54
prs_slice_96_900_eco,excepted_endpoints,0
prs_slice_96_900_eco,exceptions,2
prs_slice_96_900_eco,hold_slack_ns,0.00649
prs_slice_96_900_eco,period_ns,1.111
prs_slice_96_900_eco,power_mw,5.1451
prs_slice_96_900_eco,setup_slack_ns,0.020416
prs_slice_96_900_eco,synth_cells,14597
prs_slice_96_900_eco,timed_endpoints,5078
prs_slice_96_900_eco,wire_length_um,147546
prs_slice_96_eco,bench_cycles,2039
prs_slice_96_eco,bench_updates_per_cycle,24
prs_slice_96_eco,bench_window_end_ns,412.2
prs_slice_96_eco,bench_window_start_ns,110
prs_slice_96_eco,cell_area_um2,2059.06
prs_slice_96_eco,core_area_um2,6021.48
prs_slice_96_eco,die_area_um2,6151.54
prs_slice_96_eco,excepted_endpoints,0
prs_slice_96_eco,exceptions,2
prs_slice_96_eco,hold_slack_ns,0.005967
prs_slice_96_eco,period_ns,1.176
prs_slice_96_eco,power_mw,4.988
prs_slice_96_eco,setup_slack_ns,0.026838
prs_slice_96_eco,synth_cells,15429
prs_slice_96_eco,timed_endpoints,5078
prs_slice_96_eco,wire_length_um,162062
prs_slice_eco,bench_cycles,2082
prs_slice_eco,bench_updates_per_cycle,24
prs_slice_eco,bench_window_end_ns,440.4
prs_slice_eco,bench_window_start_ns,138.2
prs_slice_eco,cell_area_um2,2752.46
prs_slice_eco,core_area_um2,7965.64
prs_slice_eco,die_area_um2,8137.68
prs_slice_eco,excepted_endpoints,0
prs_slice_eco,exceptions,2
prs_slice_eco,hold_slack_ns,0.007076
prs_slice_eco,period_ns,1.176
prs_slice_eco,power_mw,6.70527
prs_slice_eco,setup_slack_ns,0.007309
prs_slice_eco,synth_cells,20522
prs_slice_eco,timed_endpoints,6640
prs_slice_eco,wire_length_um,239340
prs_top,bench_cycles,2082
prs_top,bench_updates_per_cycle,24
prs_top,bench_window_end_ns,440.4
prs_top,bench_window_start_ns,138.2
prs_top,cell_area_um2,752.255
prs_top,core_area_um2,132631
prs_top,die_area_um2,138211
prs_top,excepted_endpoints,616
prs_top,exceptions,26
prs_top,hold_slack_ns,0.015496
prs_top,max_delays_ns,1.176
prs_top,period_ns,1.176
prs_top,power_mw,55.2862
prs_top,setup_slack_ns,0.045653
prs_top,synth_cells,3301
prs_top,timed_endpoints,5407
prs_top,wire_length_um,164530
prs_top_96,bench_cycles,2039
prs_top_96,bench_updates_per_cycle,24
prs_top_96,bench_window_end_ns,412.2
prs_top_96,bench_window_start_ns,110
prs_top_96,cell_area_um2,761.878
prs_top_96,core_area_um2,101424
prs_top_96,die_area_um2,106918
prs_top_96,excepted_endpoints,616
prs_top_96,exceptions,26
prs_top_96,hold_slack_ns,0.014062
prs_top_96,max_delays_ns,1.176
prs_top_96,period_ns,1.176
prs_top_96,power_mw,41.5756
prs_top_96,setup_slack_ns,0.050686
prs_top_96,synth_cells,3354
prs_top_96,timed_endpoints,5407
prs_top_96,wire_length_um,155211
prs_top_96_900,bench_cycles,2094
prs_top_96_900,bench_updates_per_cycle,24
prs_top_96_900,bench_window_end_ns,389.4
prs_top_96_900,bench_window_start_ns,103.9
prs_top_96_900,cell_area_um2,850.685
prs_top_96_900,core_area_um2,101424
prs_top_96_900,die_area_um2,106918
prs_top_96_900,excepted_endpoints,616
prs_top_96_900,exceptions,26
prs_top_96_900,hold_slack_ns,0.014912
prs_top_96_900,max_delays_ns,1.111
prs_top_96_900,period_ns,1.111
prs_top_96_900,power_mw,43.0234
prs_top_96_900,setup_slack_ns,0.034984
prs_top_96_900,synth_cells,3282
prs_top_96_900,timed_endpoints,5407
prs_top_96_900,wire_length_um,161028
prs_top_96_900_eco,bench_cycles,2094
prs_top_96_900_eco,bench_updates_per_cycle,24
prs_top_96_900_eco,bench_window_end_ns,389.4
prs_top_96_900_eco,bench_window_start_ns,103.9
prs_top_96_900_eco,cell_area_um2,850.685
prs_top_96_900_eco,core_area_um2,101424
prs_top_96_900_eco,die_area_um2,106918
prs_top_96_900_eco,excepted_endpoints,616
prs_top_96_900_eco,exceptions,26
prs_top_96_900_eco,hold_slack_ns,0.014912
prs_top_96_900_eco,max_delays_ns,1.111
prs_top_96_900_eco,period_ns,1.111
prs_top_96_900_eco,power_mw,43.0756
prs_top_96_900_eco,setup_slack_ns,0.034984
prs_top_96_900_eco,synth_cells,3282
prs_top_96_900_eco,timed_endpoints,5407
prs_top_96_900_eco,wire_length_um,161028
prs_top_96_eco,bench_cycles,2039
prs_top_96_eco,bench_updates_per_cycle,24
prs_top_96_eco,bench_window_end_ns,412.2
prs_top_96_eco,bench_window_start_ns,110
prs_top_96_eco,cell_area_um2,761.878
prs_top_96_eco,core_area_um2,101424
prs_top_96_eco,die_area_um2,106918
prs_top_96_eco,excepted_endpoints,616
prs_top_96_eco,exceptions,26
prs_top_96_eco,hold_slack_ns,0.014062
prs_top_96_eco,max_delays_ns,1.176
prs_top_96_eco,period_ns,1.176
prs_top_96_eco,power_mw,41.6252
prs_top_96_eco,setup_slack_ns,0.050686
prs_top_96_eco,synth_cells,3354
prs_top_96_eco,timed_endpoints,5407
prs_top_96_eco,wire_length_um,155211
prs_top_eco,bench_cycles,2082
prs_top_eco,bench_updates_per_cycle,24
prs_top_eco,bench_window_end_ns,440.4
prs_top_eco,bench_window_start_ns,138.2
prs_top_eco,cell_area_um2,752.255
prs_top_eco,core_area_um2,132631
prs_top_eco,die_area_um2,138211
prs_top_eco,excepted_endpoints,616
prs_top_eco,exceptions,26
prs_top_eco,hold_slack_ns,0.015496
prs_top_eco,max_delays_ns,1.176
prs_top_eco,period_ns,1.176
prs_top_eco,power_mw,55.3425
prs_top_eco,setup_slack_ns,0.045318
prs_top_eco,synth_cells,3301
prs_top_eco,timed_endpoints,5407
prs_top_eco,wire_length_um,164530
