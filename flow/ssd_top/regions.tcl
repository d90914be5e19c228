# Placement regions of the east strip

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set halo_x [expr {round($::env(TOP_MACRO_HALO_UM) * $dbu)}]
set density $::env(TOP_REGION_DENSITY)

set engines [dict create]
set watch_x [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
  if {[regexp -- $::env(TOP_ENGINE_REGEXP) [$inst getName] -> port]} {
    dict set engines $port [$inst getBBox]
  } else {
    set watch_x [expr {min($watch_x, [[$inst getBBox] xMin])}]
  }
}
set strip_x [expr {[[dict get $engines 0] xMax] + $halo_x}]

# members by name
# Each engine's report queue, settings registers and verdict output registers go in a column
# along that engine's east edge, the alert queue beside the alert pins at mid-height and the
# control port under the north pins.
# Verdict output registers are words of 16 bits a port, or one bit a port.
proc region_of {name} {
  if {[regexp {^g_(report|settings)\\?\[(\d)\\?\]\.} $name -> kind port]} { return $port }
  if {[regexp {^vrd_(tag|estimate)_out\\?\[(\d+)\\?\]} $name -> field bit]} { return [expr {$bit / 16}] }
  if {[regexp {^vrd_(valid|over)_out\\?\[(\d+)\\?\]} $name -> field bit]} { return $bit }
  if {[regexp {^(u_ctl_bridge|u_ctl_regs|u_cfg_reset_sync)\.} $name]} { return control }
  if {[string match u_alert_queue.* $name]} { return alert }
  if {[info exists ::env(TOP_WATCH_ENTRY_REGION)] && [regexp \
      {^u_watch_table\.(ports|written|s\d_entry|carry_entry|s2_group_ports|s2_group_written|s3_ports|carry_ports)\\?\[} \
      $name]} {
    return watch
  }
  # With TOP_WATCH_SOURCE_REGION set, the source key's registers through the pipeline join it.
  if {[info exists ::env(TOP_WATCH_SOURCE_REGION)] && [regexp \
      {^u_watch_table\.(s1_src|s2_src|s3_src|carry_src)\\?\[} $name]} {
    return watch
  }
  return ""
}

set member [dict create]
set free {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} { continue }
  set key [region_of [$inst getName]]
  if {$key ne ""} {
    dict set member $inst $key
  } else {
    lappend free $inst
  }
}

# Synthesis leaves the logic between registers unnamed. The placer keeps cells that belong to no
# region out of all regions, so such logic would be pushed away from its registers. An unnamed
# cell joins a region when the cells that it shares nets with lie in that region or are unnamed
# as well; a named register outside the regions keeps it free. Wide nets (clocks, resets, scan
# enable) and nets to ports say nothing of where a cell belongs.
proc is_named {name} {
  return [expr {[string first . $name] >= 0 || [regexp {^(vrd_|top_rst_n)} $name]}]
}

for {set pass 0} {$pass < 6} {incr pass} {
  set left {}
  set joined 0
  foreach inst $free {
    if {[is_named [$inst getName]]} { continue }
    set keys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
      if {[llength [$net getBTerms]] > 0} { continue }
      set iterms [$net getITerms]
      if {[llength $iterms] > 24} { continue }
      foreach other $iterms {
        set peer [$other getInst]
        if {$peer eq $inst} { continue }
        if {[dict exists $member $peer]} {
          lappend keys [dict get $member $peer]
        } elseif {[is_named [$peer getName]]} {
          lappend keys free
        }
      }
    }
    set keys [lsort -unique $keys]
    if {[llength $keys] == 1 && $keys ne "free"} {
      dict set member $inst $keys
      incr joined
    } else {
      lappend left $inst
    }
  }
  set free $left
  if {$joined == 0} { break }
}

set area [dict create]
dict for {inst key} $member {
  set master [$inst getMaster]
  dict incr area $key [expr {[$master getWidth] * [$master getHeight]}]
}

proc new_region {block name x1 y1 x2 y2} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  return [odb::dbGroup_create $region $name]
}

# Each region is as wide (or deep) as its cells need at its density, but never narrower than
# its settings give. The queue columns are packed tighter than the rest, so that the watch
# table's own logic keeps room between them and its macros.
set site [expr {round(0.054 * $dbu)}]
set row [expr {round(0.27 * $dbu)}]
set groups [dict create]

# The control port spans the strip under the north pins. Engine 0's queue column stops below
# it, because a cell of one region inside the box of another fails the placement check.
set control_w [expr {[$core xMax] - $strip_x}]
set control_h [expr {max(round($::env(TOP_CONTROL_DEPTH_UM) * $dbu), \
  int(ceil([dict get $area control] / $density / $control_w / $row)) * $row)}]
set control_y [expr {[$core yMax] - $control_h}]
dict set groups control [new_region $block control_port $strip_x $control_y [$core xMax] [$core yMax]]

set queue_east $strip_x
foreach port {0 1 2 3} {
  set band [dict get $engines $port]
  set band_top [expr {min([$band yMax], $control_y)}]
  set need [expr {[dict get $area $port] / $::env(TOP_QUEUE_DENSITY) / ($band_top - [$band yMin])}]
  set width [expr {max(round($::env(TOP_QUEUE_WIDTH_UM) * $dbu), int(ceil($need / $site)) * $site)}]
  if {$strip_x + $width > $watch_x - $halo_x} {
    utl::error FLW 9232 "report queue $port needs [expr {$width / double($dbu)}] um, more than the strip has"
  }
  dict set groups $port [new_region $block "engine${port}_band" \
    $strip_x [$band yMin] [expr {$strip_x + $width}] $band_top]
  set queue_east [expr {max($queue_east, $strip_x + $width)}]
}

# The alert queue spans the strip east of the queue columns, macros aside, at mid-height.
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set alert_w [expr {[$core xMax] - $queue_east}]
set alert_h [expr {max(round($::env(TOP_ALERT_HEIGHT_UM) * $dbu), \
  int(ceil([dict get $area alert] / $density / $alert_w / $row)) * $row)}]
dict set groups alert [new_region $block alert_queue \
  $queue_east [expr {$middle - $alert_h / 2}] [$core xMax] [expr {$middle + $alert_h / 2}]]

# With TOP_WATCH_ENTRY_REGION set, the watch table's entry path (the entry index through the
# pipeline, and the 2,560 flops of written bits and port sets that it addresses) takes the strip
# east of the queue columns below the alert queue, macros aside. Left free, the placer can put
# the write-back stage's entry register 100 um away from the flops, and the 512 write enables
# decoded from it then cross the strip beside the south watch macros and overflow its routes.
if {[info exists ::env(TOP_WATCH_ENTRY_REGION)]} {
  set alert_box [lindex [[[dict get $groups alert] getRegion] getBoundaries] 0]
  dict set groups watch [new_region $block watch_entry $queue_east [$core yMin] [$core xMax] [$alert_box yMin]]
}

set count [dict create]
dict for {inst key} $member {
  [dict get $groups $key] addInst $inst
  dict incr count $key
}
foreach key [dict keys $groups] {
  if {![dict exists $count $key]} { utl::error FLW 9230 "placement region $key has no cells" }
  set box [lindex [[[dict get $groups $key] getRegion] getBoundaries] 0]
  utl::info FLW 9231 [format "placement region %s: %d cells, %.0f um2, box %.2f x %.2f um" $key \
    [dict get $count $key] [expr {[dict get $area $key] / double($dbu) / $dbu}] \
    [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
}
