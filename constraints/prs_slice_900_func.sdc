# prs_slice functional mode, 900 MHz grade

set_units -time ps -capacitance fF

# core_clk
set period 1111
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan enable is held low outside shift mode, so the scan muxes select functional data.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Requests from top registers
set_input_delay {*}$outside -max 300 [get_ports req_*]
set_input_delay {*}$outside -min 0 [get_ports req_*]

# The group flag passes through the top's offer hold, which reads all eight offers in the same cycle.
# At 1,111 ps the loop keeps more margin across both levels than inside the slice, so the slice gets
# 60 ps of the top's share (Bagpipe-PRS specification, 900 MHz grade).
set_input_delay {*}$outside -max 690 [get_ports req_group_valid]

# The commit lanes reach slice 0 about 380 ps after its mean arrival across the spine, so the slice
# takes them 70 ps later than the other requests (Bagpipe-PRS specification, 900 MHz grade).
set_input_delay {*}$outside -max 370 [get_ports {req_commit_valid* req_commit_index*}]

# The top's synchronized reset also spreads to all eight slices, so it gets more of the cycle.
set_input_delay {*}$outside -max 600 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# Grant lanes into the top's OR and grant register, 30 ps of the top's share moved into the slice
set_output_delay {*}$outside -max 330 [get_ports rsp_grant_ok*]
set_output_delay {*}$outside -min 0 [get_ports rsp_grant_ok*]

# Register outputs into top logic
set register_outputs [get_ports {rsp_offer_* rsp_walk_busy rsp_log_head* rsp_probe_count* rsp_error*}]
set_output_delay {*}$outside -max 600 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# The offer flag leaves early, because the top turns all eight into the group flag of the same cycle.
# At 1,111 ps the slice keeps 40 ps more of the loop for it than at 1,176 ps.
set_output_delay {*}$outside -max 900 [get_ports rsp_offer_valid]

# Scan chain ends
set_input_delay {*}$outside -max [expr {0.4 * $period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.4 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The log macro has only a typical view, so its own arcs get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
