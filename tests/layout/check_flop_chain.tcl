# New flops of an ECO in the scan chains
#
# Usage: tclsh check_flop_chain.tcl BASE.chains ECO.chains ECO.log
# The chain files are the chain trace's tables (tests/scan/scan_chains.tcl) of the base and the ECO
# layout. The ECO stage's log names each new flop and the flop behind which it was stitched. Each
# new flop must stand right after that flop in the same chain, and every chain must otherwise hold the
# base's flops in the base's order.

proc plain {name} { string map {\\ ""} $name }
proc fail {text} { puts "eco_flop_chain: FAIL $text"; exit 1 }

if {[llength $argv] != 3} { fail "usage: check_flop_chain.tcl BASE.chains ECO.chains ECO.log" }
lassign $argv base_file eco_file log_file
foreach file $argv { if {![file readable $file]} { fail "$file is missing" } }
proc slurp {file} { set channel [open $file]; set text [read $channel]; close $channel; return $text }
set base [slurp $base_file]
set eco [slurp $eco_file]

# New flops and the flop behind each, from the stage's log
set behind [dict create]
foreach line [split [slurp $log_file] \n] {
    if {[regexp {^eco: (\S+) on (\S+), in the chain behind (\S+)$} $line -> flop leaf previous]} {
        dict set behind [plain $flop] [plain $previous]
    }
}
if {[dict size $behind] == 0} { fail "the log names no new flop" }

if {[lsort [dict keys $base]] ne [lsort [dict keys $eco]]} { fail "chains [dict keys $eco], not [dict keys $base] as in the base" }
set placed [dict create]
foreach chain [lsort -integer [dict keys $base]] {
    set old [lmap flop [dict get $base $chain flops] { plain $flop }]
    set new [lmap flop [dict get $eco $chain flops] { plain $flop }]
    # Take the new flops out of the ECO's chain, each checked against the flop ahead of it
    set kept {}
    set previous ""
    foreach flop $new {
        if {[dict exists $behind $flop]} {
            if {$previous ne [dict get $behind $flop]} {
                fail "$flop stands behind '$previous' in chain $chain, not behind [dict get $behind $flop]"
            }
            dict set placed $flop $chain
        } else {
            lappend kept $flop
        }
        set previous $flop
    }
    if {$kept ne $old} { fail "chain $chain does not keep the base's [llength $old] flops in their order" }
    puts "eco_flop_chain: chain $chain, [llength $old] flops in the base, [llength $new] after the ECO"
}
foreach flop [dict keys $behind] {
    if {![dict exists $placed $flop]} { fail "$flop is in no chain" }
    puts "eco_flop_chain: $flop in chain [dict get $placed $flop], behind [dict get $behind $flop]"
}
puts "eco_flop_chain: PASS, [dict size $behind] new flops stitched where the stage put them"
