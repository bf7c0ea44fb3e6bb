# Hand-off view check

# Reads the views of one revision back in OpenROAD, one mode and corner a session, and times the top
# from its netlist, parasitics and constraints with the slices' views as blocks.
source [file join [file dirname [info script]] .. common platform.tcl]
set_thread_count $::env(THREADS)

set views $::env(CHECK_VIEWS)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set tag [expr {[info exists ::env(CHECK_SIZE_TAG)] ? $::env(CHECK_SIZE_TAG) : ""}]
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "check_views: $message"
}

# Names in a pin-order file
proc pin_order_names {file} {
    set handle [open $file]
    set names {}
    foreach line [split [read $handle] \n] {
        if {[string match #* $line] || [string match edge,* $line] || $line eq ""} continue
        lappend names [lindex [split $line ,] 2]
    }
    close $handle
    return $names
}

# Read the abstracts and timing views of both levels
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [corner_libs $corner] { read_liberty $lib }
# The views of a size carry its tag in their names, while their cells keep the level's name.
foreach level {prs_slice prs_top} {
    set view $level$tag
    read_lef $views/$view/$view.lef
    read_liberty $views/$view/${view}_$corner.lib

    # Compare the abstract's pins with the pin order
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL" || ![$master isBlock]} {
        fail "$view.lef holds no block $level"
        continue
    }
    set signals [lsort [lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        $mterm getName
    }]]
    set supplies [lsort [lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        $mterm getName
    }]]
    set ordered [lsort [pin_order_names $views/$view/${view}_pins.csv]]
    if {$signals ne $ordered} { fail "$view.lef and ${view}_pins.csv differ in their signal pins" }
    if {$supplies ne {VDD VSS}} { fail "$view.lef has the supply pins {$supplies}, expected VDD and VSS" }

    # Compare the timing view's pins and count its arcs
    set cell [lindex [get_lib_cells -quiet ${level}_$corner/$level] 0]
    if {$cell eq ""} {
        fail "${view}_$corner.lib holds no cell $level"
        continue
    }
    set lib_names [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]
    set missing [lmap name $signals { if {$name in $lib_names} continue; set name }]
    set arc_sets [llength [$cell timing_arc_sets]]
    if {[llength $missing]} { fail "${view}_$corner.lib lacks [llength $missing] pins, such as [lindex $missing 0]" }
    if {$arc_sets == 0} { fail "${view}_$corner.lib has no timing arcs" }

    # Every scan port must carry an arc, so that integration can time shift mode with the view
    set timed {}
    foreach arc_set [$cell timing_arc_sets] {
        foreach port [list [$arc_set from] [$arc_set to]] {
            if {$port ne "NULL"} { dict set timed [$port bus_name] 1 }
        }
    }
    set untimed [lmap name $signals { expr {[string match scan_* $name] && ![dict exists $timed $name] ? $name : [continue]} }]
    if {[llength $untimed]} { fail "${view}_$corner.lib has no arc on the scan ports {$untimed}" }
    puts [format "check_views: %s abstract %.3f x %.3f um, %d signal pins, VDD and VSS; %s view %d arc sets" $level \
        [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [llength $signals] $corner $arc_sets]
}

# Time the top with the slices' views
set top_view prs_top$tag
read_verilog $views/$top_view/$top_view.v
link_design prs_top
read_spef $views/$top_view/${top_view}_$corner.spef
read_sdc $views/$top_view/${top_view}_$mode.sdc
set report $views/check${tag}_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "check_views: $top_view %s %s setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
# The asynchronous resets have a bound but no input delay, so that part of the check is left out.
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
    fail "prs_top has unconstrained endpoints or other faults in $mode at $corner"
}
if {$setup < 0 || $hold < 0} { fail "prs_top misses timing in $mode at $corner with the views" }

if {[llength $failures]} {
    puts "FAIL hand-off views of $views in $mode at $corner: [llength $failures] faults"
    exit 1
}
puts "PASS hand-off views of $views in $mode at $corner"
