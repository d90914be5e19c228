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
