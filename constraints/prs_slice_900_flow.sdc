# prs_slice layout constraints, 900 MHz grade

source [file join [file dirname [info script]] prs_slice_900_func.sdc]

# Layout leaves scan_en free, so that it gets a buffer tree and the shift paths get hold repair.
# Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max [expr {0.4 * $period}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
