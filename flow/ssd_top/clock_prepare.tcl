# Before the tree: clock wires on M5, watch macro gates off the clock
# The gates are tapped early once the tree is built (watch_clocks.tcl). Left on, the tree
# builder would balance the macros' clock pins with the registers, and the macros need them
# ahead by the lead to keep their hold.

set_wire_rc -clock -layer $::env(TOP_CLOCK_LAYER)

set block [ord::get_db_block]

# watch gates
# A watch gate is a clock gate whose gated clock reaches a watch macro.
set ::top_watch_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} { continue }
  foreach iterm [$gated getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getType] eq "BLOCK" && [string match fakeram* [$master getName]]} {
      lappend ::top_watch_gates [$inst getName]
      break
    }
  }
}
if {[llength $::top_watch_gates] != 4} {
  utl::error FLW 9240 "found [llength $::top_watch_gates] watch macro gates, expected 4"
}
foreach name $::top_watch_gates {
  [[$block findInst $name] findITerm CLK] disconnect
}
utl::info FLW 9241 "[llength $::top_watch_gates] watch macro gates taken off the clock until the tree is built"

# register gates
# Synthesis leaves small gates by their enable logic, up to 85 um from the registers they
# gate, and their leaf nets then reached the far registers up to 65 ps after the rest of the
# tree (release-1.0). Each gate is moved to the middle of its registers and sized up, so that
# the builder grows its subtree from there.
set gate_master [[ord::get_db] findMaster $::env(TOP_GATE_CELL)]
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  if {[lsearch -exact $::top_watch_gates [$inst getName]] >= 0} { continue }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} { continue }
  set xs {}
  set ys {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] eq $inst} { continue }
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] == 0} { continue }
  if {![$inst swapMaster $gate_master]} {
    utl::error FLW 9246 "gate [$inst getName] does not take $::env(TOP_GATE_CELL)"
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$gate_master getWidth] / 2}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  incr moved
}
detailed_placement
utl::info FLW 9247 "$moved register gates sized to $::env(TOP_GATE_CELL) and moved to their registers"
