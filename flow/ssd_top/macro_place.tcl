# Engine column and watch macros of the top

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# macros by name
set engines [dict create]
set watch [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
  set name [$inst getName]
  if {[regexp -- $::env(TOP_ENGINE_REGEXP) $name -> port]} {
    dict set engines $port $inst
  } elseif {[regexp -- $::env(TOP_WATCH_REGEXP) $name -> bank kind]} {
    dict set watch $bank $kind $inst
  } else {
    utl::error FLW 9201 "macro $name is neither an engine nor a watch macro"
  }
}
if {[lsort -integer [dict keys $engines]] ne {0 1 2 3}} {
  utl::error FLW 9202 "found engines {[dict keys $engines]}, expected 0 to 3"
}
if {[lsort -integer [dict keys $watch]] ne {0 1}} {
  utl::error FLW 9203 "found watch banks {[dict keys $watch]}, expected 0 and 1"
}

proc size_um {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Macro corners go on 0.432 um in x (sites of 0.054 and M5 tracks of 0.048) and on the M4 track
# step of 0.048 in y, so that every macro pin lands on a track of the top.
set grid_x 0.432
set grid_y 0.048
proc snap {value grid mode} {
  set steps [expr {$value / $grid}]
  switch $mode {
    ceil    { set steps [expr {ceil($steps - 1e-6)}] }
    floor   { set steps [expr {floor($steps + 1e-6)}] }
    default { set steps [expr {round($steps)}] }
  }
  return [format %.3f [expr {$steps * $grid}]]
}

set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
lassign [size_um [dict get $engines 0]] engine_w engine_h

# engine column
# The engines stand in one column, all R0, u_engine3 at the south and u_engine0 at the north,
# east of the port column and above the south pin margin.
# Their west edge is a shared setting (flow/mesh.mk), since the engine's supply pins sit where
# the top's M7 straps cross them; it must leave the port column and the halo free and lie on
# the macro grid.
set engine_x [format %.3f [expr {$core_llx + $::env(TOP_ENGINE_CORE_X_UM)}]]
if {$engine_x < $core_llx + $::env(TOP_WEST_COLUMN_UM) + $halo_x - 1e-6} {
  utl::error FLW 9206 "engine column at x $engine_x leaves less than the west column and halo"
}
if {$engine_x ne [snap $engine_x $grid_x round]} {
  utl::error FLW 9207 "engine column at x $engine_x is off the $grid_x um macro grid"
}
set y [snap [expr {$core_lly + $::env(TOP_SOUTH_MARGIN_UM) + $halo_y}] $grid_y round]
set channels {}
set engine_y3 $y
foreach port {3 2 1 0} {
  set inst [dict get $engines $port]
  place_macro -macro_name [$inst getName] -location [list $engine_x $y] -orientation R0 -exact
  $inst setPlacementStatus LOCKED
  set top [expr {$y + $engine_h}]
  if {$port > 0} {
    set y [snap [expr {$top + $::env(TOP_CHANNEL_UM)}] $grid_y ceil]
    lappend channels [list $top $y]
  }
}
set north_margin [expr {$core_ury - $top - $halo_y}]
if {$north_margin < $::env(TOP_NORTH_MARGIN_UM) - 0.27} {
  utl::error FLW 9204 "north pin margin of [format %.2f $north_margin] um, below $::env(TOP_NORTH_MARGIN_UM)"
}
set engine_east [expr {$engine_x + $engine_w}]
utl::info FLW 9205 "engines at x [format %.3f $engine_x] to [format %.3f $engine_east], north margin [format %.2f $north_margin] um, east strip [format %.2f [expr {$core_urx - $engine_east - $halo_x}]] um"

# Channels carry wires only: a hard blockage keeps cells out between engines, halos included.
foreach channel $channels {
  lassign $channel bottom top
  set channel_w [expr {$top - $bottom}]
  if {$channel_w > 10.0} {
    utl::error FLW 9206 "channel of [format %.2f $channel_w] um, above 10 um"
  }
  odb::dbBlockage_create $block \
    [expr {round(($engine_x - $halo_x) * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round(($engine_east + $halo_x) * $dbu)}] [expr {round($top * $dbu)}]
  utl::info FLW 9207 "channel from y [format %.3f $bottom] to [format %.3f $top], [format %.2f $channel_w] um"
}

# The pin margins and the port column serve port, scan and hold buffers. Partial blockages keep
# the placer from spilling the east strip's logic into them; detailed placement lifts them again
# (place_release.tcl), because the taps in those rows lie under them.
set south_top [expr {$engine_y3 - $halo_y}]
set north_bottom [expr {$top + $halo_y}]
foreach {bottom top_y} [list $core_lly $south_top $north_bottom $core_ury] {
  create_blockage -region [list [expr {$engine_x - $halo_x}] $bottom $engine_east $top_y] \
    -max_density $::env(TOP_MARGIN_DENSITY_PCT)
}
create_blockage -region [list $core_llx $core_lly [expr {$engine_x - $halo_x}] $core_ury] \
  -max_density $::env(TOP_COLUMN_DENSITY_PCT)

# watch macros
# One column against the east pin margin, pins (west edge) facing the watch logic. Bank 0 sits
# north of mid-height and bank 1 south of it, each with its 256x128 word macro nearest the
# middle and its 256x32 state macro beyond it. The gap at mid-height leaves the alert, clock and
# reset pins a way in on every layer. Within a bank the two macros stand apart: abutted, the
# wire to a pin at the edge of one ran into the ground bar along the edge of the other.
lassign [size_um [dict get $watch 0 word]] word_w word_h
lassign [size_um [dict get $watch 0 state]] state_w state_h
set watch_x [snap [expr {$core_urx - $::env(TOP_EAST_MARGIN_UM) - $halo_x - $word_w}] $grid_x floor]
set middle [expr {($core_lly + $core_ury) / 2.0}]
set gap [expr {$::env(TOP_WATCH_GAP_UM) / 2.0}]

set stack_gap $::env(TOP_WATCH_STACK_GAP_UM)

set word_y [snap [expr {$middle + $gap}] $grid_y ceil]
set state_y [snap [expr {$word_y + $word_h + $stack_gap}] $grid_y ceil]
set north_places [list word $word_y state $state_y]
set word_y [snap [expr {$middle - $gap - $word_h}] $grid_y floor]
set state_y [snap [expr {$word_y - $stack_gap - $state_h}] $grid_y floor]
set south_places [list word $word_y state $state_y]

foreach bank {0 1} places [list $north_places $south_places] {
  foreach {kind y} $places {
    set inst [dict get $watch $bank $kind]
    lassign [size_um $inst] w h
    if {$y < $core_lly || $y + $h > $core_ury} {
      utl::error FLW 9208 "[$inst getName] does not fit in the core at y [format %.3f $y]"
    }
    place_macro -macro_name [$inst getName] -location [list $watch_x $y] -orientation R0 -exact
    $inst setPlacementStatus LOCKED
  }
}
utl::info FLW 9209 "watch macros at x [format %.3f $watch_x], logic column [format %.2f [expr {$watch_x - $engine_east - 2 * $halo_x}]] um"
