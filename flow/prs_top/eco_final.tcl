# prs_top ECO revision repair round and final database

source [file join [file dirname [info script]] views.tcl]

set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set clock_layers M4-$::env(MAX_ROUTING_LAYER)
set fillers [concat {*}[lmap flavor {R L SL} { list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor }]]
set round $::env(ECO_ROUND)
set last_round $::env(ECO_LAST_ROUND)
set from [expr {$round == 1 ? "start" : "round[expr {$round - 1}]"}]

# Time the layout of the last round on its extracted wires, with the layout constraints
load_top_stage $from
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner {SS FF} { read_spef -corner $corner $build_dir/$from.spef }
time_tree

# Find the corners whose slack is under its margin
set misses {}
foreach corner {SS FF} {
    set setup [worst_slack -max -scene $corner]
    set hold [worst_slack -min -scene $corner]
    if {$setup < $::env(SETUP_MARGIN)} { lappend misses [format "setup at %s %.1f ps" $corner $setup] }
    if {$hold < $::env(HOLD_MARGIN)} { lappend misses [format "hold at %s %.1f ps" $corner $hold] }
}

# Find the nets of the router's markers, where the top's wires meet the changed slice's obstructions
set handle [open $report_dir/$from.drc.rpt]
set marked [lsort -unique [regexp -all -inline {net:\S+} [read $handle]]]
close $handle
set marked [lmap name $marked { string range $name 4 end }]

# Keep the layout as it is once it meets the margins with no marker
if {![llength $misses] && ![llength $marked]} {
    puts "stage: $from meets the margins (setup $::env(SETUP_MARGIN) ps, hold $::env(HOLD_MARGIN) ps) with no router marker, so it is the final layout"
    write_verilog -remove_cells [concat $tap_cell $fillers] $build_dir/final.v
    save_stage final

    # Extract the wires for timing
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/final.spef
    exit
}
if {[llength $misses] && $::env(METAL_ONLY)} {
    error "eco_final: $from misses [join $misses {, }], which a change in the metal layers alone cannot repair by sizing or buffering"
}
if {$round > $last_round} {
    error "eco_final: $from still has [join [concat $misses [list "[llength $marked] nets at router markers"]] {, }] after $last_round rounds"
}
puts "stage: round $round for [join [concat $misses [list "[llength $marked] nets at router markers"]] {, }]"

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

# Take the wires off the nets at markers
global_route -start_incremental
set touched {}
foreach name $marked {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched $name 1
}

if {[llength $misses]} {
    # Repair setup and hold up to the margins, by sizing and buffering only
    remove_fillers
    lassign [layout_state] cells_before pins_before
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
    puts "stage: $changed cells added, resized or moved"
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "stage: [dict size $touched] nets routed again"

# Route the touched nets again and fill the rows
global_route -end_incremental
detailed_route -output_drc $report_dir/round${round}_route.drc.rpt -droute_end_iter 64 -verbose 1
# Tie the new fillers to the supplies, whose rules a layout read from DEF does not carry
if {[llength $misses]} {
    filler_placement $fillers
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}
check_placement -verbose
count_markers round$round
save_stage round$round

# Extract the wires for the next round
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/round$round.spef
