read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set step [expr {round(2.16 * [$block getDbUnitsPerMicron])}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $step}]]
write_db $::env(BAD_DB)
