# Clock arrival at the engines' clock pins, the port registers and the watch macros, by corner
# Port registers are the top's registers that exchange data with an engine: its report queue,
# settings and verdict output registers. An engine's registers lie its published insertion
# delay behind its clock pin.

proc arrival_at {pin scene edge} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {$edge eq "early" ? $early : $late}]
  }
  return ""
}

proc summary {values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [format "%5d %8.1f %8.1f %8.1f" [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

set groups [dict create]
foreach pin [all_registers -edge_triggered -clock_pins -clock core_clk] {
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  set name [get_full_name $cell]
  if {$ref eq "ssd_engine"} {
    dict lappend groups "engine clock pins" $pin
  } elseif {[string match fakeram* $ref]} {
    dict lappend groups "watch macro clock pins" $pin
  } else {
    dict lappend groups "core_clk registers" $pin
    if {[regexp {^(g_report|g_settings)\\?\[(\d)\\?\]\.} $name -> kind port]} {
      dict lappend groups "port registers, engine $port" $pin
    } elseif {[regexp {^vrd_} $name]} {
      dict lappend groups "verdict output registers" $pin
    }
  }
}
dict set groups "cfg_clk registers" [all_registers -edge_triggered -clock_pins -clock cfg_clk]

# Late arrival at the slow corner, early at the fast one: the edges that setup and hold see.
puts "clock arrival (ps): sinks, min, mean, max"
foreach {scene edge} {slow late fast early fast late} {
  puts "corner $scene, $edge"
  dict for {group pins} $groups {
    set values {}
    foreach pin $pins {
      set value [arrival_at $pin $scene $edge]
      if {$value eq ""} {
        with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
        if {[regexp {\(cfg_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
          set value [expr {$edge eq "early" ? $early : $late}]
        }
      }
      if {$value ne ""} { lappend values $value }
    }
    if {[llength $values]} { puts [format "  %-32s %s" $group [summary $values]] }
  }
}

foreach corner $::env(CORNERS) {
  puts "corner $corner"
  report_clock_latency -corner $corner
  report_clock_skew -corner $corner
  report_clock_skew -hold -corner $corner
}
