# Hand-off views of the top at one corner: Liberty and, at the slow corner, the LEF
#   env: VIEW_CORNER, VIEW_LIBS, VIEW_ODB, VIEW_SDC, VIEW_SPEF, VIEW_DIR, VIEW_LEF (1 or 0)
# VIEW_LIBS holds the cells, the watch macros and the engine's own view, all of one corner. A
# session with several corners loaded writes the slow clock-to-output into every view.

foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# The view's arcs start at the clock pins, so the chip's own tree supplies the source latency.
set_clock_latency -source 0 [all_clocks]

set corner $::env(VIEW_CORNER)
write_timing_model -library_name ssd_top_$corner -cell_name ssd_top \
  $::env(VIEW_DIR)/ssd_top_$corner.lib
if {$::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/ssd_top.lef
}

# insertion delay of the top's own registers: late arrival at their clock pins, by clock
set out [open $::env(VIEW_DIR)/insertion_$corner.txt w]
foreach clock {core_clk cfg_clk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $master] || $master eq "ssd_engine"} { continue }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $out [format "%-8s %-9s %8.1f %8.1f %8.1f %6d" $corner $clock $mean \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}
close $out
