# Scan chain trace

source [file join [file dirname [info script]] .. .. flow common platform.tcl]

set top $::env(SCAN_TOP)
set work $::env(SCAN_WORK)
set netlists $::env(SCAN_NETLISTS)
set misses 0

proc miss {text} {
    puts "scan_chains: FAIL $text"
    incr ::misses
}

# Link the netlists flat, from the slow Liberty alone
foreach lib [corner_libs SS] { read_liberty $lib }
foreach netlist $netlists {
    if {![file readable $netlist]} {
        puts "scan_chains: FAIL, $netlist is missing"
        exit 1
    }
    read_verilog $netlist
}
link_design $top
set block [ord::get_db_block]
set instances [llength [$block getInsts]]
puts "scan_chains: linked $top, $instances instances"

# Find what drives a net: {port NAME}, {pin ITERM} or {none}
proc driver {net} {
    if {$net eq "NULL"} { return {none {}} }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list pin $iterm] }
    }
    return {none {}}
}

proc input_net {inst pin} { [$inst findITerm $pin] getNet }

# Follow a clock pin back through buffers, inverters and clock gates to a port
array set clock_of {}
proc clock_port {net} {
    set seen {}
    while {1} {
        if {[info exists ::clock_of($net)]} { set port $::clock_of($net); break }
        lappend seen $net
        lassign [driver $net] kind what
        if {$kind eq "port"} { set port $what; break }
        if {$kind ne "pin"} { set port none; break }
        set inst [$what getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [input_net $inst A]
        } elseif {[regexp {^ICG} $master]} {
            set net [input_net $inst CLK]
        } else {
            set port "$master/[[$what getMTerm] getName]"
            break
        }
    }
    foreach each $seen { set ::clock_of($each) $port }
    return $port
}

# Tell whether a net carries scan_en, through buffers and an even number of inverters
proc is_scan_enable {net} {
    set inversions 0
    while {1} {
        lassign [driver $net] kind what
        if {$kind eq "port"} { return [expr {$what eq "scan_en" && $inversions % 2 == 0}] }
        if {$kind ne "pin"} { return 0 }
        set inst [$what getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB|CKINV)} $master]} { return 0 }
        if {[regexp {INV} $master]} { incr inversions }
        set net [input_net $inst A]
    }
}

# Walk a chain from its scan_out port back to its scan_in port
# Each scan flop and each inverter flips the data, and a lockup latch passes it on the same cycle.
proc trace {chain} {
    set port [$::block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} { return [list error "no port scan_out\[$chain\]"] }
    set net [$port getNet]
    set flops {}
    set lockups {}
    set inverts 0
    while {1} {
        lassign [driver $net] kind what
        if {$kind eq "port"} {
            if {$what ne "scan_in\[$chain\]"} { return [list error "starts at $what"] }
            break
        }
        if {$kind ne "pin"} { return [list error "undriven net [$net getName] after [llength $flops] flops"] }
        set inst [$what getInst]
        set master [[$inst getMaster] getName]
        set pin [[$what getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "QN"} {
            lappend flops [$inst getName]
            set inverts [expr {!$inverts}]
            set net [input_net $inst SI]
        } elseif {[string match DLL* $master] && $pin eq "Q"} {
            lappend lockups [list [llength $flops] [$inst getName]]
            set net [input_net $inst D]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [input_net $inst A]
        } elseif {[string match INV* $master]} {
            set inverts [expr {!$inverts}]
            set net [input_net $inst A]
        } elseif {[string match AND2* $master] && [is_scan_enable [input_net $inst A]]} {
            # Step through the gate that holds a chain's output low outside shift
            set net [input_net $inst B]
        } elseif {[string match AND2* $master] && [is_scan_enable [input_net $inst B]]} {
            set net [input_net $inst A]
        } else {
            return [list error "[$inst getName] ($master/$pin) drives the chain after [llength $flops] flops"]
        }
        if {[llength $flops] > $::instances} { return [list error "the chain loops"] }
    }
    set length [llength $flops]
    list flops [lreverse $flops] lockups [lmap lockup $lockups { list [expr {$length - [lindex $lockup 0]}] [lindex $lockup 1] }] \
        inverts $inverts
}

# Trace every chain
set chains {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} { lappend chains $chain }
}
set chains [lsort -integer $chains]
set expected_chains [expr {$top eq "prs_top" ? 17 : 2}]
if {[llength $chains] != $expected_chains} { miss "$top has [llength $chains] chains, not $expected_chains" }
set traced {}
foreach chain $chains {
    set result [trace $chain]
    if {[dict exists $result error]} {
        miss "chain $chain: [dict get $result error]"
        continue
    }
    dict set traced $chain $result
}

