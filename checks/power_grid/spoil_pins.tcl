read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

# each supply net keeps only its lowest pin shape, so the grid is fed from one edge
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set boxes {}
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend boxes [list [$box yMin] [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $pin
    }
  }
  if {[llength $boxes] < 3} {
    puts "Error: [$net getName] has [llength $boxes] pin shapes, too few to spoil"
    exit 1
  }
  set kept [lrange [lindex [lsort -integer -index 0 $boxes] 0] 1 end]
  set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  odb::dbBox_create $pin {*}$kept
  $pin setPlacementStatus FIRM
  puts "[$net getName]: kept 1 of [llength $boxes] pin shapes"
}
write_db $::env(TARGET_ODB)
