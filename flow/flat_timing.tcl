# Flat timing across the slice and the top

source [file join [file dirname [info script]] common stage.tcl]

set levels [expr {[info exists ::env(FLAT_LEVELS)] ? $::env(FLAT_LEVELS) : {prs_slice prs_top}}]
set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_7}
set outputs $::env(FLAT_OUTPUTS)

# Write a placed level in the layout of the sign-off outputs
# Placement estimates do not depend on the corner, so one estimate serves as every corner's file.
if {[info exists ::env(FLAT_ESTIMATE_DB)]} {
    set level $::env(FLAT_ESTIMATE_LEVEL)
    file mkdir $outputs/$level/layout $outputs/$level/parasitics
    read_libs SS
    read_db $::env(FLAT_ESTIMATE_DB)
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement -spef_file $outputs/$level/parasitics/SS.spef
    file copy -force $outputs/$level/parasitics/SS.spef $outputs/$level/parasitics/FF.spef

    # Leave out taps, fill and decaps, which have no signal pins
    set physical {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set signals [lmap pin [$master getMTerms] { expr {[$pin getSigType] in {POWER GROUND} ? [continue] : 1} }]
        if {![llength $signals]} { dict set physical [$master getName] 1 }
    }
    write_verilog -remove_cells [dict keys $physical] $outputs/$level/layout/final.v
    puts "flat_timing: wrote the netlist and estimated parasitics of $level under $outputs/$level"
    exit 0
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set sdc $::env(FLAT_SDC)
set tree_built $::env(FLAT_TREE_BUILT)

# Take the port hold setting, judge or empty
set port_hold [expr {[info exists ::env(FLAT_PORT_HOLD)] ? $::env(FLAT_PORT_HOLD) : ""}]
if {$port_hold ni {"" judge}} {
    puts "flat_timing: FAIL, FLAT_PORT_HOLD is judge or empty, not $port_hold"
    exit 1
}

# Stop at a missing netlist or parasitics file
set netlists [lmap level $levels { string cat $outputs/$level/layout/final.v }]
set parasitics [lmap level $levels { string cat $outputs/$level/parasitics/$corner.spef }]
foreach file [concat $netlists $parasitics $sdc] {
    if {![file readable $file]} {
        puts "flat_timing: FAIL, $file is missing"
        exit 1
    }
}

# Link the top over the slice netlist, keeping the hierarchy for the slices' parasitics
read_libs $corner
foreach netlist $netlists { read_verilog $netlist }
link_design -hier prs_top
puts "flat_timing: linked prs_top over [llength $slices] copies of prs_slice from $outputs, $mode at $corner"

# Read parasitics before and after the constraints
# The constraints place the port budgets at the registers' mean clock arrival, which needs the wires, and
# the loads that they set are timed only once the parasitics are read again.
proc read_parasitics {} {
    global parasitics slices
    read_spef [lindex $parasitics 1]
    foreach instance $slices { read_spef -path $instance [lindex $parasitics 0] }
}
set ::clock_tree_built $tree_built
read_parasitics

# Record the reference pin that each at_mean_arrival call returns
proc keep_reference {command code result op} {
    if {$code != 0} return
    set at [lsearch -exact $result -reference_pin]
    dict set ::port_references [lindex $command 1] [expr {$at < 0 ? "" : [lindex $result $at+1]}]
}

# Watch at_mean_arrival once the constraints have sourced the sign-off helper
# The helper defines at_mean_arrival each time it is sourced. For the top reference it is replaced at
# once, before the constraints call it.
proc watch_reference {scope command code result op} {
    if {[info commands ::at_mean_arrival] eq ""} return
    if {$scope eq "top"} { proc ::at_mean_arrival {clock} { top_mean_arrival $clock } }
    trace add execution ::at_mean_arrival leave keep_reference
}

# Read the constraints with the port budgets counted from every register, or from the top's own
proc apply_constraints {scope} {
    global sdc tree_built
    set ::port_references {}
    set watch [list watch_reference $scope]
    trace add execution source leave $watch
    try {
        read_constraints $sdc
    } finally {
        trace remove execution source leave $watch
    }
    if {$tree_built} { set_propagated_clock [all_clocks] }

    # Derate the log macro as the slice does
    # The top's constraints see each slice as one block and never name the macro inside it.
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
    read_parasitics
}
apply_constraints every

# Stop when the parasitics do not fit the netlists
# Outputs without loads, such as those of spare gates, have no wires, but a file written for another
# netlist leaves most drivers of loaded nets bare and would time without wires.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
    puts "flat_timing: FAIL, no annotation count"
    exit 1
}
set loaded 0
set listed 0
set section none
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {[regexp {^Found \d+ unannotated drivers} $name]} { set section bare; continue }
    if {[string match "Found *" $name]} { set section other; continue }
    if {$section ne "bare" || $name eq ""} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} continue
    incr listed
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} { incr loaded }
}
if {$listed != $bare} {
    puts "flat_timing: FAIL, $listed of the $bare unannotated drivers were found by name"
    exit 1
}
set instances [llength [get_cells -hierarchical *]]
puts "flat_timing: $bare of the drivers of $instances instances have no parasitics, $loaded of them with loads"
if {$loaded > 0.02 * $instances} {
    puts "flat_timing: FAIL, too many drivers of loaded nets have no parasitics"
    exit 1
}

