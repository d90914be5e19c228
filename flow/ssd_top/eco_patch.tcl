# Functional patch of an ECO on the routed database: the hook of the ECO stage's first round
#
# The changed registers' cones (ECO_CONES, written by eco_cones.tcl from the patched RTL's
# netlist) are copied into the database. Their leaves join the nets of the registers, macros and
# ports of the same names, and each register's D pin and its clock gate's enable move to the
# copied cones. The gates that then drive nothing are swept, back to the first gate that still
# drives something. The copied cells are put at the middle of the pins that they join, for the
# ECO stage to legalise among the locked cells of the start, and every net that lost or gained a
# pin loses its wires, to be routed again.

source $::env(ECO_CONES)

namespace eval eco_patch {
  variable block [ord::get_db_block]
  variable db [ord::get_db]
  variable prefix eco1_
  variable touched [dict create]

  proc fail {id text} { utl::error FLW $id $text }

  # A register is found by its name, or else by its name without the suffix that names its kind
  # of flop, which changes with the flop's enable ($_DFFE_PP_ in the database for $_DFF_P_).
  proc base_name {name} {
    regsub {\$_[A-Z]+(_[A-Z0-9]+)*_$} $name {} name
    return $name
  }

  variable registers [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      dict set registers [base_name [$inst getName]] $inst
    }
  }

  proc db_inst {name} {
    variable block
    variable registers
    set inst [$block findInst $name]
    if {$inst eq "NULL" && [dict exists $registers [base_name $name]]} {
      set inst [dict get $registers [base_name $name]]
    }
    if {$inst eq "NULL"} { fail 9410 "no instance $name in the database" }
    return $inst
  }

  proc touch {net} {
    variable touched
    if {$net ne "NULL"} { dict set touched [$net getName] $net }
  }

  # the clock gate that drives a register, back through the clock tree's buffers and inverters
  proc clock_gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} { return "" }
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} { return $driver }
      if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return "" }
      set input ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { set input [$iterm getNet] }
      }
      if {$input eq "" || $input eq "NULL"} { return "" }
      set net $input
    }
    return ""
  }

  # registers below a clock gate, forward through the clock tree's buffers and inverters
  proc gated_registers {gate} {
    set result {}
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending] > 0} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
          }
        } else {
          lappend result [$inst getName]
        }
      }
    }
    return $result
  }

  proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr count }
    }
    return $count
  }
}

# nets that the copied cones read or drive
set eco_patch::used [dict create]
foreach endpoint $eco_endpoints { dict set eco_patch::used [lindex $endpoint 3] 1 }
foreach cell $eco_cells {
  lassign $cell name master pins
  foreach {pin net} $pins {
    set mterm [[$eco_patch::db findMaster $master] findMTerm $pin]
    if {$mterm eq "NULL"} { eco_patch::fail 9411 "cell $master has no pin $pin" }
    if {[$mterm getIoType] eq "INPUT"} { dict set eco_patch::used $net 1 }
  }
}

# leaves: nets of the database that drive the cones
set eco_patch::nets [dict create]
foreach leaf $eco_leaves {
  set kind [lindex $leaf 1]
  if {$kind eq "port"} {
    set bterm [$eco_patch::block findBTerm [lindex $leaf 2]]
    if {$bterm eq "NULL"} { eco_patch::fail 9412 "no port [lindex $leaf 2] in the database" }
    set net [$bterm getNet]
  } else {
    set iterm [[eco_patch::db_inst [lindex $leaf 2]] findITerm [lindex $leaf 3]]
    if {$iterm eq "NULL"} { eco_patch::fail 9413 "no pin [lindex $leaf 2]/[lindex $leaf 3] in the database" }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      eco_patch::fail 9414 "pin [lindex $leaf 2]/[lindex $leaf 3] drives no net in the database"
    }
  }
  dict set eco_patch::nets [lindex $leaf 0] $net
}

# copied cells, with a net of their own for every cone net that is not a leaf
set eco_patch::added {}
set net_index 0
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $eco_patch::block [$eco_patch::db findMaster $master] \
    $eco_patch::prefix[string map {\\ {} [ _ ] _ . _ $ _} $name]]
  if {$inst eq "NULL"} { eco_patch::fail 9415 "cell $name could not be copied" }
  lappend eco_patch::added $inst
  foreach {pin net_name} $pins {
    if {![dict exists $eco_patch::used $net_name]} { continue }
    if {![dict exists $eco_patch::nets $net_name]} {
      set net [odb::dbNet_create $eco_patch::block ${eco_patch::prefix}net_[incr net_index]]
      dict set eco_patch::nets $net_name $net
    }
    set net [dict get $eco_patch::nets $net_name]
    [$inst findITerm $pin] connect $net
    eco_patch::touch $net
  }
}

