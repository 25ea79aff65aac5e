# A placed database with three faults, for the floorplan check to find:
# bank 4 in R0 instead of MX, rst_n moved to the north edge and scan_out[3]
# cut off from its chain.
set bank [$block findInst u_bank4.u_macro]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setPlacementStatus FIRM

set pin [lindex [[$block findBTerm rst_n] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set die [$block getDieArea]
set x [expr {[$die xMin] + [$die dx] / 2}]
odb::dbBox_create $pin $layer [expr {$x - 150}] [expr {[$die yMax] - 1000}] [expr {$x + 150}] [$die yMax]

[$block findBTerm "scan_out\[3\]"] disconnect
