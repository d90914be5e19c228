# ECO 3 in metal and vias only, on revision B's routed top with ECO 2 (flow/eco3.mk): the
# register, gates and inverters of the change (eco3_nets.tcl) are spare cells of the one cluster
# nearest the read data's select that holds them all free. Each spare input is taken off its tie
# net and wired (the register's clock pin onto the acknowledge register's clock net), each spare
# output gets a new net, and only the nets that lose or gain a pin are routed again. No cell is
# added, removed, moved, resized or swapped: the script compares every instance's master, place,
# orientation and status before and after, and stops on any difference. It also stops where the
# router leaves more violations than the full route did, where a net is left unrouted, and where
# the changed layout has negative setup or hold slack at any corner.
#
# Settings (environment): CHANGE_INPUT and CHANGE_INPUT_SDC (database and constraints in the
# results folder, without their extensions), CHANGE_OUTPUT (database to write), CHANGE_REPORT
# (report file), CHANGE_RENAMES (the proof's list of the register's name), CHANGE_ROUTE_BASE (the
# router's violations after the full route). The flow's own settings give the libraries, the
# extraction rules and the router's settings.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHANGE_INPUT).odb $::env(CHANGE_INPUT_SDC).sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report [open $::env(CHANGE_REPORT) w]
proc note {text} {
  puts $::report $text
  flush $::report
  utl::info FLW 9340 $text
}
proc fail {text} {
  note "FAIL $text"
  close $::report
  utl::error FLW 9341 $text
}
namespace eval eco3 {}
proc eco3::note {text} { ::note $text }
proc eco3::fail {text} { ::fail $text }
source [file join [file dirname [info script]] eco3_nets.tcl]

define_process_corner -ext_model_index 0 X
proc extract_per_corner {tag} {
  set spef $::env(RESULTS_DIR)/eco3_$tag.spef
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
proc data_paths {tag} {
  foreach corner $::env(CORNERS) {
    foreach {delay what} {max setup min hold} {
      with_output_to_variable text {
        report_checks -path_delay $delay -corner $corner -to [get_pins {u_ctl_regs.core_rdata*/D}] -digits 1
      }
      note "worst $what path into the read data $tag, $corner corner:\n$text"
    }
  }
}

extract_per_corner before
slack_line before
data_paths "before the change"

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
# Spares by role: the kind and how many of it the change may need (the inverters: served, and
# at most one each for request_seen, core_ack and the select where the layout lacks them)
set kinds {ff 1 ao22 1 or2 1 inv 4}
set free [dict create]
foreach {kind count} $kinds {
  dict set free $kind [free_by_cluster $kind]
}

# the cluster nearest the select's driver that holds them all
set data [eco3::data_cells]
set select [eco3::select_net $data]
set driver ""
foreach iterm [$select getITerms] {
  if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
}
lassign [$driver getLocation] sx sy
set best ""
set best_distance ""
dict for {cluster cells} [dict get $free ff] {
  set enough 1
  foreach {kind count} $kinds {
    set here [dict get $free $kind]
    if {![dict exists $here $cluster] || [llength [dict get $here $cluster]] < $count} { set enough 0 }
  }
  if {!$enough} { continue }
  lassign [[lindex $cells 0] getLocation] x y
  set distance [expr {abs($x - $sx) + abs($y - $sy)}]
  if {$best eq "" || $distance < $best_distance} {
    set best $cluster
    set best_distance $distance
  }
}
if {$best eq ""} { fail "no cluster holds [dict values $kinds] free spares of kinds [dict keys $kinds]" }
set dbu [[$block getTech] getDbUnitsPerMicron]
note [format "took cluster %s, %.1f um from the select's driver (Manhattan)" $best [expr {double($best_distance) / $dbu}]]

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
  eco3::touch $tie
  $iterm disconnect
  $iterm connect $net
  eco3::touch $net
}
proc wire_output {inst pin name} {
  set iterm [[take $inst] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { fail "[$inst getName]/$pin is not open" }
  set net [eco3::new_net $name]
  $iterm connect $net
  return $net
}


# the change's hooks: a free spare of the cluster for each role
set masters {DFFHQNx1_ASAP7_75t_R ff AO22x1_ASAP7_75t_R ao22 OR2x2_ASAP7_75t_R or2 INVx2_ASAP7_75t_R inv}
proc eco3::cell {role master} {
  set kind [dict get $::masters $master]
  set cells [dict get $::free $kind $::best]
  if {[llength $cells] == 0} { fail "no free $kind left in cluster $::best for $role" }
  set cells [lassign $cells inst]
  dict set ::free $kind $::best $cells
  if {[[$inst getMaster] getName] ne $master} { fail "[$inst getName] is not a $master" }
  note "$role: [$inst getName]"
  return [take $inst]
}
proc eco3::wire_in {inst pin net} { wire_input $inst $pin $net }
proc eco3::wire_out {inst pin name} { return [wire_output $inst $pin $name] }

set flop [eco3::change]
set renames [open $::env(CHANGE_RENAMES) w]
puts $renames "# Generated by flow/ssd_top/eco3_spares.tcl; do not edit."
puts $renames "[$flop getName] $eco3::served_name"
close $renames

# tie nets left with no load go; their tie cell's output is then open
set removed 0
dict for {name net} $eco3::touched {
  if {[string match spare_c*_lo* $name] || [string match spare_c*_hi* $name]} {
    if {[llength [$net getITerms]] != 1} { continue }
    take [[lindex [$net getITerms] 0] getInst]
    dict unset taken_nets $name
    dict unset eco3::touched $name
    odb::dbNet_destroy $net
    incr removed
  }
}
note "touched: [dict size $eco3::touched] nets routed again, $removed tie nets left without loads removed"
note "took [dict size $taken] spares: [lsort -dictionary [dict keys $taken]]"

# route again only the touched nets
global_route -start_incremental
dict for {name net} $eco3::touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/eco3_drc.rpt -verbose 1]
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
data_paths "after the change"
set worst_setup [worst_slack -max]
set worst_hold [worst_slack -min]
if {$worst_setup < 0 || $worst_hold < 0} {
  fail [format "the changed layout has setup %.2f ps and hold %.2f ps at its worst corners" $worst_setup $worst_hold]
}
note [format "PASS: setup %.2f ps, hold %.2f ps at the worst corners" $worst_setup $worst_hold]
close $report
