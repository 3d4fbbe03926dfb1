set results build/shunde_erm
set placed_file [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$results/5_place.odb"}]
set floorplan_file [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$results/2_floorplan.odb"}]
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc pass {message} {
  puts "ok: $message"
}

# SETTINGS
# The flow settings, with an optional file laid over them as make would.
proc read_settings {file} {
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      set ::settings($name) $value
    }
  }
  close $channel
}
read_settings flow/config.mk
if {[info exists ::env(FLOORPLAN_SETTINGS)]} {
  read_settings $::env(FLOORPLAN_SETTINGS)
}
foreach name {CORE_UTILIZATION MACRO_HALO MIN_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER MAX_ROUTING_LAYER SUPPLY_PIN_LAYER SCAN_CORE_CHAINS} {
  if {![info exists settings($name)]} {
    error "setting $name is missing"
  }
}

read_db $placed_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# ROUTING LAYERS
set top_level [[$tech findLayer M7] getRoutingLevel]
foreach name {MIN_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER MAX_ROUTING_LAYER SUPPLY_PIN_LAYER} {
  set layer [$tech findLayer $settings($name)]
  if {$layer eq "NULL"} {
    fail "$name names no layer: $settings($name)"
  } elseif {[$layer getRoutingLevel] > $top_level} {
    fail "$name is $settings($name), above M7"
  } else {
    pass "$name $settings($name)"
  }
}
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
if {$high_shapes} {
  fail "$high_shapes supply or pin shapes above M7"
} else {
  pass "no supply or pin shape above M7"
}

# UTILIZATION AT FLOORPLAN
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
set floorplan_block [[$floorplan_db getChip] getBlock]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set floorplan_core [$floorplan_block getCoreArea]
set utilization [expr {100.0 * $used / ([um [$floorplan_core dx]] * [um [$floorplan_core dy]])}]
if {abs($utilization - $settings(CORE_UTILIZATION)) > 1.0} {
  fail [format "utilization at floorplan %.2f%%, target %s%%" $utilization $settings(CORE_UTILIZATION)]
} else {
  pass [format "utilization at floorplan %.2f%%" $utilization]
}
set aspect [expr {double([$floorplan_core dx]) / [$floorplan_core dy]}]
if {abs($aspect - 1.5) > 0.03} {
  fail [format "core aspect %.3f, not 3:2" $aspect]
} else {
  pass [format "core %.2f x %.2f um" [um [$floorplan_core dx]] [um [$floorplan_core dy]]]
}

# MACROS
# Edge, orientation and pin side of every macro; pins lie on the west edge of
# the LEF outline, so MY and R180 face east.
proc macro {prefix} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string first $prefix [plain [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "macro under $prefix: [llength $found] instances"
    return ""
  }
  return [lindex $found 0]
}

proc expect_macro {inst edge orients what} {
  if {$inst eq ""} {
    return
  }
  set box [$inst getBBox]
  set name [plain [$inst getName]]
  set flush [dict get {west xMin south yMin north yMax east xMax} $edge]
  # The floorplan moves a macro by less than one M4 pitch to put its pins on
  # the tracks.
  if {abs([um [$box $flush]] - [um [$::core $flush]]) >= 0.048} {
    fail "$name is not flush with the $edge core edge"
  } elseif {[$inst getOrient] ni $orients} {
    fail "$name is [$inst getOrient], expected $orients ($what)"
  } else {
    pass "$name on the $edge edge, [$inst getOrient]"
  }
}

set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
set event_queue [macro u_ingress.u_queue.]
expect_macro $event_queue west {MY R180} "pins east"
set spike_queue [macro u_merge.u_queue.]
expect_macro $spike_queue east {R0 MX} "pins west"
foreach inst [list $event_queue $spike_queue] {
  if {$inst ne ""} {
    set box [$inst getBBox]
    if {abs(([$box yMin] + [$box yMax]) / 2.0 - $middle) > 2 * $dbu} {
      fail "[plain [$inst getName]] is not in the middle of its edge"
    }
  }
}
for {set bank 0} {$bank < 8} {incr bank} {
  set banks($bank) [macro "u_lane\[$bank\].u_bank."]
  set edge [expr {$bank < 4 ? "south" : "north"}]
  set orients [expr {$bank % 2 ? {R0 MX} : {MY R180}}]
  expect_macro $banks($bank) $edge $orients [expr {$bank % 2 ? "pins west" : "pins east"}]
}
foreach {east_facing west_facing} {0 1 2 3 4 5 6 7} {
  if {$banks($east_facing) ne "" && $banks($west_facing) ne ""} {
    set channel [expr {[[$banks($west_facing) getBBox] xMin] - [[$banks($east_facing) getBBox] xMax]}]
    if {$channel <= 0} {
      fail "banks $east_facing and $west_facing do not face a shared channel"
    } else {
      pass [format "banks %d and %d share a %.2f um pin channel" $east_facing $west_facing [um $channel]]
    }
  }
}
set west_bank [expr {min([[$banks(0) getBBox] xMin], [[$banks(4) getBBox] xMin])}]
if {$west_bank < ([$core xMin] + [$core xMax]) / 3} {
  fail "the banks reach into the west third of the core"
}

