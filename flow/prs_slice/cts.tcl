# prs_slice clock tree

source [file join [file dirname [info script]] .. common stage.tcl]

load_stage_corners place
time_placement $::env(SDC_FLOW)

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

# Take the log macros' clock gates off the clock while the tree is built. The builder would give them a
# tree of their own, clocked well before the registers that write and read them.
set macros [instances_of fakeregfile_64x64]
set macro_gates [dict create]
foreach inst $macros {
    foreach pin {rclk wclk} {
        set gate [[[[$inst findITerm $pin] getNet] getFirstOutput] getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            error "cts: [$inst getName]/$pin is driven by [$gate getName], not by a clock gate"
        }
        [$gate findITerm CLK] disconnect
        dict set macro_gates [$inst getName] $pin $gate
    }
}

# Build the register tree
set clock_buffers [lmap size {4 8 12} { string cat BUFx$size _ASAP7_75t_L }]
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -balance_levels

# Buffers of the tree behind the clock gate, which the macros must not take. The builder may resize the gate.
set block [ord::get_db_block]
set gated_buffers {}
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gated_nets [[$inst findITerm GCLK] getNet] }
}
while {[llength $gated_nets]} {
    set net [lindex $gated_nets 0]
    set gated_nets [lrange $gated_nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend gated_buffers $inst
            lappend gated_nets [[$inst findITerm Y] getNet]
        }
    }
}

# Leaf buffers of the free branches, which drive register clock pins
set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    if {[string match BUF* [[$leaf getMaster] getName]] && $leaf ni $gated_buffers && $leaf ni $leaves} { lappend leaves $leaf }
}

set units [[ord::get_db_tech] getDbUnitsPerMicron]

# Clock each macro's gates from the net three levels above the nearest free leaf, and place them beside the
# macro's clock pins. The gates take the place of a buffer, so the macros are clocked ahead of the registers
# at the slow corner, which covers most of the 50 ps of hold at their inputs and costs nothing on the read
# path. The gates are not balanced with the register leaves for the same reason. A gate of the RTL's size
# takes about 240 ps at SS to drive a macro clock pin, so each is sized up to the clock buffers' threshold
# voltage, which matches the buffer's delay.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach inst $macros {
    set pin_box [[$inst findITerm rclk] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} { set best $leaf; set best_distance $distance }
    }
    set branch [[[[$best findITerm A] getNet] getFirstOutput] getInst]
    set trunk [[[[$branch findITerm A] getNet] getFirstOutput] getInst]
    set net [[$trunk findITerm A] getNet]
    set name [$inst getName]
    foreach pin {rclk wclk} {
        set gate [dict get $macro_gates $name $pin]
        $gate swapMaster $gate_master
        [$gate findITerm CLK] connect $net
        set box [[$inst findITerm $pin] getBBox]
        set width [[$gate getMaster] getWidth]
        $gate setLocation [expr {[$box xMin] - $width - 2 * $units}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $gate setPlacementStatus PLACED
    }
    puts "cts: $name gates clocked from [$net getName]"
}

# Read the constraints again with the tree in place, so that port budgets count from its mean arrival
set ::clock_tree_built 1
read_constraints $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners cts_built

# Repair setup at the slow corner and hold at both, then legalize the new cells
# The grant lanes lose about 30 ps to the late and early derates on the clock paths of their port budgets,
# so repair may use SLVT cells here. They stay far below their limit of 28%.
# Hold is repaired to 6 ps beyond the limit, since flat timing across the levels reads hold inside a slice
# about that much worse.
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use $dont_use_cells
repair_timing -setup
repair_timing -hold -hold_margin 6
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
check_stage
report_corners cts
save_stage cts
