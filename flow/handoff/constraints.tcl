# Hand-off constraints of one mode

# The mode's SDC counts port budgets from the mean clock arrival through a procedure of the sign-off
# set-up. Written out after the tree, each budget names its reference register instead, so that the
# file stands alone. Both corners are loaded, so that the register is the one nearest the mean at each.
source [file join [file dirname [info script]] .. common platform.tcl]
set_thread_count $::env(THREADS)

define_corners SS FF
foreach corner {SS FF} {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
    foreach lib [string map [list CORNER $corner] $::env(VIEW_BLOCK_LIBS)] { read_liberty -corner $corner $lib }
}
read_db $::env(VIEW_DB)
foreach corner {SS FF} { read_spef -corner $corner $::env(VIEW_SPEF) }
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEW_SDC).raw

# Drop the library from each driving cell, so that the file reads at every corner, and state the units
set handle [open $::env(VIEW_SDC).raw]
set text [regsub -all -line {^(set_driving_cell) -library \S+} [read $handle] {\1}]
close $handle
set handle [open $::env(VIEW_SDC) w]
puts $handle "set_units -time ps -capacitance fF"
puts -nonewline $handle $text
close $handle
file delete $::env(VIEW_SDC).raw
puts "constraints: wrote $::env(VIEW_SDC) from $::env(VIEW_MODE_SDC)"
