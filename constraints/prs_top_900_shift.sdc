# prs_top scan shift mode, 900 MHz grade

set_units -time ps -capacitance fF

# Both clocks
set period 10000
create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name rp_clk -period $period [get_ports rp_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable is held high for the whole of shift mode.
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set rp_side [at_mean_arrival rp_clk]
set budget [expr {0.4 * $period}]

# Register port and scan chain 16
set rp_inputs [get_ports {rp_req rp_write rp_addr* rp_wdata* scan_in[16]}]
set rp_outputs [get_ports {rp_ack rp_rdata* scan_out[16]}]
set_input_delay {*}$rp_side -max $budget $rp_inputs
set_input_delay {*}$rp_side -min 0 $rp_inputs
set_output_delay {*}$rp_side -max $budget $rp_outputs
set_output_delay {*}$rp_side -min 0 $rp_outputs

# Core ports and scan chains 0 to 15
set core_inputs [get_ports {rn_* cm_* fl_* scan_en}]
set core_outputs [get_ports {gr_* al_*}]
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_side -max $budget $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max $budget $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# Asynchronous resets
# Both resets assert without a clock and are released through prs_reset_sync, so
# they have no hold relation to either clock. The bound matches functional mode.
set bound 1111
set reset_ports [get_ports {core_rst_n rp_rst_n}]
set_max_delay $bound -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Register-port handshake
# The two clocks stay unrelated in shift mode. request_q and access_acknowledge
# reach the other domain only through the first stage of a prs_sync, which
# needs a short wire and no hold check.
set request_bit [get_cells u_regport.request_q*]
set acknowledge_bit [get_cells u_regport.access_acknowledge*]
set_max_delay $bound -ignore_clock_latency -from $request_bit -to [get_cells u_regport.u_request_sync.stage_q*]
set_false_path -hold -from $request_bit -to [get_cells u_regport.u_request_sync.stage_q*]
set_max_delay $bound -ignore_clock_latency -from $acknowledge_bit -to [get_cells u_regport.u_acknowledge_sync.stage_q*]
set_false_path -hold -from $acknowledge_bit -to [get_cells u_regport.u_acknowledge_sync.stage_q*]

# Register-port reset handshake
# The core_clk side of the handshake leaves its reset only once the rp_clk side has left its own,
# which reaches it through the first stage of u_handshake_reset_sync as a level.
set rp_reset_bit [get_cells u_rp_reset_sync.reset_q*]
set_max_delay $bound -ignore_clock_latency -from $rp_reset_bit -to [get_cells u_handshake_reset_sync.stage_q*]
set_false_path -hold -from $rp_reset_bit -to [get_cells u_handshake_reset_sync.stage_q*]

# Register-port request fields and read data
# Both are held stable while the handshake crosses, in reset too, and are read two
# synchronizer stages later, so they keep the functional bound and no hold check.
set request_fields [get_cells {u_regport.access_write* u_regport.access_address* u_regport.access_write_data*}]
set read_data [get_cells u_regport.read_data_q*]
set_max_delay $bound -ignore_clock_latency -from $request_fields -to [get_clocks core_clk]
set_false_path -hold -from $request_fields -to [get_clocks core_clk]
set_max_delay $bound -ignore_clock_latency -from $read_data -to [get_clocks rp_clk]
set_false_path -hold -from $read_data -to [get_clocks rp_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
