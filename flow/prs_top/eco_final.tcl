# prs_top ECO revision final database

source [file join [file dirname [info script]] views.tcl]

set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set clock_layers M4-$::env(MAX_ROUTING_LAYER)
set fillers [concat {*}[lmap flavor {R L SL} { list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor }]]

# Find the modes and corners whose slack on the start layout is under its margin
set margin [dict create setup $::env(SETUP_MARGIN) hold $::env(HOLD_MARGIN)]
set misses {}
foreach mode {func shift} {
    set file $report_dir/start_$mode.summary
    set handle [open $file]
    set figures [read $handle]
    close $handle
    set found 0
    foreach {key value} $figures {
        if {![regexp {^(setup|hold)_wns_(SS|FF)_ps$} $key -> check corner]} continue
        incr found
        if {$value < [dict get $margin $check]} { lappend misses "$mode $check at $corner $value ps" }
    }
    if {$found != 4} { error "eco_final: $file holds $found of the 4 slack figures" }
}

load_top_stage start
set block [ord::get_db_block]

# Note each cell's master and place, and each net's pins
proc layout_state {} {
    set cells {}
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set pins {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]]
    }
    list $cells $pins
}

if {![llength $misses]} {
    puts "stage: every mode meets its margins at SS and FF (setup $::env(SETUP_MARGIN) ps, hold $::env(HOLD_MARGIN) ps), so the top is kept as it is"
} else {
    puts "stage: repair for [join $misses {, }]"

    # Time the start layout's wires with the layout constraints
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach corner {SS FF} { read_spef -corner $corner $build_dir/start.spef }
    time_tree

    # Repair setup and hold up to the margins, by sizing and buffering only
    remove_fillers
    lassign [layout_state] cells_before pins_before
    global_route -start_incremental
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence {size buffer} -skip_last_gasp
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only

    # Legalize the new and resized cells with every other cell locked
    lassign [layout_state] cells_after pins_after
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
                && [dict get $cells_before $name] eq [dict get $cells_after $name]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose

    # Take the wires off every net whose pins changed or whose cells were added, resized or moved
    lassign [layout_state] cells_after pins_after
    set touched {}
    set changed 0
    dict for {name state} $cells_after {
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} continue
        incr changed
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
        }
    }
    dict for {name pins} $pins_after {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { dict set touched $name 1 }
    }
    foreach name [dict keys $touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "stage: $changed cells added, resized or moved, [dict size $touched] nets routed again"

    # Route the touched nets again and fill the rows
    global_route -end_incremental
    detailed_route -output_drc $report_dir/final_drc.rpt -droute_end_iter 64 -verbose 1
    filler_placement $fillers
    global_connect
    check_placement -verbose
}
count_markers final

# Write the final database before extraction, which drops the router's patches
write_verilog -remove_cells [concat $tap_cell $fillers] $build_dir/final.v
save_stage final

# Extract the wires for timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
