# Faults in the log macro clocks of a slice

source [file join [file dirname [info script]] .. .. flow common stage.tcl]

read_libs SS
read_db $::env(FAULT_DB)
set block [ord::get_db_block]

# Swap the first macro's read gate for the RTL's small cell, and take its write gate's enable from the read gate's
set macro [lindex [instances_of fakeregfile_64x64] 0]
set read_gate [[[[$macro findITerm rclk] getNet] getFirstOutput] getInst]
set write_gate [[[[$macro findITerm wclk] getNet] getFirstOutput] getInst]
$read_gate swapMaster [[ord::get_db] findMaster ICGx1_ASAP7_75t_R]
set enable [$write_gate findITerm ENA]
$enable disconnect
$enable connect [[$read_gate findITerm ENA] getNet]
puts "macro_clock_faults: [$read_gate getName] made ICGx1_ASAP7_75t_R, [$write_gate getName] enabled from [[[$read_gate findITerm ENA] getNet] getName]"
write_db $::env(FAULT_OUT)
