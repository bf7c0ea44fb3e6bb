# prs_top placement

source [file join [file dirname [info script]] .. common stage.tcl]

# The top routes signals up to M7, one layer above the slices
set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set clock_layers M4-$::env(MAX_ROUTING_LAYER)

# Load the last stage with the slices' slow view
set phase $::env(PLACE_PHASE)
set start [expr {$phase eq "global" ? "pdn" : "gpl"}]
read_libs SS
read_liberty $::env(SLICE_VIEWS)/prs_slice_SS.lib
read_db $build_dir/$start.odb
puts "stage: loaded $start.odb with the SS views"
time_placement $::env(SDC_FLOW)

if {$phase eq "global"} {
    # Fence the register map and the register port in the west column
    # Their registers otherwise drift to the middle of their loads and pull the
    # merges of the west slices' returns into the hub, so that each return bit
    # crosses the spine cut beside the hub on its own. The probe's last stage is
    # fenced in the spine band at the middle of the hub instead, because from the
    # west column it cannot reach the east slices within their input budget. The core
    # reset synchronizer stands there too, so that its tree crosses the cut once. The
    # placer keeps all other cells out of both fences.
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set spine_bottom [[[$block findInst u_slice_0] getBBox] yMax]
    set spine_top [[[$block findInst u_slice_5] getBBox] yMin]
    set reach [expr {60 * $units}]
    set west_region [odb::dbRegion_create $block west_column]
    odb::dbBox_create $west_region [$core xMin] [expr {$spine_bottom - $reach}] \
        [[[$block findInst u_slice_0] getBBox] xMin] [expr {$spine_top + $reach}]
    set hub_west [[[$block findInst u_slice_1] getBBox] xMax]
    set hub_east [[[$block findInst u_slice_2] getBBox] xMin]
    set hub_middle [expr {($hub_west + $hub_east) / 2}]
    set hub_region [odb::dbRegion_create $block hub_band]
    odb::dbBox_create $hub_region [expr {$hub_middle - 10 * $units}] $spine_bottom \
        [expr {$hub_middle + 10 * $units}] $spine_top
    set groups [dict create west [odb::dbGroup_create $west_region west_column] hub [odb::dbGroup_create $hub_region hub_band]]
    set members {west 0 hub 0}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match {u_regs.req_probe_*} $name] || [string match {u_core_reset_sync.*} $name]} {
            set side hub
        } elseif {[regexp {^(u_regs|u_regport|u_rp_reset_sync|u_handshake_reset_sync)\.} $name]} {
            set side west
        } else {
            continue
        }
        [dict get $groups $side] addInst $inst
        dict incr members $side
    }
    puts "stage: [dict get $members west] flops fenced in the west column, [dict get $members hub] in the hub band"

    # Keep the merges of each side's returns as synthesis built them
    # Repair would otherwise rebuild a lane's OR across both sides in the hub, and the grants of the
    # west slices would cross the spine cut one by one again.
    set merges {}
    foreach net [get_nets {u_grant.grant_west* u_regs.error_east* u_regs.probe_east*}] {
        lappend merges {*}[get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    }
    set_dont_touch $merges
    puts "stage: [llength $merges] merge gates of the west and east returns kept"

    # Spread the cells with timing and congestion in view
    global_placement -timing_driven -routability_driven -density 0.6

    # Spare cells for later changes in the metal layers (Bagpipe-PRS specification, Spare cells)
    source [file join [file dirname [info script]] .. common spares.tcl]
    set clock_net [[$block findBTerm core_clk] getNet]
    proc centroid {pattern} {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach inst [$::block getInsts] {
            if {![string match $pattern [$inst getName]]} continue
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {$count == 0} { error "spares: no cell matches $pattern" }
        list [expr {$sum_x / $count / $::units}] [expr {$sum_y / $count / $::units}]
    }

    # Beside the steering and offer logic in the hub, and the register map in the west column
    set logic_mix {INVx1 2 NAND2x1 2 NOR2x1 2 AO21x1 2 OA21x2 2 AO22x1 2 XNOR2x1 1 BUFx2 2 BUFx4 2}
    lassign [centroid u_steer.*] x y
    add_spare_group steer_0 $logic_mix [list [expr {$x - 4}] $y] 2 $clock_net
    add_spare_group steer_1 $logic_mix [list [expr {$x + 4}] $y] 2 $clock_net
    add_spare_group offer $logic_mix [centroid u_alloc.*] 2 $clock_net
    add_spare_group regs $logic_mix [centroid u_regs.*] 2 $clock_net

    # Along the spine, at the middle of each slice's edge on it, where the request buffers stand
    set spine_mix {BUFx2 2 BUFx4 2 INVx1 1 NAND2x1 1 NOR2x1 1 AO21x1 1}
    for {set slice 0} {$slice < 8} {incr slice} {
        set box [[$block findInst u_slice_$slice] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        if {[$box yMax] <= $spine_bottom} {
            set y [expr {double($spine_bottom) / $units + 3}]
        } else {
            set y [expr {double($spine_top) / $units - 3}]
        }
        add_spare_group spine_$slice $spine_mix [list $x $y] 1 $clock_net
    }

    # Stitch the chains now that the flops have places
    source [file join [file dirname [info script]] scan_stitch.tcl]

    # Legalize, which also takes the buffers of timed placement out of the notch
    detailed_placement

    # Drop the fences, whose cells now stand where they belong, so that later repairs may put
    # buffers inside them
    foreach group [$block getGroups] { odb::dbGroup_destroy $group }
    foreach region [$block getRegions] { odb::dbRegion_destroy $region }

    estimate_parasitics -placement
    check_stage

    report_setup gpl
    save_stage gpl
} else {
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    source [file join [file dirname [info script]] .. common spares.tcl]
    keep_spares
    set hub_west [[[$block findInst u_slice_1] getBBox] xMax]
    set spine_bottom [[[$block findInst u_slice_1] getBBox] yMax]

    # Feed the loads of a net west of the hub from one buffer in the west spine band
    # The buffers that timed placement put on the net are taken off first. Repair would
    # otherwise build trees that cross the spine cut beside the hub several times.
    proc split_west {net buffer_name} {
        set buffers {}
        set loads {}
        set nets [list $net]
        while {[llength $nets]} {
            set nets [lassign $nets next]
            foreach iterm [$next getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[string match BUF* [[$inst getMaster] getName]]} {
                    lappend buffers [$inst getName]
                    lappend nets [[$inst findITerm Y] getNet]
                } else {
                    lappend loads $iterm
                }
            }
        }
        if {[llength $buffers]} { remove_buffers {*}$buffers }
        set west_loads {}
        foreach iterm $loads {
            if {[[$iterm getBBox] xMax] < $::hub_west} {
                lappend west_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        set x [expr {double($::hub_west) / $::units - 4}]
        set y [expr {double($::spine_bottom) / $::units + 1.5}]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $west_loads -location [list $x $y] \
            -buffer_name $buffer_name -net_name ${buffer_name}_net
        puts "stage: [llength $buffers] buffers taken off [$net getName], [llength $west_loads] of its\
            [llength $loads] loads west of the hub behind $buffer_name"
    }
    split_west [$block findNet scan_en] scan_enable_west
    set core_reset_flop [get_cells {u_core_reset_sync.reset_q*}]
    split_west [[[$block findInst [get_name $core_reset_flop]] findITerm QN] getNet] core_reset_west

    # Buffer every port that switches, and keep those buffers through the later repairs, which
    # otherwise take some of them out again
    buffer_ports -inputs -outputs
    set port_buffers {}
    foreach port [get_ports *] {
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
            set cell [get_cells -of_objects $pin]
            if {[string match BUF* [get_property [get_lib_cells -of_objects $cell] name]]} { lappend port_buffers $cell }
        }
    }
    set_dont_touch $port_buffers
    puts "stage: [llength $port_buffers] port buffers kept"

    # Repair slew, capacitance and fanout, scan_en included
    repair_design

    # Legalize
    detailed_placement
    optimize_mirroring
    check_placement -verbose

    # Repair setup on the placement
    estimate_parasitics -placement
    repair_timing -setup
    detailed_placement
    check_placement -verbose

    estimate_parasitics -placement
    report_setup place
    report_spares $::report_dir/place.spares
    save_stage place
}
