# Slice abstract for the top

# The abstract keeps the slice's own shapes, grown to merge, and blocks M1 to M6 outright except on M5 in
# a band of 1 um along the north edge, where the pins are. The router then reaches each pin from the
# spine and keeps clear of the supply straps that end at that edge, and routes over the slice on M7
# alone. An abstract that blocks each layer over the whole slice buries the pins and left the top's
# detailed route with thousands of markers along the slice edges.
set band 1.0
set blocked {M1 M2 M3 M4 M5 M6}

# Reach the blockage 30 nm past the north and south edges
# The rails on those edges, and the supply vias on them, reach past the die by up to 23 nm (an M5 via
# cover), and a top wire that ended beside one broke the M5 end-of-line spacing in the merged GDS.
set overhang 0.030

read_db $::env(SLICE_DB)
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $units}]
set die_right [expr {double([$die xMax]) / $units}]
set die_top [expr {double([$die yMax]) / $units}]
set die_bottom [expr {double([$die yMin]) / $units}]
set band_bottom [expr {$die_top - $band}]
set shapes $::env(SLICE_LEF).shapes
write_abstract_lef $shapes

# Read the grown shapes
set handle [open $shapes]
set text [read $handle]
close $handle
set start [string first "\n  OBS\n" $text]
if {$start < 0} { error "slice_abstract: no OBS section in $shapes" }
set start [expr {$start + [string length "\n  OBS\n"]}]
set end [string first "\n  END\n" $text $start]
if {$end < 0} { error "slice_abstract: the OBS section of $shapes has no end" }
set obstructions {}
set layer ""
foreach line [split [string range $text $start [expr {$end - 1}]] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} continue
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
        lappend obstructions [list $layer $x1 $y1 $x2 $y2]
    } elseif {[string trim $line] ne ""} {
        error "slice_abstract: unread line in the OBS section: $line"
    }
}

# Find the window of each pin on M5, one spacing either side of it
# A grown shape is wide, and M5 wants 72 nm beside a wide shape against 24 nm beside a thin one. Shapes
# grown up to a pin's track left the router no legal way onto six of its pins, so the band keeps none of
# them on M5, and the M5 between the windows is blocked as thin metal.
set spacing 0.024
set windows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M5"} continue
            if {[$box yMax] < [$die yMax]} continue
            lappend windows [list [expr {double([$box xMin]) / $units - $spacing}] [expr {double([$box xMax]) / $units + $spacing}]]
        }
    }
}
if {![llength $windows]} { error "slice_abstract: no M5 pin along the north edge" }
set windows [lsort -real -index 0 $windows]

# Keep the grown shapes below the band, and every layer but M5 in the band
set kept {}
foreach shape $obstructions {
    lassign $shape layer x1 y1 x2 y2
    if {$layer eq "M5" && $y2 > $band_bottom} {
        if {$y1 >= $band_bottom} continue
        set y2 $band_bottom
    }
    lappend kept [format "    LAYER %s ;\n     RECT %.3f %.3f %.3f %.3f ;" $layer $x1 $y1 $x2 $y2]
}

# Block the band on M5 between the windows, as thin metal
set x $die_left
set thin {}
foreach window $windows {
    lassign $window left right
    if {$left > $x} { lappend thin [format "     RECT %.3f %.3f %.3f %.3f ;" $x $band_bottom $left [expr {$die_top + $overhang}]] }
    set x [expr {max($x, $right)}]
}
if {$x < $die_right} { lappend thin [format "     RECT %.3f %.3f %.3f %.3f ;" $x $band_bottom $die_right [expr {$die_top + $overhang}]] }

# Block the slice's inside on every layer, and the band on all but M5
set lines {}
foreach layer $blocked {
    set top [expr {$layer eq "M5" ? $band_bottom : $die_top + $overhang}]
    lappend lines [format "    LAYER %s ;\n     RECT %.3f %.3f %.3f %.3f ;" $layer $die_left [expr {$die_bottom - $overhang}] $die_right $top]
}
lappend lines "    LAYER M5 DESIGNRULEWIDTH $spacing ;" {*}$thin
set handle [open $::env(SLICE_LEF) w]
puts -nonewline $handle "[string range $text 0 [expr {$start - 1}]][join [concat $lines $kept] "\n"][string range $text $end end]"
close $handle
file delete $shapes
puts "abstract: wrote $::env(SLICE_LEF) from $::env(SLICE_DB), $blocked blocked but for [llength $windows] pin windows on M5 within $band um of the north edge"
