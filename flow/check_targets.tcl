# Targets that sign-off does not measure

set slvt_limit 28.0
set target_utilization 46.0
set utilization_margin 1.0
set channel_limit 12.0

# Measure one level's database: cells, SLVT share and utilization
# Fill and decap cells (class CORE SPACER) carry no logic and are left out of both figures. Taps count
# towards utilization, as in the floorplan check, but are not cells of the level.
if {[info exists ::env(TARGETS_DB)]} {
    set level $::env(TARGETS_LEVEL)
    read_db $::env(TARGETS_DB)
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set cells 0
    set slvt 0
    set used 0.0
    set spares 0
    set spare_used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {$type eq "CORE_SPACER"} continue
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        set used [expr {$used + $area}]
        if {[$master isBlock] || $type in {CORE_WELLTAP ENDCAP}} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
        if {[string match spare_* [$inst getName]]} {
            incr spares
            set spare_used [expr {$spare_used + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    if {$cells == 0 || $core_area == 0} {
        puts "check_targets: FAIL, $::env(TARGETS_DB) holds no cells or no core"
        exit 1
    }
    set share [expr {100.0 * $slvt / $cells}]
    set utilization [expr {100.0 * $used / $core_area}]
    set spare_utilization [expr {100.0 * $spare_used / $core_area}]
    set out [open $::env(TARGETS_OUT) w]
    puts $out [list level $level database $::env(TARGETS_DB) cells $cells slvt $slvt slvt_pct $share \
        utilization_pct $utilization spares $spares spare_pct $spare_utilization]
    close $out
    puts [format "check_targets: %s %s, %d cells (%d of them spares), %d SLVT (%.1f%%), utilization %.2f%% (spares %.2f%%)" \
        $level $::env(TARGETS_DB) $cells $spares $slvt $share $utilization $spare_utilization]
    exit 0
}

# Judge the measured figures and the channel item of the top's floorplan check
lassign $argv slice_file top_file floorplan_log
foreach file [list $slice_file $top_file $floorplan_log] {
    if {![file readable $file]} {
        puts "check_targets: FAIL, $file is missing"
        exit 1
    }
}
set slice [read -nonewline [set channel [open $slice_file]]]
close $channel
set top [read -nonewline [set channel [open $top_file]]]
close $channel
set log [read [set channel [open $floorplan_log]]]
close $channel

set rows {}
set misses 0
proc row {target limit slice top ok} {
    lappend ::rows [list $target $limit $slice $top [expr {$ok ? "PASS" : "FAIL"}]]
    if {!$ok} { incr ::misses }
}

foreach level [list $slice $top] {
    set slvt_ok([dict get $level level]) [expr {[dict get $level slvt_pct] <= $slvt_limit}]
}
row "SLVT share of cells" [format "at most %.0f%%" $slvt_limit] \
    [format "%.1f%% (%d of %d)" [dict get $slice slvt_pct] [dict get $slice slvt] [dict get $slice cells]] \
    [format "%.1f%% (%d of %d)" [dict get $top slvt_pct] [dict get $top slvt] [dict get $top cells]] \
    [expr {$slvt_ok(prs_slice) && $slvt_ok(prs_top)}]

# Spares take room in the rows, so the utilization counts them; the figure without them is given beside it
set utilization [dict get $slice utilization_pct]
row "Slice utilization" [format "%.0f%% within %.0f point" $target_utilization $utilization_margin] \
    [format "%.2f%% (%.2f%% spares)" $utilization [dict get $slice spare_pct]] "" \
    [expr {abs($utilization - $target_utilization) <= $utilization_margin}]

# Take the channel widths from the top's floorplan check, which judges them against the same limit
if {[regexp -line {^(PASS|FAIL) channels\s+between slices ([0-9. {}]+) um,} $log -> verdict widths]} {
    set widths [string map {"\{" "" "\}" ""} $widths]
    set widest [tcl::mathfunc::max {*}$widths]
    row "Channels between slices" [format "at most %.0f um" $channel_limit] "" \
        [format "%.3f um widest" $widest] [expr {$verdict eq "PASS" && $widest <= $channel_limit}]
} else {
    row "Channels between slices" [format "at most %.0f um" $channel_limit] "" "no channel item in $floorplan_log" 0
}

# Print the table
set format "%-25s %-22s %-22s %-22s %s"
puts [format $format Target Limit prs_slice prs_top Verdict]
foreach row $rows { puts [format $format {*}$row] }
puts "check_targets: slice [dict get $slice database], top [dict get $top database]"
if {$misses} {
    puts "check_targets: FAIL, $misses targets missed"
    exit 1
}
puts "check_targets: PASS"
