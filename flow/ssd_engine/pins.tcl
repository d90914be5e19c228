# Engine pins by edge

# A speed grade keeps the release's pins.
if {[info exists ::env(ENGINE_PINS_FROM_DEF)]} {
  set pins_def $::env(ENGINE_PINS_FROM_DEF)
  source [file join [file dirname [info script]] .. pins_from_def.tcl]
  return
}

# Descriptors enter on the west, verdicts, reports and the east-fed controls on the east; scan
# chains run north to south, chain k in the k-th eighth of the width.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]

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
  if {$names eq {}} { utl::error FLW 9110 "no port matches $patterns" }
  return $names
}

set_io_pin_constraint -pin_names [ports_matching {desc_*}] -region left:*
set_io_pin_constraint -pin_names [ports_matching {vrd_* rpt_* threshold* epoch*}] -region right:*
set_io_pin_constraint -pin_names [ports_matching {scan_en}] -region top:*

# Fixed pins: the clock at mid-height on the east edge, scan ends over and under their chain.
place_pin -pin_name core_clk -layer $::env(ENGINE_PIN_LAYER_H) -location [list $die_w [expr {$die_h / 2}]] \
  -force_to_die_boundary
place_pin -pin_name rst_n -layer $::env(ENGINE_PIN_LAYER_H) -location [list $die_w [expr {$die_h / 2 + 1.0}]] \
  -force_to_die_boundary
set chains $::env(ENGINE_SCAN_CHAINS)
for {set chain 0} {$chain < $chains} {incr chain} {
  set x [expr {($chain + 0.5) * $die_w / $chains}]
  place_pin -pin_name "scan_in\[$chain\]" -layer $::env(ENGINE_PIN_LAYER_V) -location [list $x $die_h] \
    -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer $::env(ENGINE_PIN_LAYER_V) -location [list $x 0] \
    -force_to_die_boundary
}

place_pins -hor_layers $::env(ENGINE_PIN_LAYER_H) -ver_layers $::env(ENGINE_PIN_LAYER_V)
