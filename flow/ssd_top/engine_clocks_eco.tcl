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

# the top's registers that trade data with each engine
set port_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins -clock core_clk] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} { continue }
  if {[regexp {^(g_report|g_settings)\\?\[(\d)\\?\]\.} [get_full_name $cell] -> kind port]} {
    dict lappend port_pins $port [get_full_name $pin]
  }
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
  note [format "engine clock %s: engine minus top registers %s ps, then %s ps, %d delay cells" $pin \
    [join [lmap value $offsets_before { format %+.1f $value }] " / "] \
    [join [lmap value $now { format %+.1f $value }] " / "] $delays]
}
