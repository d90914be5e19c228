# Scan flops in place of plain ones
# ASAP7's SDFHx<n> is DFFHQNx<n> with SE and SI, so each flop is swapped one for one. The
# database refuses swapMaster between masters with different pins, so each flop is made anew
# under its own name with the same connections. SI stays open until the chains are stitched.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL"} {
  utl::error FLW 9120 "scan_en is missing or drives nothing"
}
set scan_en_net [$scan_en_port getNet]

set swapped 0
set plain_left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> size vt]} {
    if {[string match DFF* $master_name]} { lappend plain_left [$inst getName] }
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} { utl::error FLW 9121 "no scan twin for $master_name" }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_en_net
  incr swapped
}

if {$plain_left ne {}} {
  utl::error FLW 9122 "[llength $plain_left] flops have no scan twin, first [lindex $plain_left 0]"
}
utl::info FLW 9123 "swapped $swapped flops for scan flops"

# Test enables of the clock gates
# Synthesis ties the test enable of the gates it infers from register enables low. Every gate
# must open in shift mode, or the flops behind it hold instead of shifting, so each gate's SE
# goes to scan_en. A tie cell left with no load is removed.
# The gates are listed first, because the loop below removes tie cells that a walk over all
# instances would still reach.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set retied 0
foreach inst $gates {
  set test_pin [$inst findITerm SE]
  set old_net [$test_pin getNet]
  if {$old_net eq $scan_en_net} { continue }
  if {$old_net ne "NULL"} { $test_pin disconnect }
  $test_pin connect $scan_en_net
  incr retied
  if {$old_net eq "NULL"} { continue }
  set loads 0
  set drivers {}
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
  }
  if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
    foreach driver $drivers {
      if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
    }
    odb::dbNet_destroy $old_net
  }
}
utl::info FLW 9124 "connected the test enable of $retied clock gates to scan_en"
