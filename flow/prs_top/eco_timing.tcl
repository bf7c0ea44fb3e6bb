# prs_top ECO revision timing in one mode

source [file join [file dirname [info script]] views.tcl]

set stage $::env(TIMING_STAGE)
set mode $::env(TIMING_MODE)
load_top_stage $stage
foreach corner {SS FF} { read_spef -corner $corner $build_dir/$stage.spef }

# Read the mode's constraints behind the clock tree
set ::clock_tree_built 1
read_constraints $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
report_corners ${stage}_$mode
