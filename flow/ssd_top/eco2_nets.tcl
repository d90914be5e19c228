# ECO 2 on a routed top: the nets that the change reads and the pin that it moves, shared by the
# change in metal on spare cells (eco2_spares.tcl) and the change with new cells (eco2_cells.tcl).
# (Queanbeyan-SSD interface specification, sections Control port and Core reset.)
#
# ctl_ack's next state becomes busy & (ack_seen | (ctl_ack & request)), and 0 in the control
# reset, where it was busy & ack_seen. The register's D net, which synthesis makes as the
# synchronized control reset AND busy AND ack_seen, keeps its logic; an OR2 of that net and an
# AND4 of the synchronized control reset, busy, ctl_ack and request drives the register's D pin in
# its place. The AND4's inputs are the four registers' values, each taken true from a net that the
# register's QN output drives through an odd number of inverters (and any buffers), or, where the
# layout has none, from an inverter that the change adds on QN.
#
# The caller defines eco2::note {text} and eco2::fail {text}; fail must stop the run.

namespace eval eco2 {
  variable block [ord::get_db_block]
  # the AND4's inputs in pin order, and the registers that give them
  variable inputs {
    reset   {u_cfg_reset_sync.stable$_DFF_P_}
    busy    {u_ctl_bridge.busy$_DFFE_PP_}
    ack     {u_ctl_bridge.ctl_ack$_DFF_P_}
    request {u_ctl_bridge.request$_DFFE_PP_}
  }
  variable ack_register {u_ctl_bridge.ctl_ack$_DFF_P_}
  # nets that lose or gain a pin, routed again at the end
  variable touched [dict create]
}

proc eco2::touch {net} {
  variable touched
  dict set touched [$net getName] $net
}

# instance by name; the database holds a bus bit's brackets escaped, as the DEF does
proc eco2::inst_of {name} {
  variable block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { eco2::fail "no instance $name" }
  return $inst
}

# A net that carries the register's value true: from the QN net, through buffers (parity kept)
# and inverters (parity flipped), breadth first, the nearest net at even parity. "" where none.
proc eco2::true_net {register} {
  set qn [[eco2::inst_of $register] findITerm QN]
  if {$qn eq "NULL" || [$qn getNet] eq "NULL"} { eco2::fail "$register has no QN net" }
  set queue [list [list [$qn getNet] 1]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net parity
    if {[dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    if {$parity == 0} { return $net }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] ne "A"} { continue }
      if {[string match INV* $master]} { set flip 1 } elseif {[string match BUF* $master]} { set flip 0 } else { continue }
      set out [$inst findITerm Y]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} { continue }
      lappend queue [list [$out getNet] [expr {$parity ^ $flip}]]
    }
  }
  return ""
}

# the ctl_ack register's D pin and the net on it
proc eco2::ack_d {} {
  variable ack_register
  set d [[eco2::inst_of $ack_register] findITerm D]
  if {$d eq "NULL" || [$d getNet] eq "NULL"} { eco2::fail "$ack_register has no D net" }
  return $d
}

# the register's QN net, for an inverter of the change's own
proc eco2::qn_net {register} {
  return [[[eco2::inst_of $register] findITerm QN] getNet]
}

# the register's place, in database units
proc eco2::place_of {register} {
  return [[eco2::inst_of $register] getLocation]
}

# a new net of the change
proc eco2::new_net {name} {
  variable block
  if {[$block findNet $name] ne "NULL"} { eco2::fail "net $name exists already" }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  eco2::touch $net
  return $net
}

# the D pin moved from its net to the change's output
proc eco2::move_d {net} {
  set d [eco2::ack_d]
  set old [$d getNet]
  $d disconnect
  $d connect $net
  eco2::touch $old
  eco2::touch $net
  return $old
}
