# Worked change 2 of the spare plan, made in metal and vias only on revision B's routed engine
# (Queanbeyan-SSD design plan, section Spare cells, worked change 2): the verdict's
# over-threshold flag is also set when the estimate equals the threshold, so that gb_over
# samples min >= threshold where it sampled min > threshold. A trial of the plan on a copy of
# the final database; the product is not changed.
#
# CHANGE_MAPPING picks how the change is wired onto the spares:
#   plan    as the plan first mapped it: 16 XOR2 of the D nets of gb_estimate (the minimum) and
#           the threshold's inverted outputs, an AND4 tree, and an OR2 of the old D of gb_over
#           with the equality, all at cluster c01 (22 gates)
#   select  the equality of each pair estimate, taken where the minimum's select cells receive
#           the bits (16 XOR2 and 5 AND4 at c01 for pair 0, the same at c10 for pair 1), picked
#           by the minimum's select in an AO22, and the same OR2 (44 gates)
#   stage   the compare itself: in each pair's chain of greater-than stages, the least
#           significant stage's term "bit 0 greater" becomes "bit 0 greater or equal", an AO21
#           and an OR2 at c01 for each pair (4 gates)
#
# Cluster spares are taken off their tie nets and wired; only the nets that lose or gain a pin
# are routed again. No cell is added, removed, moved, resized or swapped: the script compares
# every instance's master, place, orientation and status before and after, and stops on any
# difference. It also stops where the router leaves more violations than the full route did,
# where a net is left unrouted, and where the changed layout has negative setup or hold slack
# at any corner, so that a mapping that does not close is seen to fail.
#
# Settings (environment): CHANGE_INPUT and CHANGE_INPUT_SDC (database and constraints in the
# results folder, without their extensions), CHANGE_OUTPUT (database, netlist and DEF to write),
# CHANGE_REPORT (report file), CHANGE_ROUTE_BASE (the router's violations after the full route),
# CHANGE_MAPPING (above). The flow's own settings give the libraries, the extraction rules and
# the router's settings.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHANGE_INPUT).odb $::env(CHANGE_INPUT_SDC).sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report [open $::env(CHANGE_REPORT) w]
proc note {text} {
  puts $::report $text
  flush $::report
  utl::info FLW 9310 $text
}
proc fail {text} {
  note "FAIL $text"
  close $::report
  utl::error FLW 9311 $text
}
set mapping $::env(CHANGE_MAPPING)
if {$mapping ni {plan select stage}} { fail "CHANGE_MAPPING is $mapping, not plan, select or stage" }
note "mapping: $mapping"

define_process_corner -ext_model_index 0 X
proc extract_per_corner {tag} {
  set spef $::env(RESULTS_DIR)/$::env(CHANGE_OUTPUT)_$tag.spef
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
set over_reg {u_gather.gb_over$_DFFE_PP_}
proc over_paths {tag} {
  foreach corner $::env(CORNERS) {
    foreach {delay what} {max setup min hold} {
      with_output_to_variable text {
        report_checks -path_delay $delay -corner $corner -to [get_pins "$::over_reg/D"] -digits 1
      }
      note "worst $what path into gb_over $tag, $corner corner:\n$text"
    }
  }
}

# timing before the change, on an extraction made the same way as after it
extract_per_corner before
slack_line before
over_paths "before the change"

# instance and net lookup; the database holds a bus bit's brackets escaped, as the DEF does
proc escaped {name} { return [string map {[ \\[ ] \\]} $name] }
proc inst_of {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { set inst [$::block findInst [escaped $name]] }
  if {$inst eq "NULL"} { fail "no instance $name" }
  return $inst
}
proc net_of {name pin} {
  set iterm [[inst_of $name] findITerm $pin]
  if {$iterm eq "NULL"} { fail "no pin $pin on $name" }
  set net [$iterm getNet]
  if {$net eq "NULL"} { fail "pin $pin of $name is on no net" }
  return $net
}
proc estimate {pair i} { return "u_gather.ga_estimate_$pair\[$i\]\$_DFFE_PP_" }
proc threshold {i} { return "threshold_east\[$i\]\$_DFF_P_" }
proc minimum {i} { return "u_gather.gb_estimate\[$i\]\$_DFFE_PP_" }

# the register that drives a net through buffers and inverters only, and 1 where the net
# carries the register's value inverted (an odd count of inverters from Q, or even from QN)
proc source_of {net} {
  set inv 0
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list "" 0] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      if {[string match INV* $master]} { set inv [expr {1 - $inv}] }
      set net [[$inst findITerm A] getNet]
      continue
    }
    set qn [expr {[[$driver getMTerm] getName] eq "QN"}]
    return [list [$inst getName] [expr {$qn ? 1 - $inv : $inv}]]
  }
}
proc carries {net reg inverted} {
  lassign [source_of $net] from inv
  return [expr {($from eq $reg || $from eq [escaped $reg]) && $inv == $inverted}]
}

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

