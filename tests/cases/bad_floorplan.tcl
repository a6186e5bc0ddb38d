# ============================================================================
# bad_floorplan.tcl    placed database broken against the floorplan targets
# ============================================================================
#
# FLOW_DB=placed.odb FLOW_OUT=bad.odb openroad -exit tests/cases/bad_floorplan.tcl
# Mirrors lock way 0, so that its read data faces away from the channel,
# swaps the first two host request pins and widens the die by 50 um on
# each side.

read_db $::env(FLOW_DB)
set block [ord::get_db_block]

# lock way 0 turned away from the channel
set lock_way ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8" && [regexp {lock} $name]
      && [regexp {\\?\[0\\?\]} $name]} {
    set lock_way $inst
  }
}
if {$lock_way eq ""} {
  error "bad_floorplan: lock way 0 not found"
}
lassign [$lock_way getLocation] x y
$lock_way setPlacementStatus PLACED
$lock_way setOrient MX
$lock_way setLocation $x $y

# hreq_valid and hreq_ready swapped
proc pin_shape {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc move_pin {bterm shape} {
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin {*}$shape
  $bpin setPlacementStatus PLACED
}
set valid [$block findBTerm hreq_valid]
set ready [$block findBTerm hreq_ready]
set valid_shape [pin_shape $valid]
set ready_shape [pin_shape $ready]
move_pin $valid $ready_shape
move_pin $ready $valid_shape

# die widened 50 um each side, past 3:2 and the area goal
# Both edges move so that clk and rst_n stay at the centre, and the pin
# order fails on the swap alone.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set wide [odb::Rect]
$wide init [expr {[$die xMin] - 50 * $dbu}] [$die yMin] [expr {[$die xMax] + 50 * $dbu}] [$die yMax]
$block setDieArea $wide

write_db $::env(FLOW_OUT)
