source flow/common.tcl

read_technology
read_timing_libraries $::env(TIMING_CORNER)
read_verilog $results/1_synth.v
link_design $design
apply_dont_use
set block [ord::get_db_block]

# CORE SIZE
# Cells, taps and macros fill CORE_UTILIZATION percent of a 3:2 core. The
# height is a whole number of 2.16 um steps (eight rows, on the M4 pitch), so
# that a macro flush with the north edge keeps its pins on the M4 tracks.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [inst_area $inst]}]
  } else {
    set cell_area [expr {$cell_area + [inst_area $inst]}]
  }
}
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set row_height 0.27
set tap_area [expr {0.108 * $row_height}]
set height_step 2.16
set width_step 0.432

# The tap count follows the core, so the size is found in a few rounds.
set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set round 0} {$round < 4} {incr round} {
  set core_height [expr {$height_step * round(sqrt($core_area / $::env(CORE_ASPECT)) / $height_step)}]
  set core_width [expr {$core_area / $core_height}]
  set taps [expr {($core_height / $row_height) * (ceil($core_width / (2.0 * $::env(TAP_DISTANCE))) + 2)}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
}
set core_width [expr {$width_step * round($core_area / $core_height / $width_step)}]
set margin $::env(CORE_MARGIN)
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
puts [format "core %.3f x %.3f um, cells %.1f um2, macros %.1f um2" $core_width $core_height $cell_area $macro_area]

initialize_floorplan \
  -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# MACROS
# All macro pins sit on the west edge of the LEF outline. MY and R180 turn
# them east, and R0 and MX keep them west. The north row mirrors the south row.
proc find_macro {prefix} {
  set found {}
  foreach inst [macros] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro under $prefix: found [llength $found] instances"
  }
  return [lindex $found 0]
}

proc place_macro_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set halo [dbu $::env(MACRO_HALO)]
  $inst setHalo $halo $halo $halo $halo 0
}

proc on_pitch {value pitch} {
  return [expr {$pitch * round($value / $pitch)}]
}

set middle [expr {($core_y0 + $core_y1) / 2.0}]

set event_queue [find_macro u_ingress.u_queue.]
set height [microns [[$event_queue getMaster] getHeight]]
place_macro_at $event_queue $core_x0 [on_pitch [expr {$middle - $height / 2.0}] 0.048] MY

set spike_queue [find_macro u_merge.u_queue.]
set width [microns [[$spike_queue getMaster] getWidth]]
set height [microns [[$spike_queue getMaster] getHeight]]
set spike_queue_x [expr {$core_x1 - $width}]
place_macro_at $spike_queue $spike_queue_x [on_pitch [expr {$middle - $height / 2.0}] 0.048] R0

# Banks 0 to 3 form the south row and 4 to 7 the north row, in pairs
# (0 1) (2 3) (4 5) (6 7) that share a pin channel. A pair holds the two
# lanes of one stage-3 butterfly node.
set bank_width [microns [[[find_macro {u_lane[0].u_bank.}] getMaster] getWidth]]
set bank_height [microns [[[find_macro {u_lane[0].u_bank.}] getMaster] getHeight]]
set bank_span [expr {4 * $bank_width + 2 * $::env(BANK_CHANNEL) + $::env(BANK_PAIR_GAP)}]
set bank_x0 [on_pitch [expr {$spike_queue_x - $::env(BANK_EAST_GAP) - $bank_span}] 0.054]
set bank_x {}
foreach pair {0 1} {
  set x [expr {$bank_x0 + $pair * (2 * $bank_width + $::env(BANK_CHANNEL) + $::env(BANK_PAIR_GAP))}]
  lappend bank_x $x [expr {$x + $bank_width + $::env(BANK_CHANNEL)}]
}
for {set bank 0} {$bank < 8} {incr bank} {
  set inst [find_macro "u_lane\[$bank\].u_bank."]
  set x [lindex $bank_x [expr {$bank % 4}]]
  if {$bank < 4} {
    place_macro_at $inst $x $core_y0 [expr {$bank % 2 ? "R0" : "MY"}]
  } else {
    place_macro_at $inst $x [expr {$core_y1 - $bank_height}] [expr {$bank % 2 ? "MX" : "R180"}]
  }
}

