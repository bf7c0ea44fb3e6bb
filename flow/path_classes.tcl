# Failing paths by class

source [file join [file dirname [info script]] common stage.tcl]

set level $::env(CLASS_LEVEL)
set outputs $::env(CLASS_OUTPUTS)
set sdc $::env(CLASS_SDC)
set out_file $::env(CLASS_OUT)
set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_7}

# Link the level at the slow corner with sign-off's netlists and parasitics
read_libs SS
switch -- $level {
    slice {
        read_verilog $outputs/$::env(CLASS_SLICE)/layout/final.v
        link_design prs_slice
        set ::clock_tree_built 1
        read_spef $outputs/$::env(CLASS_SLICE)/parasitics/SS.spef
    }
    top {
        read_liberty $::env(CLASS_SLICE_LIB)
        read_verilog $outputs/$::env(CLASS_TOP)/layout/final.v
        link_design prs_top
        set ::clock_tree_built 1
        read_spef $outputs/$::env(CLASS_TOP)/parasitics/SS.spef
    }
    flat {
        read_verilog $outputs/$::env(CLASS_SLICE)/layout/final.v
        read_verilog $outputs/$::env(CLASS_TOP)/layout/final.v
        link_design -hier prs_top
        set ::clock_tree_built 1
        read_spef $outputs/$::env(CLASS_TOP)/parasitics/SS.spef
        foreach instance $slices { read_spef -path $instance $outputs/$::env(CLASS_SLICE)/parasitics/SS.spef }
    }
}
read_constraints $sdc
set_propagated_clock [all_clocks]
if {$level eq "flat"} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
}
puts "path_classes: $level linked from $outputs with $sdc"

# Name the class of one path from its start, end and the pins it passes
proc path_class {from to through} {
    if {[regexp {req_group_valid|rsp_offer_valid} "$from $to $through"]} { return offer_loop }
    if {[regexp {rsp_grant_ok|u_grant\.} "$to $through"]} { return grant }
    if {[regexp {(^|/)u_log\.(u_ram|.*ram)|fakeregfile|u_log\.read} $from]} { return log_read }
    if {[regexp {(^|/)u_walk\.} "$from $to"]} { return walk }
    if {[regexp {(^|/)u_update\.} $to]} { return update }
    if {[regexp {^(req_|rn_|cm_|fl_|rp_)} $from] || [regexp {^(rsp_|gr_|al_|rp_)} $to]} { return ports }
    if {![regexp {^u_slice_} $from] && [regexp {^u_slice_[0-7]/} $to]} { return broadcast }
    if {![regexp {^u_slice_} "$from $to"]} { return top }
    return other
}

# Take every setup endpoint within the window above zero slack, with its worst path
set window [expr {[info exists ::env(CLASS_WINDOW)] ? $::env(CLASS_WINDOW) : 0.0}]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $window]
set classes {}
set examples {}
foreach path $paths {
    set slack [get_property $path slack]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    set through [lmap point [get_property $path points] { get_full_name [get_property $point pin] }]
    set class [path_class $from $to $through]
    dict lappend classes $class $slack
    if {![dict exists $examples $class] || $slack < [lindex [dict get $examples $class] 0]} {
        dict set examples $class [list $slack $from $to]
    }
}

# Write the table, worst class first
set rows {}
dict for {class slacks} $classes {
    set failing [lmap slack $slacks { expr {$slack < 0 ? $slack : [continue]} }]
    lappend rows [list $class [llength $failing] [tcl::mathfunc::min {*}$slacks] [tcl::mathop::+ 0.0 {*}$failing] [llength $slacks]]
}
set out [open $out_file w]
puts $out [format "# Setup endpoints at SS by class, %s, %s, slack under %.0f ps (ps)" $level $sdc $window]
puts $out [format "%-11s %8s %8s %9s %10s  %s" class near failing worst "failing sum" "worst path"]
foreach row [lsort -real -index 2 $rows] {
    lassign $row class count worst total near
    lassign [dict get $examples $class] slack from to
    set line [format "%-11s %8d %8d %9.1f %10.1f  %s -> %s" $class $near $count $worst $total $from $to]
    puts $out $line
    puts "path_classes: $line"
}
if {![llength $rows]} { puts $out "none"; puts "path_classes: no setup endpoint in the window" }
puts $out ""
puts $out [format "worst setup %.1f ps, worst hold %.1f ps" [worst_slack -max] [worst_slack -min]]
close $out

# Keep the worst path of each class
proc pin_or_port {name} {
    set found [get_pins -quiet $name]
    if {![llength $found]} { set found [get_ports -quiet $name] }
    return $found
}
file delete [file rootname $out_file].rpt
foreach row [lsort -real -index 2 $rows] {
    lassign [dict get $examples [lindex $row 0]] slack from to
    report_checks -path_delay max -from [pin_or_port $from] -to [pin_or_port $to] -fields {fanout cap slew} -digits 1 \
        >> [file rootname $out_file].rpt
}
puts "path_classes: wrote $out_file"
