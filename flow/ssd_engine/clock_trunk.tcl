# Clock trunk from the pin to the middle of the strip, ahead of the tree builder
# The builder grows its matched legs below the last trunk buffer, so the west and east ends
# see the same insertion delay. The bank gates are taken off the clock here and tapped
# early after the tree is built (bank_clocks.tcl).

set_wire_rc -clock -layer $::env(ENGINE_CLOCK_LAYER)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# bank gates
# A bank gate is a clock gate whose gated clock reaches a bank macro.
set ::engine_bank_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} { continue }
  foreach iterm [$gated getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      lappend ::engine_bank_gates [$inst getName]
      break
    }
  }
}
set expected_gates [expr {2 * 8 * $::env(ENGINE_ROWS)}]
if {[llength $::engine_bank_gates] != $expected_gates} {
  utl::error FLW 9140 "found [llength $::engine_bank_gates] bank gates, expected $expected_gates"
}
foreach name $::engine_bank_gates {
  [[$block findInst $name] findITerm CLK] disconnect
}
utl::info FLW 9141 "[llength $::engine_bank_gates] bank gates taken off the clock until the tree is built"

# trunk
# Buffers go from the middle of the core back to the pin, each inserted right behind the
# port, so the last one placed drives the one before it.
set clock_port [$block findBTerm core_clk]
set port_net   [$clock_port getNet]
set pin_box    [$clock_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set core  [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set last_x   [expr {[$core xMax] / double($dbu) - 2.0}]
set step     $::env(ENGINE_TRUNK_STEP_UM)
set segments [expr {int(ceil(($last_x - $middle_x) / $step))}]

set ::engine_trunk {}
for {set k 0} {$k <= $segments} {incr k} {
  set x [expr {$middle_x + $k * ($last_x - $middle_x) / $segments}]
  set buffer [insert_buffer -buffer_cell $::env(ENGINE_TRUNK_CELL) -net [$port_net getName] \
    -location [list $x $pin_y] -buffer_name clock_trunk -net_name clock_trunk]
  set_dont_touch $buffer
  lappend ::engine_trunk [get_full_name $buffer]
}
utl::info FLW 9142 "clock trunk of [llength $::engine_trunk] buffers from x [format %.1f $pin_x] to [format %.1f $middle_x] um"
