source flow/common.tcl
source checks/common.tcl
set check slvt_share
set block [load_database]

# CELL COUNT
# Taps, fillers and decaps are physical only and left out, tie cells count.
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
if {!$cells} {
  abort "no standard cell in the block"
}

set share [expr {100.0 * $slvt_cells / $cells}]
figure standard_cells $cells
figure slvt_cells $slvt_cells
figure slvt_share_pct [format %.2f $share]
if {$share > 28.0} {
  miss [format "SLVT share %.2f%% is above 28%%" $share]
}

finish
