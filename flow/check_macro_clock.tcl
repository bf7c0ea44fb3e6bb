# Log macro clocks of a slice at one corner

source [file join [file dirname [info script]] common stage.tcl]

set corner $::env(MACRO_CORNER)
set out [open $::env(MACRO_OUT) w]
set failed 0
proc judge {item ok text} {
    puts $::out [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
    puts [format "macro_clock: %s %s %s, %s" [expr {$ok ? "PASS" : "FAIL"}] $::corner $item $text]
    if {!$ok} { set ::failed 1 }
}

# Load the slice with its parasitics and the functional constraints
foreach file [list $::env(MACRO_DB) $::env(MACRO_SPEF) $::env(MACRO_SDC)] {
    if {![file readable $file]} {
        puts "macro_clock: FAIL, $file is missing"
        exit 1
    }
}
read_libs $corner
read_db $::env(MACRO_DB)
read_spef $::env(MACRO_SPEF)
set ::clock_tree_built 1
read_constraints $::env(MACRO_SDC)
set_propagated_clock [all_clocks]

# Latest arrival of a rising clock edge at a pin, in ps
proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} { error "no core_clk arrival at [get_full_name $pin]" }
    return $value
}

# Mean arrival over the register clock pins, the clock gates' own registers included
set register_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDF* || ref_name =~ DFF*"] -filter "name == CLK"]
set sum 0.0
foreach pin $register_pins { set sum [expr {$sum + [arrival $pin]}] }
set registers [llength $register_pins]
if {$registers == 0} {
    puts "macro_clock: FAIL, no register clock pins"
    exit 1
}
set register_mean [expr {$sum / $registers}]

# Lead of each macro clock pin over the mean register arrival
set macros [get_cells -filter "ref_name == fakeregfile_64x64"]
set leads {}
set arrivals {}
foreach macro $macros {
    foreach name {rclk wclk} {
        set pin [get_pins [get_full_name $macro]/$name]
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        if {![string match ICG* [get_property $driver ref_name]]} {
            judge gated_pins 0 "[get_full_name $pin] is driven by [get_full_name $driver], not by a clock gate"
        }
        set lead [expr {$register_mean - [arrival $pin]}]
        lappend leads $lead
        lappend arrivals [arrival $pin]
        puts $out [format "lead %-48s %7.1f ps" [get_full_name $pin] $lead]
    }
}
set lead_min [tcl::mathfunc::min {*}$leads]
judge lead [expr {$lead_min > 0.0}] [format "macro clock pins at %.1f to %.1f ps, %.1f to %.1f ps ahead of the mean of %d register clock pins (%.1f ps)" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $lead_min [tcl::mathfunc::max {*}$leads] $registers $register_mean]

# Hold at every timed macro input
set timed 0
set hold_min ""
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[get_property $pin name] in {rclk wclk}} continue
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack] || $slack > 1e6} continue
        incr timed
        if {$hold_min eq "" || $slack < $hold_min} { set hold_min $slack; set hold_pin [get_full_name $pin] }
    }
}
if {$timed == 0} {
    judge input_hold 0 "no macro input is timed"
} else {
    judge input_hold [expr {$hold_min >= 0.0}] [format "worst %.1f ps at %s over %d timed macro inputs" $hold_min $hold_pin $timed]
}

# Source of a pin through buffers and inverters: a register instance or a port
proc source_of {pin} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} { return "" }
        set port [get_ports -quiet -of_objects $net]
        if {$port ne "" && [get_property $port direction] eq "input"} { return [get_full_name $port] }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} { return "" }
        set cell [get_cells -of_objects $driver]
        if {![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} { return [get_full_name $cell] }
        set pin [get_pins [get_full_name $cell]/A]
    }
    return ""
}

# Trace each gate's enable to its register and its test enable to scan_en
set traced 0
foreach macro $macros {
    foreach {name register} {rclk read_enable wclk write_q} {
        set net [get_nets -of_objects [get_pins [get_full_name $macro]/$name]]
        set gate [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
        set enable [source_of [get_pins $gate/ENA]]
        set test [source_of [get_pins $gate/SE]]
        if {![string match "*.$register\$*" $enable] || $test ne "scan_en"} {
            judge gate_enables 0 "$gate takes its enable from '$enable' and its test enable from '$test'"
        } else {
            incr traced
        }
    }
}
if {$traced == 2 * [llength $macros]} {
    judge gate_enables 1 "$traced gates enabled from read_enable or write_q, with scan_en as test enable"
}

# Gating setup and hold at each macro clock gate
set setup_min ""
set gating_hold_min ""
set gates 0
foreach macro $macros {
    foreach name {rclk wclk} {
        set net [get_nets -of_objects [get_pins [get_full_name $macro]/$name]]
        set gate [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
        set enable [get_pins [get_full_name $gate]/ENA]
        set setup [get_property $enable slack_max]
        set hold [get_property $enable slack_min]
        foreach value [list $setup $hold] {
            if {![string is double -strict $value] || $value > 1e6} {
                judge gating 0 "[get_full_name $enable] is not timed"
                set value 0.0
            }
        }
        incr gates
        if {$setup_min eq "" || $setup < $setup_min} { set setup_min $setup }
        if {$gating_hold_min eq "" || $hold < $gating_hold_min} { set gating_hold_min $hold }
    }
}
judge gating [expr {$setup_min >= 0.0 && $gating_hold_min >= 0.0}] \
    [format "setup %.1f ps, hold %.1f ps, worst over %d gates" $setup_min $gating_hold_min $gates]

close $out
exit $failed
