source flow/common.tcl
source flow/trunk_rule.tcl

load_stage 8_droute
set block [ord::get_db_block]
trunk_rule_spacing global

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
# Extraction rewrites the wire of every net and drops the router's patches
# (98,024 in Route 10). The router reads such wires back with shorts to the
# rails and 37,890 markers in a 20 um square of Route 10, against one as
# routed. The routed database is therefore extracted in a session of its own
# (ECO_EXTRACT) that is not saved, and this session reads its SPEF.
if {[info exists ::env(ECO_EXTRACT)]} {
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $results/8_eco_routed.spef
  exit
}

read_timing_libraries {SS FF}
apply_dont_use
set_parasitics
set report_dir $results/reports
file mkdir $report_dir
read_spef_corners $results/8_eco_routed.spef {SS FF}
set ::clock_tree_built 1
read_constraints constraints/func.sdc
puts "ECO: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set places [cell_places $block]
set pins [net_pins $block]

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
# of the last route: the route below can change it, and an upsizing judged
# here at SS made its leaf's sinks the earliest of Route 05.

# SETUP AND HOLD
# Hold is repaired to ECO_HOLD_MARGIN (flow/config.mk gives the reason).
repair_setup_hold $::env(ECO_HOLD_MARGIN)
detailed_placement
check_placement -verbose

# ROUTING
# A net is routed again when it gained or lost a pin, or when a cell on it
# was inserted, moved, flipped or resized. This is judged after legalization,
# which also shifts neighbours of the new cells. The nets with the clock
# trunk rule are routed again too (flow/trunk_rule.tcl). Every other wire is
# kept, and the detailed router takes it as routed in its first three passes.
set reroute [changed_nets $block $places $pins]
foreach name [trunk_rule_nets] {
  dict set reroute $name 1
}
puts "reroute: the nets with the trunk rule, [join [trunk_rule_nets] {, }]"
puts "ECO: [dict size $reroute] nets routed again"

global_route -end_incremental -congestion_report_file $report_dir/8_eco_congestion.rpt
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
if {![design_is_routed -verbose]} {
  error "ECO: nets left without a route"
}

save_stage 8_eco
