# Timing ECO on the routed database, a stage of its own for either level
#
# The layout flow repairs hold at the clock tree and at global routing, on estimated wires.
# Here the routed wires are extracted, and the extraction is annotated to each timing corner
# separately, as sign-off reads them: the slow corner with the slow Liberty and the fast corner
# with the fast Liberty. ASAP7 has one set of extraction rules, so both corners get the same
# resistance and capacitance. Pins over their slew limit, setup below its margin and hold
# below its margin at any corner are then repaired: cells are inserted or resized and placed
# among the others, which stay where they are, as does the clock tree, and only the nets that
# the new cells touch are routed again. Rounds repeat until nothing is left or ECO_ROUNDS
# rounds have run.
#
# Settings (environment): ECO_INPUT and ECO_INPUT_SDC (database and constraints in the results
# folder, without their extensions), ECO_OUTPUT (database to write), ECO_HOLD_MARGIN_PS,
# ECO_SETUP_MARGIN_PS, ECO_SLEW_MARGIN_PCT, ECO_ROUNDS, ECO_REPORT (report file) and
# ECO_ROUTE_BASE (violations that the full route left), and ECO_HOOK (a level's own step, run
# once ahead of the first round). The flow's own settings give the libraries, the extraction
# rules and the filler cells.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT_SDC).sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]
set hold_margin [expr {$::env(ECO_HOLD_MARGIN_PS) / 1.0}]
set setup_margin [expr {$::env(ECO_SETUP_MARGIN_PS) / 1.0}]
set slew_margin $::env(ECO_SLEW_MARGIN_PCT)

proc note {text} {
  puts $::report $text
  flush $::report
  utl::info FLW 9300 $text
}

define_process_corner -ext_model_index 0 X

# extraction, annotated to each corner in turn
proc extract_per_corner {tag} {
  set spef $::env(RESULTS_DIR)/eco_$tag.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# worst slack at each corner, and the endpoints below the hold margin; the SDC is in ps
proc hold_misses {corner margin} {
  return [llength [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max [expr {$margin - 1e-6}]]]
}

proc slack_table {tag} {
  set total 0
  foreach corner $::env(CORNERS) {
    set misses [hold_misses $corner $::hold_margin]
    incr total $misses
    note [format "%-8s %-5s setup %8.2f ps  hold %8.2f ps  %5d endpoints below the hold margin" \
      $tag $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] $misses]
  }
  return $total
}

# pins over their slew limit at any corner, as the timer reports them
proc slew_misses {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  return [regexp -all -line {VIOLATED} $text]
}

proc masters {} {
  set result [dict create]
  foreach inst [$::block getInsts] {
    dict set result [$inst getName] [[$inst getMaster] getName]
  }
  return $result
}

note "hold margin $hold_margin ps, setup margin $setup_margin ps, slew margin $slew_margin %"
extract_per_corner routed
set misses [slack_table routed]
set slews [slew_misses]
set late [expr {[worst_slack -max] < $setup_margin}]
note "routed   $slews pins over their slew limit"

# A level's own step on the routed wires (ECO_HOOK), run once, ahead of the first repair round
set hook ""
if {[info exists ::env(ECO_HOOK)]} { set hook $::env(ECO_HOOK) }

set round 0
while {($misses > 0 || $slews > 0 || $late || ($round == 0 && $hook ne "")) && $round < $::env(ECO_ROUNDS)} {
  incr round
  set before [masters]

  # Slew first, then setup, so that hold is repaired last on drivers that stay.
  remove_fillers
  global_route -start_incremental
  if {$round == 1 && $hook ne ""} {
    source $hook
    set misses [slack_table hook]
    set late [expr {[worst_slack -max] < $setup_margin}]
  }
  if {$slews > 0} {
    repair_design -slew_margin $slew_margin -verbose
  }
  if {$late} {
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -verbose
  }
  if {$misses > 0 || $late} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -skip_cell_moves \
      -hold_missed_only -verbose
  }

  # New and resized cells are legalised among the others, which stay where they are.
  set changed {}
  set status [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      dict set status $inst [$inst getPlacementStatus]
      if {![$inst isFixed]} { $inst setPlacementStatus LOCKED }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  dict for {inst placed} $status { $inst setPlacementStatus $placed }
  check_placement -verbose

  # Every net on a new or resized cell is routed again.
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} { continue }
      if {[$net getSigType] ni {SIGNAL CLOCK}} { continue }
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  note "round $round: [llength $changed] cells added or resized, [dict size $nets] nets routed again"

  global_route -end_incremental
  set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  detailed_route {*}$route_args
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  extract_per_corner round$round
  set misses [slack_table round$round]
  set slews [slew_misses]
  set late [expr {[worst_slack -max] < $setup_margin}]
  note "round$round $slews pins over their slew limit"
}

# The router counts a few places at the banks' edges as violations in the full route as well
# (ECO_ROUTE_BASE, from the route stage's log); the ECO may leave no more than that.
if {$round > 0} {
  set violations [detailed_route_num_drvs]
  note "router violations after the ECO: $violations, after the full route: $::env(ECO_ROUTE_BASE)"
  if {$violations > $::env(ECO_ROUTE_BASE)} {
    utl::error FLW 9301 "the ECO left $violations router violations, more than the full route's $::env(ECO_ROUTE_BASE)"
  }
}
if {![design_is_routed]} {
  utl::error FLW 9302 "the ECO left unrouted nets"
}
close $report
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
