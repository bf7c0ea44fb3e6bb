# prs_slice floorplan

source [file join [file dirname [info script]] .. common stage.tcl]

read_lefs
read_libs SS
read_verilog $build_dir/synth.v
link_design $design
read_constraints $::env(SDC_FUNC)

# Scan flops in place of plain ones, before the core is sized
source [file join [file dirname [info script]] .. common scan_swap.tcl]

# Core 926 sites wide on the spine edge and as tall as 46% utilization needs, once port buffers,
# repairs, the clock tree and hold buffers have added the 12% measured from the scan netlist to routing
set target_utilization 0.46
set repair_growth 1.12
set site_width 0.054
set row_height 0.27
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core_width [expr {926 * $site_width}]
set core_area [expr {($cell_area * $repair_growth + $macro_area) / $target_utilization}]
set rows [expr {int(ceil($core_area / $core_width / $row_height))}]
set core_height [expr {$rows * $row_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.1f um2 in %d rows" $cell_area $macro_area $core_area $rows]

# Inset the core by ten sites so that no rail reaches the die edge
set margin_x [expr {10 * $site_width}]
set margin_y 0.0
set die_width [expr {$core_width + 2 * $margin_x}]
proc make_outline {rows} {
    set core_height [expr {$rows * $::row_height}]
    set die_height [expr {$core_height + 2 * $::margin_y}]
    initialize_floorplan -site $::site \
        -die_area [list 0 0 $::die_width $die_height] \
        -core_area [list $::margin_x $::margin_y [expr {$::margin_x + $::core_width}] [expr {$::margin_y + $core_height}]]
    source $::platform_dir/openRoad/make_tracks.tcl
}
make_outline $rows

# Add rows until the north edge lies midway between two M4 tracks
# The pins on that edge are then reached from the top's M4 tracks as in every other size. With the
# edge 6 nm above a track, the top's only M4 track over the pins ran 12 nm from the slice's own wires.
set m4_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
set row_units [expr {round($row_height * $units)}]
set extra_rows 0
while {($rows + $extra_rows) * $row_units % $m4_step != ($m4_origin + $m4_step / 2) % $m4_step} {
    incr extra_rows
    if {$extra_rows > $m4_step} { error "floorplan: no row count puts the north edge midway between M4 tracks" }
}
if {$extra_rows > 0} {
    foreach grid [[ord::get_db_block] getTrackGrids] { odb::dbTrackGrid_destroy $grid }
    incr rows $extra_rows
    make_outline $rows
    puts "floorplan: $extra_rows rows added to put the north edge midway between M4 tracks"
}
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, core [format %.3f $core_width] x [format %.3f $core_height] um"

# Log macros in one column along the east edge, pins (west edge) facing the counts
# Each macro sits on a multiple of 2.16 um, where its M4 pins meet M4 tracks and its edges meet rows.
set macro_master fakeregfile_64x64
set macro_step 28.08
set macros [instances_of $macro_master]
set macro_width [expr {double([[[lindex $macros 0] getMaster] getWidth]) / $units}]
set macro_x [expr {$margin_x + floor(($core_width - $macro_width) / $site_width) * $site_width}]
set macro_y [expr {$margin_y + [llength $macros] * $macro_step}]
foreach inst $macros {
    set macro_y [expr {$macro_y - $macro_step}]
    place_macro -macro_name [$inst getName] -location [list $macro_x $macro_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    puts "floorplan: [$inst getName] at [format %.3f $macro_x] [format %.3f $macro_y] R0"
}
set column_top [expr {$margin_y + [llength $macros] * $macro_step}]

# Cut rows for the pin channel west of the column and a margin above it, then place taps
set channel_width 10.0
set macro_margin 2.16
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $channel_width -halo_width_y $macro_margin

# Block the same area for global placement, which does not follow the rows
create_blockage -region [list [expr {$macro_x - $channel_width}] $margin_y [expr {$margin_x + $core_width}] [expr {$column_top + $macro_margin}]]

# Hold the walk logic beside the channel to 60% so that a later change fits
# Tap and endcap columns are left out of the blockage, since a fixed cell under one fails the placement check.
set walk_band 8.0
set band_right [expr {round(($margin_x + floor(($macro_x - $channel_width - $margin_x) / $site_width) * $site_width) * $units)}]
set band_left [expr {$band_right - round($walk_band * $units)}]
set band_top [expr {round(($column_top + $macro_margin) * $units)}]
set columns {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP}} continue
    set box [$inst getBBox]
    if {[$box xMax] > $band_left && [$box xMin] < $band_right && [$box yMin] < $band_top} {
        lappend columns [list [$box xMin] [$box xMax]]
    }
}
set pieces {}
set left $band_left
foreach column [lsort -integer -index 0 -unique $columns] {
    lassign $column column_left column_right
    if {$column_left > $left} { lappend pieces [list $left $column_left] }
    set left [expr {max($left, $column_right)}]
}
if {$left < $band_right} { lappend pieces [list $left $band_right] }
foreach piece $pieces {
    lassign $piece from to
    create_blockage -region [list [expr {double($from) / $units}] $margin_y [expr {double($to) / $units}] [expr {double($band_top) / $units}]] \
        -max_density 60
}

# Ports on the north edge, which faces the spine, west to east in the order of the data flow
proc port_names {args} {
    set names {}
    foreach pattern $args { lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]] }
    return $names
}

