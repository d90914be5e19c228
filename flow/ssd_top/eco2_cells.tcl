# ECO 2 with new cells on a routed top that has no spare cells (the 1.5 GHz grade; flow/eco2.mk):
# the hook of the first round of the routed-database ECO (flow/eco_hold.tcl), which runs it after
# the filler cells are taken out and before the round's repairs. The AND4, the OR2 and any
# inverter of the change (eco2_nets.tcl) are made beside the ctl_ack register; the ECO round then
# legalises them among the start's cells, which stay where they are, and routes again every net
# on a new cell, which are the nets that the change touches. The round's own repairs act only on
# what the ECO's margins (flow/eco2.mk) find, and the rounds' timing tables are its report.
#
# Settings (environment): CHANGE_REPORT (the change's own report file), as well as the ECO's.

set eco2_report [open $::env(CHANGE_REPORT) w]
namespace eval eco2 {}
proc eco2::note {text} {
  puts $::eco2_report $text
  flush $::eco2_report
  utl::info FLW 9330 $text
}
proc eco2::fail {text} {
  eco2::note "FAIL $text"
  close $::eco2_report
  utl::error FLW 9331 $text
}
source [file join [file dirname [info script]] eco2_nets.tcl]

set eco2_db [ord::get_db]
lassign [eco2::place_of $eco2::ack_register] eco2_x eco2_y
proc eco2::cell {master name} {
  set cell [$::eco2_db findMaster $master]
  if {$cell eq "NULL"} { eco2::fail "no cell $master" }
  if {[$eco2::block findInst $name] ne "NULL"} { eco2::fail "instance $name exists already" }
  set inst [odb::dbInst_create $eco2::block $cell $name]
  $inst setLocation $::eco2_x $::eco2_y
  $inst setPlacementStatus PLACED
  eco2::note "new: $name ($master)"
  return $inst
}
proc eco2::wire {inst pin net} {
  [$inst findITerm $pin] connect $net
  eco2::touch $net
}

set eco2_and4 [eco2::cell AND4x1_ASAP7_75t_R eco2_ack_hold_and4]
foreach {name register} $eco2::inputs pin {A B C D} {
  set net [eco2::true_net $register]
  if {$net eq ""} {
    set inv [eco2::cell INVx2_ASAP7_75t_R eco2_${name}_inv]
    eco2::wire $inv A [eco2::qn_net $register]
    set net [eco2::new_net eco2_${name}]
    eco2::wire $inv Y $net
    eco2::note "$name: [$inv getName] on the QN net of $register"
  } else {
    eco2::note "$name: [$net getName], true from $register"
  }
  eco2::wire $eco2_and4 $pin $net
}
set eco2_hold [eco2::new_net eco2_ack_hold]
eco2::wire $eco2_and4 Y $eco2_hold
set eco2_or2 [eco2::cell OR2x2_ASAP7_75t_R eco2_ack_d_or2]
eco2::wire $eco2_or2 B [[eco2::ack_d] getNet]
eco2::wire $eco2_or2 A $eco2_hold
set eco2_d [eco2::new_net eco2_ack_d]
eco2::wire $eco2_or2 Y $eco2_d
set eco2_old [eco2::move_d $eco2_d]
eco2::note "ctl_ack's D: [$eco2_or2 getName] of [$eco2_old getName] (B) and [$eco2_and4 getName] (A)"
eco2::note "touched: [dict size $eco2::touched] nets, each on a new cell, routed again by the ECO round"
close $eco2_report
