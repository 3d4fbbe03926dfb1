source flow/common.tcl

load_stage 5_place
read_timing_libraries $::env(TIMING_CORNER)
apply_dont_use
set_parasitics
set block [ord::get_db_block]
set failures {}

proc fail {message} {
  puts "FAIL: $message"
  lappend ::failures $message
}

# CONSTRAINTS
# Every endpoint is constrained and every exception covers a path. OpenSTA
# stops the clock at an ICG whose SE is held at 1, which would leave the gated
# registers unclocked in shift mode, so this check times shift mode with
# scan_mode free, as a static input of core_clk.
set mode $::env(CHECK_MODE)
if {[catch {read_constraints constraints/$mode.sdc} message]} {
  fail "$mode: $message"
} else {
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_mode]
    set_input_delay 0 -clock core_clk [get_ports scan_mode]
  }
  set report $results/reports/check_setup_$mode.rpt
  file mkdir [file dirname $report]
  check_setup -verbose > $report
  set channel [open $report]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} {
    fail "$mode: check_setup reports problems, see $report"
    puts [join [lrange [split $text \n] 0 20] \n]
  }
  foreach exception $::exceptions {
    set path_args {}
    foreach option {-from -to -through} {
      set at [lsearch -exact $exception $option]
      if {$at >= 0} {
        lappend path_args $option [lindex $exception [expr {$at + 1}]]
      }
    }
    if {![llength [find_timing_paths -path_delay max -group_path_count 1 {*}$path_args]]} {
      fail "$mode: [lindex $exception 0] matches no path"
    }
  }
  puts "$mode: [llength $::exceptions] exceptions checked"
}

# MACROS
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
if {$grid < 1} {
  set grid 1
}
set boxes {}
foreach inst [macros] {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and $other overlap"
    }
  }
  lappend boxes $name $box
}
puts "macros: [expr {[llength $boxes] / 2}] checked"

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# SUPPLIES
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  fail "$unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}

if {[llength $failures]} {
  puts "CHECK FAILED: [llength $failures] problems"
  exit 1
}
puts "CHECK PASSED"
