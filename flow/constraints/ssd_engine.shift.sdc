# ssd_engine, scan shift mode (ps, fF)

# Clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan_en is not held here: its own transition is timed into every scan flop's SE pin and every
# clock gate's test enable, on the shift clock, with the budget below.

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The banks' Liberty is typical only, so they carry twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Descriptors, west edge
set_input_delay {*}$core -max 380 [get_ports desc_*]
set_input_delay {*}$core -min 0 [get_ports desc_*]

# Threshold, epoch and reset from the top's registers, east edge
set_input_delay {*}$core -max 120 [get_ports {threshold* epoch* rst_n}]
set_input_delay {*}$core -min 0 [get_ports {threshold* epoch* rst_n}]

# Verdicts and reports to the top's registers, east edge
# Each output bit feeds eight queue registers in the top, so the engine holds its outputs 40 ps
# past its own clock with one delay per bit, and the top needs no hold cells on them.
set_output_delay {*}$core -max 100 [get_ports {vrd_* rpt_*}]
set_output_delay {*}$core -min -40 [get_ports {vrd_* rpt_*}]

# Scan enable from the top: the top's 3 ns scan budget at its pin plus up to 500 ps of the top's
# scan_en tree to the engine's pin
set_input_delay {*}$core -max 3500 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Scan chains, half a cycle on each side of an engine boundary
set_input_delay {*}$core -max 5000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 5000 [get_ports scan_out*]

# A chain runs straight into the next engine across a routing-only channel, so the
# engine holds scan_out 30 ps past its own clock to cover the skew between engines.
set_output_delay {*}$core -min -30 [get_ports scan_out*]
