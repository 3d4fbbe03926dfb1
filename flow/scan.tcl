source flow/common.tcl

load_stage 3_pdn
set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# SCAN FLOPS
# The kit's scan flop has more pins than the plain one, and swapMaster refuses
# it. Each flop is rebuilt under its own name with its nets and fence group.
# Synchronizer flops stay plain, so no chain starts or ends on one.
set scan_enable [port_net scan_en]
set scan_flops {}
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_L$} [$master getName] -> drive]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {(^|\.)u_[a-z_]*sync\.} [string map {\\ {}} $name]]} {
    incr kept
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster "SDFHx${drive}_ASAP7_75t_L"] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  lappend scan_flops $inst
}
global_connect
puts "scan: [llength $scan_flops] scan flops, $kept synchronizer flops kept plain"

# GLOBAL PLACEMENT FOR ORDERING
global_placement -density $::env(PLACE_DENSITY)

# CLOCK DOMAINS
# A flop belongs to the port that drives its clock, through clock gates and
# buffers.
proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach pin {CLK A} {
          set input [$driver findITerm $pin]
          if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

set domains [dict create core_clk {} fab_clk {}]
foreach inst $scan_flops {
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $root]} {
    error "[$inst getName]: clock from '$root'"
  }
  set x [microns [lindex [$inst getLocation] 0]]
  set y [microns [lindex [$inst getLocation] 1]]
  dict lappend domains $root [list $x $y $inst]
}

# CHAIN ORDER
# A chain covers one vertical strip, so that both ends lie near the south
# edge, where the scan pins are.
set chains {}
set core_flops [lsort -real -index 0 [dict get $domains core_clk]]
set count [llength $core_flops]
set chain_count $::env(SCAN_CORE_CHAINS)
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $count / $chain_count}]
  set last [expr {($chain + 1) * $count / $chain_count - 1}]
  lappend chains [strip_order [lrange $core_flops $first $last]]
}
lappend chains [strip_order [dict get $domains fab_clk]]

# STITCH
# scan_out is tied low in the RTL. Its port leaves the tie net and joins the
# last flop's output.
set report [open $results/4_scan_chains.rpt w]
set chain 0
foreach flops $chains {
  if {![llength $flops]} {
    error "scan chain $chain is empty"
  }
  set previous [port_net [format {scan_in[%d]} $chain]]
  foreach flop $flops {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }
  set out [$block findBTerm [format {scan_out[%d]} $chain]]
  set tie_net [$out getNet]
  $out disconnect
  $out connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts $report [format "chain %d %s %d flops, first %s, last %s" $chain \
    [expr {$chain < $chain_count ? "core_clk" : "fab_clk"}] [llength $flops] \
    [[lindex $flops 0 2] getName] [[lindex $flops end 2] getName]]
  incr chain
}
close $report

save_stage 4_scan