# KEEP-OUTS
set halo [expr {round($settings(MACRO_HALO) * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [plain [$inst getName]]
  set box [$inst getHalo]
  if {$box eq "NULL" || [$box xMin] < $halo || [$box yMin] < $halo || [$box xMax] < $halo || [$box yMax] < $halo} {
    fail "$name has no halo of $settings(MACRO_HALO) um"
    continue
  }
  set outline [$inst getBBox]
  set rows_inside 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$outline xMax] + $halo && [$outline xMin] - $halo < [$row_box xMax] &&
        [$row_box yMin] < [$outline yMax] + $halo && [$outline yMin] - $halo < [$row_box yMax]} {
      incr rows_inside
    }
  }
  if {$rows_inside} {
    fail "$name: $rows_inside rows inside its keep-out"
  }
}
pass "macro halos and row keep-outs checked"
set region [$block findRegion wfile_fence]
if {$region eq "NULL" || ![llength [$region getBoundaries]]} {
  fail "no fence for the weight file"
} else {
  set members 0
  foreach group [$region getGroups] {
    incr members [llength [$group getInsts]]
  }
  if {!$members} {
    fail "the weight file fence holds no cells"
  } else {
    pass "weight file fence holds $members cells"
  }
}
set weight_area 0.0
set weight_box {}
foreach inst [$block getInsts] {
  if {[string first u_wfile. [plain [$inst getName]]] != 0} {
    continue
  }
  set box [$inst getBBox]
  set weight_area [expr {$weight_area + [um [$box getDX]] * [um [$box getDY]]}]
  if {![llength $weight_box]} {
    set weight_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $weight_box x0 y0 x1 y1
    set weight_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
if {$weight_area > 0} {
  lassign $weight_box x0 y0 x1 y1
  set ratio [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]] / $weight_area}]
  if {$ratio > 2.0} {
    fail [format "the weight file cells spread over %.2f times their area" $ratio]
  } else {
    pass [format "the weight file cells spread over %.2f times their area" $ratio]
  }
}

# PINS
proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    return ""
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    return ""
  }
  return [[lindex $bpins 0] getBBox]
}

proc pin_side {box} {
  if {[$box xMin] <= [$::die xMin]} {
    return west
  } elseif {[$box xMax] >= [$::die xMax]} {
    return east
  } elseif {[$box yMin] <= [$::die yMin]} {
    return south
  } elseif {[$box yMax] >= [$::die yMax]} {
    return north
  }
  return inside
}

set clock_box [pin_box core_clk]
set ahb_west [$die xMax]
set ahb_east [$die xMin]
set scan_x {}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [plain [$bterm getName]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box [$bterm getName]]
  if {$box eq ""} {
    fail "pin $name is not placed"
    incr misplaced
    continue
  }
  set side [pin_side $box]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  switch -glob $name {
    evt_* {
      set expected west
      set placed_well [expr {abs($y - $middle) < 0.3 * [$core dy]}]
    }
    spk_* {
      set expected east
      set placed_well [expr {abs($y - $middle) < 0.3 * [$core dy]}]
    }
    ahb_* {
      set expected south
      set placed_well [expr {$x < ([$die xMin] + [$die xMax]) / 2.0}]
      set ahb_west [expr {min($ahb_west, $x)}]
      set ahb_east [expr {max($ahb_east, $x)}]
    }
    scan_* {
      set expected south
      set placed_well 1
      lappend scan_x $x
    }
    core_clk {
      set expected south
      set placed_well [expr {$x < [$core xMin] + 0.05 * [$core dx]}]
    }
    core_rst_n - fab_clk - fab_rst_n {
      set expected south
      set placed_well [expr {$x < [$core xMin] + 0.1 * [$core dx]}]
    }
    default {
      set expected any
      set placed_well 1
    }
  }
  if {$expected ne "any" && ($side ne $expected || !$placed_well)} {
    fail "pin $name is on the $side edge at ([um $x], [um $y]), expected $expected"
    incr misplaced
  }
}
if {$clock_box ne "" && [llength $scan_x]} {
  set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0}]
  if {[tcl::mathfunc::min {*}$scan_x] < $clock_x || [tcl::mathfunc::max {*}$scan_x] > $ahb_west} {
    fail "scan pins are not between the clock pin and the AHB pins"
    incr misplaced
  }
}
if {!$misplaced} {
  pass "every pin on its edge"
}

# SCAN CHAINS
# From each scan_in port, follow the chain through buffers and inverters to
# the next SI pin until a scan_out port is reached.
proc next_hops {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [plain [$bterm getName]]]} {
        lappend found [list port [plain [$bterm getName]]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

set chained 0
set chain_count [expr {$settings(SCAN_CORE_CHAINS) + 1}]
set port_count 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in*} [plain [$bterm getName]]]} {
    incr port_count
  }
}
if {$port_count != $chain_count} {
  fail "$port_count scan_in ports, expected $chain_count chains"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm [format {scan_in[%d]} $chain]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "chain $chain has no scan_in port"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set end ""
  while {1} {
    set hops [next_hops $net]
    if {[llength $hops] != 1} {
      fail "chain $chain breaks after $length flops: [llength $hops] next hops"
      break
    }
    lassign [lindex $hops 0] kind target
    if {$kind eq "port"} {
      set end $target
      break
    }
    incr length
    set output [$target findITerm QN]
    if {[$output getNet] eq "NULL"} {
      fail "chain $chain ends at [plain [$target getName]]"
      break
    }
    set net [$output getNet]
  }
  if {$end ne ""} {
    if {$end ne "scan_out\[$chain\]"} {
      fail "chain $chain ends at $end"
    } elseif {!$length} {
      fail "chain $chain holds no flop"
    } else {
      pass "chain $chain: scan_in\[$chain\] to $end through $length flops"
    }
  }
  incr chained $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$chained != $scan_flops} {
  fail "$chained flops on chains, $scan_flops scan flops placed"
} else {
  pass "every one of $scan_flops scan flops is on a chain"
}

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures problems"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