# Put the port paths into groups of their own
# The constraints count port budgets from the mean clock arrival at every register in the session, the
# slices' included, while sign-off counts them from the top's own registers and judges them there. Port
# setup is therefore only reported, and port hold is judged from the port tables when asked.
group_path -name input_ports -from [all_inputs -no_clocks]
group_path -name output_ports -to [all_outputs]
set port_groups {input_ports output_ports}

# Collect the worst slack at every endpoint, by path group
proc endpoint_slacks {side} {
    with_output_to_variable text {
        report_checks -path_delay $side -format end -group_path_count 1000000 -endpoint_path_count 1 -digits 3
    }
    set slacks {}
    set group ""
    foreach line [split $text \n] {
        if {[regexp {^\S+ group (.+)$} $line -> group]} continue
        if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} { dict lappend slacks $group $slack }
    }
    return $slacks
}

# Sum up the paths between registers, both levels' and the macros', and the port paths apart
set figures {}
set worst_group {}
foreach side {max min} name {setup hold} {
    set internal {}
    set ports {}
    dict for {group slacks} [endpoint_slacks $side] {
        if {$group in $port_groups} {
            lappend ports {*}$slacks
            continue
        }
        lappend internal {*}$slacks
        set group_worst [tcl::mathfunc::min {*}$slacks]
        if {![dict exists $worst_group $side] || $group_worst < [lindex [dict get $worst_group $side] 1]} {
            dict set worst_group $side [list $group $group_worst]
        }
    }
    if {![llength $internal]} {
        puts "flat_timing: FAIL, no $name check between registers was found"
        exit 1
    }
    set negative [lmap slack $internal { expr {$slack < 0 ? $slack : [continue]} }]
    dict set figures ${name}_wns [tcl::mathfunc::min {*}$internal]
    dict set figures ${name}_tns [tcl::mathop::+ 0.0 {*}$negative]
    dict set figures ${name}_endpoints [llength $internal]
    dict set figures ${name}_port_wns [expr {[llength $ports] ? [format %.1f [tcl::mathfunc::min {*}$ports]] : "none"}]
}

# Report the worst paths, the grant path, which crosses a slice boundary both ways, and the offer
# hold loop, which runs from one slice's offer register through the top to every slice
set report $report_dir/${mode}_$corner.rpt
set grant_pins [get_pins -hierarchical u_slice_*/rsp_grant_ok*]
set offer_pins [get_pins -hierarchical u_slice_*/rsp_offer_valid]
set group_pins [get_pins -hierarchical u_slice_*/req_group_valid]
set searches [list \
    "worst setup" [list -path_delay max -path_group [lindex [dict get $worst_group max] 0]] \
    "worst hold" [list -path_delay min -path_group [lindex [dict get $worst_group min] 0]] \
    "grant setup" [list -path_delay max -through $grant_pins] \
    "grant hold" [list -path_delay min -through $grant_pins] \
    "offer setup" [list -path_delay max -through $offer_pins -through $group_pins] \
    "offer hold" [list -path_delay min -through $offer_pins -through $group_pins]]
