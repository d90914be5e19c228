# ECO 3 on a routed top: the nets that the change reads and the pins that it moves, shared by the
# change in metal on spare cells (eco3_spares.tcl) and the change with new cells (eco3_cells.tcl).
# (Queanbeyan-SSD interface specification, sections Control port and Core reset.)
#
# The core side's read data loads only at the first access of a request. A new register, served,
# takes request_seen & (served | core_ack) and has no reset; the read data's load enable becomes
# access & !served. Synthesis makes the read data's hold select as one net, the OR3 of
# !top_rst_n, !request_seen and core_ack (that is !access), which drives the 32 registers' next
# state through buffers and inverters. The change puts an OR2 of that net and served in its
# place on every load whose buffer tree leads to the read data alone. Where a tree also feeds
# other logic (a write enable shares a buffer), that logic is taken back onto the old select, or
# onto an inverter of it, at the same polarity.
#
# The caller defines eco3::note {text} and eco3::fail {text}; fail must stop the run.

namespace eval eco3 {
  variable block [ord::get_db_block]
  variable reset_register   {top_rst_n$_DFF_P_}
  variable request_register {u_ctl_regs.u_request_sync.stable$_DFF_P_}
  variable ack_register     {u_ctl_regs.core_ack$_DFFE_PP_}
  # the name that synthesis of the RTL with ECO 3 gives the new register
  variable served_name      {u_ctl_regs.served$_DFF_P_}
  # nets that lose or gain a pin, routed again at the end
  variable touched [dict create]
}

proc eco3::touch {net} {
  variable touched
  dict set touched [$net getName] $net
}

# instance by name; the database holds a bus bit's brackets escaped, as the DEF does
proc eco3::inst_of {name} {
  variable block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { eco3::fail "no instance $name" }
  return $inst
}

proc eco3::is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master]}]
}
proc eco3::is_inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}
proc eco3::output_net {inst} {
  set out [$inst findITerm Y]
  if {$out eq "NULL"} { return "NULL" }
  return [$out getNet]
}

# A net that carries the register's value true: from the QN net, through buffers (parity kept)
# and inverters (parity flipped), breadth first, the nearest net at even parity. "" where none.
proc eco3::true_net {register} {
  set qn [[eco3::inst_of $register] findITerm QN]
  if {$qn eq "NULL" || [$qn getNet] eq "NULL"} { eco3::fail "$register has no QN net" }
  set queue [list [list [$qn getNet] 1]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net parity
    if {[dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    if {$parity == 0} { return $net }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "A"} { continue }
      set inst [$iterm getInst]
      if {![eco3::is_buffer $inst]} { continue }
      set out [eco3::output_net $inst]
      if {$out eq "NULL"} { continue }
      lappend queue [list $out [expr {$parity ^ [eco3::is_inverter $inst]}]]
    }
  }
  return ""
}

proc eco3::qn_net {register} {
  return [[[eco3::inst_of $register] findITerm QN] getNet]
}

# the clock net of a register
proc eco3::clock_net {register} {
  set clk [[eco3::inst_of $register] findITerm CLK]
  if {$clk eq "NULL" || [$clk getNet] eq "NULL"} { eco3::fail "$register has no clock net" }
  return [$clk getNet]
}

proc eco3::place_of {register} {
  return [[eco3::inst_of $register] getLocation]
}

# a new net of the change
proc eco3::new_net {name} {
  variable block
  if {[$block findNet $name] ne "NULL"} { eco3::fail "net $name exists already" }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  eco3::touch $net
  return $net
}

# a pin moved from its net to another
proc eco3::move {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  eco3::touch $old
  eco3::touch $net
}

# the cells that drive the read data registers' D pins
proc eco3::data_cells {} {
  variable block
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {![string match {u_ctl_regs.core_rdata?*\$_DFFE_PP_} [$inst getName]]} { continue }
    set net [[$inst findITerm D] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [eco3::is_buffer $driver]} { eco3::fail "[$inst getName]: no logic cell on its D pin" }
    dict set cells [$driver getName] $driver
  }
  if {[dict size $cells] != 32} { eco3::fail "[dict size $cells] cells on the read data's D pins, not 32" }
  return $cells
}

# The loads of a net's buffer tree, as {iterm parity} pairs, parity counted from the net; a
# buffer or inverter that is itself a data cell ends the walk.
proc eco3::tree_loads {net data} {
  set result {}
  set stack [list [list $net 0]]
  while {[llength $stack] > 0} {
    set stack [lassign $stack item]
    lassign $item here parity
    foreach iterm [$here getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[eco3::is_buffer $inst] && ![dict exists $data [$inst getName]]} {
        lappend stack [list [eco3::output_net $inst] [expr {$parity ^ [eco3::is_inverter $inst]}]]
      } else {
        lappend result [list $iterm $parity]
      }
    }
  }
  return $result
}

