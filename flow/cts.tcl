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

# TRUNK
# core_clk enters at the southwest corner, while the banks and most flops lie
# east and north of it. A root buffer at the pin drives the trunk to a tap
# buffer at the centre of the bank rows, and the tree is built from the tap,
# so that every sink sees the same trunk.
set buffer_master [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)]
set port_net [[$block findBTerm core_clk] getNet]
set trunk_net [odb::dbNet_create $block core_clk_trunk]
set tree_net [odb::dbNet_create $block core_clk_tree]
$trunk_net setSigType CLOCK
$tree_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $tree_net
}

set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root [odb::dbInst_create $block $buffer_master clock_trunk_root]
$root setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMin] + [dbu 0.27]}]
$root setPlacementStatus PLACED
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $trunk_net

set bank_box ""
foreach inst [macros] {
  if {[string match {u_lane*} [$inst getName]]} {
    set box [$inst getBBox]
    if {$bank_box eq ""} {
      set bank_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $bank_box x0 y0 x1 y1
      set bank_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
}
lassign $bank_box x0 y0 x1 y1
set tap_x [expr {($x0 + $x1) / 2}]
set tap_y [expr {($y0 + $y1) / 2}]
set tap [odb::dbInst_create $block $buffer_master clock_trunk_tap]
$tap setLocation $tap_x $tap_y
$tap setPlacementStatus PLACED
[$tap findITerm A] connect $trunk_net
[$tap findITerm Y] connect $tree_net

# CLOCK GATES
# The gates take the clock from a tap of their own, not from the tree, since
# each gated branch adds the gate and a tree of its own below it. The gates of
# the two queues drive only SRAM clock pins and stay on the tree.
set gate_net [odb::dbNet_create $block core_clk_gates]
$gate_net setSigType CLOCK
set gate_tap [odb::dbInst_create $block $buffer_master clock_gate_tap]
$gate_tap setLocation $tap_x [expr {$tap_y + [dbu 0.27]}]
$gate_tap setPlacementStatus PLACED
[$gate_tap findITerm A] connect $trunk_net
[$gate_tap findITerm Y] connect $gate_net
set lane_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match {u_lane*} [$inst getName]]} {
    lappend lane_gates $inst
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $gate_net
  }
}
detailed_placement

# Layer and value pairs: a layer range such as M6:M7 is one list item.
# The width is three times the layers' 32 nm minimum: the kit's rules M6.W.3
# and M7.W.3 forbid an even multiple, and the 64 nm of release 1.0 drew
# M6.W.3 markers on the trunk (Trunk 01).
create_ndr -name clock_trunk -spacing {M6:M7 0.064} -width {M6:M7 0.096}
assign_ndr -ndr clock_trunk -net core_clk_trunk
assign_ndr -ndr clock_trunk -net core_clk_gates

# TREE
# Every gated net is named, so that the tree builder gives each its own tree.
# The names go over as one plain string, as the tree builder splits it.
set clock_nets [list core_clk_tree fab_clk]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {[llength [$gated getITerms]] > 1} {
      lappend clock_nets [$gated getName]
    }
  }
}
clock_tree_synthesis \
  -clk_nets [join $clock_nets " "] \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -sink_clustering_buffer BUFx12f_ASAP7_75t_L \
  -dont_use_dummy_load \
  -repair_clock_nets

# GATE TAP
# The tree builder moves each gate to the root of its tree, and the gate tap
# follows to the centre of the lane gates. In Routes 06 and 07 it stayed at
# the centre of the bank rows, pushed out of the weight file fence, 27 um
# east of the gates' centre, and its wire to the lane 0 to 3 gates added
# about 50 ps at SS.
set gate_x 0
set gate_y 0
foreach inst $lane_gates {
  set box [$inst getBBox]
  set gate_x [expr {$gate_x + ([$box xMin] + [$box xMax]) / 2}]
  set gate_y [expr {$gate_y + ([$box yMin] + [$box yMax]) / 2}]
}
set gate_x [expr {$gate_x / [llength $lane_gates] - [$buffer_master getWidth] / 2}]
set gate_y [expr {$gate_y / [llength $lane_gates]}]
$gate_tap setLocation $gate_x $gate_y
foreach name {clock_trunk_root clock_trunk_tap clock_gate_tap} {
  lassign [[$block findInst $name] getLocation] x y
  puts [format "%s at (%.2f, %.2f)" $name [microns $x] [microns $y]]
}