report_checks -path_delay min_max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $report
foreach {name options} $searches {
    report_checks {*}$options -group_path_count 5 -sort_by_slack -fields {fanout cap slew} -digits 1 >> $report
    with_output_to_variable text { report_checks {*}$options -group_path_count 1 -sort_by_slack -digits 1 }
    set text [string range $text 0 [string first "slack (" $text]]
    if {![regexp {Startpoint: (\S+).*Endpoint: (\S+).*\n\s*(-?[0-9.]+)\s+s$} $text -> from to slack]} {
        puts "flat_timing: FAIL, no $name path found"
        exit 1
    }
    set crossed [lsort -unique [regexp -all -inline {u_slice_[0-7]} $text]]
    puts [format "flat_timing: %-12s %8.1f ps  %s -> %s%s" $name $slack $from $to \
        [expr {[llength $crossed] ? " via [join $crossed {, }]" : ""}]]
}
puts "flat_timing: paths in $report"

# Read the clock arrival at every register's clock pin in functional mode
# The midpoint of the early and late arrival is taken. The derates are symmetric about it, so it is the
# underated insertion delay. Shift mode runs the same trees.
set clock_misses {}
if {$mode eq "func"} {
    set clock_rows {}
    foreach clock {core_clk rp_clk} {
        set arrivals {}
        set unread {}
        set pins {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set instance [$pin instance]
            set name [get_full_name $instance]
            if {[string match fakeregfile* [get_property $instance ref_name]]} {
                # Take both the read and the write clock of a log macro
                foreach macro_pin [get_pins -of_objects $instance] {
                    if {[get_property $macro_pin is_clock]} { dict set pins [get_full_name $macro_pin] [list $macro_pin macros] }
                }
                continue
            }
            if {![regexp {^(u_slice_[0-7])/} $name -> group]} { set group top }
            dict set pins [get_full_name $pin] [list $pin $group]
        }
        dict for {name entry} $pins {
            lassign $entry pin group
            with_output_to_variable text { report_arrival -digits 3 $pin }
            if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
                lappend unread $name
                continue
            }
            dict lappend arrivals $group [expr {($early + $late) / 2.0}]
        }
        if {[llength $unread]} {
            lappend clock_misses "no $clock arrival at [llength $unread] clock pins, such as [join [lrange $unread 0 2] {, }]"
        }

        # Sum up each group, both levels' registers together, and the macros apart
        set expected [expr {$clock eq "core_clk" ? [concat top $slices macros] : {top}}]
        set registers {}
        set slice_registers {}
        foreach group [lsort -unique [concat $expected [dict keys $arrivals]]] {
            if {![dict exists $arrivals $group]} {
                lappend clock_misses "no $clock register in $group"
                continue
            }
            lappend clock_rows [list $clock $group [dict get $arrivals $group]]
            if {$group ne "macros"} { lappend registers {*}[dict get $arrivals $group] }
            if {[string match u_slice_* $group]} { lappend slice_registers {*}[dict get $arrivals $group] }
        }
        if {![llength $registers]} {
            lappend clock_misses "no register is clocked by $clock"
            continue
        }
        if {[llength $slice_registers]} { lappend clock_rows [list $clock slices $slice_registers] }
        lappend clock_rows [list $clock registers $registers]
    }

    # Report every register without a clock
    set clocked {}
    foreach pin [concat [all_registers -clock core_clk -clock_pins] [all_registers -clock rp_clk -clock_pins]] {
        dict set clocked [get_full_name $pin] 1
    }
    set unclocked [lmap pin [all_registers -clock_pins] {
        expr {[dict exists $clocked [get_full_name $pin]] ? [continue] : [get_full_name $pin]}
    }]
    if {[llength $unclocked]} {
        lappend clock_misses "[llength $unclocked] register clock pins have neither clock, such as [join [lrange $unclocked 0 2] {, }]"
    }

    # Take the worst skew between launch and capture registers
    # These figures include uncertainty and the common path pessimism removal, as the tool reports them.
    set pair_skews {}
    foreach side {setup hold} {
        with_output_to_variable text { report_clock_skew -$side -digits 1 }
        set clock ""
        foreach line [split $text \n] {
            regexp {^Clock (\S+)} $line -> clock
            regexp {source latency (\S+)} $line -> source
            regexp {target latency (\S+)} $line -> target
            if {[regexp "(-?\[0-9.\]+) $side skew" $line -> skew]} { dict set pair_skews $clock $side [list $skew $source $target] }
        }
        foreach clock {core_clk rp_clk} {
            if {![dict exists $pair_skews $clock $side]} { lappend clock_misses "no $side skew between $clock registers" }
        }
    }

    # Write the table of insertion delays
    set table [open $report_dir/clock_${mode}_$corner.txt w]
    puts $table "# Clock insertion delay at $corner in $mode, from each clock port to the register clock pins (ps)"
    puts $table "# [expr {$tree_built ? "propagated clocks" : "ideal clocks"}], midpoint of early and late arrival, from $outputs"
    puts $table [format "%-8s %-10s %9s %8s %8s %8s %8s" clock group pins min mean max skew]
    foreach row $clock_rows {
        lassign $row clock group values
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set line [format "%-8s %-10s %9d %8.1f %8.1f %8.1f %8.1f" $clock $group [llength $values] $low $mean $high [expr {$high - $low}]]
        puts $table $line
        if {![string match u_slice_* $group]} { puts "flat_timing: insertion $line" }
    }
    puts $table "\n# Worst skew between launch and capture registers, with uncertainty and CRPR (ps)"
    dict for {clock sides} $pair_skews {
        dict for {side worst} $sides {
            lassign $worst skew source target
            set line [format "%-8s %-5s %8.1f  %s -> %s" $clock $side $skew $source $target]
            puts $table $line
            puts "flat_timing: pair skew $line"
        }
    }
    foreach miss $clock_misses {
        puts $table "FAIL $miss"
        puts "flat_timing: FAIL, $miss"
    }
    close $table
    puts "flat_timing: clock table in $report_dir/clock_${mode}_$corner.txt"
}

