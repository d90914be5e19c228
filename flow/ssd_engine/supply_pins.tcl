# Engine supply pins, drawn after the grid: each M6 strap of VDD and VSS keeps its metal whole,
# but its pin is cut into pieces, one centred on each crossing of the top's M7 strap of the
# same net (flow/mesh.mk places those straps and the engine column).
#
# The top's static-drop analysis joins an instance's supply pin to the top's grid at the centre
# of each pin rectangle. A pin over the whole strap puts that point at the strap's middle, so
# the whole engine's current entered the top's mesh beside one column. With a piece at each
# crossing, it enters at every crossing, as it does in the metal.
#
# The top's M7 straps have no -spacing, so the grid builder sets the ground strap of each pair
# at the offset and the power strap half a pitch on. The top's grid check
# (flow/ssd_top/engine_supply_check.tcl) fails the top's floorplan if a piece does not sit
# under an M7 strap of its net with vias at its centre.

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set layer [$tech findLayer $::env(ENGINE_SUPPLY_PIN_LAYER)]

set pitch    $::env(TOP_M7_PITCH_UM)
set offset   $::env(TOP_M7_OFFSET_UM)
set m7_width $::env(TOP_M7_WIDTH_UM)
# the engine's west edge, counted from the top core's west edge, as the top's mesh offsets are
set origin   $::env(TOP_ENGINE_CORE_X_UM)
# Neighbouring pieces keep one M7 width apart, so that no two of them touch.
set half_len [expr {($pitch - $m7_width) / 2.0}]

proc um {v} { return [expr {$v / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

foreach {net_name phase} [list VSS 0.0 VDD [expr {$pitch / 2.0}]] {
  set net   [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$net eq "NULL" || $bterm eq "NULL"} {
    utl::error FLW 9301 "supply pins: no net or pin $net_name"
  }
  # the straps on the pin layer: horizontal stripes of the net's special wiring
  set straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} { continue }
      if {[[$sbox getTechLayer] getName] ne [$layer getName]} { continue }
      if {[$sbox getWireShapeType] ne "STRIPE"} { continue }
      if {[$sbox getDX] <= [$sbox getDY]} { continue }
      lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
  if {[llength $straps] == 0} {
    utl::error FLW 9302 "supply pins: no [$layer getName] straps on $net_name"
  }
  # the pins that the grid builder drew over the whole straps
  set old 0
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
    incr old
  }
  # one piece for each crossing of the top's M7 straps of this net
  set pieces 0
  set short 0
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    set first [expr {int(ceil(([um $x0] + $origin - $offset - $phase) / $pitch))}]
    for {set k $first} {1} {incr k} {
      set c [expr {$offset + $phase + $k * $pitch - $origin}]
      set cd [expr {round($c * $dbu)}]
      if {$cd >= $x1} { break }
      # A piece keeps its centre on the crossing: near the strap's ends it is shortened on
      # both sides.
      set h [expr {min(round($half_len * $dbu), $cd - $x0, $x1 - $cd)}]
      if {$h < round($m7_width / 2.0 * $dbu)} {
        incr short
        continue
      }
      set bpin [odb::dbBPin_create $bterm]
      $bpin setPlacementStatus FIRM
      odb::dbBox_create $bpin $layer [expr {$cd - $h}] $y0 [expr {$cd + $h}] $y1
      incr pieces
    }
  }
  utl::info FLW 9303 "supply pins: $net_name on [llength $straps] [$layer getName] straps, $old whole-strap pins replaced by $pieces pieces at the top's M7 crossings ($short crossings too near a strap end)"
  if {$pieces < [llength $straps]} {
    utl::error FLW 9304 "supply pins: $net_name has fewer pieces ($pieces) than straps"
  }
}