# TREE BUFFERS
# The tree builder left a lane 2 branch buffer of Route 07 in the channel
# beside the bank, 25 um from its 15 leaves, and the farthest leaf took
# 84.6 ps at SS against about 40 ps for others. A tree buffer moves to the
# centre of its loads when that shortens its input and output wires together
# by more than CTS_RELOCATE_GAIN um of half-perimeter and the centre is clear
# of macros.
proc term_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_hpwl {net skip x y} {
  set xs [list $x]
  set ys [list $y]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $skip} {
      continue
    }
    lassign [term_centre $iterm] px py
    lappend xs $px
    lappend ys $py
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc on_macro {x y margin} {
  foreach inst [macros] {
    set box [$inst getBBox]
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      return 1
    }
  }
  return 0
}

proc relocate_tree_buffers {min_gain} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL"} {
      continue
    }
    set sx 0
    set sy 0
    set count 0
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      lassign [term_centre $iterm] px py
      incr sx $px
      incr sy $py
      incr count
    }
    if {!$count} {
      continue
    }
    set tx [expr {$sx / $count}]
    set ty [expr {$sy / $count}]
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set before [expr {[net_hpwl $in_net $inst $cx $cy] + [net_hpwl $out_net $inst $cx $cy]}]
    set after [expr {[net_hpwl $in_net $inst $tx $ty] + [net_hpwl $out_net $inst $tx $ty]}]
    set gain [expr {$before - $after}]
    if {$gain <= [dbu $min_gain]} {
      continue
    }
    if {[on_macro $tx $ty [dbu 1.0]]} {
      puts [format "tree buffer %s: centre of loads (%.2f, %.2f) lies on a macro, kept at (%.2f, %.2f)" \
        [$inst getName] [microns $tx] [microns $ty] [microns $cx] [microns $cy]]
      continue
    }
    puts [format "tree buffer %s: %d loads, (%.2f, %.2f) to (%.2f, %.2f), wire %.1f to %.1f um" \
      [$inst getName] $count [microns $cx] [microns $cy] [microns $tx] [microns $ty] [microns $before] [microns $after]]
    $inst setLocation [expr {$tx - [[$inst getMaster] getWidth] / 2}] [expr {$ty - [[$inst getMaster] getHeight] / 2}]
    incr moved
  }
  return $moved
}

for {set pass 0} {$pass < 2} {incr pass} {
  puts "tree buffer pass $pass: [relocate_tree_buffers $::env(CTS_RELOCATE_GAIN)] moved"
}
detailed_placement

# The nets at the bottom of the tree grown from a clock net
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

# Each SRAM's clock pins get a branch of two buffers. Hung on a leaf net with
# its flops, the pins and the long wire to them slowed that leaf's edges past
# the clock slew limit, and a queue's gate drove its SRAM too slowly at SS.
# For a bank, the branch starts on the net that feeds the branch buffer above
# the leaf nearest to the pins, so that the SRAM sits at the depth of the
# leaf's flops. Its first buffer stands beside that branch buffer and drives
# the long wire, and its second stands at the macro edge and drives the pins.
# For a queue, the branch starts at the gate's output.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc add_clock_buffer {master name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  return $net
}

