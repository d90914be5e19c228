# Early tap of the bank clocks, after the tree is built
# The bank gates are taken off the register tree and put on a small tree of their own, so
# that the banks' clock pins arrive the lead ahead of the mean register arrival.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set lead   $::env(ENGINE_BANK_CLOCK_LEAD_PS)
set bank_pattern $::env(ENGINE_BANK_REGEXP)
estimate_parasitics -placement

proc location_um {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc rise_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# mean register arrival
set block_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { lappend block_masters [[$inst getMaster] getName] }
}
set block_masters [lsort -unique $block_masters]
set sum 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $block_masters} { continue }
  set arrival [get_property $pin arrival_max_rise]
  # a spare flop's clock pin is tied, so it has no arrival
  if {$arrival eq "" || [string match -nocase *inf $arrival]} { continue }
  set sum [expr {$sum + $arrival}]
  incr count
}
set register_mean [expr {$sum / $count}]
set target [expr {$register_mean - $lead}]

# bank gates sized for the bank's clock pin
# The wrapper's gate is the smallest one, which gives a bank clock edge of several hundred
# ps. A larger one of the same pins takes its place.
set gate_master [[ord::get_db] findMaster $::env(ENGINE_BANK_GATE_CELL)]
foreach name $::engine_bank_gates {
  set gate [$block findInst $name]
  if {![$gate swapMaster $gate_master]} {
    utl::error FLW 9147 "bank gate $name does not take $::env(ENGINE_BANK_GATE_CELL)"
  }
}

# bank gates by set
set groups [dict create]
foreach name $::engine_bank_gates {
  set gate [$block findInst $name]
  set macro ""
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      set macro [$iterm getInst]
      set macro_pin "[$macro getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {![regexp -- $bank_pattern [$macro getName] -> row index kind]} {
    utl::error FLW 9143 "bank [$macro getName] does not match $bank_pattern"
  }
  set tier [expr {$index < 2 ? "north" : "south"}]
  dict lappend groups "$row $kind $tier" [list $gate $macro_pin]
}

# bank clock tree
# The banks get a small tree of their own: a root buffer in the middle of the strip, fed
# from the trunk's first buffer at the pin, and a buffer for each row that drives the row's
# sixteen gates. Two levels are the most that leave the lead, because each stage of large
# buffers costs about 50 ps at the slow corner. Delay buffers then go in front of a row's
# buffer until its banks' clock pins arrive within the tolerance of the target.
set tolerance [expr {double($::env(ENGINE_BANK_CLOCK_TOLERANCE_PS))}]

proc mean_arrival {pins} {
  estimate_parasitics -placement
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [rise_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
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

proc centre_of {gates} {
  set xs {}
  set ys {}
  foreach gate $gates {
    lassign [location_um $gate] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}

set first [$block findInst [lindex $::engine_trunk end]]
set feed  [[$first findITerm Y] getNet]
lassign [location_um [$block findInst [lindex $::engine_trunk 0]]] mx my
set added [list [add_clock_buffer $::env(ENGINE_BANK_ROOT_CELL) bank_clock_root $feed $mx $my]]
set root_net [$block findNet bank_clock_root]

set row_members [dict create]
dict for {key members} $groups {
  lassign $key row
  foreach member $members { dict lappend row_members $row $member }
}

set rows {}
dict for {row members} $row_members {
  set gates {}
  set pins {}
  foreach member $members {
    lappend gates [lindex $member 0]
    lappend pins [lindex $member 1]
  }
  lassign [centre_of $gates] x y
  set name bank_clock_row$row
  set buffer [add_clock_buffer $::env(ENGINE_BANK_ROW_CELL) $name $root_net $x $y]
  lappend added $buffer
  foreach gate $gates {
    [$gate findITerm CLK] connect [$block findNet $name]
  }

  set arrival [mean_arrival $pins]
  set delays 0
  while {$register_mean - $arrival > $lead + $tolerance && $delays < 8} {
    set input [$buffer findITerm A]
    set source [$input getNet]
    $input disconnect
    set delay [add_clock_buffer $::env(ENGINE_BANK_DELAY_CELL) "${name}_delay$delays" $source $x $y]
    $input connect [$block findNet "${name}_delay$delays"]
    lappend added $delay
    incr delays
    set arrival [mean_arrival $pins]
  }
  lappend rows [list $row $delays $arrival]
}

foreach inst $added {
  set_dont_touch [get_cells [$inst getName]]
}
foreach name $::engine_bank_gates {
  set_dont_touch [get_cells $name]
}

utl::info FLW 9145 "bank clocks: mean register arrival [format %.1f $register_mean] ps, target [format %.1f $target] ps"
foreach item $rows {
  lassign $item row delays arrival
  utl::info FLW 9146 [format "bank clocks of row %d: %d delay buffers, mean arrival %6.1f ps, %5.1f ps ahead" \
    $row $delays $arrival [expr {$register_mean - $arrival}]]
}
dict for {key members} $groups {
  set arrivals {}
  foreach member $members { lappend arrivals [rise_arrival [lindex $member 1]] }
  utl::info FLW 9148 [format "bank clocks %-20s %6.1f to %6.1f ps" $key \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
