# A damaged copy of the placed bank for the floorplan check to reject: the
# key SRAM mirrored and moved 36 nm down, off the M4 tracks, and core_clk
# moved to the west edge
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_key_sram* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y - 36}]
    $inst setPlacementStatus FIRM
  }
}

set die [$block getDieArea]
foreach pin [[$block findBTerm core_clk] getBPins] {
  foreach box [$pin getBoxes] {
    set layer [$box getTechLayer]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer [$die xMin] 100000 [expr {[$die xMin] + 192}] 100024
  }
}
write_db $::env(BAD_DB)
