# prs_top timing repair on the routed database

source [file join [file dirname [info script]] views.tcl]

set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set clock_layers M4-$::env(MAX_ROUTING_LAYER)

load_top_stage route
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the extracted wires at both corners, with the constraints read after extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
foreach corner {SS FF} { read_spef -corner $corner $build_dir/route.spef }
time_tree
report_corners route_extracted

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

# Repair setup and hold
lassign [layout_state] cells_before pins_before
global_route -start_incremental
repair_timing -setup -setup_margin 40
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# Take the wires off every net whose pins changed or whose cells were resized or moved
lassign [layout_state] cells_after pins_after
set touched {}
dict for {name state} $cells_after {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} continue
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
puts "stage: [dict size $touched] nets routed again after the repair"

# Route the touched nets again
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
count_markers eco

save_stage eco
