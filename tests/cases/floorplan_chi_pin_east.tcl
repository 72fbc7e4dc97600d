# Deliberate bad input for the floorplan check: CHI pin chi_rxdat_flit[100] moved from the west edge to
# the same height on the east edge
# Expect: FAIL: pin chi_rxdat_flit[100] is on the east edge on M6, not the west edge on M4 or M6

set block [ord::get_db_block]
set bpin [lindex [[$block findBTerm {chi_rxdat_flit[100]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set east [[$block getDieArea] xMax]
odb::dbBox_create $bpin [$box getTechLayer] [expr {$east - [$box getDX]}] [$box yMin] $east [$box yMax]
odb::dbBox_destroy $box
