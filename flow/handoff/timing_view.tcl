# Hand-off timing view of a hardened level

# One corner a session, so that each view keeps its own clock-to-output. The constraints have no
# driving cells, which write_timing_model would otherwise count into every arc.
source [file join [file dirname [info script]] .. common platform.tcl]
set_thread_count $::env(THREADS)

set corner $::env(VIEW_CORNER)
foreach lib [concat [corner_libs $corner] $::env(VIEW_BLOCK_LIBS)] { read_liberty $lib }
read_db $::env(VIEW_DB)
set design [[ord::get_db_block] getName]
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_LIB)
puts "timing_view: wrote $::env(VIEW_LIB)"
