# prs_slice scan shift mode, 900 MHz grade

# Shift runs at 10 ns in every grade, so the grade reads the released shift constraints.
source [file join [file dirname [info script]] prs_slice_shift.sdc]
