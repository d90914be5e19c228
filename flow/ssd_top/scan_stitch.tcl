# Top scan chains by location, after the first global placement

set block  [ord::get_db_block]
set db     [ord::get_db]
set chains $::env(TOP_SCAN_CHAINS)
set buffer [$db findMaster BUFx2_ASAP7_75t_R]

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { utl::error FLW 9220 "no port $name" }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# A new cell goes where its neighbour is; detailed placement legalises it.
proc add_buffer {block master name input output near} {
  set cell [odb::dbInst_create $block $master $name]
  [$cell findITerm A] connect $input
  [$cell findITerm Y] connect $output
  lassign [$near getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

# The RTL ties scan_out[8] low, maybe behind a port buffer; the tie cell goes and the chain
# drives the net that it drove.
proc free_output {block net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $driver
      return $net
    }
    if {[string match BUF* $master]} {
      return [free_output $block [[$driver findITerm A] getNet]]
    }
    utl::error FLW 9221 "[$net getName] is driven by [$driver getName], not a tie cell"
  }
  return $net
}

# flops by clock
set core_flops {}
set control_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  lassign [$inst getLocation] x y
  switch [clock_root [$inst findITerm CLK]] {
    core_clk { lappend core_flops [list $inst $x $y] }
    cfg_clk  { lappend control_flops [list $inst $x $y] }
    default  { utl::error FLW 9222 "no clock port found behind [$inst getName]" }
  }
}
if {[llength $core_flops] < 2 * $chains || [llength $control_flops] < 2} {
  utl::error FLW 9223 "[llength $core_flops] core_clk and [llength $control_flops] cfg_clk scan flops"
}

# A chain must not end on a synchronizer's first stage, whose output would then be timed to
# scan_out as a path out of a metastable flop.
proc settle_end {ordered} {
  set last [lindex $ordered end 0]
  if {[string match *_sync.meta* [$last getName]]} {
    set ordered [lreplace $ordered end-1 end [lindex $ordered end] [lindex $ordered end-1]]
  }
  return $ordered
}

# Links the flops in order from a net that drives the first SI; the last QN drives end_net.
proc link_chain {block buffer chain ordered start_net end_net} {
  set link $start_net
  foreach item $ordered {
    set flop [lindex $item 0]
    [$flop findITerm SI] connect $link
    set link [[$flop findITerm QN] getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      [$flop findITerm QN] connect $link
    }
  }
  add_buffer $block $buffer "scan_chain${chain}_out_buf" $link $end_net [lindex $ordered end 0]
  utl::info FLW 9224 "chain $chain: [llength $ordered] top flops"
}

# core_clk chains, after the engines
# Chain k leaves u_engine3 and takes one west-to-east band of the top's core_clk flops, north
# along the band's west half and back south along its east half, so that it starts and ends
# near the south edge, where the engine column and scan_out lie.
set engine [$block findInst u_engine3]
if {$engine eq "NULL"} { utl::error FLW 9225 "no instance u_engine3" }
set core_flops [lsort -integer -index 1 $core_flops]
set per_chain [expr {int(ceil([llength $core_flops] / double($chains)))}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {[llength $band] / 2}]
  set north [lsort -integer -increasing -index 2 [lrange $band 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $band $half end]]
  set ordered [settle_end [concat $north $south]]

  # The engine's output leaves its net to the port (or port buffer) and feeds the first flop.
  set engine_pin [$engine findITerm "scan_out\[$chain\]"]
  set end_net [$engine_pin getNet]
  if {$end_net eq "NULL"} { utl::error FLW 9226 "u_engine3/scan_out\[$chain\] is not connected" }
  $engine_pin disconnect
  set start_net [odb::dbNet_create $block "scan_chain${chain}_engine"]
  $engine_pin connect $start_net
  link_chain $block $buffer $chain $ordered $start_net $end_net
}

# The cfg_clk flops form the last chain, north to south.
set chain $chains
set ordered [settle_end [lsort -integer -decreasing -index 2 $control_flops]]
set in_net [port_net $block "scan_in\[$chain\]"]
set start_net [odb::dbNet_create $block "scan_chain${chain}_in"]
add_buffer $block $buffer "scan_chain${chain}_in_buf" $in_net $start_net [lindex $ordered 0 0]
set end_net [free_output $block [port_net $block "scan_out\[$chain\]"]]
link_chain $block $buffer $chain $ordered $start_net $end_net

# scan_en port buffer
# The flow's port buffering passes over inputs under case analysis, and scan_en is held at 0 in
# the functional constraints. It switches in shift, where sign-off wants a buffer at its port,
# so it gets one here, beside the pin.
set enable_net [port_net $block scan_en]
set enable_loads [$enable_net getITerms]
if {[llength $enable_loads] == 0} { utl::error FLW 9227 "scan_en drives nothing" }
set buffered_net [odb::dbNet_create $block scan_en_buffered]
foreach iterm $enable_loads {
  $iterm disconnect
  $iterm connect $buffered_net
}
set enable_buffer [add_buffer $block $buffer scan_en_port_buf $enable_net $buffered_net \
  [[lindex $enable_loads 0] getInst]]
set pin_box [[$block findBTerm scan_en] getBBox]
$enable_buffer setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMax] - [[$enable_buffer getMaster] getHeight]}]
