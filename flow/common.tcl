set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set_thread_count $::env(NUM_THREADS)

proc read_technology {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# The kit's cell libraries come first, so that the session's units are
# picoseconds and femtofarads as the constraints assume. The macros have only
# a typical view, which serves every corner.
# With several corners loaded, one read_spef without -corner gave hold
# figures unlike the command's: on the Route 04 database after its ECO, FF
# hold read -4.6 ps that way against the command's +0.8 ps, and +0.81 ps
# with the SPEF read once for each corner. Every SPEF is read that way.
proc read_spef_corners {file corners} {
  foreach corner $corners {
    read_spef -corner $corner $file
  }
}

proc read_timing_libraries {corners} {
  suppress_message STA 1212
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set corner_args {}
    if {[llength $corners] > 1} {
      set corner_args [list -corner $corner]
    }
    foreach vt [list $::env(VT_BASE) $::env(VT_REPAIR)] {
      foreach group $::env(LIB_GROUPS) {
        read_liberty {*}$corner_args [glob $::env(LIB_CACHE)/asap7sc7p5t_${group}_${vt}VT_${corner}_*.lib]
      }
    }
    foreach lib $::env(MACRO_LIBS) {
      read_liberty {*}$corner_args $lib
    }
  }
}

proc apply_dont_use {} {
  foreach pattern $::env(DONT_USE_CELLS) {
    set_dont_use [get_lib_cells $pattern]
  }
  set_repair_vt 0
}

# SLVT is kept for timing repair.
proc set_repair_vt {allowed} {
  set cells [get_lib_cells *_ASAP7_75t_$::env(VT_REPAIR)]
  if {$allowed} {
    unset_dont_use $cells
    foreach pattern $::env(DONT_USE_CELLS) {
      set_dont_use [get_lib_cells $pattern]
    }
  } else {
    set_dont_use $cells
  }
}

# The kit's delay cells are barred with the other xp cells, and are freed
# for hold repair only, where one stands in for several buffers.
proc set_hold_cells {allowed} {
  set cells [get_lib_cells HB*xp67_ASAP7_75t_L]
  if {$allowed} {
    unset_dont_use $cells
  } else {
    set_dont_use $cells
  }
}

# Setup first, then hold with margin at both corners. SLVT is offered to
# both, and the delay cells to hold repair. The hold margin is HOLD_MARGIN
# unless the caller gives one.
proc repair_setup_hold {{hold_margin ""}} {
  if {$hold_margin eq ""} {
    set hold_margin $::env(HOLD_MARGIN)
  }
  set_repair_vt 1
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
  set_hold_cells 1
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0
  set_hold_cells 0
  set_repair_vt 0
}

# Shift mode times what the functional constraints leave out: they hold
# scan_en at 0, so the scan enable tree gets neither slew nor hold repair
# there, while shift mode times scan_en from the edges of both clocks at the
# registers' mean arrival and every SE pin's slew. The tree is repaired under
# the shift constraints, and the functional ones are read back after, with
# the parasitics of the caller's stage (-placement or -global_routing).
proc repair_shift_mode {parasitics} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports scan_mode]
  read_constraints constraints/shift.sdc
  estimate_parasitics $parasitics
  puts "shift mode before repair:"
  report_worst_slack -min -digits 1
  repair_design
  set_hold_cells 1
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0
  set_hold_cells 0
  puts "shift mode after repair:"
  report_worst_slack -min -digits 1
  unset_case_analysis [get_ports scan_mode]
  read_constraints constraints/func.sdc
  estimate_parasitics $parasitics
}

# A scan chain or a list of clock branches climbs the west half of its strip
# and comes back down the east half, from entries {x y ...}.
proc strip_order {items} {
  set items [lsort -real -index 0 $items]
  set half [expr {[llength $items] / 2}]
  set up [lsort -real -increasing -index 1 [lrange $items 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 1 [lrange $items $half end]]
  return [concat $up $down]
}

proc load_stage {name} {
  read_db $::results/$name.odb
}

proc save_stage {name} {
  write_db $::results/$name.tmp.odb
  file rename -force $::results/$name.tmp.odb $::results/$name.odb
}

# Object queries that match nothing stop the read, so that a stale name in
# the constraints fails the flow instead of leaving a warning. Exceptions are
# recorded, so that a check can ask whether each one covers a path. The
# recording wrapper leaves by tailcall, because OpenSTA reads the caller's
# frame to find the file line of an exception.
set ::exceptions {}

proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::loose_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set recorded {set_max_delay set_false_path set_multicycle_path}
  foreach command $recorded {
    rename ::$command ::loose_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      lappend ::exceptions [list COMMAND {*}$args]
      tailcall ::loose_COMMAND {*}$args
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach command [concat $queries $recorded] {
    rename ::$command {}
    rename ::loose_$command ::$command
  }
  if {$failed} {
    error "$file: $message"
  }
}

proc set_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc inst_area {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Setup and hold summary of a stage, to the log and to its report files
proc report_stage_timing {report_dir stage} {
  set summary $report_dir/${stage}_wns.rpt
  report_worst_slack -max -digits 1 > $summary
  report_worst_slack -min -digits 1 >> $summary
  report_tns -digits 1 >> $summary
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  set paths $report_dir/${stage}_paths.rpt
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $paths
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $paths
}

# PARTIAL REROUTE
# Each cell's location, orientation and master, and each signal net's pins
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $places
}

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
    lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# The nets whose pins changed since the cell places and net pins given, or
# that have a pin on a cell that is new, moved, flipped or resized.
proc changed_nets {block places pins} {
  set moved [dict create]
  dict for {name place} [cell_places $block] {
    if {![dict exists $places $name] || [dict get $places $name] ne $place} {
      dict set moved $name 1
    }
  }
  set reroute [dict create]
  dict for {name now} [net_pins $block] {
    if {![dict exists $pins $name] || [dict get $pins $name] ne $now} {
      dict set reroute $name 1
      continue
    }
    foreach pin $now {
      if {[llength $pin] == 2 && [dict exists $moved [lindex $pin 0]]} {
        dict set reroute $name 1
        break
      }
    }
  }
  puts "reroute: [dict size $moved] cells new, moved or resized, [dict size $reroute] nets changed"

  # The router saves a wire that it cut at the edge of one of its tiles with
  # no extension at the cut, and reads such an end back as a connection to
  # the pin under it. The tile on the far side of the cut then holds the pin
  # but none of its access points, and stops: in Route 08 a cut at
  # x = 83.790 um lay on the M2 pin of u_lane[5].l1_word[6]$_DFF_P_/SI, whose
  # access points are all west of it (DRT-1231). Nets with such an end on one
  # of their pins are routed again as well.
  set grid [$block getGCellGrid]
  set edges_x [dict create]
  set edges_y [dict create]
  foreach x [$grid getGridX] {
    dict set edges_x $x 1
  }
  foreach y [$grid getGridY] {
    dict set edges_y $y 1
  }
  set decoder [odb::dbWireDecoder]
  set cut 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $reroute [$net getName]]} {
      continue
    }
    $decoder begin $wire
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op != $::odb::dbWireDecoder_POINT_EXT} {
        continue
      }
      lassign [$decoder getPoint_ext] x y extension
      if {$extension != 0 || !([dict exists $edges_x $x] || [dict exists $edges_y $y])} {
        continue
      }
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          dict set reroute [$net getName] 1
          incr cut
          break
        }
      }
      if {[dict exists $reroute [$net getName]]} {
        break
      }
    }
  }
  puts "reroute: $cut nets with a wire cut on a pin"
  return $reroute
}
