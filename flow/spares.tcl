# Spare cells of a level, placed and fixed after the power grid and before global placement
# (Queanbeyan-SSD design plan, section Spare cells).
#
# The clusters go where the level's logic can go: the script queries the rows, the macros with
# their halos, the placement blockages and the cells already fixed, samples the free rows, and
# puts each cluster where it brings the most samples still uncovered within the cover radius,
# until every sample is covered. Each cluster is then packed into the free sites of the rows
# nearest its centre. Every spare input goes to a tie cell of its cluster; outputs stay open.
# The placement is written to spares.csv in the results folder, which the spare check reads.
#
# The level's own step after the grid runs first (SPARE_ENGINE_POST_PDN_TCL or
# SPARE_TOP_POST_PDN_TCL), since this script takes that step's place in the flow.

switch $::env(DESIGN_NAME) {
  ssd_engine { source $::env(SPARE_ENGINE_POST_PDN_TCL) }
  ssd_top    { source $::env(SPARE_TOP_POST_PDN_TCL) }
  default    { utl::error FLW 9600 "spares: no level $::env(DESIGN_NAME)" }
}

namespace eval spares {
  # one cluster of each level: kind, cell, count (design plan, section Spare cells, the mix)
  variable mixes {
    ssd_engine {
      {ffr   DFFASRHQNx1_ASAP7_75t_R 4}
      {ff    DFFHQNx1_ASAP7_75t_R    4}
      {xor   XOR2x2_ASAP7_75t_R      16}
      {and4  AND4x1_ASAP7_75t_R      5}
      {ao22  AO22x1_ASAP7_75t_R      2}
      {ao21  AO21x1_ASAP7_75t_R      2}
      {and2  AND2x2_ASAP7_75t_R      2}
      {or2   OR2x2_ASAP7_75t_R       2}
      {nand2 NAND2x1_ASAP7_75t_R     2}
      {nor2  NOR2x1_ASAP7_75t_R      2}
      {inv   INVx2_ASAP7_75t_R       5}
      {buf   BUFx4f_ASAP7_75t_R      2}
    }
    ssd_top {
      {ffr   DFFASRHQNx1_ASAP7_75t_R 4}
      {ff    DFFHQNx1_ASAP7_75t_R    4}
      {xnor  XNOR2x2_ASAP7_75t_R     4}
      {or5   OR5x1_ASAP7_75t_R       3}
      {nor3  NOR3x1_ASAP7_75t_R      1}
      {and3  AND3x1_ASAP7_75t_R      1}
      {and4  AND4x1_ASAP7_75t_R      2}
      {ao22  AO22x1_ASAP7_75t_R      4}
      {ao21  AO21x1_ASAP7_75t_R      4}
      {and2  AND2x2_ASAP7_75t_R      3}
      {or2   OR2x2_ASAP7_75t_R       2}
      {nand2 NAND2x1_ASAP7_75t_R     3}
      {nor2  NOR2x1_ASAP7_75t_R      3}
      {inv   INVx2_ASAP7_75t_R       6}
      {buf   BUFx4f_ASAP7_75t_R      4}
    }
  }
  variable mix [dict get $mixes $::env(DESIGN_NAME)]
  variable tie_lo  TIELOx1_ASAP7_75t_R
  variable tie_hi  TIEHIx1_ASAP7_75t_R
  # inputs that a tie cell drives at most
  variable tie_fanout 16
  # inputs held high: the flops' active-low set and reset
  variable high_pins {SETN RESETN}
  # a cluster's centre lies within this Manhattan distance of every free sample, which leaves
  # the rest of the 50 um basis to the cluster's own extent
  variable radius_um 42.0
  # samples every this many microns along a row, on every fourth row
  variable sample_um 4.0
  variable sample_rows 4
  # a cluster's cells lie within this Manhattan distance of its centre
  variable reach_um 5.4

  variable block [ord::get_db_block]
  variable db    [ord::get_db]
  variable dbu   [$block getDbUnitsPerMicron]

