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
