# prs_slice functional ECO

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

# Keep every place and master, to count the cells that the ECO moves or resizes
set base_places [dict create]
foreach inst [$block getInsts] {
    dict set base_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Take out the fillers, keeping their places for those that the new cells leave free
proc take_out_fillers {} {
    set fillers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        dict unset ::instances [string map {\\ ""} [$inst getName]]
        odb::dbInst_destroy $inst
    }
    puts "eco: [llength $fillers] fillers taken out"
    return $fillers
}
set fillers [take_out_fillers]
global_route -start_incremental

# Procedures that the generated patch calls
set new_cells {}
set touched_nets [dict create]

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
    if {$old ne "NULL"} {
        dict set ::touched_nets [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched_nets [$net getName] 1
}

proc eco_add_cell {name master_name connections} {
    global block instances
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    dict set instances $name $inst
    lappend ::new_cells $inst
    foreach {pin reference} $connections { patch_connect $inst $pin [patch_net $reference] }
}

# New registers become scan flops, as in the floorplan's swap
set new_flops {}
proc eco_add_flop {name master_name connections} {
    regsub {^DFFHQN} $master_name SDFH master_name
    eco_add_cell $name $master_name $connections
    lappend ::new_flops [dict get $::instances $name]
}

proc eco_rewire {name pin reference} {
    if {![dict exists $::instances $name]} { error "eco: no cell $name" }
    patch_connect [dict get $::instances $name] $pin [patch_net $reference]
}

proc eco_remove {name} {
    if {![dict exists $::instances $name]} { error "eco: no cell $name" }
    set inst [dict get $::instances $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set ::touched_nets [$net getName] 1 }
    }
    odb::dbInst_destroy $inst
    dict unset ::instances $name
}

# Apply the patch
source $::env(ECO_PATCH)
set removed_nets 0
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched_nets $name
        incr removed_nets
    }
}
puts "eco: [llength $new_cells] cells added, [dict size $touched_nets] nets touched, $removed_nets empty nets removed"

# Put each new cell at the centroid of the placed cells it connects to
# The walk registers stand above the log macros, north of the walk band, so the cells are not held to the band.
proc centroid {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ![$cell isPlaced]} continue
            lassign [$cell getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} { return {} }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

set waiting $new_cells
for {set pass 0} {$pass < 20 && [llength $waiting]} {incr pass} {
    set next {}
    foreach inst $waiting {
        set place [centroid $inst]
        if {$place eq {}} { lappend next $inst; continue }
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
    }
    set waiting $next
}
if {[llength $waiting]} { error "eco: [llength $waiting] new cells connect to no placed cell" }

# Clock each new flop from the leaf net of the nearest ungated register, and stitch it into the chain behind it
foreach flop $new_flops {
    lassign [$flop getLocation] x y
    set best ""
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $new_flops} continue
        if {![string match clknet_leaf_*_core_clk [[[$inst findITerm CLK] getNet] getName]]} continue
        lassign [$inst getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best eq "" || $distance < $best_distance} { set best $inst; set best_distance $distance }
    }
    patch_connect $flop CLK [[$best findITerm CLK] getNet]
    patch_connect $flop SE [[$best findITerm SE] getNet]
    set chain [[$best findITerm QN] getNet]
    set output [[$flop findITerm QN] getNet]
    foreach iterm [$chain getITerms] {
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || [string match scan_out_gate_* [$load getName]]} { patch_connect $load $pin $output }
    }
    patch_connect $flop SI $chain
    puts "eco: [$flop getName] on [[[$best findITerm CLK] getNet] getName], in the chain behind [$best getName]"
}

# Legalize the new cells alone, every other cell locked
proc legalize_new_cells {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::base_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}
legalize_new_cells