  # free intervals of a row segment, in DBU: the row less macros with their halos, placement
  # blockages and the cells already placed
  proc obstacles {} {
    variable block
    set boxes {}
    foreach inst [$block getInsts] {
      if {![$inst isPlaced]} { continue }
      set box [$inst getBBox]
      set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
      if {[[$inst getMaster] isBlock]} {
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
          set x0 [expr {$x0 - [$halo xMin]}]; set y0 [expr {$y0 - [$halo yMin]}]
          set x1 [expr {$x1 + [$halo xMax]}]; set y1 [expr {$y1 + [$halo yMax]}]
        }
      }
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
    # hard blockages only: the partial ones of the top's pin margins and port column only thin
    # out the cells that global placement puts there
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} { continue }
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
  }

  proc rows {} {
    variable block
    set rows {}
    foreach row [$block getRows] {
      set site [$row getSite]
      lassign [$row getOrigin] x y
      set width [$site getWidth]
      set height [$site getHeight]
      set count [$row getSiteCount]
      lappend rows [list $row $x $y [expr {$x + $count * $width}] $height $width [$row getOrient]]
    }
    return [lsort -integer -index 2 [lsort -integer -index 1 $rows]]
  }

  # occupied intervals of each row, keyed by row: sorted {x0 x1} pairs
  proc occupancy {rows boxes} {
    set busy [dict create]
    foreach r $rows {
      lassign $r row x0 y0 x1 height
      set y1 [expr {$y0 + $height}]
      set spans {}
      foreach b $boxes {
        lassign $b bx0 by0 bx1 by1
        if {$by1 <= $y0 || $by0 >= $y1 || $bx1 <= $x0 || $bx0 >= $x1} { continue }
        lappend spans [list $bx0 $bx1]
      }
      dict set busy $row [lsort -integer -index 0 $spans]
    }
    return $busy
  }

  proc is_free {spans x0 x1} {
    foreach s $spans {
      lassign $s a b
      if {$a < $x1 && $b > $x0} { return 0 }
    }
    return 1
  }

  # samples of the free rows: {x y} in DBU at sample centres
  proc samples {rows busy} {
    variable dbu
    variable sample_um
    variable sample_rows
    set step [expr {round($sample_um * $dbu)}]
    set points {}
    set ys [lsort -integer -unique [lmap r $rows {lindex $r 2}]]
    set keep {}
    set i 0
    foreach y $ys {
      if {$i % $sample_rows == 0} { dict set keep $y 1 }
      incr i
    }
    foreach r $rows {
      lassign $r row x0 y0 x1 height
      if {![dict exists $keep $y0]} { continue }
      set spans [dict get $busy $row]
      for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
        if {[is_free $spans [expr {$x - 1}] [expr {$x + 1}]]} {
          lappend points [list $x [expr {$y0 + $height / 2}]]
        }
      }
    }
    return $points
  }

  # cluster centres: greedy cover of the samples within the radius, ties to the earlier sample
  proc centres {points} {
    variable dbu
    variable radius_um
    set r [expr {round($radius_um * $dbu)}]
    set n [llength $points]
    # buckets of the radius' size
    set buckets [dict create]
    for {set i 0} {$i < $n} {incr i} {
      lassign [lindex $points $i] x y
      dict lappend buckets [list [expr {$x / $r}] [expr {$y / $r}]] $i
    }
    set near {}
    for {set i 0} {$i < $n} {incr i} {
      lassign [lindex $points $i] x y
      set bx [expr {$x / $r}]; set by [expr {$y / $r}]
      set list {}
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
          if {![dict exists $buckets $key]} { continue }
          foreach j [dict get $buckets $key] {
            lassign [lindex $points $j] u v
            if {abs($u - $x) + abs($v - $y) <= $r} { lappend list $j }
          }
        }
      }
      lappend near $list
    }
    set count [lmap list $near {llength $list}]
    set covered [lrepeat $n 0]
    set left $n
    set chosen {}
    while {$left > 0} {
      set best -1; set most 0
      for {set i 0} {$i < $n} {incr i} {
        if {[lindex $count $i] > $most} { set most [lindex $count $i]; set best $i }
      }
      lappend chosen [lindex $points $best]
      foreach j [lindex $near $best] {
        if {[lindex $covered $j]} { continue }
        lset covered $j 1
        incr left -1
        foreach k [lindex $near $j] { lset count $k [expr {[lindex $count $k] - 1}] }
      }
    }
    return $chosen
  }

  # places one cell at the free site nearest the centre, by Manhattan distance between the
  # cell's centre and the cluster's
  proc pack {rows busyName cx cy width} {
    upvar 1 $busyName busy
    variable dbu
    variable reach_um
    set reach [expr {round($reach_um * $dbu)}]
    set near {}
    foreach r $rows {
      set dy [expr {abs([lindex $r 2] + [lindex $r 4] / 2 - $cy)}]
      if {$dy <= $reach} { lappend near [list $dy $r] }
    }
    set near [lsort -integer -index 0 $near]
    set site [lindex $near 0 1 5]
    for {set cost 0} {$cost <= $reach} {incr cost $site} {
      foreach item $near {
        lassign $item dy r
        if {$dy > $cost} { break }
        lassign $r row x0 y0 x1 height site orient
        set dx [expr {$cost - $dy}]
        foreach sign {-1 1} {
          set x [expr {$cx - $width / 2 + $sign * $dx}]
          set x [expr {$x0 + round(double($x - $x0) / $site) * $site}]
          if {$x < $x0 || $x + $width > $x1} { continue }
          set spans [dict get $busy $row]
          if {![is_free $spans $x [expr {$x + $width}]]} { continue }
          dict set busy $row [lsort -integer -index 0 [concat $spans [list [list $x [expr {$x + $width}]]]]]
          return [list $x $y0 $orient]
        }
      }
    }
    utl::error FLW 9601 "spares: no room for a cell near ([expr {$cx / $dbu}], [expr {$cy / $dbu}])"
  }

  proc place {name master x y orient} {
    variable block
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} { utl::error FLW 9602 "spares: could not create $name" }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    return $inst
  }

  proc build {} {
    variable block
    variable db
    variable dbu
    variable mix
    variable tie_lo
    variable tie_hi
    variable tie_fanout
    variable high_pins
    set rows [rows]
    set busy [occupancy $rows [obstacles]]
    set points [samples $rows $busy]
    set centres [centres $points]
    utl::info FLW 9603 "spares: [llength $points] samples of the free rows, [llength $centres] clusters"

    set csv [open $::env(RESULTS_DIR)/spares.csv w]
    puts $csv "name,cell,kind,cluster,x_um,y_um,orient"
    set c 0
    set area 0.0
    set cells 0
    foreach centre $centres {
      lassign $centre cx cy
      set cluster [format c%02d $c]
      set low {}
      set high {}
      set members {}
      foreach entry $mix {
        lassign $entry kind cell count
        set master [$db findMaster $cell]
        if {$master eq "NULL"} { utl::error FLW 9604 "spares: no cell $cell" }
        for {set k 0} {$k < $count} {incr k} {
          set name spare_${cluster}_$kind$k
          lassign [pack $rows busy $cx $cy [$master getWidth]] x y orient
          set inst [place $name $master $x $y $orient]
          lappend members [list $inst $kind]
          foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} { continue }
            if {[$mterm getName] in $high_pins} { lappend high $iterm } else { lappend low $iterm }
          }
        }
      }
      # tie cells, each driving at most tie_fanout inputs of the cluster
      foreach {level pins cell} [list lo $low $tie_lo hi $high $tie_hi] {
        set master [$db findMaster $cell]
        set ties [expr {([llength $pins] + $tie_fanout - 1) / $tie_fanout}]
        for {set t 0} {$t < $ties} {incr t} {
          set name spare_${cluster}_tie$level$t
          lassign [pack $rows busy $cx $cy [$master getWidth]] x y orient
          set tie [place $name $master $x $y $orient]
          lappend members [list $tie tie$level]
          set net [odb::dbNet_create $block spare_${cluster}_$level$t]
          foreach iterm [$tie getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { $iterm connect $net }
          }
          foreach iterm [lrange $pins [expr {$t * $tie_fanout}] [expr {($t + 1) * $tie_fanout - 1}]] {
            $iterm connect $net
          }
          set_dont_touch [get_nets [$net getName]]
        }
      }
      foreach member $members {
        lassign $member inst kind
        set master [$inst getMaster]
        # flops stay free of dont_touch, which stops the clock tree builder; they have no path
        # for any repair to act on, and the spare check holds them to their places
        if {![string match ff* $kind]} { set_dont_touch [get_cells [$inst getName]] }
        lassign [$inst getLocation] x y
        puts $csv [format "%s,%s,%s,%s,%.3f,%.3f,%s" [$inst getName] [$master getName] $kind $cluster \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr cells
      }
      incr c
    }
    close $csv
    utl::info FLW 9605 [format "spares: %d clusters, %d cells, %.1f um2" $c $cells $area]
  }
}

spares::build
