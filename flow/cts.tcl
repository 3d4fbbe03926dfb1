source flow/common.tcl

load_stage 5_place
read_timing_libraries {SS FF}
apply_dont_use
read_constraints constraints/func.sdc
set_parasitics
set block [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5
# and above at about 19.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of their lane's flops. Their clock pins leave the gated nets here and
# join the nearest leaf of the register tree afterwards.
set sram_pins {}
foreach inst [macros] {
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    lappend sram_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}

# TRUNK RULE
create_ndr -name clock_trunk -spacing {M6:0.064 M7:0.064} -width {M6:0.064 M7:0.064}

# TREE
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets
foreach clock {core_clk fab_clk} {
  assign_ndr -ndr clock_trunk -net [[[$block findBTerm $clock] getNet] getName]
}

# Each SRAM clock pin joins the leaf net whose driver lies nearest to it,
# among the leaves grown from the gated net it came from.
proc leaf_nets {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set children {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend children $output
        }
      }
    }
    if {[llength $children]} {
      lappend nets {*}$children
    } else {
      lappend found $net
    }
  }
  return $found
}

foreach entry $sram_pins {
  lassign $entry iterm net_name
  set root [$block findNet $net_name]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach net [leaf_nets $root] {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  $iterm connect $best
}

# TIMING REPAIR
# Port budgets count from the mean arrival once the tree is built, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
estimate_parasitics -placement
set_repair_vt 1
repair_timing -hold -hold_margin 5
repair_timing -setup -setup_margin 0
set_repair_vt 0
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report_dir $results/reports
file mkdir $report_dir
report_cts -out_file $report_dir/6_cts_tree.rpt
report_clock_skew > $report_dir/6_cts_skew.rpt
report_stage_timing $report_dir 6_cts

save_stage 6_cts
