# Synthesis of the top (ssd_top) with gatesyn, the engines as hard macros
#   gatesyn tools/synth_top.tcl
# Inputs come from the environment, set by tools/top.mk.

set top       $::env(DESIGN_NAME)
set out_dir   $::env(SYNTH_DIR)
set libs      $::env(SYNTH_LIBS)
set lefs      $::env(SYNTH_LEFS)
set sources   $::env(RTL_FILES)
set sdc_file  $::env(SYNTH_SDC)
set partition $::env(SYNTH_PARTITION)
file mkdir $out_dir

set_thread_count $::env(THREADS)

# libraries
# Every Vt at the slow corner, then the watch macros and the engine's slow view.
read_liberty {*}$libs
read_lef {*}$lefs

# cells barred, as in the engine: only DFFHQNx* registers, which the scan swap maps onto SDFHx*
set_dont_use [concat $::env(DONT_USE_CELLS) {
  DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*
  ICGx2p67DC_* ICGx4DC_* ICGx5p33DC_* ICGx6p67DC_* ICGx8DC_*
}]

# registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# clock gating
set_clock_gating -cells $::env(CLOCK_GATE_CELL) \
  -min_bits $::env(CLOCK_GATE_MIN_BITS) -max_bits $::env(CLOCK_GATE_MAX_BITS)

# The engine is hardened apart: its body is not built here and its slow view gives the timing.
read_rtl -top $top -blackbox $partition {*}$sources
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $sdc_file

# wires
flow_source $::env(PLATFORM_DIR)/setRC.tcl
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# results
write_netlist $out_dir/$top.v
write_hints $out_dir/hints
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_estimate > $out_dir/estimate.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/checks.rpt
report_memories > $out_dir/memories.rpt
report_self_check > $out_dir/self_check.rpt
