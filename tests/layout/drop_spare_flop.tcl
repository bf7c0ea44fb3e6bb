# Bad input for check_spare_flop_chain.tcl: a copy of a chain table with the spare flops that an ECO
# took for new registers taken out of their chains
#
# Usage: tclsh drop_spare_flop.tcl ECO.chains PATCH.tcl ECO.log OUT.chains

proc plain {name} { string map {\\ ""} $name }
proc fail {text} { puts "drop_spare_flop: FAIL $text"; exit 1 }
if {[llength $argv] != 4} { fail "usage: drop_spare_flop.tcl ECO.chains PATCH.tcl ECO.log OUT.chains" }
lassign $argv chains_file patch_file log_file out_file
proc slurp {file} { set channel [open $file]; set text [read $channel]; close $channel; return $text }

set registers {}
foreach line [split [slurp $patch_file] \n] {
    if {[regexp {^eco_add_flop \{([^\}]+)\} } $line -> name]} { lappend registers [plain $name] }
}
set spares {}
foreach line [split [slurp $log_file] \n] {
    if {[regexp {^eco: (\S+) on (\S+), [0-9.]+ um from its place$} $line -> name spare] && [plain $name] in $registers} {
        lappend spares [plain $spare]
    }
}
if {![llength $spares]} { fail "the log names no spare flop taken for a register" }

set chains [slurp $chains_file]
set dropped 0
foreach chain [dict keys $chains] {
    set kept {}
    foreach flop [dict get $chains $chain flops] {
        if {[plain $flop] in $spares} { incr dropped } else { lappend kept $flop }
    }
    dict set chains $chain flops $kept
}
if {$dropped == 0} { fail "no taken spare stands in $chains_file" }
set out [open $out_file w]
puts $out $chains
close $out
puts "drop_spare_flop: wrote $out_file without $dropped taken spare flops"
