# prs_top floorplan

source [file join [file dirname [info script]] .. common stage.tcl]

# Read the design with the slices as blocks
read_lefs
read_lef $::env(SLICE_LEF)
read_libs SS
read_liberty $::env(SLICE_VIEWS)/prs_slice_SS.lib
read_verilog $build_dir/synth.v
link_design $design
read_constraints $::env(SDC_FUNC)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
proc microns {value} { format %.3f [expr {double($value) / $::units}] }

# Measure the slice from its LEF
set slice [[ord::get_db] findMaster prs_slice]
set slice_width [$slice getWidth]
set slice_height [$slice getHeight]
foreach lib [[ord::get_db] getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} break
}
set row_height [$site_master getHeight]
puts "floorplan: slice [microns $slice_width] x [microns $slice_height] um"

# Find the step that keeps slice pins on the top's tracks
# A slice moves in steps of the pitch of every vertical layer that holds its signal pins, so
# that each pin meets a track of the top.
proc gcd {a b} { expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]} }
set pin_layers {}
foreach terminal [$slice getMTerms] {
    if {[$terminal getSigType] in {POWER GROUND}} continue
    foreach pin [$terminal getMPins] {
        foreach shape [$pin getGeometry] { dict set pin_layers [[$shape getTechLayer] getName] 1 }
    }
}
set x_step 1
foreach name [dict keys $pin_layers] {
    set layer [$tech findLayer $name]
    if {[$layer getDirection] eq "VERTICAL"} {
        set pitch [$layer getPitchX]
        set x_step [expr {$x_step / [gcd $x_step $pitch] * $pitch}]
    }
}
puts "floorplan: slice pins on [dict keys $pin_layers], slices placed in steps of [microns $x_step] um"
proc floor_to {value step} { expr {($value / $step) * $step} }
proc ceil_to {value step} { expr {(($value + $step - 1) / $step) * $step} }

# Derive the outline
# A slot is a slice and the channel beside it, rounded down to the step so that no channel
# passes 12 um. The hub takes one slot between S1 and S2 and ends at the notch corner, so a
# gap column as wide as a channel is left between S7 and the notch for the rename, grant
# and allocation nets. The die is twice as wide as the corner is far from its west edge.
set channel_limit [expr {12 * $units}]
set slot [floor_to [expr {$slice_width + $channel_limit}] $x_step]
set channel [expr {$slot - $slice_width}]
set hub_channel [floor_to $channel_limit $x_step]
set west_column $hub_channel
set hub_x [expr {$west_column + 2 * $slot}]
set corner_x [expr {$hub_x + $slot}]
set die_width [expr {2 * $corner_x}]
set east_x [expr {$corner_x + $hub_channel}]
set east_column [expr {$die_width - $east_x - 2 * $slot - $slice_width}]
set margin [expr {2 * $row_height}]
set spine [floor_to $channel_limit $row_height]
set spine_bottom [ceil_to [expr {$margin + $slice_height}] $row_height]
set spine_top [expr {$spine_bottom + $spine}]
set die_height [expr {2 * $spine_top}]
puts "floorplan: bounding box [microns $die_width] x [microns $die_height] um, notch corner at [microns $corner_x] [microns $spine_top]"
puts "floorplan: channels [microns $channel], spine [microns $spine], hub [microns $slot] with [microns $hub_channel] channels, west column [microns $west_column], east column [microns $east_column] um"

# Make the L-shaped die and a core inset from it
# Rails that meet the die's edge would become supply pins there, and pdngen trims a rail
# that runs along an inner edge of the outline, so the core keeps two rows clear of every edge.
set die [list 0 0 $die_width 0 $die_width $spine_top $corner_x $spine_top $corner_x $die_height 0 $die_height]
set core [list $margin $margin [expr {$die_width - $margin}] $margin \
    [expr {$die_width - $margin}] [expr {$spine_top - $margin}] [expr {$corner_x - $margin}] [expr {$spine_top - $margin}] \
    [expr {$corner_x - $margin}] [expr {$die_height - $margin}] $margin [expr {$die_height - $margin}]]
initialize_floorplan -site $site -die_area [lmap value $die { microns $value }] -core_area [lmap value $core { microns $value }]
source $platform_dir/openRoad/make_tracks.tcl
set box_area [expr {double($die_width) * $die_height / $units / $units}]
puts [format "floorplan: die %.0f um2, three quarters of its %.0f um2 bounding box, slices %.0f um2" \
    [expr {0.75 * $box_area}] $box_area [expr {8.0 * $slice_width * $slice_height / $units / $units}]]

# Place the bottom row: S0 S1 hub S2 S3 S4, pins on the north edge facing the spine
set bottom_x [list $west_column [expr {$west_column + $slot}] $east_x [expr {$east_x + $slot}] [expr {$east_x + 2 * $slot}]]
foreach index {0 1 2 3 4} x $bottom_x {
    place_macro -macro_name u_slice_$index -location [list [microns $x] [microns $margin]] -orientation R0 -exact
    puts "floorplan: u_slice_$index at [microns $x] [microns $margin] R0"
}

