read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set bterm [$block findBTerm core_clk]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set shift [expr {30 * [$block getDbUnitsPerMicron]}]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1
$bpin setPlacementStatus PLACED
write_db $::env(BAD_DB)
