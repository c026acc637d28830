# Faults for the top floorplan check's negative test: u_slice_5 turned MX, ahb_hsel on the south edge
#
#   CHECK_DB=IN.odb FAULT_DB=OUT.odb openroad -exit scripts/check_top_floorplan_faults.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

set slice [$block findInst u_slice_5]
set status [$slice getPlacementStatus]
$slice setPlacementStatus PLACED
$slice setOrient MX
$slice setPlacementStatus $status

# The pin keeps its layer and size, and moves to the middle of the south edge
set bpin [lindex [[$block findBTerm ahb_hsel] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x [$die yMin] [expr {$x + $width}] [expr {[$die yMin] + $height}]

write_db $::env(FAULT_DB)
puts "check_top_floorplan_faults: u_slice_5 [$slice getOrient], ahb_hsel at [expr {$x / 1000.0}] um on the south edge"
