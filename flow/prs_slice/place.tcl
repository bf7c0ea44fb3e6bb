# prs_slice placement

source [file join [file dirname [info script]] .. common stage.tcl]

set phase $::env(PLACE_PHASE)

if {$phase eq "global"} {
    load_stage pdn SS
    time_placement $::env(SDC_FLOW)

    # Buffer the ports, then spread the cells with timing and congestion in view
    buffer_ports
    global_placement -timing_driven -routability_driven -density 0.62

    # The legalizer takes a partial blockage for a hard one and would empty the walk band, so the screen
    # stands for global placement alone.
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
    }

    # Spare cells for later changes in the metal layers (Bagpipe-PRS specification, Spare cells)
    source [file join [file dirname [info script]] .. common spares.tcl]
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set clock_net [[$block findBTerm core_clk] getNet]

    # Twice the walk change, mapped onto the spare kinds, with its repair buffers, around the walk registers
    set walk_x {}
    set walk_y {}
    foreach inst [$block getInsts] {
        if {![string match u_walk.* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lappend walk_x [expr {double($x) / $units}]
        lappend walk_y [expr {double($y) / $units}]
    }
    set walk_x [lsort -real $walk_x]
    set walk_y [lsort -real $walk_y]
    set walk_center_x [lindex $walk_x [expr {[llength $walk_x] / 2}]]
    set walk_top [lindex $walk_y end]
    set walk_mix {AND2x2 5 AO21x1 7 AO22x1 4 INVx1 3 MAJx2 2 NAND2x1 1 NOR2x1 1 OA21x2 2 OA22x2 1 OR2x2 3 BUFx2 5}
    set spare_plan [expr {[info exists ::env(SPARE_PLAN)] ? $::env(SPARE_PLAN) : ""}]
    if {$spare_plan ni {"" walk_cone}} { error "spares: unknown spare plan $spare_plan" }
    if {$spare_plan eq "walk_cone"} {
        # Place the kinds of the walk patch in four groups beside the registers
        # The 900 MHz grade's patch maps onto 122 gates, 31 of them AO22x1, and nearly all of them want to sit
        # within 6 um of the head and held group registers. With four AO22x1 a group the last of them went to
        # groups 13 to 16 um away, so each group here holds about a third of the patch, by kind.
        set cone_mix {AND2x2 6 AO21x1 7 AO22x1 9 INVx1 5 MAJx2 1 NAND2x1 1 NOR2x1 1 OA21x2 3 OA22x2 2 OR2x2 3 XNOR2x1 1 BUFx2 4}
        foreach {group dx dy} {cone_0 -3 -3 cone_1 3 -3 cone_2 -3 -9 cone_3 3 -9} {
            add_spare_group $group $cone_mix [list [expr {$walk_center_x + $dx}] [expr {$walk_top + $dy}]] 2 $clock_net
        }

        # Keep the outer groups for one more change of like size
        foreach {group dx dy} {walk_0 -9 -3 walk_3 -9 -9 walk_6 -6 -15 walk_7 0 -15} {
            add_spare_group $group $walk_mix [list [expr {$walk_center_x + $dx}] [expr {$walk_top + $dy}]] 2 $clock_net
        }

        # Add a group midway between the input buffer of req_group_valid and the walk registers
        set entry_buffer [[lindex [[[$block findBTerm req_group_valid] getNet] getITerms] 0] getInst]
        set entry_box [$entry_buffer getBBox]
        set entry_x [expr {(([$entry_box xMin] + [$entry_box xMax]) / 2.0 / $units + $walk_center_x) / 2}]
        set entry_y [expr {(([$entry_box yMin] + [$entry_box yMax]) / 2.0 / $units + $walk_top) / 2}]
        set entry_mix {AND2x2 3 NAND2x1 2 NOR2x1 2 OR2x2 2 INVx1 2 AO21x1 2 OA21x2 2 BUFx2 4}
        add_spare_group entry $entry_mix [list $entry_x $entry_y] 0 $clock_net
    } else {
        foreach {group dx dy} {walk_0 -9 -3 walk_1 -3 -3 walk_2 3 -3 walk_3 -9 -9 walk_4 -3 -9 walk_5 3 -9 walk_6 -6 -15 walk_7 0 -15} {
            add_spare_group $group $walk_mix [list [expr {$walk_center_x + $dx}] [expr {$walk_top + $dy}]] 2 $clock_net
        }
        add_spare_group walk_8 {XNOR2x1 2 NAND2x1 2 NOR2x1 2} [list $walk_center_x [expr {$walk_top - 20}]] 0 $clock_net
    }

    # Beside the address pins of each log macro
    set log_mix {INVx1 1 NAND2x1 1 NOR2x1 1 AO21x1 1 OA21x2 1 AO22x1 1 BUFx2 2 BUFx4 1}
    foreach inst [instances_of fakeregfile_64x64] {
        set box [$inst getBBox]
        set x [expr {double([$box xMin]) / $units - 3}]
        set y [expr {double([$box yMin] + [$box yMax]) / 2 / $units}]
        add_spare_group log_[regsub -all {\D} [$inst getName] ""] $log_mix [list $x $y] 1 $clock_net
    }

    # A thin spread over the rest of the slice, west of the macro column
    set thin_mix {INVx1 1 NAND2x1 1 NOR2x1 1 AO21x1 1 OA21x2 1 AO22x1 1 BUFx2 1}
    set thin_rows 6
    if {$spare_plan eq "walk_cone"} {
        # Add AND2x2 and OR2x2, and a seventh row along the pin edge for buffers beside far drivers
        set thin_mix {INVx1 1 NAND2x1 1 NOR2x1 1 AO21x1 1 OA21x2 1 AO22x1 1 BUFx2 2 AND2x2 1 OR2x2 1}
        set thin_rows 7
    }
    set macro_west [expr {double([[[lindex [instances_of fakeregfile_64x64] 0] getBBox] xMin]) / $units}]
    set core_bottom [expr {double([$core yMin]) / $units}]
    set core_height [expr {double([$core dy]) / $units}]
    for {set row 0} {$row < $thin_rows} {incr row} {
        for {set column 0} {$column < 2} {incr column} {
            set x [expr {$macro_west * (0.3 + 0.4 * $column)}]
            set y [expr {$core_bottom + $core_height * (0.08 + 0.14 * $row)}]
            add_spare_group thin_[expr {2 * $row + $column}] $thin_mix [list $x $y] 1 $clock_net
        }
    }

    # Stitch the chains now that the flops have places
    source [file join [file dirname [info script]] .. common scan_stitch.tcl]
    estimate_parasitics -placement
    check_stage

    report_setup gpl
    save_stage gpl
} else {
    load_stage gpl SS
    time_placement $::env(SDC_FLOW)
    source [file join [file dirname [info script]] .. common spares.tcl]
    keep_spares

    # Repair slew, capacitance and fanout
    repair_design

    # Legalize, repair setup on the legal places and legalize again
    detailed_placement
    estimate_parasitics -placement
    repair_timing -setup -skip_last_gasp
    detailed_placement
    optimize_mirroring
    check_placement -verbose

    estimate_parasitics -placement
    check_stage

    report_setup place
    report_spares $::report_dir/place.spares
    save_stage place
}
