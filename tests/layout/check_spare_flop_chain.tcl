# Spare flops that a metal-only ECO takes for new registers, in the scan chains
#
# Usage: tclsh check_spare_flop_chain.tcl BASE.chains ECO.chains PATCH.tcl ECO.log
# The chain files are the chain trace's tables (tests/scan/scan_chains.tcl) of the base and the ECO
# layout. The patch names each new register (eco_add_flop), and the ECO stage's log names the spare
# flop that it took for it ("eco: NAME on SPARE, ..."). A metal-only ECO restitches nothing, so every
# chain must hold the base's flops in the base's order, and each taken spare must stand in a chain.

proc plain {name} { string map {\\ ""} $name }
proc fail {text} { puts "spare_flop_chain: FAIL $text"; exit 1 }

if {[llength $argv] != 4} { fail "usage: check_spare_flop_chain.tcl BASE.chains ECO.chains PATCH.tcl ECO.log" }
lassign $argv base_file eco_file patch_file log_file
foreach file $argv { if {![file readable $file]} { fail "$file is missing" } }
proc slurp {file} { set channel [open $file]; set text [read $channel]; close $channel; return $text }
set base [slurp $base_file]
set eco [slurp $eco_file]

# New registers from the patch, and the spare that the stage took for each
set registers {}
foreach line [split [slurp $patch_file] \n] {
    if {[regexp {^eco_add_flop \{([^\}]+)\} } $line -> name]} { lappend registers [plain $name] }
}
if {![llength $registers]} { fail "the patch adds no register" }
set taken [dict create]
foreach line [split [slurp $log_file] \n] {
    if {[regexp {^eco: (\S+) on (\S+), [0-9.]+ um from its place$} $line -> name spare]} {
        if {[plain $name] in $registers} { dict set taken [plain $name] [plain $spare] }
    }
}
foreach name $registers {
    if {![dict exists $taken $name]} { fail "the log names no spare flop for $name" }
    if {![string match spare_* [dict get $taken $name]]} { fail "$name is on [dict get $taken $name], not on a spare" }
}

# Every chain as in the base
if {[lsort [dict keys $base]] ne [lsort [dict keys $eco]]} { fail "chains [dict keys $eco], not [dict keys $base] as in the base" }
set owner [dict create]
foreach chain [lsort -integer [dict keys $base]] {
    set old [lmap flop [dict get $base $chain flops] { plain $flop }]
    set new [lmap flop [dict get $eco $chain flops] { plain $flop }]
    if {$new ne $old} { fail "chain $chain does not hold the base's [llength $old] flops in their order ([llength $new] after the ECO)" }
    set position 0
    foreach flop $new { dict set owner $flop [list $chain [incr position]] }
    puts "spare_flop_chain: chain $chain, [llength $new] flops, as in the base"
}
dict for {name spare} $taken {
    if {![dict exists $owner $spare]} { fail "$spare, taken for $name, is in no chain" }
    lassign [dict get $owner $spare] chain position
    puts "spare_flop_chain: $name on $spare, flop $position of chain $chain"
}
puts "spare_flop_chain: PASS, [dict size $taken] new registers on spare flops, chains as in the base"
