name,figure,value
prs_slice,bench_cycles,2082
prs_slice,bench_updates_per_cycle,24
prs_slice,bench_window_end_ns,440.4
prs_slice,bench_window_start_ns,138.2
prs_slice,cell_area_um2,2695.58
prs_slice,core_area_um2,7965.64
prs_slice,die_area_um2,8137.68
prs_slice,excepted_endpoints,0
prs_slice,exceptions,2
prs_slice,hold_slack_ns,0.007409
prs_slice,period_ns,1.176
prs_slice,power_mw,23.4839
prs_slice,setup_slack_ns,0.016043
prs_slice,synth_cells,20660
prs_slice,timed_endpoints,6560
prs_slice,wire_length_um,248533
prs_top,bench_cycles,2082
prs_top,bench_updates_per_cycle,24
prs_top,bench_window_end_ns,440.4
prs_top,bench_window_start_ns,138.2
prs_top,cell_area_um2,678.13
prs_top,core_area_um2,132631
prs_top,die_area_um2,138211
prs_top,excepted_endpoints,604
prs_top,exceptions,22
prs_top,hold_slack_ns,0.018097
prs_top,max_delays_ns,1.176
prs_top,period_ns,1.176
prs_top,power_mw,189.397
prs_top,setup_slack_ns,0.05552
prs_top,synth_cells,3316
prs_top,timed_endpoints,5369
prs_top,wire_length_um,157446
