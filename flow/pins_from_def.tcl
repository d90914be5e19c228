# Pins as another layout of the same level has them (the DEF $pins_def): every signal pin is placed
# and fixed with that DEF's layer, centre and size, so that the outline's pins and their order
# stay exactly as in that layout.

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set handle [open $pins_def]
set text [read $handle]
close $handle
if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> section]} {
  utl::error FLW 9160 "$pins_def has no PINS section"
}

set placed 0
foreach entry [split $section ";"] {
  if {![regexp {^\s*-\s+(\S+)\s} $entry -> name]} { continue }
  if {[regexp {\+ USE (POWER|GROUND)} $entry]} { continue }
  if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2] ||
      ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> x y orient]} {
    utl::error FLW 9161 "pin $name of $pins_def has no single layer shape and placement"
  }
  if {$orient ne "N"} { utl::error FLW 9162 "pin $name of $pins_def is turned ($orient)" }
  set name [string map {\\ {}} $name]
  if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
    utl::error FLW 9163 "pin $name of $pins_def is not a port of this design"
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x + ($x1 + $x2) / 2.0) / $dbu}] [expr {($y + ($y1 + $y2) / 2.0) / $dbu}]] \
    -pin_size [list [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}]]
  incr placed
}

set ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
  incr ports
}
if {$placed != $ports} {
  utl::error FLW 9164 "$pins_def places $placed pins, the design has $ports signal ports"
}
utl::info FLW 9165 "$placed pins placed as in $pins_def"
