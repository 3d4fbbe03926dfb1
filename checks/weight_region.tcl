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

# LANES
# Each lane's standard cells (its bank macro aside), for the weight file's
# position beside them: the box that holds the middle 80% of the lane's
# cells in x and in y, and its gap to the weight file's box, 0 where they
# overlap.
set lane_x {}
set lane_y {}
foreach inst [$block getInsts] {
  if {![regexp {^u_lane\[(\d+)\]\.} [plain [$inst getName]] -> lane]} {
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend lane_x $lane [expr {([$box xMin] + [$box xMax]) / 2}]
  dict lappend lane_y $lane [expr {([$box yMin] + [$box yMax]) / 2}]
}
if {![dict size $lane_x]} {
  abort "no cell under u_lane\[*\]."
}
figure lanes [dict size $lane_x]
proc middle {values} {
  set sorted [lsort -integer $values]
  set count [llength $sorted]
  return [list [lindex $sorted [expr {$count / 10}]] [lindex $sorted [expr {$count - 1 - $count / 10}]]]
}

# REPORT
set commit [expr {[info exists ::env(RUN_COMMIT)] && $::env(RUN_COMMIT) ne "" ? $::env(RUN_COMMIT) : "not given"}]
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
puts $channel [format "%-22s %s" "database" [file normalize [input_file FINAL_DB $::results/9_final.odb]]]
puts $channel [format "%-22s %s" "commit" $commit]
puts $channel "\nLanes beside the weight file (standard cells, bank macro aside; middle 80%)\n"
puts $channel [format "%-5s %7s   %-34s %s" lane cells "box of the middle 80% (um)" "gap to weight box (um)"]
foreach lane [lsort -integer [dict keys $lane_x]] {
  lassign [middle [dict get $lane_x $lane]] lx0 lx1
  lassign [middle [dict get $lane_y $lane]] ly0 ly1
  set gap_x [expr {max(0, max($lx0 - $x1, $x0 - $lx1))}]
  set gap_y [expr {max(0, max($ly0 - $y1, $y0 - $ly1))}]
  set gap [microns [expr {hypot($gap_x, $gap_y)}]]
  puts $channel [format "%-5d %7d   %-34s %.3f" $lane [llength [dict get $lane_x $lane]] \
    [format "(%.1f, %.1f) to (%.1f, %.1f)" [microns $lx0] [microns $ly0] [microns $lx1] [microns $ly1]] $gap]
}
close $channel

if {$ratio > 2.0} {
  miss [format "the bounding box holds %.3f times the cell area, limit 2.0" $ratio]
}

finish