# nets whose pins change, routed again at the end
set touched [dict create]
proc touch {net} { dict set ::touched [$net getName] $net }

# The spares are dont_touch in the database, so that no step of the flow changes them: a cell
# that the change takes is freed for its pins to be wired, and protected again at the end.
set taken [dict create]
set taken_nets [dict create]
proc take {spare} {
  set inst [inst_of $spare]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch false
    dict set ::taken $spare $inst
  }
  return $inst
}
proc net_free {net} {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch false
    dict set ::taken_nets [$net getName] $net
  }
}

# a spare input: off its tie net (a tie net of its own cluster) and onto a net of the logic
proc wire_input {spare pin net} {
  set iterm [[take $spare] findITerm $pin]
  set tie [$iterm getNet]
  if {$tie eq "NULL" || ![string match spare_[string range $spare 6 8]_* [$tie getName]]} {
    fail "$spare/$pin is not on a tie net of its cluster"
  }
  net_free $tie
  touch $tie
  $iterm disconnect
  $iterm connect $net
  touch $net
}
# a spare output: open before, onto a new net
proc wire_output {spare pin name} {
  set iterm [[take $spare] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { fail "$spare/$pin is not open" }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  $iterm connect $net
  touch $net
  return $net
}
# a logic cell's input moved from its net to another
proc move_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $old
  touch $net
  return $old
}

# an AND4 tree over 16 bits at a cluster: four AND4 and the AND4 of those
proc and_tree {cluster bits tag} {
  set quads {}
  for {set j 0} {$j < 4} {incr j} {
    foreach pin {A B C D} k {0 1 2 3} {
      wire_input spare_${cluster}_and4$j $pin [lindex $bits [expr {4 * $j + $k}]]
    }
    lappend quads [wire_output spare_${cluster}_and4$j Y spare_chg2_${tag}_q$j]
  }
  foreach pin {A B C D} quad $quads {
    wire_input spare_${cluster}_and44 $pin $quad
  }
  return [wire_output spare_${cluster}_and44 Y spare_chg2_$tag]
}
# the OR of the old D of gb_over and the equality, into the D pin of gb_over; the old D is on
# the OR2's B input, the faster one
proc or_into_over {equal} {
  set d_pin [[inst_of $::over_reg] findITerm D]
  set old_d [$d_pin getNet]
  wire_input spare_c01_or20 B $old_d
  wire_input spare_c01_or20 A $equal
  set over_d [wire_output spare_c01_or20 Y spare_chg2_over_d]
  move_input [inst_of $::over_reg] D $over_d
  note "gb_over's D: the OR2 spare_c01_or20 of [$old_d getName] and [$equal getName]"
}

# the true bit i of pair estimate p where bit i's select cell receives it
proc true_bit {pair i} {
  set driver [[net_of [minimum $i] D] getFirstOutput]
  foreach iterm [[$driver getInst] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
    if {[carries [$iterm getNet] [estimate $pair $i] 0]} { return [$iterm getNet] }
  }
  fail "no input of [minimum $i]'s select cell carries [estimate $pair $i] true"
}

