# prs_slice functional ECO in the metal layers

source [file join [file dirname [info script]] .. common stage.tcl]

# Open the routed base slice with the slow and fast views
define_corners SS FF
foreach corner {SS FF} {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
}
read_db $::env(ECO_BASE_DB)
puts "eco: loaded $::env(ECO_BASE_DB)"
set ::clock_tree_built 1
time_placement $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
set_global_routing_layer_adjustment M2-M6 0.25

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# Look up cells and nets by their names without escapes
set instances [dict create]
foreach inst [$block getInsts] { dict set instances [string map {\\ ""} [$inst getName]] $inst }
set nets [dict create]
foreach net [$block getNets] { dict set nets [string map {\\ ""} [$net getName]] $net }

# Free spares by master, and the spare tie cells
# A spare is free while every signal pin but CLK, SE and SI is on a tie net or on none.
set free_spares [dict create]
set tie_cells {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    $inst setDoNotTouch 0
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master]} {
        lappend tie_cells $inst
        [[$inst findITerm L] getNet] setDoNotTouch 0
        continue
    }
    dict lappend free_spares $master $inst
}
puts "eco: [llength $tie_cells] spare tie cells, free spares: [join [lmap {master list} $free_spares { format "%s %d" $master [llength $list] }] {, }]"

global_route -start_incremental
set touched_nets [dict create]
set cut_nets [dict create]

proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched_nets [$net getName] 1 }
}

# Mark a net that loses a pin, whose old wire would then reach a pin of another net
proc cut {net} {
    if {$net ne "NULL"} { dict set ::cut_nets [$net getName] 1 }
}

proc patch_net {reference} {
    global nets block
    lassign $reference kind name
    if {[dict exists $nets $name]} { return [dict get $nets $name] }
    if {$kind ne "new"} { error "eco: net $name is not in the database" }
    set net [odb::dbNet_create $block $name]
    dict set nets $name $net
    return $net
}

