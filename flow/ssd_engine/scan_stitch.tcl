# Scan chains by location, after the first global placement
# The flops are cut into equal west-to-east bands, one chain a band. Each chain snakes through
# its band in strips from the north edge, where scan_in[k] sits, to the south edge and scan_out[k].

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set db     [ord::get_db]
set chains $::env(ENGINE_SCAN_CHAINS)
# strips of 16 rows
set strip  [expr {round(16 * 0.27 * $dbu)}]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
if {[llength $flops] < $chains} { utl::error FLW 9130 "only [llength $flops] scan flops" }
set flops [lsort -integer -index 1 $flops]

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { utl::error FLW 9131 "no port $name" }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# A new cell goes where its neighbours are; detailed placement legalises it.
proc add_buffer {block master name input output near} {
  set cell [odb::dbInst_create $block $master $name]
  [$cell findITerm A] connect $input
  [$cell findITerm Y] connect $output
  lassign [$near getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

# The RTL ties each scan_out low; the tie cell goes and the chain drives the port through a buffer.
proc free_output {block net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {![string match TIE* [[$driver getMaster] getName]]} {
        utl::error FLW 9132 "[$net getName] is driven by [$driver getName], not a tie cell"
      }
      odb::dbInst_destroy $driver
    }
  }
}

set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

  # north to south in strips, alternating direction
  set ordered {}
  foreach item $band {
    lassign $item inst x y
    set row [expr {-$y / $strip}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend ordered [list $inst $row $along]
  }
  set ordered [lsort -integer -index 2 $ordered]
  set ordered [lsort -integer -index 1 $ordered]

  set in_net [port_net $block "scan_in\[$chain\]"]
  set first  [lindex $ordered 0 0]
  set link   [odb::dbNet_create $block "scan_chain${chain}_in"]
  add_buffer $block $buffer "scan_chain${chain}_in_buf" $in_net $link $first
  foreach item $ordered {
    set flop [lindex $item 0]
    [$flop findITerm SI] connect $link
    set link [[$flop findITerm QN] getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      [$flop findITerm QN] connect $link
    }
  }

  set out_net [port_net $block "scan_out\[$chain\]"]
  free_output $block $out_net
  add_buffer $block $buffer "scan_chain${chain}_out_buf" $link $out_net [lindex $ordered end 0]
  utl::info FLW 9133 "chain $chain: [llength $ordered] flops"
}

# scan_en port buffer
# The flow's port buffering passes over inputs under case analysis, and scan_en is held at 0 in
# the functional constraints. Sign-off wants a buffer at every port that switches, so scan_en
# gets one here; repair builds the tree behind it.
set enable_net [port_net $block scan_en]
set enable_loads [$enable_net getITerms]
if {[llength $enable_loads] == 0} { utl::error FLW 9134 "scan_en drives nothing" }
set buffered_net [odb::dbNet_create $block scan_en_buffered]
foreach iterm $enable_loads {
  $iterm disconnect
  $iterm connect $buffered_net
}
add_buffer $block $buffer scan_en_port_buf $enable_net $buffered_net [[lindex $enable_loads 0] getInst]
