# Spare cells

# A spare group is a patch of gates and flops around one point, with its own tie cells. Every input of a
# gate and the D pin of a flop are tied low, and every output is left open, so that a later change can
# take the cells over in the metal layers alone. The flops get the core clock and scan_en here and SI from
# the chain stitching, so that the clock tree and the chains take them in like any other register.
# Cells are named spare_GROUP_N, tie cells spare_GROUP_tie_N and tie nets spare_GROUP_low_N, since a net
# may not share a cell's name in the netlist. The ECO stage finds the spares by these names.

set spare_flop_master SDFHx1_ASAP7_75t_L
set spare_tie_master TIELOx1_ASAP7_75t_SL
set spare_tie_loads 24
set spare_pitch_x 1.08
set spare_pitch_y 0.54

# Instances added, for the report at the end of the stage
set spare_instances {}

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "spares: no master $name" }
    return $master
}

# Add a group: counts is a list of cell and count pairs, center {x y} in um
proc add_spare_group {group counts center flops clock_net} {
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set scan_enable [[$block findBTerm scan_en] getNet]

    # Interleave the cell kinds, so that each part of the patch holds every kind
    set queue {}
    set remaining [dict create {*}$counts]
    while {[dict size $remaining]} {
        dict for {cell count} $remaining {
            lappend queue $cell
            if {$count > 1} { dict set remaining $cell [expr {$count - 1}] } else { dict unset remaining $cell }
        }
    }
    for {set flop 0} {$flop < $flops} {incr flop} {
        set queue [linsert $queue [expr {($flop * [llength $queue]) / $flops}] FLOP]
    }

    # Lay the cells out on a square grid around the center
    set side [expr {int(ceil(sqrt([llength $queue] * $::spare_pitch_y / $::spare_pitch_x)))}]
    lassign $center center_x center_y
    set core [$block getCoreArea]
    set added {}
    set index 0
    foreach cell $queue {
        set column [expr {$index % $side}]
        set row [expr {$index / $side}]
        set x [expr {$center_x + ($column - $side / 2.0) * $::spare_pitch_x}]
        set y [expr {$center_y + ($row - [llength $queue] / $side / 2.0) * $::spare_pitch_y}]
        set x [expr {max([$core xMin], min([$core xMax] - 2 * $units, round($x * $units)))}]
        set y [expr {max([$core yMin], min([$core yMax] - $units, round($y * $units)))}]
        set master [spare_master [expr {$cell eq "FLOP" ? $::spare_flop_master : "${cell}_ASAP7_75t_SL"}]]
        set inst [odb::dbInst_create $block $master spare_${group}_$index]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend added $inst
        incr index
    }

    # Tie the inputs in runs of up to spare_tie_loads pins, each run with a tie cell at its middle
    set last [lindex $added end]
    set tie_count 0
    set pins {}
    set run {}
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            switch [[$iterm getMTerm] getName] {
                CLK { $iterm connect $clock_net }
                SE { $iterm connect $scan_enable }
                SI { }
                default { lappend pins $iterm }
            }
        }
        lappend run $inst
        if {[llength $pins] >= $::spare_tie_loads - 4 || ($inst eq $last && [llength $pins])} {
            set tie [odb::dbInst_create $block [spare_master $::spare_tie_master] spare_${group}_tie_$tie_count]
            $tie setLocation {*}[[lindex $run [expr {[llength $run] / 2}]] getLocation]
            $tie setPlacementStatus PLACED
            set net [odb::dbNet_create $block spare_${group}_low_$tie_count]
            [$tie findITerm L] connect $net
            foreach iterm $pins { $iterm connect $net }
            lappend added $tie
            incr tie_count
            set pins {}
            set run {}
        }
    }
    lappend ::spare_instances {*}$added
    puts "spares: group $group, [llength $queue] cells ($flops flops) and $tie_count tie cells at\
        [format {%.1f %.1f} $center_x $center_y] um"
}

# Keep the repairs off the spare gates and their tie nets; flops stay free for the clock tree
proc keep_spares {} {
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]] || [string match SDFH* [[$inst getMaster] getName]]} continue
        $inst setDoNotTouch 1
        incr kept
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[string match spare_*_low_* [$net getName]]} { $net setDoNotTouch 1 }
    }
    puts "spares: $kept gates and tie cells kept from repair"
}

# Count and area of the spares apart from the other cells
proc report_spares {file} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set counts [dict create]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        set master [$inst getMaster]
        dict incr counts [$master getName]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
    set out [open $file w]
    set total 0
    foreach master [lsort [dict keys $counts]] {
        puts $out [format "spare %s %d" $master [dict get $counts $master]]
        incr total [dict get $counts $master]
    }
    puts $out [format "spare_cells %d" $total]
    puts $out [format "spare_area_um2 %.2f" $area]
    close $out
    puts "spares: $total cells, [format %.2f $area] um2"
}
