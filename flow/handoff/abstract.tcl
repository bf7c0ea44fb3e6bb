# Hand-off abstract of a hardened level

source [file join [file dirname [info script]] .. common platform.tcl]
set_thread_count $::env(THREADS)

read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set design [$block getName]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set lef $::env(VIEW_LEF)
set points [lmap point [[$block getDieAreaPolygon] getPoints] { lmap value $point { expr {double($value) / $units} } }]
if {[lindex $points 0] eq [lindex $points end]} { set points [lrange $points 0 end-1] }

# Block every layer that a rectangular level uses over its whole outline
if {[llength $points] == 4} {
    write_abstract_lef -bloat_occupied_layers $lef
    puts "abstract: wrote $lef, every used layer blocked"
} else {
    # An outline with a notch can't be blocked by its bounding box, which would cover the notch. The
    # abstract keeps its own shapes and blocks the signal layers over the outline, less a band of 1 um
    # inside every edge, so that the pins stay reachable from outside as the slice's did for the top.
    set band 1.0
    set blocked {M1 M2 M3 M4 M5 M6 M7}

    # Move each edge of the rectilinear outline inwards by the band
    set twice_area 0.0
    set next_points [concat [lrange $points 1 end] [lrange $points 0 0]]
    foreach from $points to $next_points {
        set twice_area [expr {$twice_area + [lindex $from 0] * [lindex $to 1] - [lindex $to 0] * [lindex $from 1]}]
    }
    set turn [expr {$twice_area > 0 ? 1 : -1}]
    set offsets {}
    foreach from $points to $next_points {
        lassign $from x0 y0
        lassign $to x1 y1
        if {$y0 == $y1} {
            lappend offsets [list y [expr {$y0 + $band * $turn * ($x1 > $x0 ? 1 : -1)}]]
        } else {
            lappend offsets [list x [expr {$x0 - $band * $turn * ($y1 > $y0 ? 1 : -1)}]]
        }
    }
    set inner {}
    foreach before [concat [lrange $offsets end end] [lrange $offsets 0 end-1]] after $offsets {
        set corner [dict create {*}$before {*}$after]
        if {[dict size $corner] != 2} { error "abstract: the outline of $design is not rectilinear" }
        lappend inner [format "%.3f %.3f" [dict get $corner x] [dict get $corner y]]
    }

    # Add the blockage of the inside to the obstructions
    set shapes $lef.shapes
    write_abstract_lef $shapes
    set handle [open $shapes]
    set text [read $handle]
    close $handle
    set at [string first "\n  OBS\n" $text]
    if {$at < 0} { error "abstract: no OBS section in $shapes" }
    set at [expr {$at + [string length "\n  OBS\n"]}]
    set lines [join [lmap layer $blocked { format "    LAYER %s ;\n     POLYGON %s ;" $layer [join $inner] }] \n]
    set handle [open $lef w]
    puts -nonewline $handle "[string range $text 0 [expr {$at - 1}]]$lines\n[string range $text $at end]"
    close $handle
    file delete $shapes
    puts "abstract: wrote $lef, $blocked blocked inside the outline but for $band um along every edge"
}
