# Engine clock balance on the routed wires, in the top's ECO stage
# The tree stage balances each engine on estimated wires, and routing then moved the top's
# registers by up to 30 ps at the slow corner against the engines. Here each engine's clock pin
# gets delay cells, placed beside it, while they bring the engine's registers (pin plus its
# published insertion at that corner) nearer the mean of the top's registers that trade data
# with it, judged by the worse of the slow and fast corners. The ECO then places and routes
# them with its other cells.

set delay_cell BUFx2_ASAP7_75t_L
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set insertion_file ""
foreach lef $::env(ADDITIONAL_LEFS) {
  if {[file tail $lef] eq "ssd_engine.lef"} {
    set insertion_file [file join [file dirname $lef] ssd_engine_insertion.txt]
  }
}
if {$insertion_file eq "" || ![file exists $insertion_file]} {
  utl::error FLW 9260 "no published insertion delay of the engine beside its LEF"
}
set insertion [dict create]
set file [open $insertion_file]
foreach line [split [read $file] \n] {
  if {[regexp {^(slow|fast)\s+([0-9.]+)\s} $line -> corner mean]} { dict set insertion $corner $mean }
}
close $file
foreach corner $::env(CORNERS) {
  if {![dict exists $insertion $corner]} { utl::error FLW 9261 "no $corner insertion delay in $insertion_file" }
}

# Arrivals are the mean of the early and late edge, as flat timing of the die measures them,
# so that the 5% derates of the two sides do not count as skew.
proc arrival_at {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  utl::error FLW 9262 "no core_clk arrival at $pin"
}

# How the engine and the top are measured (TOP_ENGINE_TRIM_MEASURE)
#   queues (the release's): the top's registers of the engine's port in the report queues and
#          settings, against the engine's published insertion as it stands (the late arrival)
#   flat:  as flat timing's balance check of the die measures: the top's flops at either end of the
#          worst setup path to each endpoint through the engine's port pins, against the engine's
#          insertion taken from its late arrival back to the mean of the early and late arrival,
#          by the derates of the engine's view constraints. The late arrival counts the late
#          derate into the engine's side only, so the queues measure put each engine 8 to 14 ps
#          later against the top than flat timing finds it.
set trim_measure queues
if {[info exists ::env(TOP_ENGINE_TRIM_MEASURE)] && $::env(TOP_ENGINE_TRIM_MEASURE) ne ""} {
  set trim_measure $::env(TOP_ENGINE_TRIM_MEASURE)
}
if {$trim_measure eq "flat"} {
  set view_sdc [file join [file dirname $insertion_file] ssd_engine_views.sdc]
  if {![file exists $view_sdc]} { utl::error FLW 9265 "no view constraints $view_sdc beside the insertion delay" }
  set file [open $view_sdc]
  set derate [dict create]
  foreach line [split [read $file] \n] {
    if {[regexp {^set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$} $line -> side factor]} {
      dict set derate $side $factor
    }
  }
  close $file
  if {![dict exists $derate early] || ![dict exists $derate late]} {
    utl::error FLW 9266 "no early and late derate of the whole design in $view_sdc"
  }
  set mid_factor [expr {([dict get $derate early] + [dict get $derate late]) / (2.0 * [dict get $derate late])}]
  foreach corner [dict keys $insertion] {
    set late [dict get $insertion $corner]
    dict set insertion $corner [expr {$late * $mid_factor}]
    note [format "engine insertion at %s: late %.1f ps, mean of early and late %.1f ps" $corner $late \
      [dict get $insertion $corner]]
  }
}
set port_pins [dict create]
if {$trim_measure eq "queues"} {
  foreach pin [all_registers -edge_triggered -clock_pins -clock core_clk] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} { continue }
    if {[regexp {^(g_report|g_settings)\\?\[(\d)\\?\]\.} [get_full_name $cell] -> kind port]} {
      dict lappend port_pins $port [get_full_name $pin]
    }
  }
} elseif {$trim_measure eq "flat"} {
  foreach inst [$block getInsts] {
    if {![regexp -- $::env(TOP_ENGINE_REGEXP) [$inst getName] -> port]} { continue }
    set name [$inst getName]
    set found [dict create]
    foreach side [list [list $name/threshold* $name/epoch* $name/rst_n] [list $name/vrd_* $name/rpt_*]] {
      set pins [get_pins $side]
      foreach path [find_timing_paths -path_delay max -through $pins -group_path_count 20000 \
          -endpoint_path_count 1] {
        foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
          set cell [get_cells -of_objects $end]
          if {[get_full_name $cell] eq $name} { continue }
          if {![regexp {DFF|^SDF} [get_property $cell ref_name]]} { continue }
          foreach cell_pin [get_pins -of_objects $cell] {
            if {[string match */CLK [get_full_name $cell_pin]]} { dict set found [get_full_name $cell_pin] 1 }
          }
        }
      }
    }
    if {[dict size $found]} { dict set port_pins $port [dict keys $found] }
    note [format "engine clock %s: %d top flops trade data with it" $name [dict size $found]]
  }
} else {
  utl::error FLW 9264 "TOP_ENGINE_TRIM_MEASURE is $trim_measure, not queues or flat"
}

