source flow/common.tcl
source checks/common.tcl
set check clock_tree
set corner [setting CORNER]
if {$corner ni {SS FF}} {
  abort "CORNER is $corner, not SS or FF"
}
set check clock_tree_$corner
set block [load_database]
read_timing_libraries $corner

# PARASITICS
# ESTIMATE_PARASITICS=1 is for development on a globally routed database
# only. Sign-off reads the extracted SPEF of the corner.
if {[info exists ::env(ESTIMATE_PARASITICS)] && $::env(ESTIMATE_PARASITICS)} {
  set_parasitics
  estimate_parasitics -global_routing
  figure parasitics_$corner estimated
} else {
  set spef [input_file SPEF_$corner $results/9_final_$corner.spef]
  if {[catch {read_spef $spef} message]} {
    abort "$spef: $message"
  }
  figure parasitics_$corner extracted
}

set ::clock_tree_built 1
if {[catch {read_constraints constraints/func.sdc} message]} {
  abort $message
}

# SINKS
# Every clock pin that core_clk reaches: flops and the SRAM read and write
# clocks. Arrivals are late rise arrivals in ps. A clock gate is a cell of the
# tree, ahead of the flops it gates, and its enable is timed by the gating
# check, so its clock pin is listed apart and left out of the skew.
set macro_names [setting MACRO_NAMES]
set sinks {}
set gates {}
set sram_pins 0
foreach pin [get_pins -hierarchical -filter "is_clock==1" *] {
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  if {"core_clk" ni $clocks} {
    continue
  }
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    miss "$name has no clock arrival"
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} {
    lappend gates $arrival
    continue
  }
  lappend sinks [list $name $arrival]
  if {[get_property $cell ref_name] in $macro_names && [get_property $pin lib_pin_name] in {rclk wclk}} {
    incr sram_pins
  }
}
if {![llength $sinks]} {
  abort "core_clk reaches no sequential clock pin"
}

set sinks [lsort -real -index 1 $sinks]
lassign [lindex $sinks 0] earliest_pin earliest
lassign [lindex $sinks end] latest_pin latest

# CLOCK PATH
# The latest register clock pin's arrival must match its launch clock path
# as report_checks expands it. The same path gives the arrival at the port,
# which is the delay of the driving cell set on core_clk. The pin query reads
# 0 at the port, because OpenSTA adds that delay on the way to its loads.
set registers {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  dict set registers [get_full_name $pin] 1
}
foreach sink [lreverse $sinks] {
  lassign $sink sample sample_arrival
  if {[dict exists $registers $sample]} {
    break
  }
}
sta::redirect_string_begin
report_checks -from [get_pins $sample] -path_delay max -format full_clock_expanded -digits 3
set report [sta::redirect_string_end]
puts $report
set reported ""
set port_arrival ""
foreach line [split $report \n] {
  if {![regexp {^\s*\S+\s+(\S+)\s+\^\s+(\S+)\s+\((\S+)\)} $line -> time point cell]} {
    continue
  }
  if {$point eq "core_clk" && $cell eq "in" && $port_arrival eq ""} {
    set port_arrival $time
  }
  if {$point eq $sample} {
    set reported $time
    break
  }
}
if {$reported eq "" || $port_arrival eq ""} {
  abort "report_checks shows no clock path from core_clk to $sample"
}
if {abs($reported - $sample_arrival) > 0.01} {
  abort [format "report_checks gives %s ps at %s, the query %.3f ps" $reported $sample $sample_arrival]
}

