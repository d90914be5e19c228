# ECO 2 in metal and vias only, on revision B's routed top (flow/eco2.mk): the AND4, the OR2 and
# any inverter of the change (eco2_nets.tcl) are spare cells of the one cluster nearest the ctl_ack
# register that holds them all free. Each spare input is taken off its tie net and wired, each
# spare output gets a new net, and only the nets that lose or gain a pin are routed again. No cell
# is added, removed, moved, resized or swapped: the script compares every instance's master,
# place, orientation and status before and after, and stops on any difference. It also stops
# where the router leaves more violations than the full route did, where a net is left unrouted,
# and where the changed layout has negative setup or hold slack at any corner.
#
# Settings (environment): CHANGE_INPUT and CHANGE_INPUT_SDC (database and constraints in the
# results folder, without their extensions), CHANGE_OUTPUT (database to write), CHANGE_REPORT
# (report file), CHANGE_ROUTE_BASE (the router's violations after the full route). The flow's own
# settings give the libraries, the extraction rules and the router's settings.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHANGE_INPUT).odb $::env(CHANGE_INPUT_SDC).sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report [open $::env(CHANGE_REPORT) w]
proc note {text} {
  puts $::report $text
  flush $::report
  utl::info FLW 9320 $text
}
proc fail {text} {
  note "FAIL $text"
  close $::report
  utl::error FLW 9321 $text
}
namespace eval eco2 {}
proc eco2::note {text} { ::note $text }
proc eco2::fail {text} { ::fail $text }
source [file join [file dirname [info script]] eco2_nets.tcl]