# The published insertion is the engine's mean register arrival on its own extracted wires.
proc offsets {pin pins} {
  set result {}
  foreach corner $::env(CORNERS) {
    set sum 0.0
    foreach register $pins { set sum [expr {$sum + [arrival_at $register $corner]}] }
    set top [expr {$sum / [llength $pins]}]
    lappend result [expr {[arrival_at $pin $corner] + [dict get $::insertion $corner] - $top}]
  }
  return $result
}

proc worst {values} {
  return [tcl::mathfunc::max {*}[lmap value $values { expr {abs($value)} }]]
}

# A delay cell between the engine's clock pin and its feed, placed at x y
proc insert_trim {iterm master name x y} {
  set block [ord::get_db_block]
  set feed [$iterm getNet]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${name}_buf"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  return $buffer
}

proc remove_trim {iterm buffer} {
  set feed [[$buffer findITerm A] getNet]
  set net [$iterm getNet]
  $iterm disconnect
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $iterm connect $feed
}

# The flat measure trims only an engine whose worse corner is more than TOP_ENGINE_TRIM_TARGET_PS
# off, since every picosecond that the engine's clock comes later is lost on the paths out of it.
# Each cell of TOP_ENGINE_TRIM_CELLS is tried in turn at the same spot, and the one that delays
# the engine least at the slow corner while it brings both corners within the target is kept;
# if none does, the one that leaves the smaller worse corner, if that is better than no cell.
proc trim_to_target {port iterm pin pins x y} {
  set target [expr {$::env(TOP_ENGINE_TRIM_TARGET_PS) / 1.0}]
  set before [offsets $pin $pins]
  if {[worst $before] <= $target} { return 0 }
  set tries {}
  set index 0
  foreach master $::env(TOP_ENGINE_TRIM_CELLS) {
    if {[[ord::get_db] findMaster $master] eq "NULL"} { utl::error FLW 9267 "no cell $master to trim a clock with" }
    set buffer [insert_trim $iterm $master "engine${port}_clock_try$index" $x $y]
    set later [offsets $pin $pins]
    remove_trim $iterm $buffer
    note [format "engine clock %s: with %s %s ps" $pin $master [join [lmap value $later { format %+.1f $value }] " / "]]
    lappend tries [list $master $later]
    incr index
  }
  set chosen ""
  foreach try [lsort -real -index {1 0} $tries] {
    if {[worst [lindex $try 1]] <= $target} { set chosen [lindex $try 0]; break }
  }
  if {$chosen eq ""} {
    set best [lindex [lsort -real -command {apply {{a b} {
      expr {[worst [lindex $a 1]] < [worst [lindex $b 1]] ? -1 : 1}
    }}} $tries] 0]
    if {[worst [lindex $best 1]] < [worst $before]} { set chosen [lindex $best 0] }
  }
  if {$chosen eq ""} { return 0 }
  set buffer [insert_trim $iterm $chosen "engine${port}_clock_trim0" $x $y]
  set_dont_touch [get_cells [$buffer getName]]
  return 1
}

foreach inst [$block getInsts] {
  if {![regexp -- $::env(TOP_ENGINE_REGEXP) [$inst getName] -> port]} { continue }
  if {![dict exists $port_pins $port]} { utl::error FLW 9263 "no top registers trade data with [$inst getName]" }
  set pins [dict get $port_pins $port]
  set iterm [$inst findITerm core_clk]
  set pin "[$inst getName]/core_clk"
  set offsets_before [offsets $pin $pins]
  set now $offsets_before
  # The engine's report-queue column is full by now, so the cells go just east of it, level
  # with the clock pin, and the wire across the column adds to their delay.
  set box [$iterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {[$box xMax] + round(1.0 * $dbu)}]
  set group [$block findGroup "engine${port}_band"]
  if {$group ne "NULL"} {
    set x [expr {[[lindex [[$group getRegion] getBoundaries] 0] xMax] + round(1.0 * $dbu)}]
  }

  if {$trim_measure eq "flat"} {
    set delays [trim_to_target $port $iterm $pin $pins $x $y]
    set now [offsets $pin $pins]
  } else {
    # Only an engine that is early at the slow corner gets cells.
    set delays 0
    while {[lindex $now 0] < 0 && $delays < 4} {
      set feed [$iterm getNet]
      set name "engine${port}_clock_trim$delays"
      set net [odb::dbNet_create $block $name]
      $net setSigType CLOCK
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] "${name}_buf"]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $iterm disconnect
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $iterm connect $net
      set later [offsets $pin $pins]
      if {[worst $later] >= [worst $now]} {
        $iterm disconnect
        [$buffer findITerm A] disconnect
        [$buffer findITerm Y] disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        $iterm connect $feed
        break
      }
      set_dont_touch [get_cells [$buffer getName]]
      incr delays
      set now $later
    }
  }
  note [format "engine clock %s: engine minus top registers %s ps, then %s ps, %d delay cells" $pin \
    [join [lmap value $offsets_before { format %+.1f $value }] " / "] \
    [join [lmap value $now { format %+.1f $value }] " / "] $delays]
}
