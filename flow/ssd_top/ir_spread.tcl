# Static drop of the top with each engine's current spread over its supply crossings
#   env: IR_DIR, IR_LIBS, IR_ODB, IR_SDC, IR_SPEF, IR_CONFIG, IR_ENGINE_MW, IR_SINGLE_FEED

set start [clock milliseconds]
set out $::env(IR_DIR)
file mkdir $out
set supply 0.7
set rails {VDD VSS}
set engine_master ssd_engine
set engine_watts [expr {$::env(IR_ENGINE_MW) / 1000.0}]
set single_feed $::env(IR_SINGLE_FEED)

# sign-off configuration
# Only the keys used here are read: [power] sources and macro_mw, [limits] ir_drop_pct, and the
# include line. A line of a sources list that does not parse stops the run.
proc read_config {path} {
  upvar config config
  if {![file readable $path]} { error "ir_spread: cannot read $path" }
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set table ""
  set pending ""
  foreach line $lines {
    if {$pending ne ""} {
      if {[regexp {^\s*\]\s*$} $line]} {
        dict set config sources $pending $points
        set pending ""
        continue
      }
      set pattern {\["(\w+)",\s*(-?[0-9.]+),\s*(-?[0-9.]+)\]}
      if {![regexp {^[\s,]*$} [regsub -all $pattern $line ""]]} {
        error "ir_spread: $path: unparsed line in sources.$pending: [string trim $line]"
      }
      foreach {entry layer x y} [regexp -all -inline $pattern $line] {
        lappend points [list $layer $x $y]
      }
      continue
    }
    if {[regexp {^\[\[?([^\]]+)\]\]?\s*(#.*)?$} $line -> table]} { continue }
    if {$table eq "" && [regexp {^\s*include\s*=\s*"([^"]+)"} $line -> include]} {
      dict lappend config includes $include
    } elseif {$table eq "power" && [regexp {^\s*sources\.(\w+)\s*=\s*(.*)$} $line -> net text]} {
      if {![regexp {^\[\s*$} [string trim $text]]} {
        error "ir_spread: $path: sources.$net must open a list of one point a line"
      }
      set pending $net
      set points {}
    } elseif {$table eq "power" && [regexp {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)\s*(#.*)?$} $line -> macro mw]} {
      dict set config macro_mw $macro $mw
    } elseif {$table eq "limits" && [regexp {^\s*ir_drop_pct\s*=\s*([0-9.]+)\s*(#.*)?$} $line -> pct]} {
      dict set config ir_drop_pct $pct
    }
  }
  if {$pending ne ""} { error "ir_spread: $path: sources.$pending is not closed" }
}

set config [dict create sources {} macro_mw {} includes {}]
read_config $::env(IR_CONFIG)
foreach include [dict get $config includes] { read_config $include }
if {![dict exists $config ir_drop_pct]} { error "ir_spread: no ir_drop_pct in $::env(IR_CONFIG) or its includes" }
set budget [dict get $config ir_drop_pct]
foreach rail $rails {
  if {![dict exists $config sources $rail] || [llength [dict get $config sources $rail]] == 0} {
    error "ir_spread: no sources for $rail in $::env(IR_CONFIG)"
  }
}

# design
foreach lib $::env(IR_LIBS) { read_liberty $lib }
read_db $::env(IR_ODB)

# The final constraints name the slow library in their driving cells, so a copy without those
# lines is read, as for the hand-off views.
set file [open $::env(IR_SDC)]
set constraints [read $file]
close $file
set sdc $out/ssd_top_ir.sdc
set file [open $sdc w]
foreach line [split $constraints "\n"] {
  if {![string match "set_driving_cell*" $line]} { puts $file $line }
}
close $file
read_sdc $sdc
read_spef $::env(IR_SPEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set engines {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $engine_master} {
    lappend engines $inst
  } elseif {[$master isBlock]} {
    lappend macros $inst
  }
}
if {[llength $engines] == 0} { error "ir_spread: no instance of $engine_master in the design" }
if {$single_feed ne "" && $single_feed ni [lmap engine $engines { $engine getName }]} {
  error "ir_spread: no engine $single_feed"
}

# cell power
# The top's own cells take the session's default activity (0.1 transitions a cycle on the
# inputs, clocks at their full rate, propagated through the logic), which needs no workload.
tee -file $out/power.rpt {report_power}
set corner [sta::cmd_corner]
set design_power [sta::design_power $corner]
set cell_watts [expr {[lindex $design_power 3] - [lindex $design_power 19]}]

# With IR_TOP_CELL_MW set (the top's own cells at the workload, from the power check of the top's
# whole sign-off run), every cell keeps its share of the default-activity power, scaled to that
# total, since the default activity toggles the watch table and queues far more often than the
# workload does.
set cell_basis "default activity"
if {[info exists ::env(IR_TOP_CELL_MW)] && $::env(IR_TOP_CELL_MW) ne ""} {
  set scale [expr {$::env(IR_TOP_CELL_MW) / 1000.0 / $cell_watts}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { continue }
    set watts [lindex [sta::instance_power [sta::find_instance [$inst getName]] $corner] 3]
    if {$watts > 0} { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$watts * $scale}] }
  }
  set cell_basis [format "default activity %.2f mW, scaled to the workload's" [expr {$cell_watts * 1e3}]]
  set cell_watts [expr {$::env(IR_TOP_CELL_MW) / 1000.0}]
}

# Each watch macro takes its Liberty power plus the stated figure, as the sign-off
# configuration counts a macro. The engines carry no power of their own here.
set macro_watts 0.0
foreach inst $macros {
  set name [[$inst getMaster] getName]
  if {![dict exists $config macro_mw $name]} { error "ir_spread: no macro_mw for $name ([$inst getName])" }
  set liberty [lindex [sta::instance_power [sta::find_instance [$inst getName]] $corner] 3]
  set watts [expr {$liberty + [dict get $config macro_mw $name] / 1000.0}]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set macro_watts [expr {$macro_watts + $watts}]
}
foreach engine $engines {
  set_pdnsim_inst_power -inst [$engine getName] -power 0
}

# crossings
# A crossing is where one of the top's M7 straps of a rail lies over an engine's M6 pin of the
# same rail. Each must hold an M6-M7 via of the top's grid.
proc via_layers {box} {
  if {[$box getBlockVia] ne "NULL"} {
    set via [$box getBlockVia]
  } else {
    set via [$box getTechVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set crossings [dict create]
foreach rail $rails {
  set net [$block findNet $rail]
  if {$net eq "NULL"} { error "ir_spread: no net $rail" }
  set straps {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {[via_layers $box] eq {M6 M7}} {
          lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      } elseif {[[$box getTechLayer] getName] eq "M7"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  foreach engine $engines {
    set transform [$engine getTransform]
    set outline [$engine getBBox]
    set engine_vias {}
    foreach via $vias {
      lassign $via vx0 vy0 vx1 vy1
      if {$vx0 >= [$outline xMin] && $vx1 <= [$outline xMax] && $vy0 >= [$outline yMin] && $vy1 <= [$outline yMax]} {
        lappend engine_vias $via
      }
    }
    set mterm [[$engine getMaster] findMTerm $rail]
    if {$mterm eq "NULL"} { error "ir_spread: [$engine getName] has no $rail pin" }
    set list {}
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M6"} { continue }
        set pin [odb::Rect]
        $pin init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $pin
        foreach strap $straps {
          lassign $strap x0 y0 x1 y1
          set left [expr {max($x0, [$pin xMin])}]
          set right [expr {min($x1, [$pin xMax])}]
          set bottom [expr {max($y0, [$pin yMin])}]
          set top [expr {min($y1, [$pin yMax])}]
          if {$left >= $right || $bottom >= $top} { continue }
          set landed 0
          foreach via $engine_vias {
            lassign $via vx0 vy0 vx1 vy1
            set vx [expr {($vx0 + $vx1) / 2}]
            set vy [expr {($vy0 + $vy1) / 2}]
            if {$vx >= $left && $vx <= $right && $vy >= $bottom && $vy <= $top} {
              set landed 1
              break
            }
          }
          if {!$landed} {
            error [format "ir_spread: %s crossing of %s at (%.3f, %.3f) um has no M6-M7 via" \
              $rail [$engine getName] [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}]]
          }
          lappend list [list $left $bottom $right $top]
        }
      }
    }
    if {[llength $list] == 0} { error "ir_spread: no $rail crossing over [$engine getName]" }
    dict set crossings $rail [$engine getName] $list
  }
}

# feed cells
# Each crossing gets a placeholder block whose only pin is an M6 rectangle over the via's
# landing, so the analysis joins it to the grid there. The LEF is written for this session only.
set masters [dict create]
foreach rail $rails {
  dict for {name list} [dict get $crossings $rail] {
    foreach crossing $list {
      lassign $crossing left bottom right top
      dict set masters "engine_feed_${rail}_[expr {$right - $left}]x[expr {$top - $bottom}]" \
        [list $rail [expr {$right - $left}] [expr {$top - $bottom}]]
    }
  }
}
set lef $out/engine_feeds.lef
set file [open $lef w]
puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
dict for {master shape} $masters {
  lassign $shape rail width height
  set size [format "%.4f BY %.4f" [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]
  set use [expr {$rail eq "VDD" ? "POWER" : "GROUND"}]
  puts $file "MACRO $master\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $size ;"
  puts $file "  PIN $rail\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  puts $file "        RECT 0 0 [string map {" BY " " "} $size] ;\n    END\n  END $rail\nEND $master"
}
puts $file "END LIBRARY"
close $file
read_lef -library $lef

set feeds [dict create]
foreach rail $rails {
  set net [$block findNet $rail]
  foreach engine $engines {
    set name [$engine getName]
    set list [dict get $crossings $rail $name]
    set watts [expr {$engine_watts / [llength $list]}]

    # The bad-input run puts all of one engine's current on the crossing nearest its centre.
    set nearest -1
    if {$name eq $single_feed} {
      set box [$engine getBBox]
      set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set best inf
      set index 0
      foreach crossing $list {
        lassign $crossing left bottom right top
        set distance [expr {hypot(($left + $right) / 2.0 - $cx, ($bottom + $top) / 2.0 - $cy)}]
        if {$distance < $best} {
          set best $distance
          set nearest $index
        }
        incr index
      }
    }

    set index 0
    foreach crossing $list {
      lassign $crossing left bottom right top
      set master [[ord::get_db] findMaster "engine_feed_${rail}_[expr {$right - $left}]x[expr {$top - $bottom}]"]
      set feed_name "${name}_feed_${rail}_$index"
      set feed [odb::dbInst_create $block $master $feed_name]
      $feed setLocation $left $bottom
      $feed setPlacementStatus FIRM
      [$feed findITerm $rail] connect $net
      if {$nearest < 0} {
        set feed_watts $watts
      } elseif {$index == $nearest} {
        set feed_watts $engine_watts
      } else {
        set feed_watts 0
      }
      set_pdnsim_inst_power -inst $feed_name -power $feed_watts
      dict set feeds $rail $feed_name [list $name [expr {($left + $right) / 2.0 / $dbu}] \
        [expr {($bottom + $top) / 2.0 / $dbu}]]
      incr index
    }
  }
}

# analysis
# The sources are the feed points of the sign-off configuration, each a point on a strap of its
# rail, so each is given a square far smaller than the strap.
set engine_names [lmap engine $engines { $engine getName }]
set results [dict create]
foreach rail $rails {
  set net [$block findNet $rail]
  set volts [expr {$rail eq "VDD" ? $supply : 0.0}]
  set vsrc $out/$rail.vsrc
  set file [open $vsrc w]
  foreach source [dict get $config sources $rail] {
    lassign $source layer x y
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set on_strap 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} { continue }
        if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
          set on_strap 1
          break
        }
      }
      if {$on_strap} { break }
    }
    if {!$on_strap} { error "ir_spread: $rail source ($x, $y) um lies on no $layer wire of $rail" }
    puts $file "$x, $y, 0.1, $volts"
  }
  close $file

  set_pdnsim_net_voltage -net $rail -voltage $volts
  analyze_power_grid -net $rail -vsrc $vsrc -voltage_file $out/$rail.voltage.csv \
    -enable_em -em_outfile $out/$rail.current.csv

  # voltage file
  # Every pin of the rail is listed; the engines' own pins carry no current here, so their
  # single node stands for no real pin and is left out of the worst drop.
  set file [open $out/$rail.voltage.csv]
  gets $file header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    error "ir_spread: $rail.voltage.csv has an unknown header: $header"
  }
  set worst -1.0
  set found [dict create]
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      error "ir_spread: $rail.voltage.csv: unparsed line: $line"
    }
    lassign $fields instance terminal layer x y voltage
    set drop [expr {abs($volts - $voltage) / $supply * 100.0}]
    if {[dict exists $feeds $rail $instance]} {
      lassign [dict get $feeds $rail $instance] engine fx fy
      if {abs($x - $fx) > 0.001 || abs($y - $fy) > 0.001} {
        error "ir_spread: $instance is listed at ($x, $y) um, away from its crossing ($fx, $fy)"
      }
      dict set found $instance $drop
    } elseif {$instance in $engine_names} {
      continue
    }
    if {$drop > $worst} {
      set worst $drop
      set worst_at [format "%s (%.3f, %.3f)" $instance $x $y]
    }
  }
  close $file
  if {$worst < 0} { error "ir_spread: $rail.voltage.csv lists no pin" }

  # drop at the crossings, by engine
  set rows {}
  set all {}
  foreach engine $engine_names {
    set drops {}
    dict for {feed record} [dict get $feeds $rail] {
      if {[lindex $record 0] ne $engine} { continue }
      if {![dict exists $found $feed]} { error "ir_spread: $feed is missing from $rail.voltage.csv" }
      lappend drops [dict get $found $feed]
    }
    lappend all {*}$drops
    lappend rows [list $engine [llength $drops] [tcl::mathfunc::max {*}$drops] \
      [expr {[tcl::mathop::+ {*}$drops] / [llength $drops]}]]
  }

  # current file
  # Every M6-M7 via current over an engine must fall on one of its crossings. The file gives
  # magnitudes only, so a sum above the engine's own current shows current running back up
  # after passing along the engine's M6 pins.
  set file [open $out/$rail.current.csv]
  gets $file header
  if {![string match "Node0 Layer,*,Current" $header]} {
    error "ir_spread: $rail.current.csv has an unknown header: $header"
  }
  set via_amps [dict create]
  set crossing_amps [dict create]
  foreach engine $engine_names {
    dict set via_amps $engine 0.0
    dict set crossing_amps $engine [lrepeat [llength [dict get $crossings $rail $engine]] 0.0]
  }
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 6]]} {
      error "ir_spread: $rail.current.csv: unparsed line: $line"
    }
    lassign $fields layer0 x0 y0 layer1 x1 y1 amps
    if {[lsort [list $layer0 $layer1]] ne {M6 M7}} { continue }
    set px [expr {round($x0 * $dbu)}]
    set py [expr {round($y0 * $dbu)}]
    foreach engine $engines {
      set box [$engine getBBox]
      if {$px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]} { continue }
      set name [$engine getName]
      set index -1
      set position 0
      foreach crossing [dict get $crossings $rail $name] {
        lassign $crossing left bottom right top
        if {$px >= $left && $px <= $right && $py >= $bottom && $py <= $top} {
          set index $position
          break
        }
        incr position
      }
      if {$index < 0} { error "ir_spread: $rail via current at ($x0, $y0) um over $name is at no crossing" }
      dict set via_amps $name [expr {[dict get $via_amps $name] + abs($amps)}]
      set per_crossing [dict get $crossing_amps $name]
      lset per_crossing $index [expr {[lindex $per_crossing $index] + abs($amps)}]
      dict set crossing_amps $name $per_crossing
      break
    }
  }
  close $file
  set current_rows {}
  foreach engine $engine_names {
    set amps [dict get $via_amps $engine]
    set per_crossing [dict get $crossing_amps $engine]
    set carrying [llength [lsearch -all -not -exact -real $per_crossing 0.0]]
    lappend current_rows [list $engine [expr {$amps * 1e3}] $carrying \
      [expr {[tcl::mathfunc::max {*}$per_crossing] * 1e3}]]
  }

  dict set results $rail [dict create worst $worst worst_at $worst_at rows $rows \
    crossing_worst [tcl::mathfunc::max {*}$all] crossing_mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] \
    currents $current_rows sources [llength [dict get $config sources $rail]]]
}