# Check that every scan flop sits in exactly one chain
set scan_flops 0
set owner {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
dict for {chain result} $traced {
    foreach flop [dict get $result flops] {
        if {[dict exists $owner $flop]} { miss "$flop is in chains [dict get $owner $flop] and $chain" }
        dict set owner $flop $chain
    }
}
if {[dict size $owner] != $scan_flops} { miss "[dict size $owner] of $scan_flops scan flops are in a chain" }

# Check that only synchronizer flops are left without scan
# Their stages sample asynchronous edges and stay out of the chains, while any other plain flop (one
# that a change of the netlist brings in, say) would escape the shift.
set plain {}
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|ASYNC_DFF)} [[$inst getMaster] getName]]} { lappend plain [$inst getName] }
}
set stray [lmap flop $plain { expr {[regexp {u_\w*sync\.} $flop] ? [continue] : $flop} }]
puts "scan_chains: [llength $plain] flops without scan, [expr {[llength $plain] - [llength $stray]}] of them in synchronizers"
if {[llength $stray]} { miss "[llength $stray] flops without scan outside the synchronizers, such as [join [lrange $stray 0 2] {, }]" }

# Check the clock of every flop in a chain
dict for {chain result} $traced {
    set clocks {}
    foreach flop [dict get $result flops] {
        dict incr clocks [clock_port [input_net [$block findInst $flop] CLK]]
    }
    dict set traced $chain clocks $clocks
    set expected [expr {$top eq "prs_top" && $chain == 16 ? "rp_clk" : "core_clk"}]
    if {[dict keys $clocks] ne $expected} { miss "chain $chain is clocked by [dict keys $clocks], not $expected alone" }
}

# Check that every flop in a chain shifts while scan_en is high
dict for {chain result} $traced {
    set stray [lmap flop [dict get $result flops] {
        expr {[is_scan_enable [input_net [$block findInst $flop] SE]] ? [continue] : $flop}
    }]
    if {[llength $stray]} { miss "chain $chain has [llength $stray] flops whose SE is not scan_en, such as [lindex $stray 0]" }
}

# Check how each top chain passes through its slice
# Chain 2s + c runs through the top's own flops and one lockup latch into chain c of slice s, whose
# flops must come in the order of the slice's own trace.
if {$top eq "prs_top"} {
    set slice_chains [read [set file [open $work/prs_slice.chains]]]
    close $file
    dict for {chain result} $traced {
        set flops [dict get $result flops]
        set lockups [dict get $result lockups]
        if {$chain == 16} {
            if {[llength $lockups] || [lsearch -glob $flops u_slice_*] >= 0} { miss "chain 16 enters a slice" }
            continue
        }
        set slice [expr {$chain / 2}]
        set entry [lsearch -glob $flops u_slice_*]
        set inside [lmap flop [lrange $flops $entry end] { regsub "^u_slice_$slice/" $flop {} }]
        set own [dict get $slice_chains [expr {$chain % 2}] flops]
        if {[llength $lockups] != 1 || [lindex $lockups 0 0] != $entry} {
            miss "chain $chain has lockup latches [lmap lockup $lockups { lindex $lockup 1 }] at [lmap lockup $lockups { lindex $lockup 0 }], not one before flop $entry"
        }
        if {$entry < 0 || $inside ne $own} {
            miss "chain $chain does not run through chain [expr {$chain % 2}] of u_slice_$slice in its own order"
        }
        dict set traced $chain top_flops $entry
    }
}

# Report the chains and write them for the testbench
set table [open $work/$top.chains w]
puts $table $traced
close $table
set include [open $work/${top}_chains.svh w]
puts $include "localparam int CHAINS = [llength $chains];"
puts $include "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join [lmap chain $chains { expr {[dict exists $traced $chain] ? [llength [dict get $traced $chain flops]] : 0} }] {, }]};"
puts $include "localparam bit CHAIN_INVERTS \[CHAINS\] = '{[join [lmap chain $chains { expr {[dict exists $traced $chain] ? [dict get $traced $chain inverts] : 0} }] {, }]};"
close $include
dict for {chain result} $traced {
    set line [format "scan_chains: chain %2d  %4d flops" $chain [llength [dict get $result flops]]]
    if {[dict exists $result top_flops]} { append line [format " (%d in the top, lockup, %d in u_slice_%d)" \
        [dict get $result top_flops] [expr {[llength [dict get $result flops]] - [dict get $result top_flops]}] [expr {$chain / 2}]] }
    append line "  [expr {[dict get $result inverts] ? "inverting" : "non-inverting"}]  [dict keys [dict get $result clocks]]"
    puts $line
}
puts "scan_chains: $scan_flops scan flops in [llength $chains] chains of $top"
if {$misses} {
    puts "scan_chains: FAIL, $misses faults"
    exit 1
}
puts "scan_chains: PASS"
