source flow/common.tcl
source flow/trunk_rule.tcl

load_stage 8_vt
trunk_rule_spacing global
# TT is read for the clock leaves, whose limit the specification gives at TT.
read_timing_libraries {SS TT FF}
apply_dont_use
set_parasitics
set block [ord::get_db_block]
set report_dir $results/reports
file mkdir $report_dir

# PARASITICS
# The VT swap moved no wire, so the extraction of its find session still
# holds. Extracting here would drop the router's patches from the block.
read_spef_corners $results/8_vt_routed.spef {SS TT FF}
set ::clock_tree_built 1
read_constraints constraints/func.sdc
# Both scan controls are freed so that their nets are judged too; sign-off
# judges the slew at every SE pin.
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]

# Pins over a max slew limit in the given scenes, from the timer's report:
# a list of {pin slew_ps}. A VIOLATED line that does not parse stops the
# stage.
proc slew_violators {scenes file} {
  report_check_types -scenes $scenes -max_slew -violators -no_line_splits -digits 1 > $file
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set pins [dict create]
  foreach line $lines {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)\s*$} $line -> pin limit slew slack]} {
      error "slew report line not parsed: $line"
    }
    if {![dict exists $pins $pin] || [dict get $pins $pin] < $slew} {
      dict set pins $pin $slew
    }
  }
  return $pins
}

# Loads {name x y} split by halving along the longer side of their box
# until each group has at most size loads.
proc split_loads {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set loads [lsort -real -index $index $loads]
  set half [expr {[llength $loads] / 2}]
  return [concat [split_loads [lrange $loads 0 [expr {$half - 1}]] $size] \
                 [split_loads [lrange $loads $half end] $size]]
}

puts "ECO slew: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# LOCKED PLACEMENT
# Only new and resized cells may move, so that every wire but those of the
# repaired nets stays as routed.
set places [cell_places $block]
set pins [net_pins $block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -start_incremental

# SLEW REPAIR
# The nets are chosen by the slew that the extraction of the routed
# database gives, at each corner, against a target ECO_SLEW_MARGIN percent
# under the libraries' 320 ps. The resizer's own repair judges nets by the
# global-route estimate, which read 116 ps at a pin that the extraction of
# Route 05 read at 405 ps: the router had chained that net's 84 scan enable
# pins one after another. Each such net keeps its driver, which now drives
# one buffer for each group of at most ECO_SLEW_FANOUT loads, placed at the
# group's centre. A net whose loads make one group is only reported.
set target [expr {320.0 * (100 - $::env(ECO_SLEW_MARGIN)) / 100}]
set_max_transition $target [current_design]
set over [slew_violators {SS TT FF} $report_dir/8_slew_before.rpt]
set repair_nets [dict create]
dict for {pin slew} $over {
  set sta_pin [get_pins -quiet $pin]
  if {$sta_pin eq ""} {
    continue
  }
  set net [get_nets -of_objects $sta_pin]
  set name [get_full_name $net]
  if {[get_property $sta_pin is_clock]} {
    continue
  }
  if {![dict exists $repair_nets $name] || [dict get $repair_nets $name] < $slew} {
    dict set repair_nets $name $slew
  }
}
puts "ECO slew: [dict size $over] pins over $target ps on [dict size $repair_nets] nets"
set inserted 0
set serial 0
dict for {name slew} $repair_nets {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction==input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
      error "no location for [get_full_name $pin]"
    }
    lappend loads [list $pin [microns $x] [microns $y]]
  }
  set groups [split_loads $loads $::env(ECO_SLEW_FANOUT)]
  if {[llength $groups] == 1} {
    # One buffer at the loads would leave the driver's wire as it is.
    puts [format "ECO slew: %s reads %.1f ps with %d loads, left as it is" $name $slew [llength $loads]]
    continue
  }
  puts [format "ECO slew: %s reads %.1f ps with %d loads, %d buffers" $name $slew [llength $loads] [llength $groups]]
  foreach group $groups {
    set xs [lmap load $group {lindex $load 1}]
    set ys [lmap load $group {lindex $load 2}]
    set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0}]
    set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0}]
    incr serial
    insert_buffer -net $name -buffer_cell $::env(ECO_SLEW_BUFFER) \
      -load_pins [lmap load $group {lindex $load 0}] \
      -location [list $x $y] \
      -buffer_name eco_slew_buf$serial -net_name eco_slew_net$serial
    incr inserted
  }
}
puts "ECO slew: $inserted buffers inserted"