if {$mapping eq "plan"} {
  # bit i equal: XOR of the minimum's D bit (true) and the threshold's inverted bit
  set bits {}
  for {set i 0} {$i < 16} {incr i} {
    set est [net_of [minimum $i] D]
    set thr [net_of [threshold $i] QN]
    wire_input spare_c01_xor$i A $est
    wire_input spare_c01_xor$i B $thr
    lappend bits [wire_output spare_c01_xor$i Y spare_chg2_eq$i]
  }
  or_into_over [and_tree c01 $bits equal]
}

if {$mapping eq "select"} {
  # The minimum's select, both polarities: the nets that reach the select of every bit of the
  # minimum that has one (bit 15's cell is an AND2 of the two top bits, which needs none), in
  # true polarity towards pair 0's bits and in inverse towards pair 1's.
  set muxes {}
  for {set i 0} {$i < 15} {incr i} {
    lappend muxes [[[net_of [minimum $i] D] getFirstOutput] getInst]
  }
  set select ""
  set select_n ""
  foreach iterm [[lindex $muxes 0] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
    set net [$iterm getNet]
    if {[carries $net [estimate 0 0] 0] || [carries $net [estimate 1 0] 0]} { continue }
    set everywhere 1
    foreach mux $muxes {
      set found 0
      foreach other [$mux getITerms] { if {[$other getNet] eq $net} { set found 1 } }
      if {!$found} { set everywhere 0 }
    }
    if {!$everywhere} { continue }
    # the select's polarity: the AND term that holds it also holds pair 0's bit or pair 1's
    set pin [[$iterm getMTerm] getName]
    set partner [expr {[string index $pin 0] eq "A" ? "A2" : "B1"}]
    if {[string index $pin 0] eq "B"} { set partner [expr {$pin eq "B1" ? "B2" : "B1"}] }
    set with [[[lindex $muxes 0] findITerm $partner] getNet]
    if {[carries $with [estimate 0 0] 0]} { set select $net } else { set select_n $net }
  }
  if {$select eq "" || $select_n eq ""} { fail "the minimum's select was not found in both polarities" }
  note "select [$select getName], inverse [$select_n getName], at all 15 select cells"
  set equal {}
  foreach pair {0 1} cluster {c01 c10} {
    set bits {}
    for {set i 0} {$i < 16} {incr i} {
      set est [true_bit $pair $i]
      set thr [net_of [threshold $i] QN]
      wire_input spare_${cluster}_xor$i A $est
      wire_input spare_${cluster}_xor$i B $thr
      lappend bits [wire_output spare_${cluster}_xor$i Y spare_chg2_eq${pair}_$i]
    }
    lappend equal [and_tree $cluster $bits equal$pair]
  }
  wire_input spare_c01_ao220 A1 $select
  wire_input spare_c01_ao220 A2 [lindex $equal 0]
  wire_input spare_c01_ao220 B1 $select_n
  wire_input spare_c01_ao220 B2 [lindex $equal 1]
  or_into_over [wire_output spare_c01_ao220 Y spare_chg2_equal]
}