set sram_groups [dict create]
foreach entry $sram_pins {
  lassign $entry iterm net_name
  dict lappend sram_groups [list [[$iterm getInst] getName] $net_name] $iterm
}
set sram_master [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]
set sram_count 0
dict for {key iterms} $sram_groups {
  lassign $key inst_name net_name
  set root [$block findNet $net_name]
  set x 0
  set y 0
  foreach iterm $iterms {
    set pin_box [$iterm getBBox]
    set x [expr {$x + ([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {$y + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]

  set leaves [leaf_nets $root]
  if {$leaves eq [list $root]} {
    set source $root
    set near [net_driver $root]
  } else {
    set best ""
    set best_distance 0
    foreach net $leaves {
      set driver [net_driver $net]
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    set near [net_driver [[[$best getInst] findITerm A] getNet]]
    set source [[[$near getInst] findITerm A] getNet]
  }

  lassign [[$near getInst] getLocation] near_x near_y
  set wire_net [add_clock_buffer $sram_master clock_sram_${sram_count}_branch $source $near_x $near_y]
  set macro_box [[$block findInst $inst_name] getBBox]
  if {2 * $x < [$macro_box xMin] + [$macro_box xMax]} {
    set edge_x [expr {[$macro_box xMin] - [dbu 2.0] - [$sram_master getWidth]}]
  } else {
    set edge_x [expr {[$macro_box xMax] + [dbu 2.0]}]
  }
  set pin_net [add_clock_buffer $sram_master clock_sram_${sram_count}_leaf $wire_net $edge_x $y]
  foreach iterm $iterms {
    $iterm connect $pin_net
  }
  puts [format "SRAM clock: %s from %s through %s" $inst_name [$source getName] [$pin_net getName]]
  incr sram_count
}
detailed_placement

# LATENCY BALANCE
# Gated branches hang a gate and its own tree below the taps, so their sinks
# arrive later than the free flops, and SRAM pins differ again. The tree is
# walked from the taps down, and a branch whose sinks all arrive earlier than
# the latest sink by more than CTS_BALANCE_STEP gets one buffer at its top.
# The step is about the delay of one balance buffer, so that no branch is
# pushed past the latest sink.
# Rounds repeat at the slow corner until no branch is that early.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
estimate_parasitics -placement

proc sta_pin {iterm} {
  return [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

# The nets below a clock net's buffers and gates
proc branch_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      if {$output ne "NULL"} {
        lappend children $output
      }
    }
  }
  return $children
}

# Latest sink arrival below each clock net, by net name
proc branch_latest {net} {
  set latest -1e9
  foreach child [branch_children $net] {
    set latest [expr {max($latest, [branch_latest $child])}]
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![$iterm isInputSignal] || [string match BUF* $master] || [string match ICG* $master]} {
      continue
    }
    set arrival [get_property [sta_pin $iterm] arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  dict set ::branch_latest [$net getName] $latest
  return $latest
}

proc balance_branch {net target} {
  if {[dict get $::branch_latest [$net getName]] < $target} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [sta_pin $iterm]
      }
    }
    set name clock_balance_$::balance_count
    insert_buffer -buffer_cell $::env(CTS_BALANCE_BUFFER) -load_pins $loads -buffer_name $name -net_name $name
    incr ::balance_count
    return
  }
  set children [branch_children $net]

  # A sink on a branch net, beside the buffers below it, skips a level
  # of the tree. Such sinks that arrive early get a buffer of their own.
  if {[llength $children]} {
    set early {}
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![$iterm isInputSignal] || [string match BUF* $master] || [string match ICG* $master]} {
        continue
      }
      set pin [sta_pin $iterm]
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && $arrival < $target} {
        lappend early $pin
      }
    }
    if {[llength $early]} {
      set name clock_balance_$::balance_count
      insert_buffer -buffer_cell $::env(CTS_BALANCE_BUFFER) -load_pins $early -buffer_name $name -net_name $name
      incr ::balance_count
    }
  }
  foreach child $children {
    balance_branch $child $target
  }
}