# Place the top row: S5 S6 S7, mirrored about the x axis so that their pins face the spine
foreach index {5 6 7} {
    set x [expr {$west_column + ($index - 5) * $slot}]
    place_macro -macro_name u_slice_$index -location [list [microns $x] [microns $spine_top]] -orientation MX -exact
    puts "floorplan: u_slice_$index at [microns $x] [microns $spine_top] MX"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Clear the middle of the spine and the margin over the top row of rows
# Stacked vias from the rails up to the M7 straps would take M4 and M6 tracks at every
# strap, so the spine keeps rows only in a band beside each slice halo, for its repeaters
# and OR gates, and its middle is left to the wires. The margin over the top row has no use
# for cells.
set halo 1.08
set halo_rows [expr {round($halo * $units) / $row_height}]
set band_rows 4
set middle_bottom [expr {$spine_bottom + ($halo_rows + $band_rows) * $row_height}]
set middle_top [expr {$spine_top - ($halo_rows + $band_rows) * $row_height}]
set top_row_top [expr {$spine_top + $slice_height}]
set cleared 0
foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    if {($y >= $middle_bottom && $y < $middle_top) || $y >= $top_row_top} {
        odb::dbRow_destroy $row
        incr cleared
    }
}
puts "floorplan: $cleared rows cleared in the spine between [microns $middle_bottom] and [microns $middle_top] um and over the top row"

# Cut rows around the slices and place taps
# Rows stop half a channel from a slice's side, which empties the channels between slices, so
# that the top's cells gather in the hub, the spine bands, the gap column and the west column.
set side_halo [expr {ceil(double($channel) / $units / 2 * 100) / 100}]
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $side_halo -halo_width_y $halo

# Place rename, grant and allocation pins at the notch wall, on M4 tracks from just above the spine
# The router keeps clear of everything outside the outline, so a pin of the least length on an
# inner edge leaves it no legal access. The router also counts the notch as wide metal, which
# needs 0.072 um of M4 spacing, so these pins stop two M4 pitches short of the wall and reach
# 0.6 um into the die.
set wall_layer [$tech findLayer M4]
lassign [[$block findTrackGrid $wall_layer] getGridPatternY 0] track_origin track_count track_step
set wall_pitch [expr {2 * $track_step}]
set wall_length 0.6
set y [ceil_to [expr {$spine_top + round($halo * $units) - $track_origin}] $wall_pitch]
set y [expr {$y + $track_origin}]
set wall_x [expr {double($corner_x - 2 * [$wall_layer getPitch]) / $units - $wall_length / 2}]
foreach name [lsort -dictionary [lmap port [get_ports {rn_* gr_* al_*}] { get_name $port }]] {
    place_pin -pin_name $name -layer M4 -location [list $wall_x [microns $y]] \
        -pin_size [list $wall_length [microns [$wall_layer getWidth]]]
    incr y $wall_pitch
}
puts "floorplan: rename, grant and allocation pins on the notch wall up to [microns $y] um"

# Place commit, flush, clock and reset pins on the south edge under the hub
set hub_left [expr {double($hub_x) / $units}]
set hub_right [expr {double($corner_x) / $units}]
set_io_pin_constraint -pin_names [get_ports {cm_* fl_* core_clk core_rst_n}] \
    -region bottom:[expr {$hub_left + 10}]-[expr {$hub_right - 10}]

# Place the chain ends of the slices west of the hub, and of the rp_clk chain, on the south edge
# of the west column, and the rest under the hub, so that no chain crosses the spine beside the hub
# The channels between slices hold no rows, so port buffers there would land in the hub.
set west_chain_ports [get_ports {scan_in[16] scan_out[16]}]
set hub_chain_ports [get_ports scan_en]
for {set chain 0} {$chain < 16} {incr chain} {
    set ports [list [get_ports "scan_in\[$chain\]"] [get_ports "scan_out\[$chain\]"]]
    if {$chain / 2 in {0 1 5 6}} { lappend west_chain_ports {*}$ports } else { lappend hub_chain_ports {*}$ports }
}
set_io_pin_constraint -pin_names $west_chain_ports -region bottom:0-[microns $west_column]
set_io_pin_constraint -pin_names $hub_chain_ports -region bottom:$hub_left-$hub_right

# Place register-port pins on the west edge around the spine
set rp_low [expr {double($spine_bottom) / $units - 20}]
set rp_high [expr {double($spine_top) / $units + 20}]
set_io_pin_constraint -pin_names [get_ports rp_*] -region left:$rp_low-$rp_high
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks

# Hold the south and west pins to the committed pin order, where the build gives one
# The pin placer's choice among equal places follows the netlist, which changes with the slice's timing
# views; with the spares it swapped 143 commit and flush pins on the south edge.
if {[info exists ::env(PIN_ORDER)] && $::env(PIN_ORDER) ne ""} {
    set pin_order [open $::env(PIN_ORDER)]
    set held 0
    foreach line [split [read $pin_order] \n] {
        if {$line eq "" || [string match #* $line] || [string match edge,* $line]} continue
        lassign [split $line ,] edge index name direction layer x y
        if {$edge ni {south west}} continue
        set size [expr {$edge eq "south" ? {0.024 0.084} : {0.084 0.024}}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
        incr held
    }
    close $pin_order
    puts "floorplan: $held south and west pins placed from the committed pin order"
}

# Swap in scan flops
# The first stage of each handshake synchronizer stays a plain flop, so that no chain passes through it.
# So do the reset synchronizers' plain output stages, whose first stage samples an asynchronous edge.
set scan_keep {u_regport.u_request_sync.stage_q* u_regport.u_acknowledge_sync.stage_q* u_*_reset_sync.assert_q*
    u_*_reset_sync.reset_q*}
source [file join [file dirname [info script]] .. common scan_swap.tcl]

save_stage floorplan