if {$mapping eq "stage"} {
  # Each pair's compare is a chain of stages from the least significant bits up to gb_over's
  # D. Its first stage is an AO32, (e[0] & ~t[0]) | (~t[1] & e[1]) with e the pair estimate
  # and ~t the threshold's inverted output: bit 0 greater or bit 1 greater; the next stage
  # ANDs it with bit 1's "greater or equal" (e[1] | ~t[1]). Since bit 1 greater implies bit 1
  # greater or equal, the chain gives e > t. With bit 0's term made "greater or equal",
  # e[0] | ~t[0], the chain gives e >= t, for each pair, and gb_over then samples
  # min >= t. The new first stage is OR2(AO21(~t[1], e[1], ~t[0]), e[0]), which puts the
  # estimate's bit 0, the latest input, through one gate only (on the OR2's faster B input),
  # and the next stage's pin moves onto it; the old AO32 is left with its output open.
  set thr0 [net_of [threshold 0] QN]
  set thr1 [net_of [threshold 1] QN]
  foreach pair {0 1} or {spare_c01_or20 spare_c01_or21} ao {spare_c01_ao210 spare_c01_ao211} {
    set first ""
    foreach iterm [$thr0 getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $first || ![string match AO32* [[$inst getMaster] getName]]} { continue }
      set pins [dict create]
      foreach pin {A1 A2 A3 B1 B2 Y} { dict set pins $pin [[$inst findITerm $pin] getNet] }
      if {[dict get $pins A2] eq $thr0 && [dict get $pins A3] eq $thr0 && [dict get $pins B1] eq $thr1 \
          && [carries [dict get $pins A1] [estimate $pair 0] 0] \
          && [carries [dict get $pins B2] [estimate $pair 1] 0]} {
        if {$first ne ""} { fail "pair $pair has two first stages, [$first getName] and [$inst getName]" }
        set first $inst
      }
    }
    if {$first eq ""} { fail "pair $pair: no AO32 of bit 0 greater or bit 1 greater" }
    set out [[$first findITerm Y] getNet]
    set next [list]
    foreach iterm [$out getITerms] { if {[$iterm isInputSignal]} { lappend next $iterm } }
    if {[llength $next] != 1} { fail "pair $pair: [$first getName] drives [llength $next] pins, not 1" }
    set next [lindex $next 0]
    set e0 [[$first findITerm A1] getNet]
    set e1 [[$first findITerm B2] getNet]
    wire_input $ao A1 $thr1
    wire_input $ao A2 $e1
    wire_input $ao B $thr0
    set rest [wire_output $ao Y spare_chg2_rest$pair]
    wire_input $or A $rest
    wire_input $or B $e0
    set stage [wire_output $or Y spare_chg2_stage$pair]
    set moved [move_input [$next getInst] [[$next getMTerm] getName] $stage]
    note "pair $pair: first stage [$first getName] ([[$first getMaster] getName]) replaced by $or of $ao;\
      [[$next getInst] getName]/[[$next getMTerm] getName] moved from [$moved getName]"
    # the old first stage's output is left open
    [$first findITerm Y] disconnect
    dict unset touched [$out getName]
    odb::dbNet_destroy $out
  }
}

# tie nets left with no load go; their tie cell's output is then open
set removed 0
dict for {name net} $touched {
  if {[string match spare_c*_lo* $name] || [string match spare_c*_hi* $name]} {
    if {[llength [$net getITerms]] != 1} { continue }
    take [[[lindex [$net getITerms] 0] getInst] getName]
    dict unset taken_nets $name
    odb::dbNet_destroy $net
    dict unset touched $name
    incr removed
  }
}
note "[dict size $touched] nets routed again, $removed tie nets left without loads removed"
note "[dict size $taken] spares taken: [lsort -dictionary [dict keys $taken]]"

# route again only the touched nets
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(CHANGE_OUTPUT)_drc.rpt -verbose 1]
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

# the taken spares and their tie nets are protected again
dict for {name inst} $taken { $inst setDoNotTouch true }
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
write_verilog $::env(RESULTS_DIR)/$::env(CHANGE_OUTPUT).v
write_def $::env(RESULTS_DIR)/$::env(CHANGE_OUTPUT).def

extract_per_corner changed
slack_line changed
over_paths "after the change"
set worst_setup [worst_slack -max]
set worst_hold [worst_slack -min]
if {$worst_setup < 0 || $worst_hold < 0} {
  fail [format "the changed layout has setup %.2f ps and hold %.2f ps at its worst corners" $worst_setup $worst_hold]
}
note [format "PASS: setup %.2f ps, hold %.2f ps at the worst corners" $worst_setup $worst_hold]
close $report
