# prs_slice routing

source [file join [file dirname [info script]] .. common stage.tcl]

# Time the tree at both corners, with SLVT cells open to repair as at the clock tree stage
load_stage_corners cts
set ::clock_tree_built 1
time_placement $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use $dont_use_cells

# Route globally on M2 to M6, with a quarter of each layer held back for the detailed router
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
report_corners grt_routed

# Repair on the global routes, then reroute what moved
# Setup repair stops at 46.9% of the core, below the ceiling of 47% less room for hold cells. Without the
# limit, the 128-register slice's repair chased grant paths that detailed routing closes anyway (-4.9 ps on
# the global routes, +15.4 ps after) and ended at 47.10%.
global_route -start_incremental
repair_timing -setup -max_utilization 46.9
repair_timing -hold -hold_margin 6
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_corners grt

# Check antennas on the global routes
set antenna_violations [check_antennas -report_file $report_dir/antenna_grt.rpt]
puts "stage: $antenna_violations antenna violations after global routing"

# Route in detail and stop on any marker that is left
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $report_dir/route_drc.rpt -verbose 1
set report [open $report_dir/route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report
puts "stage: $markers routing markers after detailed routing"
if {$markers > 0} { error "detailed routing left $markers markers, see $report_dir/route_drc.rpt" }

# Fill every gap in the rows, in each threshold voltage's implant, and join the fillers to the supplies
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]
puts "stage: $antenna_violations antenna violations after detailed routing"
if {$antenna_violations > 0} { error "$antenna_violations antenna violations, see $report_dir/antenna.rpt" }
save_stage route
