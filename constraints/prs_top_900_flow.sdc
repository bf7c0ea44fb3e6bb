# prs_top layout constraints, 900 MHz grade

source [file join [file dirname [info script]] prs_top_900_func.sdc]

# Layout leaves scan_en free, so that it gets a buffer tree and the shift paths get hold repair.
# Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

# scan_en also reaches the rp_clk flops of chain 16. It is timed to them from an rp_clk delay of the
# same share, and the paths that would pair one clock's delay with the other clock's flops are false.
set_input_delay {*}$rp_side -max [expr {0.4 * $rp_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$rp_side -min 0 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks rp_clk]
set_false_path -from [get_clocks rp_clk] -through [get_ports scan_en] -to [get_clocks core_clk]

# The layout's check of unconstrained ports wants a delay on every input, so the asynchronous
# resets get a zero one here. The bound from the functional constraints still covers them.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock rp_clk [get_ports rp_rst_n]

# scan_en changes only in shift mode, whose clocks run at 10 ns, about eight core_clk periods. The
# layout times it over eight cycles, so that its tree and the scan gates before scan_out and the
# slices' scan inputs are sized for that mode and not for the functional period.
set_multicycle_path -setup 8 -from [get_ports scan_en]
set_multicycle_path -hold 7 -from [get_ports scan_en]

# Core-side input hold from the slices' registers
# The grade's flat check also counts the core-side inputs' hold from the mean clock arrival over every
# register, which the slices' registers set about 35 ps before the top's own. At SS that reference
# comes 137 ps after the early arrival at u_slice_0's clock pin, so the layout takes the minimum delays
# of these inputs from that pin plus 130 ps, and hold repair covers the flat reference too. The same
# offset applies at FF.
set slice_register_offset 130
set_input_delay -min $slice_register_offset -clock core_clk -reference_pin [get_pins u_slice_0/core_clk] \
    [get_ports {rn_* cm_* fl_*}]
