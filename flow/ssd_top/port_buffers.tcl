# Descriptor port buffers level with their pins
# Global placement spreads the port column's buffers along it, up to 76 um from their pins,
# because its bins are wider than the column. Each buffer between a descriptor pin and its
# engine goes back beside the pin, and detailed placement makes room for them.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set column_x [[$block getCoreArea] xMin]

set moved 0
foreach port [$block getBTerms] {
  if {![string match desc* [$port getName]]} { continue }
  set box [$port getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2 - round(0.135 * $dbu)}]
  set net [$port getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { break }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { break }
    $inst setLocation $column_x $pin_y
    $inst setPlacementStatus PLACED
    incr moved
    set net [[$inst findITerm Y] getNet]
  }
}
utl::info FLW 9235 "$moved descriptor port buffers moved beside their pins"
