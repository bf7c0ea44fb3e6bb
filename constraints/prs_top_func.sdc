# prs_top functional mode

set_units -time ps -capacitance fF

# core_clk
set core_period 1176
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# rp_clk
set rp_period 5000
create_clock -name rp_clk -period $rp_period [get_ports rp_clk]
set_clock_uncertainty -setup 35 [get_clocks rp_clk]
set_clock_uncertainty -hold 8 [get_clocks rp_clk]

# Scan enable is held low outside shift mode, so the scan muxes select functional data.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set rp_side [at_mean_arrival rp_clk]

# Rename lanes
set_input_delay {*}$core_side -max 470 [get_ports rn_*]
set_input_delay {*}$core_side -min 0 [get_ports rn_*]

# Grants and allocations
set_output_delay {*}$core_side -max 470 [get_ports {gr_* al_*}]
set_output_delay {*}$core_side -min 0 [get_ports {gr_* al_*}]

# Commit and flush lanes
set_input_delay {*}$core_side -max 640 [get_ports {cm_* fl_*}]
set_input_delay {*}$core_side -min 0 [get_ports {cm_* fl_*}]

# Register port
set rp_inputs [get_ports {rp_req rp_write rp_addr* rp_wdata*}]
set_input_delay {*}$rp_side -max 2500 $rp_inputs
set_input_delay {*}$rp_side -min 0 $rp_inputs
set_output_delay {*}$rp_side -max 2500 [get_ports {rp_ack rp_rdata*}]
set_output_delay {*}$rp_side -min 0 [get_ports {rp_ack rp_rdata*}]

# Scan chains 0 to 15 and the enable
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_side -max [expr {0.4 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_side -min 0 $core_scan_inputs
set_output_delay {*}$core_side -max [expr {0.4 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_side -min 0 $core_scan_outputs

# Scan chain 16 holds the rp_clk flip-flops.
set_input_delay {*}$rp_side -max [expr {0.4 * $rp_period}] [get_ports {scan_in[16]}]
set_input_delay {*}$rp_side -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$rp_side -max [expr {0.4 * $rp_period}] [get_ports {scan_out[16]}]
set_output_delay {*}$rp_side -min 0 [get_ports {scan_out[16]}]

# Asynchronous resets
# Both resets assert without a clock and are released through prs_reset_sync, so
# they have no hold relation to either clock. The bound of one core_clk period
# keeps assertion at every synchronizer within a cycle of the port.
set reset_ports [get_ports {core_rst_n rp_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Register-port handshake
# request_q and access_acknowledge cross into the other domain only through the
# first stage of a prs_sync. The bound of one core_clk period keeps the wire
# short enough that the synchronizer keeps almost a whole cycle to resolve, and
# the arrival of a level signal needs no hold check.
set request_bit [get_cells u_regport.request_q*]
set acknowledge_bit [get_cells u_regport.access_acknowledge*]
set_max_delay $core_period -ignore_clock_latency -from $request_bit -to [get_cells u_regport.u_request_sync.stage_q*]
set_false_path -hold -from $request_bit -to [get_cells u_regport.u_request_sync.stage_q*]
set_max_delay $core_period -ignore_clock_latency -from $acknowledge_bit -to [get_cells u_regport.u_acknowledge_sync.stage_q*]
set_false_path -hold -from $acknowledge_bit -to [get_cells u_regport.u_acknowledge_sync.stage_q*]

# Register-port reset handshake
# The core_clk side of the handshake leaves its reset only once the rp_clk side has left its own,
# which reaches it through the first stage of u_handshake_reset_sync as a level.
set rp_reset_bit [get_cells u_rp_reset_sync.reset_q*]
set_max_delay $core_period -ignore_clock_latency -from $rp_reset_bit -to [get_cells u_handshake_reset_sync.stage_q*]
set_false_path -hold -from $rp_reset_bit -to [get_cells u_handshake_reset_sync.stage_q*]

# Register-port request fields and read data
# Write, address and write data load only at the edge that raises request_q and
# have no reset, so they hold until the next accepted request, also while an
# access abandoned by rp_rst_n can still start on the core_clk side. The read
# data loads only at the edge that raises access_acknowledge, and the core_clk
# side clears it only after the rp_clk side has stopped taking it. Each is read
# at least two synchronizer stages after it settles, so a bound of one core_clk
# period is safe and no hold check applies.
set request_fields [get_cells {u_regport.access_write* u_regport.access_address* u_regport.access_write_data*}]
set read_data [get_cells u_regport.read_data_q*]
set_max_delay $core_period -ignore_clock_latency -from $request_fields -to [get_clocks core_clk]
set_false_path -hold -from $request_fields -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from $read_data -to [get_clocks rp_clk]
set_false_path -hold -from $read_data -to [get_clocks rp_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
