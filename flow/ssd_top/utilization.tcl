# Outline and utilization of the top, after read_db

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um2 {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

set die [$block getDieArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]

set cell_area 0.0
set cells 0
set macro_area 0.0
set engines {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    if {[$master getName] eq "ssd_engine"} {
      lappend engines [$inst getBBox]
    } else {
      set macro_area [expr {$macro_area + $area}]
    }
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {[llength $engines] != 4} { error "found [llength $engines] engines, expected 4" }

# channels between vertical neighbours, across the width they share
set engines [lsort -command {apply {{a b} {expr {[$b yMin] - [$a yMin]}}}} $engines]
set engine_area 0.0
foreach box $engines { set engine_area [expr {$engine_area + [um2 $box]}] }
set channel_area 0.0
foreach upper [lrange $engines 0 end-1] lower [lrange $engines 1 end] {
  set width [expr {min([$upper xMax], [$lower xMax]) - max([$upper xMin], [$lower xMin])}]
  set gap [expr {[$upper yMin] - [$lower yMax]}]
  set channel_area [expr {$channel_area + double($width) * $gap / $dbu / $dbu}]
}

# The top's own cells and watch macros over its own placeable area: the core less the engines
# and the channels between them, which leaves the east strip, the port column and the pin
# margins. Fill and decap cells do not count.
set own [expr {$cell_area + $macro_area}]
set placeable [expr {[um2 [$block getCoreArea]] - $engine_area - $channel_area}]
if {$placeable <= 0} { error "no placeable area left" }
puts [format "die            %.3f x %.3f um, %.0f um2, %.3f:1" $die_w $die_h [expr {$die_w * $die_h}] [expr {$die_w / $die_h}]]
puts [format "own cells      %d, %.1f um2 (taps and end cells included)" $cells $cell_area]
puts [format "watch macros   %.1f um2" $macro_area]
puts [format "placeable      %.1f um2 (core less %.1f um2 of engines and %.1f um2 of channels)" \
  $placeable $engine_area $channel_area]
puts [format "utilization    %.1f %%" [expr {100.0 * $own / $placeable}]]