set ::balance_count 0
for {set round 0} {$round < 8} {incr round} {
  set ::branch_latest [dict create]
  set tops [list [$block findNet core_clk_tree] [$block findNet core_clk_gates]]
  set latest -1e9
  foreach top $tops {
    set latest [expr {max($latest, [branch_latest $top])}]
  }
  set before $::balance_count
  foreach top $tops {
    foreach child [branch_children $top] {
      balance_branch $child [expr {$latest - $::env(CTS_BALANCE_STEP)}]
    }
  }
  puts [format "balance round %d: latest sink %.1f ps, %d buffers" $round $latest [expr {$::balance_count - $before}]]
  if {$::balance_count == $before} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# SCAN ORDER
# The chains were stitched by location before the tree existed. Within each
# chain the flops are now taken branch by branch, so that neighbours in a
# chain share a leaf buffer and few shift paths cross between branches, which
# would need hold buffers.
proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The scan input of the next flop, through buffers that repair put on the net
proc next_scan_pin {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return ""
}

# The load on the last flop's output that leads to scan_out: the first term
# on the path to the port from which only that path goes on. A repair buffer
# on the way may drive functional loads as well; such a buffer stays on the
# old flop, and the path is cut after it. Route 06 moved a shared buffer
# with the chain's tail, which gave a lane 1 register the wrong next state.
proc scan_out_path {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return [list $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      set rest [scan_out_path [[[$iterm getInst] findITerm Y] getNet] $port]
      if {[llength $rest]} {
        return [concat [list $iterm] $rest]
      }
    }
  }
  return {}
}

proc sole_load {term} {
  set net [$term getNet]
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] == 2}]
}

proc tail_load {net port} {
  set path [scan_out_path $net $port]
  if {![llength $path]} {
    return ""
  }
  set tail [lindex $path end]
  for {set i [expr {[llength $path] - 2}]} {$i >= 0} {incr i -1} {
    if {![sole_load $tail]} {
      break
    }
    set tail [lindex $path $i]
  }
  # The port itself shares its net with functional loads: it gets a buffer
  # of its own, like the one that it had, beside that one.
  if {$tail eq [lindex $path end] && [llength $path] > 1} {
    set shared [[lindex $path end-1] getInst]
    set block [ord::get_db_block]
    set name [$block getName]_scan_out_[$tail getName]
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set buffer [odb::dbInst_create $block [$shared getMaster] ${name}_buf]
    lassign [$shared getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    $tail disconnect
    $tail connect $net
    puts "scan out [$tail getName]: [$shared getName] drives functional loads too, new buffer ${name}_buf"
    set tail [$buffer findITerm A]
  }
  return $tail
}

set chain_count [expr {$::env(SCAN_CORE_CHAINS) + 1}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port [format {scan_in[%d]} $chain]
  set out_port [format {scan_out[%d]} $chain]
  set head [[$block findBTerm $in_port] getNet]
  set head_pin [next_scan_pin $head]
  set head_net [$head_pin getNet]
  set flops {}
  set pin $head_pin
  while {$pin ne ""} {
    set inst [$pin getInst]
    lappend flops $inst
    set last_net [[$inst findITerm QN] getNet]
    set pin [next_scan_pin $last_net]
    if {[llength $flops] > 5000} {
      error "scan chain $chain does not end"
    }
  }
  set tail [tail_load $last_net $out_port]
  if {$tail eq ""} {
    error "scan chain $chain: the last flop does not reach $out_port"
  }

  # Branches in the order of their centres, then flops within each branch
  set branches [dict create]
  foreach inst $flops {
    dict lappend branches [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres {}
  dict for {name members} $branches {
    set x 0.0
    set y 0.0
    set located {}
    foreach inst $members {
      lassign [$inst getLocation] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
      lappend located [list $inst_x $inst_y $inst]
    }
    set count [llength $members]
    lappend centres [list [expr {$x / $count}] [expr {$y / $count}] [strip_order $located]]
  }
  set order {}
  foreach centre [strip_order $centres] {
    foreach flop [lindex $centre 2] {
      lappend order [lindex $flop 2]
    }
  }

  set previous $head_net
  foreach inst $order {
    set scan_pin [$inst findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  if {[$tail getNet] eq "NULL" || [$tail getNet] ne $previous} {
    $tail disconnect
    $tail connect $previous
  }
  puts [format "scan chain %d: %d flops in %d clock branches" $chain [llength $order] [dict size $branches]]
}

# A new scan out buffer takes the supply pins.
global_connect

# Buffers that drove only scan inputs are left without loads.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {[is_buffer $inst] && ![string match clk* [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
      }
    }
  }
}
estimate_parasitics -placement

# TIMING REPAIR
# Port budgets count from the mean arrival once the tree is built, so the
# constraints were read again above.
estimate_parasitics -placement
repair_setup_hold
repair_shift_mode -placement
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
