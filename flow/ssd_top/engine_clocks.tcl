# Balance of the engines' clocks to the top's, after the tree is built
# An engine's registers lie its published insertion delay (the slow corner's mean, from its
# hand-off views) behind its clock pin. The tree builder leaves them early against the top's
# registers that trade data with that engine (its report queue, settings and verdict output
# registers). Delay buffers ahead of the engine's clock pin close the gap to within the
# tolerance, as long as each one brings the engine nearer; an engine that is late is reported
# and left as it is.

# The published figure sits beside the engine's LEF among the views that the top reads.
set tolerance 8.0
set delay_cell BUFx2_ASAP7_75t_L

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set insertion_file ""
foreach lef $::env(ADDITIONAL_LEFS) {
  if {[file tail $lef] eq "ssd_engine.lef"} {
    set insertion_file [file join [file dirname $lef] ssd_engine_insertion.txt]
  }
}
if {$insertion_file eq ""} {
  utl::error FLW 9254 "the engine's LEF is not among the layout's LEFs"
}

if {![file exists $insertion_file]} {
  utl::warn FLW 9250 "no published insertion delay in $insertion_file (early views): engine clocks left as built"
  return
}
set insertion ""
set file [open $insertion_file]
foreach line [split [read $file] \n] {
  if {[regexp {^slow\s+([0-9.]+)\s} $line -> mean]} { set insertion $mean }
}
close $file
if {$insertion eq ""} {
  utl::error FLW 9251 "no slow-corner insertion delay in $insertion_file"
}

proc late_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} { continue }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} { return "" }
  return [expr {$sum / $count}]
}

# the top's registers that trade data with each engine
set port_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins -clock core_clk] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} { continue }
  set name [get_full_name $cell]
  if {[regexp {^(g_report|g_settings)\\?\[(\d)\\?\]\.} $name -> kind port]} {
    dict lappend port_pins $port $pin
  }
}

estimate_parasitics -placement
set added {}
foreach inst [$block getInsts] {
  if {![regexp -- $::env(TOP_ENGINE_REGEXP) [$inst getName] -> port]} { continue }
  set iterm [$inst findITerm core_clk]
  set pin "[$inst getName]/core_clk"
  if {![dict exists $port_pins $port]} {
    utl::error FLW 9252 "no registers of the top trade data with [$inst getName]"
  }
  set top_mean [mean_arrival [dict get $port_pins $port]]
  set target [expr {$top_mean - $insertion}]
  set arrival [late_arrival $pin]
  set box [$iterm getBBox]
  set x [expr {[$box xMax] + round(1.0 * $dbu)}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set group [$block findGroup "engine${port}_band"]

  set delays 0
  while {$target - $arrival > $tolerance && $delays < 8} {
    set feed [$iterm getNet]
    set name "engine${port}_clock_delay$delays"
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] "${name}_buf"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {$group ne "NULL"} { $group addInst $buffer }
    $iterm disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    estimate_parasitics -placement
    set later [late_arrival $pin]

    # A cell that leaves the engine further off than it was is taken out again.
    if {abs($later - $target) >= abs($target - $arrival)} {
      $iterm disconnect
      [$buffer findITerm A] disconnect
      [$buffer findITerm Y] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      $iterm connect $feed
      estimate_parasitics -placement
      break
    }
    lappend added $buffer
    incr delays
    set arrival $later
  }
  utl::info FLW 9253 [format "engine clock %s: top registers %.1f ps, engine registers %.1f ps (pin %.1f + %.1f), %+.1f ps, %d delay cells" \
    $pin $top_mean [expr {$arrival + $insertion}] $arrival $insertion [expr {$arrival + $insertion - $top_mean}] $delays]
}

foreach inst $added {
  set_dont_touch [get_cells [$inst getName]]
}
