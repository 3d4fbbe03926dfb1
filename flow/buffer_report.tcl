# REPAIR BUFFER REPORT
# Counts the buffers that repair added to the final database, by the step
# that named them, and gives for each source net (the net at the root of a
# chain of repair buffers) how many buffers it took and how many sinks it
# reaches. Writes reports/buffers.rpt. Not part of make signoff; run by
# make buffer-report.
source flow/common.tcl
set odb [expr {[info exists ::env(FINAL_ODB)] ? $::env(FINAL_ODB) : "$results/9_final.odb"}]
read_db $odb
set block [ord::get_db_block]

# Name prefixes given by the flow's repair steps.
set steps {
  place      "repair_design and repair_timing at placement"
  input      "input port buffers"
  output     "output port buffers"
  load_slew  "repair_design for slew (tree and global route stages)"
  wire       "repair_design for wire length"
  rebuffer   "repair_timing for setup"
  hold       "repair_timing for hold"
  scan_en_buffer   "scan enable tree"
  scan_mode_buffer "scan mode net"
}
proc step_of {name} {
  set leaf [lindex [split [string map {\\ {}} $name] .] end]
  foreach {prefix text} $::steps {
    if {[regexp "^${prefix}\\d*$" $leaf]} {
      return $prefix
    }
  }
  return ""
}

proc is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {[regexp {^(BUF|HB)} [$master getName]] && [llength [$inst getITerms]] > 0}]
}

# Input net of a buffer.
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set counts [dict create]
set roots [dict create]
set root_nets [dict create]
set root_drivers [dict create]
foreach inst [$block getInsts] {
  if {![is_buffer $inst]} continue
  set step [step_of [$inst getName]]
  if {$step eq "" || $step eq "hold"} {
    if {$step eq "hold"} {dict incr counts hold}
    continue
  }
  dict incr counts $step
  # Walk up through repair buffers to the source net.
  set net [input_net $inst]
  set guard 0
  while {$net ne "NULL" && [incr guard] < 100} {
    set driver [driver_inst $net]
    if {$driver eq "NULL" || ![is_buffer $driver] || [step_of [$driver getName]] eq ""} {
      break
    }
    set net [input_net $driver]
  }
  set root [expr {$net eq "NULL" ? "(none)" : [string map {\\ {}} [$net getName]]}]
  dict incr roots $root
  if {$net ne "NULL"} {
    dict set root_nets $root $net
    set driver [driver_inst $net]
    dict set root_drivers $root [expr {$driver eq "NULL" ? "port" : "[string map {\\ {}} [$driver getName]] ([[$driver getMaster] getName])"}]
  }
}

# Sinks reached by a source net through repair buffers.
proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [step_of [$inst getName]] ne ""} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          incr count [sinks [$out getNet]]
        }
      }
    } else {
      incr count
    }
  }
  incr count [llength [$net getBTerms]]
  return $count
}

set report_dir $results/reports
file mkdir $report_dir
set channel [open $report_dir/buffers.rpt w]
puts $channel "Repair buffers of $odb\n"
puts $channel [format "%-18s %6s  %s" step buffers "what named them"]
set total 0
foreach {prefix text} $steps {
  set n [expr {[dict exists $counts $prefix] ? [dict get $counts $prefix] : 0}]
  incr total $n
  puts $channel [format "%-18s %6d  %s" $prefix $n $text]
}
puts $channel [format "%-18s %6d" total $total]
puts $channel "\nSource nets by repair buffers taken (hold cells aside), first 40\n"
puts $channel [format "%6s %6s  %s" buffers sinks "source net and its driver"]
set sorted [lsort -stride 2 -index 1 -integer -decreasing $roots]
set shown 0
foreach {root n} $sorted {
  if {[incr shown] > 40} break
  set reach [expr {[dict exists $root_nets $root] ? [sinks [dict get $root_nets $root]] : "-"}]
  set driver [expr {[dict exists $root_drivers $root] ? [dict get $root_drivers $root] : "-"}]
  puts $channel [format "%6d %6s  %s, driven by %s" $n $reach $root $driver]
}
set spread [dict create]
foreach {root n} $sorted {
  dict incr spread [expr {$n >= 4 ? "4 or more" : $n}]
}
puts $channel "\n[dict size $roots] source nets in all; by buffers taken:"
foreach key {1 2 3 "4 or more"} {
  puts $channel [format "  %-10s %5d nets" $key [expr {[dict exists $spread $key] ? [dict get $spread $key] : 0}]]
}
close $channel
puts "wrote $report_dir/buffers.rpt"
