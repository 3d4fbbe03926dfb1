source flow/common.tcl

load_stage 8_vt
read_timing_libraries {SS FF}
apply_dont_use
set_parasitics
set block [ord::get_db_block]
set report_dir $results/reports
file mkdir $report_dir

# PARASITICS
# The VT swap moved no wire, so the extraction of its find session still
# holds. Extracting here would drop the router's patches from the block.
read_spef_corners $results/8_vt_routed.spef {SS FF}
set ::clock_tree_built 1
read_constraints constraints/func.sdc

# LOCKED PLACEMENT
# Only new cells may move, so that every wire but those of the repaired
# nets stays as routed.
set locations [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -start_incremental

# SLEW REPAIR
# The ECO stage routes every net again after its repairs, and in the
# release run the scan enable nets came out of that route with up to
# 405 ps of slew at FF against 320. Both scan controls are freed so that
# their nets are repaired too.
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# Only the nets of new or resized cells lose their wires.
set touched_nets [dict create]
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $locations $name] && [dict get $locations $name] eq $now} {
    continue
  }
  incr touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] $net
    }
  }
}
puts "ECO slew: $touched cells new or resized, [dict size $touched_nets] nets routed again"
dict for {name net} $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $report_dir/8_slew_congestion.rpt
global_connect

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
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

save_stage 8_slew
