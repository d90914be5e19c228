# Worst setup paths of a saved stage, grouped by the registers that start and end them
#   env: RESULTS_DIR, STAGE (odb and sdc name, e.g. 3_place), PLATFORM_DIR, CORNER_LIBS

foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
read_sdc $::env(RESULTS_DIR)/$::env(STAGE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string match {[5-6]_*} $::env(STAGE)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

puts "stage $::env(STAGE)"
report_wns
report_tns
report_worst_slack -min

# A register's name without its bit index stands for its RTL stage.
proc stage_of {pin} {
  set name [get_full_name $pin]
  regsub {/[^/]*$} $name {} name
  regsub {\$.*} $name {} name
  regsub {(\\?\[[0-9]+\\?\])+$} $name {} name
  return $name
}

# PATHS_SLACK_MAX (ps) widens the grouping to endpoints that pass by less than that.
set slack_max [expr {[info exists ::env(PATHS_SLACK_MAX)] ? $::env(PATHS_SLACK_MAX) : 0}]
set groups [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $slack_max] {
  set key "[stage_of [get_property $path startpoint]] -> [stage_of [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {[dict exists $groups $key]} {
    lassign [dict get $groups $key] count worst
    dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
  } else {
    dict set groups $key [list 1 $slack]
  }
}
set lines {}
dict for {key value} $groups { lappend lines [list $key {*}$value] }
puts "endpoints under $slack_max ps by stage (worst slack ps, endpoints, from -> to)"
foreach line [lsort -real -index 2 $lines] {
  puts [format "%8.1f %6d  %s" [lindex $line 2] [lindex $line 1] [lindex $line 0]]
}

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}
