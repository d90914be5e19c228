# Top pins by edge

# A speed grade keeps the release's pins.
if {[info exists ::env(TOP_PINS_FROM_DEF)]} {
  set pins_def $::env(TOP_PINS_FROM_DEF)
  source [file join [file dirname [info script]] .. pins_from_def.tcl]
  return
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]
set layer_h $::env(TOP_PIN_LAYER_H)
set layer_v $::env(TOP_PIN_LAYER_V)

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {$names eq {}} { utl::error FLW 9210 "no port matches $patterns" }
  return $names
}

# pin centre of an engine's port, in um
proc engine_pin {engine name} {
  set iterm [$engine findITerm $name]
  if {$iterm eq "NULL"} { utl::error FLW 9211 "[$engine getName] has no pin $name" }
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set engines [dict create]
foreach inst [$block getInsts] {
  if {[regexp -- $::env(TOP_ENGINE_REGEXP) [$inst getName] -> port]} {
    dict set engines $port $inst
  }
}
set engine_east [expr {[[[dict get $engines 0] getBBox] xMax] / double($dbu)}]
set strip_x "[format %.2f [expr {$engine_east + 1.0}]]-[format %.2f [expr {$die_w - 1.0}]]"

# descriptors, west edge, each level with its engine's pin
foreach port {0 1 2 3} {
  set engine [dict get $engines $port]
  foreach iterm [$engine getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match desc_* $pin]} { continue }
    lassign [engine_pin $engine $pin] x y
    place_pin -pin_name [regsub {^desc_} $pin "desc${port}_"] -layer $layer_h -location [list 0 $y] \
      -force_to_die_boundary
  }
}

# scan chains enter right above engine 0's scan inputs
set engine [dict get $engines 0]
for {set chain 0} {$chain < $::env(TOP_SCAN_CHAINS)} {incr chain} {
  lassign [engine_pin $engine "scan_in\[$chain\]"] x y
  place_pin -pin_name "scan_in\[$chain\]" -layer $layer_v -location [list $x $die_h] -force_to_die_boundary
}

# The control chain's ends stand at the west end of the strip; scan_in[8] drives nothing until
# the chains are stitched, so no region would hold it.
set control_x [expr {$engine_east + 2.0}]
place_pin -pin_name "scan_in\[8\]" -layer $layer_v -location [list $control_x $die_h] -force_to_die_boundary
place_pin -pin_name "scan_out\[8\]" -layer $layer_v -location [list $control_x 0] -force_to_die_boundary

# clock and reset at mid-height on the east edge
set middle [expr {$die_h / 2.0}]
place_pin -pin_name core_clk -layer $layer_h -location [list $die_w $middle] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer $layer_h -location [list $die_w [expr {$middle + 1.0}]] \
  -force_to_die_boundary

# verdicts in their engine's band, alerts around mid-height, both east
foreach port {0 1 2 3} {
  set box [[dict get $engines $port] getBBox]
  set band "[format %.2f [expr {[$box yMin] / double($dbu)}]]-[format %.2f [expr {[$box yMax] / double($dbu)}]]"
  set_io_pin_constraint -pin_names [ports_matching "vrd${port}_*"] -region right:$band
}
set alert_band "[format %.2f [expr {$middle - 20.0}]]-[format %.2f [expr {$middle + 20.0}]]"
set_io_pin_constraint -pin_names [ports_matching {alert_*}] -region right:$alert_band

# control port, its clock and reset and scan enable over the east strip; scan outputs under it
set_io_pin_constraint -pin_names [ports_matching {ctl_* cfg_clk cfg_rst_n scan_en}] -region top:$strip_x
set_io_pin_constraint -pin_names [ports_matching [list {scan_out\[[0-7]\]}]] -region bottom:$strip_x

place_pins -hor_layers $layer_h -ver_layers $layer_v
