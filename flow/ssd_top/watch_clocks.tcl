# Early tap of the watch macros' clocks, after the tree is built
# Each watch gate hangs on a buffer of its own, fed from the tree net whose arrival leaves the
# macro's clock pin the lead ahead of the mean register arrival.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set lead  $::env(TOP_WATCH_CLOCK_LEAD_PS)
set tolerance [expr {double($::env(TOP_WATCH_CLOCK_TOLERANCE_PS))}]
estimate_parasitics -placement

proc location_um {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc rise_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# mean arrival of the core_clk registers, macros and engines left out
set sum 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins -clock core_clk] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} { continue }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} { continue }
  set sum [expr {$sum + $arrival}]
  incr count
}
set register_mean [expr {$sum / $count}]
set target [expr {$register_mean - $lead}]

# gates sized for a macro's clock pin and placed beside it
# The placer puts a gate by its enable logic, up to 43 um from the macro's clock pin.
set gate_master [[ord::get_db] findMaster $::env(TOP_WATCH_GATE_CELL)]
set gates {}
set macro_pins {}
foreach name $::top_watch_gates {
  set gate [$block findInst $name]
  if {![$gate swapMaster $gate_master]} {
    utl::error FLW 9242 "watch gate $name does not take $::env(TOP_WATCH_GATE_CELL)"
  }
  lappend gates $gate
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      lappend macro_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set box [$iterm getBBox]
      set gate_x [expr {[$box xMin] - round(2.0 * $dbu) - [[$gate getMaster] getWidth]}]
      $gate setLocation $gate_x [expr {([$box yMin] + [$box yMax]) / 2}]
      $gate setPlacementStatus PLACED
    }
  }
}

proc add_clock_buffer {master_name name input x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "${name}_buf"]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $inst
}

proc pin_arrival {pin} {
  estimate_parasitics -placement
  return [rise_arrival $pin]
}

# taps
# Each gate gets a buffer beside it. Its tap is the tree's latest buffer within reach of the
# gate that leaves the macro's clock pin no later than the target; the buffers nearest the
# target are tried first. Delay buffers then close the rest of the gap.
# Only buffers of core_clk's own tree qualify: those behind a clock gate stop with its enable.
set reach 80.0
set candidates {}
foreach inst [$block getInsts] {
  if {![string match clkbuf*_core_clk [$inst getName]]} { continue }
  if {[[$inst findITerm Y] getNet] eq "NULL"} { continue }
  set arrival [rise_arrival "[$inst getName]/Y"]
  if {$arrival < $target} { lappend candidates [list $inst $arrival] }
}
set candidates [lsort -real -decreasing -index 1 $candidates]

set added {}
set taps {}
foreach gate $gates macro_pin $macro_pins {
  lassign [location_um $gate] gate_x gate_y
  set name "watch_clock[llength $taps]"
  set buffer ""
  set tap_arrival ""
  foreach candidate $candidates {
    lassign $candidate source source_arrival
    lassign [location_um $source] x y
    if {abs($x - $gate_x) + abs($y - $gate_y) > $reach} { continue }
    set tap_arrival $source_arrival
    if {$buffer eq ""} {
      set buffer [add_clock_buffer $::env(TOP_WATCH_BUFFER_CELL) $name \
        [[$source findITerm Y] getNet] $gate_x $gate_y]
      [$gate findITerm CLK] connect [$block findNet $name]
    } else {
      set input [$buffer findITerm A]
      $input disconnect
      $input connect [[$source findITerm Y] getNet]
    }
    set arrival [pin_arrival $macro_pin]
    if {$arrival <= $target + $tolerance} { break }
  }
  if {$buffer eq ""} { utl::error FLW 9243 "no clock buffer within $reach um of [$gate getName]" }
  lappend added $buffer
  lappend taps [list [$gate getName] $tap_arrival]

  set delays 0
  while {$target - $arrival > $tolerance && $delays < 8} {
    set input [$buffer findITerm A]
    set feed [$input getNet]
    $input disconnect
    set delay [add_clock_buffer $::env(TOP_WATCH_DELAY_CELL) "${name}_delay$delays" $feed $gate_x $gate_y]
    $input connect [$block findNet "${name}_delay$delays"]
    lappend added $delay
    incr delays
    set arrival [pin_arrival $macro_pin]
  }
}

foreach inst $added {
  set_dont_touch [get_cells [$inst getName]]
}
foreach gate $gates {
  set_dont_touch [get_cells [$gate getName]]
}

utl::info FLW 9244 [format "watch clocks: mean register arrival %.1f ps, target %.1f ps, %d cells added" \
  $register_mean $target [llength $added]]
foreach pin $macro_pins tap $taps {
  set pin_arrival [rise_arrival $pin]
  utl::info FLW 9245 [format "watch clock %-45s tap at %6.1f ps, pin at %6.1f ps, %5.1f ps ahead" $pin \
    [lindex $tap 1] $pin_arrival [expr {$register_mean - $pin_arrival}]]
}
