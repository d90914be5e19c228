# ssd_top, scan shift mode (ps, fF)

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan_en is not held here: its own transition is timed into every scan flop's SE pin and every
# clock gate's test enable, with the scan ports' budget below.

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The watch macros' Liberty is typical only, so they carry twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# The sketch banks appear only where the engines are read flat, with the same typical-only view.
set banks [get_lib_cells -quiet */fakeregfile_64x64]
if {[llength $banks]} {
    set_timing_derate -early -cell_delay 0.90 $banks
    set_timing_derate -late -cell_delay 1.10 $banks
}

# The engine's view gets the same 10% unless one view per corner is given (ENGINE_VIEWS = corners).
set engines [get_lib_cells -quiet */ssd_engine]
if {[llength $engines] && !([info exists ::env(ENGINE_VIEWS)] && $::env(ENGINE_VIEWS) eq "corners")} {
    set_timing_derate -early -cell_delay 0.90 $engines
    set_timing_derate -late -cell_delay 1.10 $engines
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# Descriptors, west edge
set_input_delay {*}$core -max 320 [get_ports desc*]
set_input_delay {*}$core -min 0 [get_ports desc*]

# Verdicts, east edge
set_output_delay {*}$core -max 390 [get_ports vrd*]
set_output_delay {*}$core -min 0 [get_ports vrd*]

# Alerts, east edge
set alert_outputs [get_ports {alert_valid alert_src* alert_estimate* alert_ports* alert_epoch*}]
set_input_delay {*}$core -max 357 [get_ports alert_ready]
set_input_delay {*}$core -min 0 [get_ports alert_ready]
set_output_delay {*}$core -max 357 $alert_outputs
set_output_delay {*}$core -min 0 $alert_outputs

# Control port, north edge
set control_inputs [get_ports {ctl_req ctl_write ctl_addr* ctl_wdata*}]
set control_outputs [get_ports {ctl_ack ctl_rdata*}]
set_input_delay {*}$cfg -max 5000 $control_inputs
set_input_delay {*}$cfg -min 0 $control_inputs
set_output_delay {*}$cfg -max 5000 $control_outputs
set_output_delay {*}$cfg -min 0 $control_outputs

# Scan chains, north to south
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 3000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 3000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# Scan enable, north edge, on core_clk's shift clock. The tester drives both shift clocks from
# one clock, so the 72 cfg_clk flops take it as a path from core_clk, with 3 ns of the 10 ns on
# one side and the core tree's insertion on the other. An input delay on cfg_clk as well would
# pair cfg_clk's early launch with core_clk's late capture, a relation that shifting never has.
set_input_delay {*}$core -max 3000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Chain 8 holds the cfg_clk flops.
set_input_delay {*}$cfg -max 3000 [get_ports {scan_in[8]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$cfg -max 3000 [get_ports {scan_out[8]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[8]}]

# Control port crossings
set request [get_cells u_ctl_bridge.request*]
set request_sync [get_cells u_ctl_regs.u_request_sync.meta*]
set acknowledge [get_cells u_ctl_regs.core_ack*]
set acknowledge_sync [get_cells u_ctl_bridge.u_ack_sync.meta*]
set held_access [get_cells u_ctl_bridge.access_*]
set read_data [get_cells u_ctl_regs.core_rdata*]
set read_capture [get_cells u_ctl_bridge.ctl_rdata*]

# Request level into the core's two-flop synchronizer, bounded to 714 ps of wire.
set_max_delay 714 -ignore_clock_latency -from $request -to $request_sync
# The clocks are unrelated, so the synchronizer has no hold relation to check.
set_false_path -hold -from $request -to $request_sync

# Acknowledge level back into the control side's two-flop synchronizer, bounded the same way.
set_max_delay 714 -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
# The clocks are unrelated, so the synchronizer has no hold relation to check.
set_false_path -hold -from $acknowledge -to $acknowledge_sync

# Address, data and write flag are held from the request until the acknowledge drops and are
# read only once the synchronized request is seen. The bound keeps them well inside those two cycles.
set_max_delay 714 -ignore_clock_latency -from $held_access -to [get_clocks core_clk]
# The held copies do not change while the core reads them, so hold across the clocks is not checked.
set_false_path -hold -from $held_access -to [get_clocks core_clk]

# Read data is held until the acknowledge drops and is captured only as the synchronized
# acknowledge rises, at least two cfg_clk edges later. The bound keeps it inside 714 ps.
set_max_delay 714 -ignore_clock_latency -from $read_data -to $read_capture
# The read data does not change while the control side captures it, so hold is not checked.
set_false_path -hold -from $read_data -to $read_capture

# Reset pins
set core_reset_sync [get_cells u_core_reset_sync.meta*]
set cfg_reset_sync [get_cells u_cfg_reset_sync.meta*]

# core_rst_n is asynchronous and enters only its two-flop synchronizer, bounded to 714 ps.
set_max_delay 714 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_sync
# An asynchronous pin has no hold relation to the synchronizer's clock.
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_sync

# cfg_rst_n is asynchronous and enters only its two-flop synchronizer, bounded to 714 ps.
set_max_delay 714 -ignore_clock_latency -from [get_ports cfg_rst_n] -to $cfg_reset_sync
# An asynchronous pin has no hold relation to the synchronizer's clock.
set_false_path -hold -from [get_ports cfg_rst_n] -to $cfg_reset_sync
