source flow/common.tcl
source checks/common.tcl
set check utilization
set block [load_database]

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
if {![$core dx] || ![$core dy]} {
  abort "the core area is empty"
}
figure die_width_um [format %.3f [microns [$die dx]]]
figure die_height_um [format %.3f [microns [$die dy]]]
figure core_width_um [format %.3f [microns [$core dx]]]
figure core_height_um [format %.3f [microns [$core dy]]]

# AREAS
# Taps count as cells, fillers and decaps (both CORE SPACER) do not.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [inst_area $inst]}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [inst_area $inst]}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
figure cell_area_um2 [format %.1f $cell_area]
figure macro_area_um2 [format %.1f $macro_area]
figure cell_utilization_pct [format %.2f [expr {100.0 * $cell_area / $core_area}]]
figure macro_utilization_pct [format %.2f [expr {100.0 * $macro_area / $core_area}]]
figure utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
if {$cell_area == 0 || $macro_area == 0} {
  abort "no standard cell or no macro in the block"
}

# ASPECT
set aspect [expr {double([$core dx]) / [$core dy]}]
figure core_aspect [format %.4f $aspect]
if {abs($aspect / 1.5 - 1.0) > 0.005} {
  miss [format "core aspect %.4f is not within 0.5%% of 3:2" $aspect]
}

# FROZEN OUTLINE
foreach {name rect side label} {
  DIE_WIDTH die dx "die width"
  DIE_HEIGHT die dy "die height"
  CORE_WIDTH core dx "core width"
  CORE_HEIGHT core dy "core height"
} {
  set frozen [setting $name]
  if {![string is double -strict $frozen]} {
    abort "$name is not a number: $frozen"
  }
  set actual [[set $rect] $side]
  if {$actual != [dbu $frozen]} {
    miss [format "%s %.3f um differs from %s %s um" $label [microns $actual] $name $frozen]
  }
}

finish