proc patch_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    if {$old eq $net} return
    if {$old ne "NULL"} {
        touch $old
        cut $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Tie net of the spare tie cell nearest to a place
proc nearest_tie {x y} {
    set best ""
    foreach tie $::tie_cells {
        lassign [center $tie] tie_x tie_y
        set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
        if {$best eq "" || $distance < $best_distance} { set best $tie; set best_distance $distance }
    }
    [$best findITerm L] getNet
}

# The patch's commands: new cells and flops are collected and given spares below
set new_cells {}
set new_flops {}
set retired {}
proc eco_add_cell {name master_name connections} { lappend ::new_cells [list $name $master_name $connections] }
proc eco_add_flop {name master_name connections} { lappend ::new_flops [list $name $master_name $connections] }
proc eco_retire {name} { lappend ::retired $name }
proc eco_rewire {name pin reference} {
    if {![dict exists $::instances $name]} { error "eco: no cell $name" }
    patch_connect [dict get $::instances $name] $pin [patch_net $reference]
}
proc eco_remove {name} { error "eco: the patch removes $name, which a change in the metal layers cannot do" }
source $::env(ECO_PATCH)
puts "eco: the patch takes [llength $new_cells] gates and [llength $new_flops] flops, and retires [llength $retired] cells"

# Place each new cell at the middle of the cells that it connects to, and each cell that connects only to
# new cells at the middle of their places, in a few passes. An input counts its net's driver alone, and an
# output the net's loads, since the other loads of a net that the cell reads (the log macros' address pins,
# say) do not draw the cell towards them.
proc pin_places {master_name connections} {
    set master [[ord::get_db] findMaster $master_name]
    set places {}
    foreach {pin reference} $connections {
        lassign $reference kind name
        if {$kind ne "old"} continue
        set net [dict get $::nets $name]
        set input [expr {[[$master findMTerm $pin] getIoType] eq "INPUT"}]
        foreach iterm [$net getITerms] {
            if {![[$iterm getInst] isPlaced] || [$iterm isOutputSignal] != $input} continue
            lappend places [center [$iterm getInst]]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $places
}
set targets [dict create]
set wanted [concat $new_cells $new_flops]
for {set pass 0} {$pass < 20} {incr pass} {
    foreach cell $wanted {
        lassign $cell name master_name connections
        set places [pin_places $master_name $connections]
        foreach {pin reference} $connections {
            foreach other $wanted {
                if {[lindex $other 0] eq $name || ![dict exists $targets [lindex $other 0]]} continue
                if {$reference in [dict values [lindex $other 2]]} { lappend places [dict get $targets [lindex $other 0]] }
            }
        }
        if {![llength $places]} continue
        set sum_x 0
        set sum_y 0
        foreach place $places {
            incr sum_x [lindex $place 0]
            incr sum_y [lindex $place 1]
        }
        dict set targets $name [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
    }
}

# Take the free spare of a master nearest to a place
proc claim_spare {master_name x y purpose} {
    if {![dict exists $::free_spares $master_name] || ![llength [dict get $::free_spares $master_name]]} {
        error "eco: no free spare $master_name is left for $purpose"
    }
    set best ""
    foreach inst [dict get $::free_spares $master_name] {
        lassign [center $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $distance < $best_distance} { set best $inst; set best_distance $distance }
    }
    dict set ::free_spares $master_name [lsearch -all -inline -not -exact [dict get $::free_spares $master_name] $best]
    puts [format "eco: %s on %s, %.1f um from its place" $purpose [$best getName] [expr {double($best_distance) / $::units}]]
    return $best
}

# Give each new cell the nearest free spare of its master, cells with the most placed pins first
proc take_spare {name master_name} {
    if {![dict exists $::targets $name]} { error "eco: $name connects to no placed cell" }
    set spare [claim_spare $master_name {*}[dict get $::targets $name] $name]
    dict set ::instances $name $spare
    dict set ::targets $name [center $spare]
    return $spare
}
set ranked [lsort -integer -decreasing -index 0 [lmap cell $new_cells { list [llength [pin_places {*}[lrange $cell 1 2]]] {*}$cell }]]
foreach entry $ranked {
    lassign $entry count name master_name connections
    set spare [take_spare $name $master_name]
    foreach {pin reference} $connections { patch_connect $spare $pin [patch_net $reference] }
}

# New registers take spare flops, which are already on clock leaves and in the chains
# The flop's QN stays on its chain net, which the patch's loads join.
foreach flop $new_flops {
    lassign $flop name master_name connections
    set spare [take_spare $name SDFHx1_ASAP7_75t_L]
    foreach {pin reference} $connections {
        if {$pin eq "QN"} {
            set chain [[$spare findITerm QN] getNet]
            set created [patch_net $reference]
            foreach iterm [$created getITerms] {
                set inst [$iterm getInst]
                set load_pin [[$iterm getMTerm] getName]
                $iterm disconnect
                [$inst findITerm $load_pin] connect $chain
            }
            odb::dbNet_destroy $created
            dict set ::nets [lindex $reference 1] $chain
            touch $chain
        } else {
            patch_connect $spare $pin [patch_net $reference]
        }
    }
}

# Buffer far patch loads off the base nets that they join
# A base net that gains a spare's input far from its driver gets the free spare buffer nearest that driver,
# which takes the far loads. Otherwise the new wire loads a weak base driver: a reset inverter's net
# gained a load 86 um away (25 fF), which slowed the edge at its other load, a flop's D pin, and cost that
# flop 10 ps of setup.
set patch_spares [lmap cell [concat $new_cells $new_flops] { [dict get $instances [lindex $cell 0]] getName }]
set isolate_distance [expr {20 * $units}]
set isolated 0
foreach net_name [dict keys $touched_nets] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [$driver getName] in $patch_spares} continue
    lassign [center $driver] driver_x driver_y
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [$inst getName] ni $patch_spares} continue
        lassign [center $inst] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $isolate_distance} { lappend far $iterm }
    }
    if {![llength $far]} continue
    set buffer [claim_spare BUFx2_ASAP7_75t_SL $driver_x $driver_y "buffer of $net_name for [llength $far] far patch loads"]
    set branch [odb::dbNet_create $block ${net_name}_patch]
    patch_connect $buffer A $net
    patch_connect $buffer Y $branch
    foreach iterm $far {
        set pin [[$iterm getMTerm] getName]
        patch_connect [$iterm getInst] $pin $branch
    }
    incr isolated
}
puts "eco: $isolated base nets give their far patch loads a spare buffer"

# Retire the dead cells in place: inputs to the nearest tie net, outputs open
# A retired flop keeps its clock, scan enable and chain, so that the clock tree and chains stay as they are.
foreach name $retired {
    if {![dict exists $instances $name]} { error "eco: no cell $name" }
    set inst [dict get $instances $name]
    set flop [string match SDFH* [[$inst getMaster] getName]]
    lassign [center $inst] x y
    set tie [nearest_tie $x $y]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pin [[$iterm getMTerm] getName]
        if {$flop && $pin in {CLK SE SI QN}} continue
        if {[$iterm isOutputSignal]} {
            touch $net
            cut $net
            $iterm disconnect
        } else {
            patch_connect $inst $pin $tie
        }
    }
}