# Report the port groups of the top in functional mode
# Each group's worst setup and hold slack is taken over every path from or to its ports through both levels.
set port_searches {
    rename        {{-from {rn_*}}}
    grant_alloc   {{-to {gr_* al_*}}}
    commit_flush  {{-from {cm_* fl_*}}}
    rp_inputs     {{-from {rp_req rp_addr* rp_wdata* rp_write}}}
    rp_outputs    {{-to {rp_ack rp_rdata*}}}
    rp_clk        {{-from rp_clk} {-to rp_clk}}
}

# Read the early and late arrival of a clock's rising edge at a register clock pin
proc clock_arrival {pin clock} {
    with_output_to_variable text { report_arrival -digits 6 $pin }
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} { return {} }
    list $early $late
}

# Pick the register nearest the mean clock arrival of the top's own registers
# This is the sign-off helper's rule with the slices' registers left out, as they are when the top is
# signed off with the slices as macros. Only rising-edge registers count, macros and clock gates are left
# out, each register counts at the midpoint of its early and late arrival, and a tie goes to the first name.
proc top_mean_arrival {clock} {
    if {!$::clock_tree_built} { return [list -clock $clock] }
    set pins {}
    set latencies {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set cell [$pin instance]
        if {[string match u_slice_* $name] || [get_property $cell is_macro]} continue
        set gate 0
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} { set gate 1 }
        }
        set arrival [clock_arrival $pin $clock]
        if {$gate || ![llength $arrival]} continue
        dict set pins $name $pin
        dict set latencies $name [expr {[tcl::mathop::+ {*}$arrival] / 2.0}]
    }
    if {![dict size $latencies]} { error "top_mean_arrival: no register of the top has a $clock arrival" }
    set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
    set nearest ""
    foreach name [lsort [dict keys $latencies]] {
        set gap [expr {abs([dict get $latencies $name] - $mean)}]
        if {$nearest eq "" || $gap < $smallest} {
            set nearest $name
            set smallest $gap
        }
    }
    list -clock $clock -reference_pin [dict get $pins $nearest]
}

