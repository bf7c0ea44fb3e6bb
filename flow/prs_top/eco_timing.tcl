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

# Stop where the final layout misses setup or hold
if {$stage eq "final"} {
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        if {[worst_slack -max -scene $corner] < 0 || [worst_slack -min -scene $corner] < 0} {
            error "eco_timing: the final layout misses setup or hold in $mode mode at $corner"
        }
    }
}
