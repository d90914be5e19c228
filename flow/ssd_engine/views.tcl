# Hand-off views of the engine at one corner: Liberty, the insertion delay and, at the slow
# corner, the LEF
#   env: VIEW_CORNER, VIEW_LIBS, VIEW_ODB, VIEW_SDC, VIEW_SPEF, VIEW_DIR, VIEW_LEF (1 or 0)
# Each corner has a session of its own, because a session with several corners writes the
# slow clock-to-output into every view.

foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# The view's arcs start at the clock pin, so the top's own tree supplies the source latency.
set_clock_latency -source 0 [all_clocks]

set corner $::env(VIEW_CORNER)
write_timing_model -library_name ssd_engine_$corner -cell_name ssd_engine \
  $::env(VIEW_DIR)/ssd_engine_$corner.lib
if {$::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/ssd_engine.lef
}

# insertion delay: late arrival at the registers' clock pins, banks and tied spare flops left out
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match fakeregfile* [get_property $cell ref_name]]} { continue }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || [string match -nocase *inf $arrival]} { continue }
  lappend arrivals $arrival
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set out [open $::env(VIEW_DIR)/insertion_$corner.txt w]
puts $out [format "%-8s %8.1f %8.1f %8.1f %6d" $corner $mean \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
close $out
