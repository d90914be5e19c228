# Clock arrival at the registers and banks by zone of the strip, at each corner
# The zones are those of the floorplan: intake at the west end, the row slices, gather and
# output at the east end.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set west_edge [expr {[$core xMin] / double($dbu) + $::env(ENGINE_WEST_UM)}]
set east_edge [expr {[$core xMax] / double($dbu) - $::env(ENGINE_EAST_UM)}]
set slice_w   [expr {($east_edge - $west_edge) / $::env(ENGINE_ROWS)}]

set zones [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL"} { continue }
  set x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
  set kind [expr {[[$inst getMaster] getType] eq "BLOCK" ? "bank" : "register"}]
  if {$x < $west_edge} {
    set zone west
  } elseif {$x >= $east_edge} {
    set zone east
  } else {
    set zone "slice [expr {int(($x - $west_edge) / $slice_w)}]"
  }
  dict lappend zones "$kind $zone" $pin
}

# Pin arrivals are the latest over the corners loaded, which is the slow one.
puts "clock arrival by zone (ps, latest corner): sinks, min, mean, max"
foreach key [lsort [dict keys $zones]] {
  set arrivals {}
  foreach pin [dict get $zones $key] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [string match -nocase *inf $arrival]} { continue }
    lappend arrivals $arrival
  }
  if {[llength $arrivals] == 0} { continue }
  set sum 0.0
  foreach arrival $arrivals { set sum [expr {$sum + $arrival}] }
  puts [format "  %-16s %5d %7.1f %7.1f %7.1f" $key [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [expr {$sum / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
}

foreach corner $::env(CORNERS) {
  puts "corner $corner"
  report_clock_latency -corner $corner
  report_clock_skew -corner $corner
  report_clock_skew -hold -corner $corner
}
