# Flat timing of the whole die: the top and its four engines, one mode at one corner

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_dir $::env(FLAT_REPORTS)
file mkdir $report_dir
set summary [open $report_dir/summary.txt w]
fconfigure $summary -buffering line

# libraries
# A clock gate's clock arc in the cell library carries a when condition on ENA and SE, which
# stops the clock wherever SE is held at 1 by case analysis. The make file passes a run-time
# copy of the sequential libraries without that condition, so shift mode times the gated registers.
suppress_msg 1212
foreach liberty $::env(FLAT_LIBS) {
    read_liberty $liberty
}

# netlists
read_verilog $::env(FLAT_ENGINE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ssd_top

# parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach engine {u_engine0 u_engine1 u_engine2 u_engine3} {
    read_spef -path $engine $::env(FLAT_ENGINE_SPEF)
}

# constraints
# The bad-input run shortens every clock by FLAT_PERIOD_SCALE, so that the script is seen to
# fail on a design that cannot meet its period.
if {[info exists ::env(FLAT_PERIOD_SCALE)]} {
    rename create_clock sdc_create_clock
    proc create_clock {args} {
        set at [lsearch -exact $args -period]
        lset args [expr {$at + 1}] [expr {[lindex $args $at+1] * $::env(FLAT_PERIOD_SCALE)}]
        sdc_create_clock {*}$args
    }
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# The top's constraints set variables of their own at global level, engines among them.
set engine_instances {u_engine0 u_engine1 u_engine2 u_engine3}
foreach clock [all_clocks] {
    puts $summary [format "clock %-10s period %8.1f ps" [get_name $clock] [get_property $clock period]]
}

# unconstrained and unannotated nets
check_setup -verbose > $report_dir/check_setup.rpt
report_parasitic_annotation -report_unannotated > $report_dir/annotation.rpt

# whole-die slack
set failed 0
foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set verdict [expr {$worst < 0 ? "FAIL" : "pass"}]
    if {$worst < 0} {
        set failed 1
    }
    puts $summary [format "%-5s %-6s %-5s WNS %9.2f ps  TNS %11.2f ps  %s" $mode $corner $check $worst $total $verdict]
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 2 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 2 > $report_dir/hold.rpt

# paths across the engine boundary
set boundary_inputs {}
set boundary_outputs {}
foreach engine $engine_instances {
    foreach pin [get_pins $engine/*] {
        set name [regsub {^.*/} [get_full_name $pin] {}]
        if {$name in {core_clk scan_en}} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend boundary_inputs [get_full_name $pin]
        } else {
            lappend boundary_outputs [get_full_name $pin]
        }
    }
}
puts $summary [format "%-5s %-6s engine boundary: %d input and %d output pins" $mode $corner \
  [llength $boundary_inputs] [llength $boundary_outputs]]