# CLOCK LEAVES
# A flop's clock pin may see 60 ps of slew at TT. The clock buffer of a flop
# that reads over ECO_LEAF_SLEW_PS at TT gets a stronger driver.
# The limit is set on the whole design and the report is filtered to the
# flops' clock pins; a limit on the clock paths alone is not reported by
# this version of the timer.
set_max_transition $::env(ECO_LEAF_SLEW_PS) [current_design]
set leaves [slew_violators {TT} $report_dir/8_slew_leaves.rpt]
set resized {}
dict for {pin slew} $leaves {
  set sta_pin [get_pins -quiet $pin]
  if {$sta_pin eq "" || [get_property $sta_pin lib_pin_name] ne "CLK"} {
    continue
  }
  set cell [get_cells -of_objects $sta_pin]
  if {[string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  foreach driver [get_pins -of_objects [get_nets -of_objects $sta_pin] -filter "direction==output"] {
    set driver_cell [get_cells -of_objects $driver]
    set name [get_full_name $driver_cell]
    if {$name ni $resized && [string match BUF* [get_property $driver_cell ref_name]]} {
      puts [format "ECO slew: %s sees %.1f ps at TT, %s becomes %s" $pin $slew $name $::env(ECO_LEAF_BUFFER)]
      [sta::sta_to_db_inst $driver_cell] setPlacementStatus PLACED
      replace_cell $driver_cell $::env(ECO_LEAF_BUFFER)
      lappend resized $name
    }
  }
}
puts "ECO slew: [llength $resized] clock leaves resized"
set_max_transition 320 [current_design]

# HOLD
# The ECO stage's route moves hold too, and no stage after it repaired hold:
# in Route 11 the scan connection from lane 2's l3_membrane[2] to lane 1's
# l2_operand[3] read more than 5 ps on our FF extraction before the ECO stage
# and +1.6 ps after it, and +0.1 ps in the command's. Hold is repaired here
# in the functional mode, on the extraction of the ECO stage's route, to
# SLEW_HOLD_MARGIN (flow/config.mk gives the reason for its value).
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_hold_cells 1
repair_timing -hold -hold_margin $::env(SLEW_HOLD_MARGIN) -setup_margin 0
set_hold_cells 0

detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
puts "ECO slew: after, on the old parasitics of the touched nets"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ROUTING
# A net is routed again when it gained or lost a pin, or when a cell on it
# was inserted, moved, flipped or resized. The nets with the clock trunk
# rule are routed again too (flow/trunk_rule.tcl). Every other wire is kept,
# and the detailed router takes it as routed in its first three passes.
set reroute [changed_nets $block $places $pins]
foreach name [trunk_rule_nets] {
  dict set reroute $name 1
}
puts "reroute: the nets with the trunk rule, [join [trunk_rule_nets] {, }]"
puts "ECO slew: [dict size $reroute] nets routed again"

global_route -end_incremental -congestion_report_file $report_dir/8_slew_congestion.rpt
foreach name [dict keys $reroute] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
trunk_rule_spacing detailed
detailed_route \
  -output_drc $report_dir/8_slew_drc.rpt \
  -droute_end_iter $::env(DROUTE_END_ITERATION) \
  -verbose 1

set violations 0
if {[file exists $report_dir/8_slew_drc.rpt]} {
  set channel [open $report_dir/8_slew_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "ECO slew detailed route: $violations violations"
if {![design_is_routed -verbose]} {
  error "ECO slew: nets left without a route"
}

save_stage 8_slew
