# Check after the grid: every piece of an engine's supply pin lies under an M7 strap of its
# net, centred on it, with M6-to-M7 vias inside it. The engine cuts its pins at the crossings
# of the M7 mesh that flow/mesh.mk describes; if the mesh or the engine column moves without
# the engine being laid out again, the pieces miss the straps and this fails the floorplan.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set pin_layer M6
set strap_layer M7
set tol 1

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { utl::error FLW 9211 "engine supply check: no net $net_name" }
  # centres of the net's vertical straps on M7, and centres of its M6-to-M7 vias
  set strap_x [dict create]
  set vias [dict create]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} { set via [$sbox getTechVia] }
        if {$via eq "NULL"} { continue }
        if {[[$via getBottomLayer] getName] ne $pin_layer} { continue }
        dict lappend vias [expr {([$sbox xMin] + [$sbox xMax]) / 2}] \
          [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        continue
      }
      if {[[$sbox getTechLayer] getName] ne $strap_layer} { continue }
      if {[$sbox getDY] <= [$sbox getDX]} { continue }
      dict set strap_x [expr {([$sbox xMin] + [$sbox xMax]) / 2}] 1
    }
  }
  set pieces 0
  set off_strap 0
  set no_via 0
  set linked 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ssd_engine"} { continue }
    set mterm [[$inst getMaster] findMTerm $net_name]
    if {$mterm eq "NULL"} { utl::error FLW 9212 "engine supply check: [$inst getName] has no $net_name pin" }
    set xform [$inst getTransform]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne $pin_layer} { continue }
        set rect [$box getBox]
        $xform apply $rect
        incr pieces
        set cx [expr {([$rect xMin] + [$rect xMax]) / 2}]
        set on_strap 0
        foreach x [dict keys $strap_x] {
          if {abs($x - $cx) <= $tol} { set on_strap 1; break }
        }
        if {!$on_strap} {
          incr off_strap
          if {$off_strap <= 5} {
            utl::warn FLW 9213 "engine supply check: [$inst getName] $net_name piece at x [expr {$cx / double($dbu)}] is not centred on an M7 strap of $net_name"
          }
        }
        set inside 0
        dict for {vx vys} $vias {
          if {$vx < [$rect xMin] || $vx > [$rect xMax]} { continue }
          foreach vy $vys {
            if {$vy >= [$rect yMin] && $vy <= [$rect yMax]} { incr inside }
          }
        }
        if {$inside == 0} { incr no_via } else { incr linked $inside }
      }
    }
  }
  utl::info FLW 9214 "engine supply check: $net_name $pieces pin pieces in the engines, $off_strap off an M7 strap, $no_via without a via, $linked M6-to-M7 vias on them"
  if {$pieces == 0 || $off_strap > 0 || $no_via > 0} {
    utl::error FLW 9215 "engine supply check: $net_name pin pieces do not sit on the M7 mesh's crossings"
  }
}
