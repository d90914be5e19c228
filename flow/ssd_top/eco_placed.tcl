# After an ECO stage: the start's cells that its patch step fixed are placed again, and their
# sizes are free again for later repairs (ECO_INPUT, ECO_PLACED, ECO_OUTPUT)
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set file [open $::env(ECO_PLACED)]
set count 0
foreach line [split [read $file] \n] {
  if {$line eq ""} { continue }
  set inst [$block findInst [lindex $line 0]]
  if {$inst eq "NULL"} { continue }
  if {"placed" in $line} {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      utl::error FLW 9430 "[lindex $line 0] is no longer fixed after the ECO"
    }
    $inst setPlacementStatus PLACED
    incr count
  }
  if {"sized" in $line} { $inst setDoNotTouch 0 }
}
close $file
utl::info FLW 9431 "$count cells of the start placed again"
write_db $::env(ECO_OUTPUT)
