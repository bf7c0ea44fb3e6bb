# prs_slice power grid

source [file join [file dirname [info script]] .. common stage.tcl]

load_stage floorplan SS

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, supply pins on M6 for the top's M7 straps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Log macros, whose M4 supply bars meet the M5 straps
# V4 cuts are 24 nm wide and need 33 nm between them, so the arrays are held to a 60 nm pitch.
define_pdn_grid -name log_macros -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo 0
add_pdn_connect -grid log_macros -layers {M4 M5} -cut_pitch 0.06

pdngen

# Narrow each landing on a macro bar to one track
# pdngen fills the whole 0.096 um height of the bar with M4, an even multiple of the M4 width that the
# deck forbids once the bar itself is not drawn, as in the top's GDS, where the macro is an empty cell.
# The landing becomes a 0.024 um band on the M4 track inside the bar, with the same cuts and M5 cover.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set m4 [$tech findLayer M4]
set half_width [expr {round(0.012 * $units)}]
set half_length [expr {round(0.060 * $units)}]
set cut_inner [expr {round(0.018 * $units)}]
set cut_outer [expr {round(0.042 * $units)}]
set m5_half_height [expr {round(0.023 * $units)}]
set landing [odb::dbVia_create $block VIA45_BAR_120_24]
odb::dbBox_create $landing $m4 -$half_length -$half_width $half_length $half_width
odb::dbBox_create $landing [$tech findLayer V4] -$cut_outer -$half_width -$cut_inner $half_width
odb::dbBox_create $landing [$tech findLayer V4] $cut_inner -$half_width $cut_outer $half_width
odb::dbBox_create $landing [$tech findLayer M5] -$half_length -$m5_half_height $half_length $m5_half_height
set track_ys [[$block findTrackGrid $m4] getGridY]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} { lappend macro_boxes [$inst getBBox] }
}
proc over_macro {x y} {
    foreach box $::macro_boxes {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
    }
    return 0
}
set narrowed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        set old_vias {}
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getBlockVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M4"} continue
            if {![over_macro {*}[$sbox getViaXY]]} continue
            lappend old_vias $sbox
        }
        foreach sbox $old_vias {
            lassign [$sbox getViaXY] x y
            set bar_low [$sbox yMin]
            set bar_high [$sbox yMax]
            set best ""
            foreach track $track_ys {
                if {$track - $half_width < $bar_low || $track + $half_width > $bar_high} continue
                if {$best eq "" || abs($track - $y) < abs($best - $y)} { set best $track }
            }
            if {$best eq ""} { error "pdn: no M4 track inside the bar under the via at $x $y" }
            odb::dbSBox_create $swire $landing $x $best [$sbox getWireShapeType]
            odb::dbSBox_destroy $sbox
            incr narrowed
        }
    }
}
if {$narrowed == 0} { error "pdn: no landing found on the log macros" }
puts "pdn: $narrowed macro landings narrowed to one M4 track"

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
