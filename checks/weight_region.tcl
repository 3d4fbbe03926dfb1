source flow/common.tcl
source checks/common.tcl
set check weight_region
set block [load_database]

# WEIGHT FILE CELLS
set count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[string first u_wfile. [plain [$inst getName]]] != 0} {
    continue
  }
  set box [$inst getBBox]
  if {!$count} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  }
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
  set cell_area [expr {$cell_area + [inst_area $inst]}]
  incr count
}
if {!$count} {
  abort "no cell under u_wfile."
}

set width [microns [expr {$x1 - $x0}]]
set height [microns [expr {$y1 - $y0}]]
set ratio [expr {$width * $height / $cell_area}]
figure weight_cells $count
figure weight_cell_area_um2 [format %.1f $cell_area]
figure weight_box_width_um [format %.3f $width]
figure weight_box_height_um [format %.3f $height]
figure weight_box_ratio [format %.3f $ratio]

# REPORT
set report_dir $results/reports
file mkdir $report_dir
set channel [open $report_dir/weight_region.rpt w]
puts $channel "Weight file placement\n"
puts $channel [format "%-22s %d" "cells" $count]
puts $channel [format "%-22s %.1f um2" "cell area" $cell_area]
puts $channel [format "%-22s (%.3f, %.3f) to (%.3f, %.3f) um" "bounding box" \
  [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
puts $channel [format "%-22s %.3f x %.3f um" "box size" $width $height]
puts $channel [format "%-22s %.1f um2" "box area" [expr {$width * $height}]]
puts $channel [format "%-22s %.3f (limit 2.0)" "box over cell area" $ratio]
close $channel

if {$ratio > 2.0} {
  miss [format "the bounding box holds %.3f times the cell area, limit 2.0" $ratio]
}

finish