# Stretch of the north edge, in um from the west end of the core
proc north_group {from to names} {
    set from [expr {$::margin_x + $from}]
    set to [expr {$::margin_x + $to}]
    set_io_pin_constraint -pin_names $names -region top:$from-$to
    set_io_pin_constraint -pin_names $names -group -order
}

# Reset and scan at the west end
north_group 0.5 2.5 [port_names core_rst_n scan_en scan_in* scan_out*]

# Share lanes, each with its index, rank and grant
set lane_pitch 2.75
for {set lane 0} {$lane < 8} {incr lane} {
    set index [lmap bit {0 1 2 3 4 5 6} { string cat "req_share_index\[" [expr {7 * $lane + $bit}] "\]" }]
    set rank [list "req_share_rank\[[expr {2 * $lane}]\]" "req_share_rank\[[expr {2 * $lane + 1}]\]"]
    set from [expr {2.5 + $lane * $lane_pitch}]
    north_group $from [expr {$from + $lane_pitch}] \
        [concat "req_share_valid\[$lane\]" $index $rank "rsp_grant_ok\[$lane\]"]
}

# Clock in the middle of the edge
place_pin -pin_name core_clk -layer $pin_layer -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary

# Commit lanes, each with its index, grouped lane by lane so that every group fits between two M5 straps
for {set lane 0} {$lane < 8} {incr lane} {
    set index [lmap bit {0 1 2 3 4 5 6} { string cat "req_commit_index\[" [expr {7 * $lane + $bit}] "\]" }]
    north_group 25.5 39.5 [concat "req_commit_valid\[$lane\]" $index]
}

# Offer and probe, then flush and walk state above the log macros
north_group 39.5 44.0 [port_names req_group_valid req_offer_taken rsp_offer_* req_probe_* rsp_probe_count*]
north_group 44.0 49.5 [port_names req_flush_* rsp_walk_busy rsp_log_head* rsp_error*]

# Keep the north pins clear of the M5 strap pairs that pdn.tcl lays every 5.4 um from 0.3 um into the core.
# A pin under a strap's end can leave only on M4 between the strap and the edge, which the router can't
# do without spacing faults.
set strap_pitch 5.4
set strap_width 0.12
set strap_span 0.312
set strap_clearance 0.1
set exclusions {}
for {set x [expr {$margin_x + 0.3 - $strap_width / 2}]} {$x < $die_width} {set x [expr {$x + $strap_pitch}]} {
    set from [expr {max(0.0, $x - $strap_clearance)}]
    set to [expr {min($die_width, $x + $strap_span + $strap_clearance)}]
    lappend exclusions -exclude [format "top:%.3f-%.3f" $from $to]
}

place_pins -ver_layers $pin_layer -hor_layers M4 -min_distance 2 -min_distance_in_tracks {*}$exclusions

save_stage floorplan
