# Sketch banks of the engine: four row slices west to east, eight banks a slice in two tiers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# bank instances by name
# Each bank is one fakeregfile_64x64 inside a wrapper; its name holds the row, the kind of word
# (register or key) and the bank index b[7:6].
set bank_pattern $::env(ENGINE_BANK_REGEXP)
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
  set name [$inst getName]
  if {![regexp -- $bank_pattern $name -> row index kind]} {
    utl::error FLW 9101 "macro $name does not match the bank pattern $bank_pattern"
  }
  dict set banks $row $kind $index $inst
}
set rows [lsort -integer [dict keys $banks]]
if {[llength $rows] != $::env(ENGINE_ROWS)} {
  utl::error FLW 9102 "found rows {$rows}, expected $::env(ENGINE_ROWS)"
}

set sample [dict get $banks [lindex $rows 0] register 0]
set bank_w [expr {[[$sample getMaster] getWidth]  / double($dbu)}]
set bank_h [expr {[[$sample getMaster] getHeight] / double($dbu)}]

# slices
# Positions go on the site step in x (0.054) and the M4 track step in y (0.048), so that every
# pin of the mirrored and unmirrored banks lands on a track. Widths are rounded so that the
# eight banks of a slice never reach into the next one.
set site_w  0.054
set track_h 0.048
set west_um [expr {$::env(ENGINE_WEST_UM)}]
set east_um [expr {$::env(ENGINE_EAST_UM)}]
set slice_w [expr {($core_urx - $core_llx - $west_um - $east_um) / [llength $rows]}]
set bank_step [expr {ceil($bank_w / $site_w - 1e-6) * $site_w}]
set column_w [expr {floor(($slice_w - 4 * $bank_step) / 2.0 / $site_w) * $site_w}]
if {$column_w < 14.0} {
  utl::error FLW 9103 "logic columns of [format %.1f $column_w] um are too narrow for taps"
}
utl::info FLW 9104 "slice [format %.2f $slice_w] um, bank [format %.2f $bank_w] x [format %.2f $bank_h] um, logic column [format %.2f $column_w] um"

# Register banks face the west column and key banks the east column of their slice. Banks 0 and
# 1 sit in the north tier, 2 and 3 in the south tier; even banks stand west of their column in
# MY (pins on the east edge), odd banks east of it in R0 (pins on the west edge).
set north_y [expr {floor(($core_ury - $bank_h) / $track_h) * $track_h}]
set south_y [expr {ceil($core_lly / $track_h) * $track_h}]

foreach row $rows {
  set slice_x [expr {ceil(($core_llx + $west_um + $row * $slice_w) / $site_w) * $site_w}]
  set column_x [dict create \
    register [expr {$slice_x + $bank_step}] \
    key [expr {$slice_x + 3 * $bank_step + $column_w}]]
  foreach kind {register key} {
    set west_x [dict get $column_x $kind]
    foreach index {0 1 2 3} {
      set inst [dict get $banks $row $kind $index]
      set y [expr {$index < 2 ? $north_y : $south_y}]
      if {$index % 2 == 0} {
        set x [expr {$west_x - $bank_step}]
        set orient MY
      } else {
        set x [expr {$west_x + $column_w}]
        set orient R0
      }
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
      $inst setPlacementStatus LOCKED
    }
  }
}

