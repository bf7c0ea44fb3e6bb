# prs_top clock tree

source [file join [file dirname [info script]] views.tcl]

set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set clock_layers M4-$::env(MAX_ROUTING_LAYER)

load_top_stage place
read_constraints $::env(SDC_FLOW)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use
estimate_parasitics -placement

# Build both trees
# Clock wires are estimated on M5, where the trunks run, instead of the platform's mix of
# lower layers. The slices are sinks whose insertion delay their Liberty views give, so
# the tree delays the top's own registers to meet them.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40
detailed_placement
estimate_parasitics -placement

# Delay the slices' clock pins to the latest of them (SLICE_CLOCK_BALANCE = 1)
# The tree leaves the eight pins tens of picoseconds apart. Every path between slices through the top
# loses that spread, the offer hold loop included, and the mean arrival over the unit's registers drifts
# from the top's own, so that port budgets read from the two disagree.
if {[info exists ::env(SLICE_CLOCK_BALANCE)] && $::env(SLICE_CLOCK_BALANCE)} {
    time_tree
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    proc slice_clock_arrival {pin} {
        with_output_to_variable text { report_arrival -scene SS -digits 3 $pin }
        if {![regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
            error "cts: no core_clk arrival at [get_full_name $pin]"
        }
        expr {($early + $late) / 2.0}
    }
    set slice_pins [get_pins u_slice_*/core_clk]
    set arrivals [lmap pin $slice_pins { slice_clock_arrival $pin }]
    set latest [tcl::mathfunc::max {*}$arrivals]
    puts "cts: slice clock pins at [join [lmap value $arrivals { format %.1f $value }] {, }] ps at SS"

    # Add clock buffers at each early pin, the earliest first, while the next one brings it closer. A buffer
    # adds about the same delay at every pin, so the first one's gain tells whether the next would overshoot.
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set step 0.0
    foreach pin [lsort -command {apply {{a b} { expr {[slice_clock_arrival $a] < [slice_clock_arrival $b] ? -1 : 1} }}} $slice_pins] {
        set slice [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
        set box [$slice getBBox]
        set pin_box [[$slice findITerm core_clk] getBBox]
        set x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $units}]
        set above [expr {[$pin_box yMax] + [$pin_box yMin] > [$box yMax] + [$box yMin]}]
        set y [expr {$above ? double([$box yMax]) / $units + 2.0 : double([$box yMin]) / $units - 2.0}]
        set name [$slice getName]
        for {set count 0} {$count < 12} {incr count} {
            set gap [expr {$latest - [slice_clock_arrival $pin]}]
            if {$gap < 3.0 || ($step > 0.0 && $gap < $step / 2)} break
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -location [list $x $y] \
                -buffer_name clkbal_${name}_$count -net_name clknet_bal_${name}_$count
            estimate_parasitics -placement
            set step [expr {$gap - ($latest - [slice_clock_arrival $pin])}]
        }
        puts [format "cts: %s clock pin %.1f ps before the latest after %d buffers of %.1f ps" $name \
            [expr {$latest - [slice_clock_arrival $pin]}] $count $step]
    }
    detailed_placement
    estimate_parasitics -placement
}

# Read the constraints again, so that port budgets count from the mean arrival of the tree
time_tree
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Repair setup, then hold at both corners
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners cts
save_stage cts
