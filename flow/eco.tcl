source flow/common.tcl

load_stage 8_droute
read_timing_libraries {SS FF}
apply_dont_use
set_parasitics
set block [ord::get_db_block]
set report_dir $results/reports
file mkdir $report_dir

# NAMES
# Verilog and SPEF keep instances and nets in one name space, so a net that
# shares its name with an instance is renamed. Databases from older tree
# stages name each SRAM clock buffer and its output net alike.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "ECO: $renamed nets renamed"

# PARASITICS
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/8_eco_routed.spef
read_spef_corners $results/8_eco_routed.spef {SS FF}
set ::clock_tree_built 1
read_constraints constraints/func.sdc
puts "ECO: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -start_incremental

# SCAN MODE NET
# scan_mode is held constant in both modes, so no repair saw its net, which
# reaches every clock gate's SE pin over the whole die. Sign-off judges the
# slew at those pins all the same.
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# CLOCK LEAVES
# Leaf slew is judged in the slew stage after the VT swap, on the extraction
# of the last route: the route of every net below changes it, and an
# upsizing judged here at SS made its leaf's sinks the earliest of Route 05.

# SETUP AND HOLD
# Every net is routed again below, so setup gets the flow's margin back
# (+5.1 ps at SS in Route 04) before the router's variation eats it.
repair_setup_hold
detailed_placement
check_placement -verbose

# ROUTING
# The global routes of nets on new, moved or resized cells are redone. The
# detailed router does not take the routed wires as they stand (an attempt
# that kept them met 733,467 violations a third of the way through its first
# pass), so every signal wire is removed and drawn again from the guides.
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {![dict exists $locations $name] || [dict get $locations $name] ne $now} {
    incr touched
  }
}
puts "ECO: $touched cells new, moved or resized"
global_route -end_incremental -congestion_report_file $report_dir/8_eco_congestion.rpt
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
  -output_drc $report_dir/8_eco_drc.rpt \
  -droute_end_iter $::env(DROUTE_END_ITERATION) \
  -verbose 1

set violations 0
if {[file exists $report_dir/8_eco_drc.rpt]} {
  set channel [open $report_dir/8_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "ECO detailed route: $violations violations"

save_stage 8_eco