set insertion [expr {$latest - $port_arrival}]
set skew [expr {$latest - $earliest}]
figure core_clk_${corner}_sinks [llength $sinks]
figure core_clk_${corner}_sram_pins $sram_pins
if {[llength $gates]} {
  set gates [lsort -real $gates]
  figure core_clk_${corner}_gates [llength $gates]
  figure core_clk_${corner}_gate_arrival_ps [format "%.1f-%.1f" [lindex $gates 0] [lindex $gates end]]
}
figure core_clk_${corner}_port_arrival_ps [format %.1f $port_arrival]
figure core_clk_${corner}_earliest_pin $earliest_pin
figure core_clk_${corner}_earliest_ps [format %.1f $earliest]
figure core_clk_${corner}_latest_pin $latest_pin
figure core_clk_${corner}_latest_ps [format %.1f $latest]
figure core_clk_${corner}_insertion_ps [format %.1f $insertion]
figure core_clk_${corner}_skew_ps [format %.1f $skew]
figure core_clk_${corner}_sample_pin $sample
figure core_clk_${corner}_sample_reported_ps $reported

# TRUNK LAYERS
# The architecture runs the clock trunk from the southwest corner to the
# centre of the lane area on M6 and M7. The flow gives the clock_trunk rule
# to core_clk_trunk, from the root buffer at the core_clk pin to the tree
# tap and the gate tap, and to core_clk_gates, from the gate tap to the
# eight lane clock gates; a buffer that a repair puts on the trunk hands the
# rule to the net it drives (in Route 10 the clock tree stage's repair put
# one halfway along core_clk_trunk). Every net that carries the rule is
# judged, and both named nets must be among them. Their routed wire is read
# from the database. Every pin is on M1, so each pin needs a via stack and
# may have a short jog on M2 to M5 for access: a net fails when its wire
# below M6 exceeds 2 um for each of its pins.
set tech [[ord::get_db] getTech]
set level6 [[$tech findLayer M6] getRoutingLevel]
set trunk_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    lappend trunk_nets $net
  }
}
foreach trunk_name {core_clk_trunk core_clk_gates} {
  set net [$block findNet $trunk_name]
  if {$net eq "NULL"} {
    abort "the database has no net $trunk_name"
  }
  if {$net ni $trunk_nets} {
    miss "$trunk_name does not carry the clock_trunk rule"
    lappend trunk_nets $net
  }
}
figure clock_trunk_rule_nets [llength $trunk_nets]
set trunk_total 0
foreach net $trunk_nets {
  set trunk_name [$net getName]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    abort "$trunk_name has no routed wire"
  }
  set lengths [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set x ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set x ""
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] px py
      set layer [$decoder getLayer]
      if {$x ne "" && $layer eq $point_layer} {
        dict incr lengths [$layer getName] [expr {abs($px - $x) + abs($py - $y)}]
      }
      set x $px
      set y $py
      set point_layer $layer
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set point_layer [$decoder getLayer]
    }
  }
  set total 0
  set low 0
  set parts {}
  foreach name [lsort [dict keys $lengths]] {
    set length [dict get $lengths $name]
    set total [expr {$total + $length}]
    if {[[$tech findLayer $name] getRoutingLevel] < $level6} {
      set low [expr {$low + $length}]
    }
    lappend parts [format "%s %.1f" $name [microns $length]]
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set trunk_total [expr {$trunk_total + $total}]
  figure ${trunk_name}_length_um [format %.1f [microns $total]]
  figure ${trunk_name}_layers_um [join $parts ", "]
  figure ${trunk_name}_below_m6_um [format %.1f [microns $low]]
  if {$total == 0} {
    miss "$trunk_name has no wire length"
  } elseif {[microns $low] > 2.0 * $pins} {
    miss [format "%s has %.1f um of wire below M6 (%s), more than 2 um for each of its %d pins" \
      $trunk_name [microns $low] [join $parts ", "] $pins]
  }
}
figure clock_trunk_rule_length_um [format %.1f [microns $trunk_total]]

# LIMITS
if {$sram_pins != 20} {
  miss "core_clk reaches $sram_pins of the 20 SRAM clock pins"
}
if {$insertion > 350.0} {
  miss [format "insertion delay %.1f ps is above 350 ps" $insertion]
}
if {$skew > 80.0} {
  miss [format "skew %.1f ps is above 80 ps, from %s to %s" $skew $earliest_pin $latest_pin]
}

finish