# Take out the nets that are left with no pin
set removed_nets 0
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { dict unset touched_nets $name; continue }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched_nets $name
        incr removed_nets
    }
}
puts "eco: [dict size $touched_nets] nets changed, $removed_nets nets left with no pin removed"

# Reroute the nets whose pins changed, and time both corners on extracted wires
proc reroute_and_time {name} {
    global report_dir build_dir platform_dir block
    set kept 0
    foreach net_name [dict keys $::touched_nets] {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        # Keep the wire of a net that only gains pins, which the router extends to them, so that its base
        # wiring and the shapes at a pin that the top's wires reach stay as they are
        # Rerouted whole on M2 to M4, the input buffer's net of req_group_valid lost 11 ps to its far load.
        if {[llength [$net getBTerms]] || ![dict exists $::cut_nets $net_name]} {
            incr kept
            continue
        }
        odb::dbWire_destroy $wire
    }
    puts "eco: [dict size $::touched_nets] nets to reroute, $kept of them only gain pins and keep their wires"

    # Route the changed nets on M2 to M4 alone
    # The top reaches the slice's pins on M5 in the band along the north edge, where its abstract keeps the
    # slice's own shapes, grown to merge. New M5 and M6 wires near the pins came within spacing of them there.
    # A net that keeps its wire keeps its layers, which a limit here would make the router tear out.
    set new_nets [lmap net_name [dict keys $::touched_nets] {
        set net [$block findNet $net_name]
        if {$net eq "NULL" || [$net getWire] ne "NULL"} continue
        set net_name
    }]
    set_net_routing -layers M2-M4 [get_nets $new_nets]
    global_route -end_incremental -congestion_report_file $report_dir/${name}_congestion.rpt

    detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $report_dir/${name}_route_drc.rpt -verbose 1
    set report [open $report_dir/${name}_route_drc.rpt]
    set markers [regexp -all -line {^violation type:} [read $report]]
    close $report
    puts "eco: $markers routing markers after detailed routing"
    if {$markers > 0} { error "detailed routing left $markers markers, see $report_dir/${name}_route_drc.rpt" }

    set faults [check_wiring]
    puts "eco: $faults wiring faults after detailed routing"
    if {$faults > 0} { error "detailed routing left $faults opens or other wiring faults" }

    set antenna_violations [check_antennas -report_file $report_dir/${name}_antenna.rpt]
    puts "eco: $antenna_violations antenna violations after detailed routing"
    if {$antenna_violations > 0} { error "$antenna_violations antenna violations, see $report_dir/${name}_antenna.rpt" }

    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/$name.spef
    read_spef $build_dir/$name.spef
    report_corners $name
}
estimate_parasitics -placement
report_corners eco_placed
reroute_and_time eco

# Mend hold with spare buffers, in up to three more rounds on extracted wires
# A flop whose hold slack at either corner is under the margin gets the nearest free spare buffer ahead of
# its D pin. The margin is the 6 ps that the base flow leaves for flat timing across the levels.
set hold_margin 6.0
set hold_buffer BUFx2_ASAP7_75t_SL
for {set round 2} {$round <= 4} {incr round} {
    # Judge hold by the functional constraints read on the extracted wires, as the final database is timed
    # Read on estimated wires, the flow's constraints put the mean arrival that port budgets count from 6 ps
    # later, and a port's path that kept the margin here missed hold by 0.4 ps at sign-off.
    read_constraints $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
    set short {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set pin [get_pins [get_name [get_cells [$inst getName]]]/D]
        set slack [expr {min([get_property $pin slack_min_rise], [get_property $pin slack_min_fall])}]
        if {$slack < $hold_margin} { lappend short [list $inst $slack] }
    }
    if {![llength $short]} break
    puts "eco: round $round, [llength $short] flops under the hold margin of $hold_margin ps"
    global_route -start_incremental
    foreach entry $short {
        lassign $entry flop slack
        set data [$flop findITerm D]
        set net [$data getNet]
        set buffer [claim_spare $hold_buffer {*}[center $flop] "hold buffer of [$flop getName] ([format %.1f $slack] ps)"]
        set delayed [odb::dbNet_create $block [$flop getName]_hold_$round]
        patch_connect $flop D $delayed
        patch_connect $buffer A $net
        patch_connect $buffer Y $delayed
    }
    reroute_and_time eco_$round
}
save_stage route