# endpoints move to the copied cones; the nets that they leave are swept below
set eco_patch::left {}
set eco_patch::gates [dict create]
set eco_patch::removed {}
foreach endpoint $eco_endpoints {
  lassign $endpoint kind register pin net_name extra
  if {![dict exists $eco_patch::nets $net_name]} { eco_patch::fail 9416 "endpoint net $net_name is not in the cones" }
  set inst [eco_patch::db_inst $register]
  set gate [eco_patch::clock_gate_of $inst]
  if {$kind eq "register" && ($gate ne "") != $extra} {
    eco_patch::fail 9420 "[$inst getName] has a clock gate in one of the netlist and the database only"
  }
  if {$kind eq "gate"} {
    if {$gate eq ""} { eco_patch::fail 9417 "no clock gate drives $register in the database" }
    set below [lsort [lmap name [eco_patch::gated_registers $gate] { eco_patch::base_name $name }]]
    if {$below ne [lsort [lmap name $extra { eco_patch::base_name $name }]]} {
      eco_patch::fail 9421 "clock gate [$gate getName] drives other registers in the database than in the netlist"
    }
    dict set eco_patch::gates [$gate getName] $register
    set inst $gate
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend eco_patch::left $old
    $iterm disconnect
  }
  $iterm connect [dict get $eco_patch::nets $net_name]
  eco_patch::touch [dict get $eco_patch::nets $net_name]
  eco_patch::touch $old
}

# Each clock gate of the database must take exactly one gate of the netlist.
set gate_count 0
foreach endpoint $eco_endpoints { if {[lindex $endpoint 0] eq "gate"} { incr gate_count } }
if {[dict size $eco_patch::gates] != $gate_count} {
  eco_patch::fail 9418 "$gate_count clock gates of the netlist map onto [dict size $eco_patch::gates] of the database"
}

set eco_patch::dbu [$eco_patch::block getDbUnitsPerMicron]

# dead gates: combinational cells whose outputs no longer drive anything
set pending {}
foreach net $eco_patch::left { lappend pending [$net getName] }
while {[llength $pending] > 0} {
  set net [$eco_patch::block findNet [lindex $pending end]]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL" || [$net isSpecial] || [eco_patch::loads $net] > 0} { continue }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [[$driver getMaster] isBlock]} { continue }
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$driver getMaster] getName]]} { continue }
  set alive 0
  foreach iterm [$driver getITerms] {
    set out [$iterm getNet]
    if {[$iterm isOutputSignal] && $out ne "NULL" && [eco_patch::loads $out] > 0} { set alive 1 }
  }
  if {$alive} { continue }
  set inputs {}
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net ne "NULL" && [$iterm isInputSignal] && ![$pin_net isSpecial]} { lappend inputs $pin_net }
  }
  set outputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
  }
  lappend eco_patch::removed [list [$driver getName] [[$driver getMaster] getName]]
  odb::dbInst_destroy $driver
  foreach out $outputs {
    dict unset eco_patch::touched [$out getName]
    odb::dbNet_destroy $out
  }
  foreach input $inputs {
    eco_patch::touch $input
    lappend pending [$input getName]
  }
}

# Each copied cell starts at the middle of the registers that it feeds, so that a bit's own
# logic sits at its register and the legaliser spreads the cells as the registers are spread.
# A cell that feeds no register starts at the middle of the placed pins that it joins.
set eco_patch::sinks [dict create]
proc eco_patch::registers_fed {inst} {
  variable sinks
  variable new_cell
  set name [$inst getName]
  if {[dict exists $sinks $name]} { return [dict get $sinks $name] }
  dict set sinks $name {}
  set result {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} { continue }
      set peer [$load getInst]
      if {[dict exists $new_cell [$peer getName]]} {
        lappend result {*}[registers_fed $peer]
      } elseif {[regexp {^(DFF|SDF)} [[$peer getMaster] getName]]} {
        lappend result $peer
      }
    }
  }
  set result [lsort -unique $result]
  dict set sinks $name $result
  return $result
}
set eco_patch::new_cell [dict create]
foreach inst $eco_patch::added { dict set eco_patch::new_cell [$inst getName] 1 }
set unplaced {}
foreach inst $eco_patch::added {
  if {[$inst isPlaced]} { continue }
  set xs {}
  set ys {}
  foreach register [eco_patch::registers_fed $inst] {
    lassign [$register getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} { lappend unplaced $inst; continue }
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setPlacementStatus PLACED
}
for {set pass 0} {$pass < 50 && [llength $unplaced] > 0} {incr pass} {
  set still {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} { continue }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || ![$peer isPlaced]} { continue }
        lassign [$peer getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} { lappend still $inst; continue }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $still
}
if {[llength $unplaced] > 0} { eco_patch::fail 9419 "[llength $unplaced] copied cells join no placed pin" }