# Repair the new logic alone, with every base cell left as it is, then name and legalize the new cells
proc repair_new_logic {steps} {
    global base_places dont_use_cells
    set block [ord::get_db_block]
    set base_cells [lmap inst [$block getInsts] { if {[dict exists $base_places [$inst getName]]} { set inst } else continue }]
    foreach inst $base_cells { $inst setDoNotTouch 1 }
    unset_dont_use {*_ASAP7_75t_SL}
    set_dont_use $dont_use_cells
    foreach step $steps { {*}$step }
    foreach inst $base_cells { $inst setDoNotTouch 0 }

    # Give back any base cell that the repair resized
    foreach inst $base_cells {
        set master_name [lindex [dict get $base_places [$inst getName]] 3]
        if {[[$inst getMaster] getName] ne $master_name} {
            puts "eco: [$inst getName] back from [[$inst getMaster] getName] to $master_name"
            $inst swapMaster [[ord::get_db] findMaster $master_name]
        }
    }

    set ::new_cells {}
    foreach inst [$block getInsts] {
        if {[dict exists $base_places [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
        lappend ::new_cells $inst
        # New flops keep their register names, which equivalence and the frozen check's list match
        if {![string match eco_* [$inst getName]] && $inst ni $::new_flops} { $inst rename eco_[$inst getName] }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set ::touched_nets [$net getName] 1 }
        }
    }
    legalize_new_cells
    puts "eco: [llength $::new_cells] cells added after the repair"
}

# Repair on placement estimates
estimate_parasitics -placement
report_corners eco_placed
set repair_steps {
    repair_design
    {repair_timing -setup -skip_pin_swap -skip_remap -skip_gate_cloning -skip_cell_moves}
    {repair_timing -hold -hold_margin 6}
}
repair_new_logic $repair_steps
estimate_parasitics -placement
report_corners eco_repaired

# Count the cells that moved or were resized, and reroute their nets too
proc count_moved {} {
    global base_places
    set block [ord::get_db_block]
    set moved {}
    dict for {name place} $base_places {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
        if {$now eq $place} continue
        lappend moved $name
        puts "eco: $name from $place to $now"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set ::touched_nets [$net getName] 1 }
        }
    }
    puts "eco: [llength $moved] existing cells moved or resized"
}

# Put back the fillers that no new cell overlaps, and fill the gaps that are left
proc put_back_fillers {fillers} {
    set block [ord::get_db_block]
    set boxes [lmap inst $::new_cells { $inst getBBox }]
    set restored 0
    foreach filler $fillers {
        lassign $filler name master_name x y orient
        set master [[ord::get_db] findMaster $master_name]
        set right [expr {$x + [$master getWidth]}]
        set top [expr {$y + [$master getHeight]}]
        set free 1
        foreach box $boxes {
            if {[$box xMin] < $right && [$box xMax] > $x && [$box yMin] < $top && [$box yMax] > $y} { set free 0; break }
        }
        if {!$free} continue
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
    puts "eco: [expr {[llength $fillers] - $restored}] fillers under new cells left out"
    filler_placement -prefix ECO_FILLER_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_placement -verbose
}

# Reroute the nets whose pins changed or moved, and time both corners on extracted wires
proc reroute_and_time {name} {
    global report_dir build_dir platform_dir
    set block [ord::get_db_block]
    set rerouted 0
    foreach net_name [dict keys $::touched_nets] {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr rerouted
    }
    set ::touched_nets [dict create]
    puts "eco: $rerouted nets to reroute"
    global_route -end_incremental -congestion_report_file $report_dir/${name}_congestion.rpt

    detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $report_dir/${name}_route_drc.rpt -verbose 1
    set report [open $report_dir/${name}_route_drc.rpt]
    set markers [regexp -all -line {^violation type:} [read $report]]
    close $report
    puts "eco: $markers routing markers after detailed routing"
    if {$markers > 0} { error "detailed routing left $markers markers, see $report_dir/${name}_route_drc.rpt" }

    set antenna_violations [check_antennas -report_file $report_dir/${name}_antenna.rpt]
    puts "eco: $antenna_violations antenna violations after detailed routing"
    if {$antenna_violations > 0} { error "$antenna_violations antenna violations, see $report_dir/${name}_antenna.rpt" }

    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/$name.spef
    read_spef $build_dir/$name.spef
    report_corners $name
}

count_moved
put_back_fillers $fillers
reroute_and_time eco

# Repair what the extracted wires still miss, in up to two more rounds
# The estimates of the first round read the new logic up to 20 ps better than its extracted wires. Hold keeps
# the 6 ps beyond the limit that the base flow leaves for flat timing across the levels.
for {set round 2} {$round <= 3} {incr round} {
    set setup [worst_slack -max -scene SS]
    set hold [expr {min([worst_slack -min -scene SS], [worst_slack -min -scene FF])}]
    if {$setup >= 0 && $hold >= 6} break
    puts "eco: round $round on extracted wires, setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
    set fillers [take_out_fillers]
    global_route -start_incremental
    set steps {}
    if {$setup < 0} { lappend steps {repair_timing -setup -skip_pin_swap -skip_remap -skip_gate_cloning -skip_cell_moves} }
    if {$hold < 6} { lappend steps {repair_timing -hold -hold_margin 6} }
    repair_new_logic $steps
    count_moved
    put_back_fillers $fillers
    reroute_and_time eco_$round
}
save_stage route