# ROWS AND TAPS
# The halo cuts the rows around every macro. The kit's tap cell also serves
# as end cap, so each row segment beside a macro starts and ends with a tap.
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

# WEIGHT FILE FENCE
# The fence sits between the bank rows, centred on the bank columns, and is
# sized to WEIGHT_FENCE_RATIO times the cells of u_wfile.
set weight_cells {}
set weight_area 0.0
foreach inst [$block getInsts] {
  if {[string match {u_wfile.*} [$inst getName]]} {
    lappend weight_cells $inst
    set weight_area [expr {$weight_area + [inst_area $inst]}]
  }
}
if {![llength $weight_cells]} {
  error "no cells under u_wfile"
}
set band [expr {$core_height - 2 * ($bank_height + $::env(MACRO_HALO))}]
set fence_height [on_pitch [expr {$band * $::env(WEIGHT_FENCE_HEIGHT)}] $row_height]
set fence_width [on_pitch [expr {$weight_area * $::env(WEIGHT_FENCE_RATIO) / $fence_height}] 0.054]
set fence_x0 [on_pitch [expr {$bank_x0 + ($bank_span - $fence_width) / 2.0}] 0.054]
set fence_y0 [on_pitch [expr {$middle - $fence_height / 2.0}] $row_height]
set fence_y0 [expr {$core_y0 + [on_pitch [expr {$fence_y0 - $core_y0}] $row_height]}]
set region [odb::dbRegion_create $block wfile_fence]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [dbu $fence_x0] [dbu $fence_y0] \
  [dbu [expr {$fence_x0 + $fence_width}]] [dbu [expr {$fence_y0 + $fence_height}]]
set group [odb::dbGroup_create $region wfile_fence]
foreach inst $weight_cells {
  $group addInst $inst
}
puts [format "weight file: %d cells, %.1f um2, fence %.2f x %.2f um at (%.2f, %.2f)" \
  [llength $weight_cells] $weight_area $fence_width $fence_height $fence_x0 $fence_y0]

# PINS
# core_clk takes the southwest corner, the resets and fab_clk follow it, then
# the scan pins and the AHB pins over the rest of the west half.
proc south {from to} {
  return "bottom:[expr {$::core_x0 + $from}]-[expr {$::core_x0 + $to}]"
}
set pin_reach 25.0
set ahb_end [expr {$core_width / 2.0}]
set_io_pin_constraint -pin_names {core_clk} -region [south 0.5 1.5]
set_io_pin_constraint -pin_names {core_rst_n fab_clk fab_rst_n} -region [south 1.5 5.0]
set_io_pin_constraint -pin_names [get_ports {scan_*}] -region [south 5.0 16.0]
set_io_pin_constraint -pin_names [get_ports {ahb_*}] -region [south 16.0 $ahb_end]
set_io_pin_constraint -pin_names [get_ports {evt_*}] \
  -region "left:[expr {$middle - $pin_reach}]-[expr {$middle + $pin_reach}]"
set_io_pin_constraint -pin_names [get_ports {spk_*}] \
  -region "right:[expr {$middle - $pin_reach}]-[expr {$middle + $pin_reach}]"
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL)
# REPORT
set tap_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL)} {
    incr tap_count
  }
}
set placed_util [expr {100.0 * ($cell_area + $macro_area + $tap_count * $tap_area) / ($core_width * $core_height)}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %d taps, utilization %.2f%%" \
  [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}] \
  $core_width $core_height $tap_count $placed_util]

save_stage 2_floorplan