if {![llength $boundary_inputs] || ![llength $boundary_outputs]} {
    error "no engine boundary pins found"
}
set boundary_inputs [get_pins $boundary_inputs]
set boundary_outputs [get_pins $boundary_outputs]
foreach {side file} {max boundary_setup.rpt min boundary_hold.rpt} {
    report_checks -path_delay $side -through $boundary_inputs -group_path_count 10 -endpoint_path_count 1 \
      -digits 2 > $report_dir/into_engines_$file
    report_checks -path_delay $side -through $boundary_outputs -group_path_count 10 -endpoint_path_count 1 \
      -digits 2 > $report_dir/out_of_engines_$file
}
foreach {direction pins} [list into $boundary_inputs out_of $boundary_outputs] {
    foreach {check side} {setup max hold min} {
        set paths [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1]
        foreach path $paths {
            puts $summary [format "%-5s %-6s %-5s worst path %-8s engines %8.2f ps  %s -> %s" $mode $corner \
              $check [string map {_ " "} $direction] [get_property $path slack] \
              [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
}

# clock arrival at the engines against the top's registers that trade data with them
# Mean of the early and late arrival of each register's clock pin, with the clock edge taken off.
proc clock_arrivals {pins} {
    set times {}
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            continue
        }
        lappend times [expr {($early + $late) / 2.0}]
    }
    return $times
}

proc arrival_figures {times} {
    if {![llength $times]} {
        return [format "%5d %8s %8s %8s" 0 - - -]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [format "%5d %8.1f %8.1f %8.1f" [llength $times] [tcl::mathfunc::min {*}$times] $mean \
      [tcl::mathfunc::max {*}$times]]
}

# Cells at both ends of the worst setup path to every endpoint behind the given pins
proc path_cells {pins} {
    set cells {}
    foreach path [find_timing_paths -path_delay max -through $pins -group_path_count 20000 -endpoint_path_count 1] {
        foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
            dict set cells [get_full_name [get_cells -of_objects $end]] 1
        }
    }
    return [dict keys $cells]
}

# The engine's port budgets allow its port flops to be clocked up to 30 ps either side of the
# top's flops that trade data with them (constraints document, Engine port budgets).
set balance_allowance 30.0

# The bad-input run delays each engine's clock pin by FLAT_ENGINE_CLOCK_DELAY_PS on its net, so
# that the balance check is seen to fail.
if {[info exists ::env(FLAT_ENGINE_CLOCK_DELAY_PS)]} {
    proc leaf_pins {net direction} {
        set pins {}
        foreach pin [get_pins -of_objects $net] {
            if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
                lappend pins $pin
            }
        }
        return $pins
    }
    foreach engine $engine_instances {
        set driver [leaf_pins [get_nets -of_objects [get_pins $engine/core_clk]] output]
        foreach load [leaf_pins [get_nets $engine/core_clk] input] {
            set_assigned_delay -net -from $driver -to $load $::env(FLAT_ENGINE_CLOCK_DELAY_PS)
        }
    }
}

# Flops only: the banks are clocked early on purpose and the clock gates sit ahead of their flops.
set flops {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[regexp {DFF|^SDF} [get_property [get_cells -of_objects $pin] ref_name]]} {
        dict set flops [get_full_name $pin] $pin
    }
}

puts $summary [format "%-5s %-6s core_clk arrival, ps                    regs      min     mean      max" $mode $corner]
foreach engine $engine_instances {
    set inner [dict values [dict filter $flops key $engine/*]]
    set edge {}
    set outer {}
    set crossing [concat [path_cells [get_pins [list $engine/threshold* $engine/epoch* $engine/rst_n]]] \
      [path_cells [get_pins [list $engine/vrd_* $engine/rpt_*]]]]
    foreach cell $crossing {
        if {![dict exists $flops $cell/CLK]} {
            continue
        }
        if {[string match $engine/* $cell]} {
            lappend edge [dict get $flops $cell/CLK]
        } else {
            lappend outer [dict get $flops $cell/CLK]
        }
    }
    set inner_times [clock_arrivals $inner]
    set edge_times [clock_arrivals $edge]
    set outer_times [clock_arrivals $outer]
    puts $summary [format "%-5s %-6s %s all flops               %s" $mode $corner $engine [arrival_figures $inner_times]]
    puts $summary [format "%-5s %-6s %s flops at its ports      %s" $mode $corner $engine [arrival_figures $edge_times]]
    puts $summary [format "%-5s %-6s %s top flops trading data  %s" $mode $corner $engine [arrival_figures $outer_times]]
    if {![llength $edge_times] || ![llength $outer_times]} {
        puts $summary "$mode $corner $engine: no register pairs across the boundary were found"
        set failed 1
        continue
    }
    set offset [expr {[tcl::mathop::+ {*}$edge_times] / [llength $edge_times] \
      - [tcl::mathop::+ {*}$outer_times] / [llength $outer_times]}]
    set verdict [expr {abs($offset) > $balance_allowance ? "FAIL" : "pass"}]
    if {$verdict eq "FAIL"} {
        set failed 1
    }
    puts $summary [format "%-5s %-6s %s port flops minus top flops, mean   %.1f ps  (allowance %.0f)  %s" \
      $mode $corner $engine $offset $balance_allowance $verdict]
}
puts $summary "$mode $corner complete"

close $summary
set lines [split [string trim [read [set file [open $report_dir/summary.txt]]]] \n]
close $file
puts [join $lines \n]
exit $failed