define_process_corner -ext_model_index 0 X
proc extract_per_corner {tag} {
  set spef $::env(RESULTS_DIR)/eco2_$tag.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
proc slack_line {tag} {
  foreach corner $::env(CORNERS) {
    note [format "%-8s %-5s setup %8.2f ps  hold %8.2f ps" $tag $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}
proc ack_paths {tag} {
  foreach corner $::env(CORNERS) {
    foreach {delay what} {max setup min hold} {
      with_output_to_variable text {
        report_checks -path_delay $delay -corner $corner -to [get_pins "$eco2::ack_register/D"] -digits 1
      }
      note "worst $what path into ctl_ack $tag, $corner corner:\n$text"
    }
  }
}

extract_per_corner before
slack_line before
ack_paths "before the change"

# every instance as placed: master, place, orientation, status
proc placed {} {
  set result [dict create]
  foreach inst [$::block getInsts] {
    dict set result [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $result
}
set before [placed]

# the four inputs, true where the layout has them
set sources [dict create]
set inverters 0
dict for {name register} $eco2::inputs {
  set net [eco2::true_net $register]
  dict set sources $name $net
  if {$net eq ""} { incr inverters }
}

# A spare is free when every input is on a tie net of its own cluster and its output is open.
proc free_spare {inst} {
  set name [$inst getName]
  if {![regexp {^spare_(c[0-9]+)_} $name -> cluster]} { return 0 }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL"} { return 0 }
    } elseif {$net eq "NULL" || ![string match spare_${cluster}_* [$net getName]]} {
      return 0
    }
  }
  return 1
}
# free spares of a kind in each cluster, as cluster -> list of instances
proc free_by_cluster {kind} {
  set result [dict create]
  foreach inst [$::block getInsts] {
    if {![regexp "^spare_(c\[0-9\]+)_${kind}\[0-9\]+\$" [$inst getName] -> cluster]} { continue }
    if {[free_spare $inst]} { dict lappend result $cluster $inst }
  }
  return $result
}
set and4s [free_by_cluster and4]
set or2s [free_by_cluster or2]
set invs [free_by_cluster inv]

# the cluster nearest the ctl_ack register (by its AND4) that holds one AND4, one OR2 and the
# inverters needed
lassign [eco2::place_of $eco2::ack_register] ax ay
set best ""
set best_distance ""
dict for {cluster cells} $and4s {
  if {![dict exists $or2s $cluster]} { continue }
  if {$inverters > 0 && (![dict exists $invs $cluster] || [llength [dict get $invs $cluster]] < $inverters)} { continue }
  lassign [[lindex $cells 0] getLocation] x y
  set distance [expr {abs($x - $ax) + abs($y - $ay)}]
  if {$best eq "" || $distance < $best_distance} {
    set best $cluster
    set best_distance $distance
  }
}
if {$best eq ""} { fail "no cluster holds a free AND4, a free OR2 and $inverters free inverters" }
set dbu [[$block getTech] getDbUnitsPerMicron]
note [format "took cluster %s, %.1f um from the ctl_ack register (Manhattan)" $best [expr {double($best_distance) / $dbu}]]

# The spares are dont_touch in the database, so that no step of the flow changes them: a cell
# that the change takes is freed for its pins to be wired, and protected again at the end.
set taken [dict create]
set taken_nets [dict create]
proc take {inst} {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch false
  }
  dict set ::taken [$inst getName] $inst
  return $inst
}
proc wire_input {inst pin net} {
  set iterm [[take $inst] findITerm $pin]
  set tie [$iterm getNet]
  if {[$tie isDoNotTouch]} {
    $tie setDoNotTouch false
    dict set ::taken_nets [$tie getName] $tie
  }
  eco2::touch $tie
  $iterm disconnect
  $iterm connect $net
  eco2::touch $net
}
proc wire_output {inst pin name} {
  set iterm [[take $inst] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { fail "[$inst getName]/$pin is not open" }
  set net [eco2::new_net $name]
  $iterm connect $net
  return $net
}

set and4 [lindex [dict get $and4s $best] 0]
set or2 [lindex [dict get $or2s $best] 0]
set spare_invs [expr {$inverters > 0 ? [dict get $invs $best] : {}}]
foreach {name register} $eco2::inputs pin {A B C D} {
  set net [dict get $sources $name]
  if {$net eq ""} {
    set spare_invs [lassign $spare_invs inv]
    wire_input $inv A [eco2::qn_net $register]
    set net [wire_output $inv Y eco2_${name}]
    note "$name: [$inv getName] on the QN net of $register"
  } else {
    note "$name: [$net getName], true from $register"
  }
  wire_input $and4 $pin $net
}
set hold [wire_output $and4 Y eco2_ack_hold]
set d [eco2::ack_d]
wire_input $or2 B [$d getNet]
wire_input $or2 A $hold
set ack_d [wire_output $or2 Y eco2_ack_d]
set old_d [eco2::move_d $ack_d]
note "ctl_ack's D: [$or2 getName] of [$old_d getName] (B) and [$and4 getName] (A)"

# tie nets left with no load go; their tie cell's output is then open
set removed 0
dict for {name net} $eco2::touched {
  if {[string match spare_c*_lo* $name] || [string match spare_c*_hi* $name]} {
    if {[llength [$net getITerms]] != 1} { continue }
    take [[lindex [$net getITerms] 0] getInst]
    dict unset taken_nets $name
    dict unset eco2::touched $name
    odb::dbNet_destroy $net
    incr removed
  }
}
note "touched: [dict size $eco2::touched] nets routed again, $removed tie nets left without loads removed"
note "took [dict size $taken] spares: [lsort -dictionary [dict keys $taken]]"

# route again only the touched nets
global_route -start_incremental
dict for {name net} $eco2::touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/eco2_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args

set violations [detailed_route_num_drvs]
note "router violations after the change: $violations, after the full route: $::env(CHANGE_ROUTE_BASE)"
if {$violations > $::env(CHANGE_ROUTE_BASE)} {
  fail "the change left $violations router violations, more than the full route's $::env(CHANGE_ROUTE_BASE)"
}
if {![design_is_routed]} { fail "the change left unrouted nets" }

# the taken spares other than flops and their tie nets are protected again
dict for {name inst} $taken {
  if {![string match {spare_c*_ff*} $name]} { $inst setDoNotTouch true }
}
dict for {name net} $taken_nets {
  if {[$block findNet $name] ne "NULL"} { $net setDoNotTouch true }
}

# metal only: every instance as it was
set after [placed]
set changed 0
dict for {name state} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $state} {
    incr changed
    if {$changed <= 10} { note "changed: $name, was $state" }
  }
}
if {$changed > 0 || [dict size $after] != [dict size $before]} {
  fail "$changed instances changed, [dict size $before] before and [dict size $after] after"
}
note "metal only: all [dict size $after] instances have their master, place, orientation and status"

write_db $::env(RESULTS_DIR)/$::env(CHANGE_OUTPUT).odb

extract_per_corner after
slack_line after
ack_paths "after the change"
set worst_setup [worst_slack -max]
set worst_hold [worst_slack -min]
if {$worst_setup < 0 || $worst_hold < 0} {
  fail [format "the changed layout has setup %.2f ps and hold %.2f ps at its worst corners" $worst_setup $worst_hold]
}
note [format "PASS: setup %.2f ps, hold %.2f ps at the worst corners" $worst_setup $worst_hold]
close $report
