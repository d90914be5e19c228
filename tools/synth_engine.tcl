# Synthesis of the engine partition with gatesyn; tools/flow.mk sets the environment

set platform  $::env(PLATFORM_DIR)
set top       $::env(DESIGN_NAME)
set out_dir   $::env(SYNTH_DIR)
set libs      $::env(SYNTH_LIBS)
set lefs      $::env(SYNTH_LEFS)
set sources   $::env(RTL_FILES)
set sdc_files $::env(SYNTH_SDC)
file mkdir $out_dir

set_thread_count $::env(THREADS)

# libraries
# Every Vt at the slow corner; the macros' Liberty (ns) goes last because the first file sets the units.
read_liberty {*}$libs
read_lef {*}$lefs

# cells barred
# Platform bars (x1p, xp) ease routing. DFFHQx4 and the negative-edge and async flops have no
# scan twin, so only DFFHQNx* are left for registers, which the scan swap maps 1:1 onto SDFHx*.
set_dont_use [concat $::env(DONT_USE_CELLS) {
  DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*
  ICGx2p67DC_* ICGx4DC_* ICGx5p33DC_* ICGx6p67DC_* ICGx8DC_*
}]

# registers
# Registers stay as written, so that sign-off can pair them with the RTL, and keep their polarity
# for the equivalence check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gating
# Stage-valid enables are gated in sets of 8 to 32 bits. Smaller sets gave over a thousand gates,
# and larger ones made synthesis time the gate's own load without a tree behind it.
set_clock_gating -cells $::env(CLOCK_GATE_CELL) \
  -min_bits $::env(CLOCK_GATE_MIN_BITS) -max_bits $::env(CLOCK_GATE_MAX_BITS)

read_rtl -top $top {*}$sources
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) [lindex $sdc_files 0]
foreach sdc [lrange $sdc_files 1 end] {
  read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $sdc
}

# wires
flow_source $platform/setRC.tcl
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
