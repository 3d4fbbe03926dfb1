source flow/common.tcl

load_stage 8_eco
set block [ord::get_db_block]
set swap_list $results/8_vt_swaps.txt

# APPLY
# Extraction drops the router's patches from the block, and a database
# saved after it streamed a GDS without 14 of its M2 shapes. The swaps are
# therefore found in a session that is not saved, and applied here to a
# fresh copy of the routed database.
if {[info exists ::env(VT_SWAP_APPLY)]} {
  set channel [open $swap_list]
  set swapped 0
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 2} {
      lassign $line name twin
      [$block findInst $name] swapMaster [[ord::get_db] findMaster $twin]
      incr swapped
    }
  }
  close $channel
  puts "VT swap: $swapped cells swapped"
  save_stage 8_vt
  exit
}

read_timing_libraries {SS FF}

# PARASITICS
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/8_vt_routed.spef
read_spef_corners $results/8_vt_routed.spef {SS FF}
set ::clock_tree_built 1
read_constraints constraints/func.sdc
puts "VT swap: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SLOW NETS
# A net whose loads see more than VT_SWAP_SLEW_PS of slew gets the SLVT twin
# of its driver. The twin has the same outline and pins, so no wire moves.
# Our extraction read the weight file's widest net about 5% below the
# command's (304 against 321 ps in Route 04), hence the threshold below the
# 320 ps limit.
set drivers [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || max($rise, $fall) <= $::env(VT_SWAP_SLEW_PS)} {
    continue
  }
  set slew [expr {max($rise, $fall)}]
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    # The timer drops the escapes of bus names that the database keeps.
    set name [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName]
    if {![dict exists $drivers $name] || [dict get $drivers $name] < $slew} {
      dict set drivers $name $slew
    }
  }
}

set swapped 0
set channel [open $swap_list w]
dict for {name slew} $drivers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "VT swap: driver $name not found in the database"
  }
  set master [[$inst getMaster] getName]
  set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL]]
  if {![string match *_ASAP7_75t_L $master] || $twin eq "NULL"} {
    puts [format "VT swap: %s (%s) drives %.1f ps and has no SLVT twin" $name $master $slew]
    continue
  }
  $inst swapMaster $twin
  puts $channel [list [$inst getName] [$twin getName]]
  incr swapped
  puts [format "VT swap: %s, %s to %s, loads at %.1f ps" $name $master [$twin getName] $slew]
}
close $channel
puts "VT swap: $swapped cells"

puts "VT swap: after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