# report
set status PASS
set lines {}
lappend lines "ssd_top static drop, engine current spread over the supply crossings"
lappend lines [format "database     %s" $::env(IR_ODB)]
lappend lines [format "power        top cells %.2f mW (%s), watch macros %.2f mW, %d engines at %.1f mW" \
  [expr {$cell_watts * 1e3}] $cell_basis [expr {$macro_watts * 1e3}] [llength $engines] [expr {$engine_watts * 1e3}]]
if {$single_feed ne ""} {
  lappend lines "bad input    all of $single_feed's current on its crossing nearest the centre"
}
lappend lines [format "budget       %.2f %% of %.2f V" $budget $supply]
lappend lines ""
lappend lines "rail  sources  worst %  at                                            crossings worst %  mean %  result"
foreach rail $rails {
  set result [dict get $results $rail]
  set verdict [expr {[dict get $result worst] > $budget ? "FAIL" : "pass"}]
  if {$verdict eq "FAIL"} { set status FAIL }
  lappend lines [format "%-4s  %7d  %7.3f  %-44s  %17.3f  %6.3f  %s" $rail [dict get $result sources] \
    [dict get $result worst] [dict get $result worst_at] [dict get $result crossing_worst] \
    [dict get $result crossing_mean] $verdict]
}
lappend lines ""
lappend lines "rail  engine      crossings  worst %  mean %  via current mA  via arrays  largest mA"
foreach rail $rails {
  set result [dict get $results $rail]
  foreach row [dict get $result rows] current [dict get $result currents] {
    lassign $row engine count worst mean
    lassign $current - amps arrays largest
    lappend lines [format "%-4s  %-10s  %9d  %7.3f  %6.3f  %14.2f  %10d  %10.3f" \
      $rail $engine $count $worst $mean $amps $arrays $largest]
  }
}
lappend lines ""
lappend lines [format "run time     %.0f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
lappend lines "result       $status"
set file [open $out/ir_spread.rpt w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
if {$status ne "PASS"} { exit 1 }
