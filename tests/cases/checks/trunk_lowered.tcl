# Bad input for the clock tree check's trunk layers: the routed wire of
# core_clk_trunk is replaced by one path on M4 between the first two of its
# pins, so that the trunk lies below M6.
read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set net [$block findNet core_clk_trunk]
set points {}
foreach iterm [$net getITerms] {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lappend points [list $x $y]
}
if {[llength $points] < 2} {
  error "core_clk_trunk has fewer than two pins"
}
if {[$net getWire] ne "NULL"} {
  odb::dbWire_destroy [$net getWire]
}
lassign [lindex $points 0] x0 y0
lassign [lindex $points 1] x1 y1
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[[ord::get_db] getTech] findLayer M4] ROUTED
$encoder addPoint $x0 $y0
$encoder addPoint $x1 $y0
$encoder addPoint $x1 $y1
$encoder end
write_db $::env(BAD_DB)