# A net of the start that the copied cones read far from its driver would otherwise take the long
# wire into its own timing. Such a net gets a buffer beside its driver, which alone drives the
# copied cells' inputs, so that the start's net gains one pin and a short wire.
set eco_patch::isolated 0
set reach [expr {round($::env(ECO_ISOLATE_UM) * $eco_patch::dbu)}]
foreach leaf $eco_leaves {
  if {[lindex $leaf 1] ne "pin"} { continue }
  set net [dict get $eco_patch::nets [lindex $leaf 0]]
  if {$net eq "NULL" || [$net isSpecial]} { continue }
  set driver ""
  set copied {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
    if {[$iterm isInputSignal] && [dict exists $eco_patch::new_cell [[$iterm getInst] getName]]} {
      lappend copied $iterm
    }
  }
  if {$driver eq "" || [llength $copied] == 0} { continue }
  set pin_box [$driver getBBox]
  set dx [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set dy [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set far 0
  foreach iterm $copied {
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $dx) + abs($y - $dy) > $reach} { set far 1 }
  }
  if {!$far} { continue }
  set flavor [lindex [split [[[$driver getInst] getMaster] getName] _] end]
  if {$flavor ni {L R SL}} { set flavor R }
  set buffer [odb::dbInst_create $eco_patch::block [$eco_patch::db findMaster $::env(ECO_ISOLATE_CELL)_$flavor] \
    ${eco_patch::prefix}isolate_[incr eco_patch::isolated]]
  set branch [odb::dbNet_create $eco_patch::block ${eco_patch::prefix}isolated_$eco_patch::isolated]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  foreach iterm $copied {
    $iterm disconnect
    $iterm connect $branch
  }
  $buffer setLocation $dx $dy
  $buffer setPlacementStatus PLACED
  lappend eco_patch::added $buffer
  dict set eco_patch::new_cell [$buffer getName] 1
  eco_patch::touch $branch
}

# Every net that gained or lost a pin is routed again.
dict for {name net} $eco_patch::touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_connect

# The copied cells are legalised at once, so that the repair below sees their places. The
# start's cells stay where they are and keep their sizes: the repair may size only the copied
# cells and add buffers. The legaliser moves locked cells that a new one overlaps, so the start's
# placed cells are fixed until the ECO stage ends, and ECO_PLACED lists them, and those whose
# sizes were free, for the stage to free them again.
set eco_patch::new [dict create]
foreach inst $eco_patch::added { dict set eco_patch::new [$inst getName] 1 }
set placed_file [open $::env(ECO_PLACED) w]
foreach inst [$eco_patch::block getInsts] {
  if {[dict exists $eco_patch::new [$inst getName]]} { continue }
  set flags {}
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend flags placed
  }
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend flags sized
  }
  if {[llength $flags] > 0} { puts $placed_file [list [$inst getName] {*}$flags] }
}
close $placed_file
# The rows between and above the engines are nearly empty, so the legaliser would put cells
# there, where their wires must squeeze past an engine's corner to reach the top's logic. While
# the copied cells are legalised, those rows are blocked: the box from the core's west edge to the
# engines' east edge.
set engine_east 0
foreach inst [$eco_patch::block getInsts] {
  if {[[$inst getMaster] getName] eq "ssd_engine"} {
    set engine_east [expr {max($engine_east, [[$inst getBBox] xMax])}]
  }
}
set core [$eco_patch::block getCoreArea]
set blockage [odb::dbBlockage_create $eco_patch::block [$core xMin] [$core yMin] $engine_east [$core yMax]]
detailed_placement
odb::dbBlockage_destroy $blockage
check_placement

# Where the copied cells went, the start's routing is close to full, and a router that may only
# fit the new wires among the old ones does not converge there. So every signal net with a pin
# in that area, the box of the copied cells and ECO_REROUTE_MARGIN_UM around it, is routed
# again with them. The isolating buffers beside their drivers do not count to that box. The clock
# nets keep their wires.
set margin [expr {round($::env(ECO_REROUTE_MARGIN_UM) * $eco_patch::dbu)}]
set x0 [expr {2**31}]; set y0 [expr {2**31}]; set x1 0; set y1 0
foreach inst $eco_patch::added {
  if {[string match ${eco_patch::prefix}isolate_* [$inst getName]]} { continue }
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin] - $margin)}]
  set y0 [expr {min($y0, [$box yMin] - $margin)}]
  set x1 [expr {max($x1, [$box xMax] + $margin)}]
  set y1 [expr {max($y1, [$box yMax] + $margin)}]
}
set eco_patch::area_nets 0
foreach inst [$eco_patch::block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} { continue }
    if {[dict exists $eco_patch::touched [$net getName]]} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      dict set eco_patch::touched [$net getName] $net
      incr eco_patch::area_nets
    }
  }
}
note [format "patch: the nets of the area %.1f %.1f %.1f %.1f um are routed again, %d of them besides the touched ones" \
  [expr {$x0 / double($eco_patch::dbu)}] [expr {$y0 / double($eco_patch::dbu)}] \
  [expr {$x1 / double($eco_patch::dbu)}] [expr {$y1 / double($eco_patch::dbu)}] $eco_patch::area_nets]

# The stage's first round repairs slew only where it saw misses before this step.
set slews [slew_misses]

note "patch: [llength $eco_endpoints] endpoints ([dict size $eco_patch::gates] clock gate enables), $eco_patch::isolated start nets isolated by a buffer, [llength $eco_patch::added] cells added, [llength $eco_patch::removed] removed, [dict size $eco_patch::touched] nets rerouted"
set removed_file [open $::env(ECO_REMOVED) w]
foreach item $eco_patch::removed { puts $removed_file [join $item " "] }
close $removed_file
