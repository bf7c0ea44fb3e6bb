# Stage set-up shared by the layout scripts

source [file join [file dirname [info script]] platform.tcl]

set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)
set stage_start [clock seconds]

proc read_lefs {} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
}

proc read_libs {corner} {
    foreach lib [corner_libs $corner] { read_liberty $lib }
}

# Open the checkpoint of an earlier stage with one corner's timing views
proc load_stage {stage corner} {
    read_libs $corner
    read_db $::build_dir/$stage.odb
    puts "stage: loaded $stage.odb with the $corner views"
}

# Open the checkpoint of an earlier stage with the slow and fast views, one timing corner each
proc load_stage_corners {stage {corners {SS FF}}} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
    }
    read_db $::build_dir/$stage.odb
    puts "stage: loaded $stage.odb with the [join $corners { and }] views"
}

# Write the checkpoint of this stage
proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
    puts "stage: wrote $stage.odb and $stage.def after [expr {[clock seconds] - $::stage_start}] s"
}

# Read constraints, stopping at a query that matches nothing
proc read_constraints {sdc} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::strict_$query
        proc ::$query {args} [format {
            set found [::strict_%1$s {*}$args]
            if {![llength $found] && "-quiet" ni $args} { error "%1$s $args matches nothing" }
            return $found
        } $query]
    }
    try {
        read_sdc $sdc
    } finally {
        foreach query $queries {
            rename ::$query {}
            rename ::strict_$query ::$query
        }
    }
}

# Constraints and wire estimates for timing on placed cells
proc time_placement {sdc} {
    global platform_dir signal_layers clock_layers repair_dont_use
    read_constraints $sdc
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_dont_use $repair_dont_use
    estimate_parasitics -placement
}

# Stop at unconstrained endpoints, macros that are loose or overlap, and supply pins on no net
proc check_stage {} {
    if {![check_setup -verbose]} { error "check_setup found unconstrained endpoints or other faults" }

    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
    foreach inst $macros {
        set box [$inst getBBox]
        if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro [$inst getName] is not fixed inside the core"
        }
        foreach other $macros {
            set near [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$near xMax] && [$box xMax] > [$near xMin] \
                    && [$box yMin] < [$near yMax] && [$box yMax] > [$near yMin]} {
                error "macros [$inst getName] and [$other getName] overlap"
            }
        }
    }

    global_connect
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
            }
        }
    }
    puts "stage: constraints, macros and supply pins checked"
}

# Instances of one library cell, by master name
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
    }
    lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

# Cell count, area and threshold mix of the standard cells, taps left out
# Spare cells are counted apart, since they serve only later changes. The threshold mix counts them in.
proc report_cells {file} {
    set count 0
    set area 0.0
    set spares 0
    set spare_area 0.0
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set flavors [dict create R 0 L 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
        set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} { dict incr flavors $flavor }
        if {[string match spare_* [$inst getName]]} {
            incr spares
            set spare_area [expr {$spare_area + $cell_area}]
            continue
        }
        incr count
        set area [expr {$area + $cell_area}]
    }
    set lines [list [format "cells %d" $count] [format "cell_area_um2 %.1f" $area] \
        [format "spare_cells %d" $spares] [format "spare_area_um2 %.1f" $spare_area]]
    set all [expr {$count + $spares}]
    dict for {flavor n} $flavors { lappend lines [format "share_%s_pct %.1f" $flavor [expr {100.0 * $n / $all}]] }
    set out [open $file w]
    puts $out [join $lines \n]
    close $out
    puts "stage: [join $lines {, }]"
}

# Standard cells, taps and macros over the core, in percent, fillers left out
proc utilization {} {
    set block [ord::get_db_block]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    expr {100.0 * $used / ([$core dx] * double([$core dy]))}
}

# Slow-corner setup summary and the worst paths
proc report_setup {name} {
    set file $::report_dir/$name.timing.rpt
    report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $file
    report_checks -path_delay max -format end -group_path_count 200 -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    set wns [worst_slack -max]
    set tns [total_negative_slack -max]
    set summary [open $::report_dir/$name.summary w]
    puts $summary [format "wns_ps %.1f" $wns]
    puts $summary [format "tns_ps %.1f" $tns]
    puts $summary [format "utilization_pct %.2f" [utilization]]
    close $summary
    report_cells $::report_dir/$name.cells
    puts "stage: $name setup WNS [format %.1f $wns] ps, TNS [format %.1f $tns] ps"
}

# Setup and hold at each corner, clock skew and latency, and the worst paths
proc report_corners {name} {
    set file $::report_dir/$name.timing.rpt
    set summary [open $::report_dir/$name.summary w]
    set line {}
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        set setup [worst_slack -max -scene $corner]
        set hold [worst_slack -min -scene $corner]
        puts $summary [format "setup_wns_%s_ps %.1f" $corner $setup]
        puts $summary [format "setup_tns_%s_ps %.1f" $corner [total_negative_slack -max -scene $corner]]
        puts $summary [format "hold_wns_%s_ps %.1f" $corner $hold]
        puts $summary [format "hold_tns_%s_ps %.1f" $corner [total_negative_slack -min -scene $corner]]
        lappend line [format "%s setup %.1f hold %.1f" $corner $setup $hold]
    }
    puts $summary [format "utilization_pct %.2f" [utilization]]
    close $summary
    report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $file
    report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_clock_skew -digits 1 >> $file
    report_clock_latency -digits 1 >> $file
    report_cells $::report_dir/$name.cells
    puts "stage: $name [join $line {, }] (ps)"
}