# Write one table of port groups and its worst paths
proc write_port_table {name reference} {
    global port_searches report_dir corner port_misses port_tables
    set misses {}
    set port_rows {}
    set paths $report_dir/${name}_$corner.rpt
    file delete $paths
    foreach {group searches} $port_searches {
        set slacks_missing {}
        set row [list $group]
        foreach side {max min} {
            set slacks {}
            foreach search $searches {
                lassign $search direction patterns
                set objects {}
                foreach pattern $patterns {
                    set found [expr {$group eq "rp_clk" ? [get_clocks -quiet $pattern] : [get_ports -quiet $pattern]}]
                    if {![llength $found]} { lappend slacks_missing $pattern }
                    lappend objects {*}$found
                }
                if {![llength $objects]} continue
                with_output_to_variable text {
                    report_checks $direction $objects -path_delay $side -format end -group_path_count 1000000 \
                        -endpoint_path_count 1 -digits 3
                }
                foreach line [split $text \n] {
                    if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} { lappend slacks $slack }
                }
                report_checks $direction $objects -path_delay $side -group_path_count 1 -sort_by_slack -digits 1 >> $paths
            }
            if {![llength $slacks]} {
                lappend misses "no [expr {$side eq "max" ? "setup" : "hold"}] path in port group $group"
                lappend row 0 none
                continue
            }
            lappend row [llength $slacks] [format %.1f [tcl::mathfunc::min {*}$slacks]]
        }
        foreach pattern [lsort -unique $slacks_missing] { lappend misses "$pattern matches nothing in port group $group" }
        lappend port_rows $row
    }

    # Name the reference pin of each clock and its latency, the midpoint of early and late arrival
    set references {}
    dict for {clock pin} $::port_references {
        set arrival [expr {$pin eq "" ? {} : [clock_arrival $pin $clock]}]
        if {![llength $arrival]} {
            lappend references "$clock has no reference pin, so its budgets count from the clock edge"
            continue
        }
        lassign $arrival early late
        lappend references [format "%s reference %s, latency %.1f ps (early %.1f, late %.1f)" \
            $clock [get_full_name $pin] [expr {($early + $late) / 2.0}] $early $late]
    }

    # Write the table
    set table [open $report_dir/${name}_$corner.txt w]
    puts $table "# Worst slack of the top's port groups at $corner in func, through both levels (ps)"
    puts $table "# Budgets count from $reference."
    foreach line $references {
        puts $table "# $line"
        puts "flat_timing: $name $line"
    }
    puts $table [format "%-13s %9s %10s %9s %10s" group setup_ends setup_wns hold_ends hold_wns]
    foreach row $port_rows {
        set line [format "%-13s %9s %10s %9s %10s" {*}$row]
        puts $table $line
        puts "flat_timing: $name $line"
    }
    foreach miss $misses {
        puts $table "FAIL $miss"
        puts "flat_timing: FAIL, $miss"
    }
    close $table
    puts "flat_timing: port table in $report_dir/${name}_$corner.txt, worst paths in $paths"
    lappend port_misses {*}$misses
    dict set port_tables ${name}_$corner.txt $port_rows
}

# Write the port tables from both references
# The constraints count the budgets from the register nearest the mean clock arrival over every register
# in the session, the slices' included. Sign-off of the top sees the slices as macros and counts from the
# top's own registers, whose clock arrives later, so the constraints are read again with that rule.
set port_misses {}
set port_tables {}
if {$mode eq "func"} {
    write_port_table ports "the register nearest the mean clock arrival over every register of the session, the slices' included"
    apply_constraints top
    puts "flat_timing: constraints read again with the port budgets counted from the top's own registers"
    write_port_table ports_top "the register nearest the mean clock arrival over the top's own registers, as in sign-off of the top"
}

# Judge port hold in both tables when asked
set port_hold_misses {}
if {$port_hold eq "judge"} {
    dict for {table rows} $port_tables {
        foreach row $rows {
            set hold_wns [lindex $row 4]
            if {[string is double -strict $hold_wns] && $hold_wns < 0} {
                lappend port_hold_misses "hold of port group [lindex $row 0] is $hold_wns ps in $table"
            }
        }
    }
} elseif {$mode eq "func"} {
    puts "flat_timing: port slack is reported but not judged (FLAT_PORT_HOLD=judge judges hold)"
}

# Summarize and judge
set line [format "%-6s %-6s" $mode $corner]
foreach name {setup_wns setup_tns hold_wns hold_tns} { append line [format " %10.1f" [dict get $figures $name]] }
foreach name {setup_port_wns hold_port_wns} { append line [format " %10s" [dict get $figures $name]] }
set summary [open $report_dir/${mode}_$corner.summary w]
puts $summary $line
close $summary
puts "flat_timing: $line"
puts "flat_timing: [dict get $figures setup_endpoints] setup and [dict get $figures hold_endpoints] hold endpoints between registers"
foreach miss $port_hold_misses { puts "flat_timing: FAIL, $miss" }
if {[dict get $figures setup_wns] < 0 || [dict get $figures hold_wns] < 0} {
    puts "flat_timing: FAIL, negative slack between registers in $mode at $corner"
    exit 1
}
if {[llength $clock_misses] || [llength $port_misses]} {
    puts "flat_timing: FAIL, [expr {[llength $clock_misses] + [llength $port_misses]}] faults in the clock or port tables"
    exit 1
}
if {[llength $port_hold_misses]} { exit 1 }
puts "flat_timing: PASS $mode at $corner"