# The select: the one net at the root of a buffer tree that reaches all 32 data cells, driven by
# an OR3 of the top's reset register's QN, the request synchronizer's QN and core_ack true.
proc eco3::select_net {data} {
  set counts [dict create]
  dict for {name cell} $data {
    set roots [dict create]
    foreach iterm [$cell getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
      set net [$iterm getNet]
      while {1} {
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || ![eco3::is_buffer $driver]} { break }
        set net [[$driver findITerm A] getNet]
      }
      dict set roots [$net getName] $net
    }
    dict for {root net} $roots { dict incr counts $root }
  }
  set found {}
  dict for {root count} $counts {
    if {$count == 32} { lappend found $root }
  }
  if {[llength $found] != 1} { eco3::fail "[llength $found] nets reach all 32 data cells: $found" }
  variable block
  set net [$block findNet [lindex $found 0]]

  # its driver, and what each of its inputs comes from
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {![string match OR3* [[$driver getMaster] getName]]} {
    eco3::fail "the select [$net getName] is driven by [[$driver getMaster] getName], not an OR3"
  }
  set sources {}
  foreach pin {A B C} {
    set here [[$driver findITerm $pin] getNet]
    set parity 0
    while {1} {
      set from ""
      foreach other [$here getITerms] {
        if {[$other isOutputSignal]} { set from [$other getInst] }
      }
      if {$from eq "" || ![eco3::is_buffer $from]} { break }
      set parity [expr {$parity ^ [eco3::is_inverter $from]}]
      set here [[$from findITerm A] getNet]
    }
    # 1 where the input is the register's value, through an odd number of inverters on its QN
    lappend sources "[$from getName]:$parity"
  }
  variable reset_register
  variable request_register
  variable ack_register
  set wanted [lsort [list "$reset_register:0" "$request_register:0" "$ack_register:1"]]
  if {[lsort $sources] ne $wanted} {
    eco3::fail "the select [$net getName] is the OR3 of $sources, not of $wanted (register:true)"
  }
  eco3::note "select: [$net getName], OR3 [$driver getName] of !top_rst_n, !request_seen and core_ack"
  return $net
}

# The select's loads split: each is {iterm kind}, kind data (its tree leads to data cells only),
# other (none) or mixed; for a mixed one, the loads in its tree that are not data cells, with
# their parity from the select.
proc eco3::split_select {select data} {
  set result {}
  foreach iterm [$select getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[eco3::is_buffer $inst] && ![dict exists $data [$inst getName]]} {
      set base [eco3::is_inverter $inst]
      set loads {}
      foreach item [eco3::tree_loads [eco3::output_net $inst] $data] {
        lassign $item load parity
        lappend loads [list $load [expr {$parity ^ $base}]]
      }
    } else {
      set loads [list [list $iterm 0]]
    }
    set outside {}
    set inside 0
    foreach item $loads {
      lassign $item load parity
      if {[dict exists $data [[$load getInst] getName]]} { incr inside } else { lappend outside $item }
    }
    if {$inside == 0} {
      lappend result [list $iterm other {}]
    } elseif {[llength $outside] == 0} {
      lappend result [list $iterm data {}]
    } else {
      lappend result [list $iterm mixed $outside]
    }
  }
  return $result
}

proc eco3::pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The change itself. The caller defines eco3::cell {role master} (a cell for the role: a spare it
# takes or a new cell), eco3::wire_in {inst pin net} and eco3::wire_out {inst pin name} (a new
# net on the output). Gives the new register's instance.
proc eco3::change {} {
  variable request_register
  variable ack_register
  set data [eco3::data_cells]
  set select [eco3::select_net $data]
  set split [eco3::split_select $select $data]

  # request_seen and core_ack, true
  foreach {name register} [list request $request_register ack $ack_register] {
    set net [eco3::true_net $register]
    if {$net eq ""} {
      set inv [eco3::cell ${name}_inv INVx2_ASAP7_75t_R]
      eco3::wire_in $inv A [eco3::qn_net $register]
      set net [eco3::wire_out $inv Y eco3_${name}]
      eco3::note "$name: [$inv getName] on the QN net of $register"
    } else {
      eco3::note "$name: [$net getName], true from $register"
    }
    set true($name) $net
  }

  # served, on the acknowledge register's clock net
  set flop [eco3::cell served DFFHQNx1_ASAP7_75t_R]
  set gate [eco3::cell served_d AO22x1_ASAP7_75t_R]
  set inv [eco3::cell served_inv INVx2_ASAP7_75t_R]
  eco3::wire_in $flop CLK [eco3::clock_net $ack_register]
  set served_n [eco3::wire_out $flop QN eco3_served_n]
  eco3::wire_in $inv A $served_n
  set served [eco3::wire_out $inv Y eco3_served]
  eco3::wire_in $gate A1 $true(request)
  eco3::wire_in $gate A2 $served
  eco3::wire_in $gate B1 $true(request)
  eco3::wire_in $gate B2 $true(ack)
  eco3::wire_in $flop D [eco3::wire_out $gate Y eco3_served_d]
  eco3::note "served: [$flop getName] on [[eco3::clock_net $ack_register] getName], D from [$gate getName]"

  # the new select
  set or2 [eco3::cell hold OR2x2_ASAP7_75t_R]
  eco3::wire_in $or2 A $served
  eco3::wire_in $or2 B $select
  set hold [eco3::wire_out $or2 Y eco3_hold]
  set access ""
  set moved 0
  foreach item $split {
    lassign $item iterm kind outside
    if {$kind eq "other"} {
      eco3::note "kept on the select: [eco3::pin_name $iterm]"
      continue
    }
    eco3::move $iterm $hold
    incr moved
    foreach load $outside {
      lassign $load pin parity
      if {$parity == 0} {
        eco3::move $pin $select
        eco3::note "taken back onto the select: [eco3::pin_name $pin]"
      } else {
        if {$access eq ""} {
          set access_inv [eco3::cell access_inv INVx2_ASAP7_75t_R]
          eco3::wire_in $access_inv A $select
          set access [eco3::wire_out $access_inv Y eco3_access]
        }
        eco3::move $pin $access
        eco3::note "taken back onto an inverter of the select: [eco3::pin_name $pin]"
      }
    }
  }
  if {$moved == 0} { eco3::fail "no load of the select leads to the read data" }
  eco3::note "moved onto the new select ([$or2 getName]): $moved pins of [$select getName]"
  return $flop
}
