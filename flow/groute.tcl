source flow/common.tcl

load_stage 6_cts
read_timing_libraries {SS FF}
apply_dont_use
set_parasitics
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set report_dir $results/reports
file mkdir $report_dir

# GLOBAL ROUTE
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
pin_access
global_route -congestion_report_file $report_dir/7_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# TIMING REPAIR
# Slew and load first, then setup and hold with margin at both corners, then
# the scan enable tree under the shift constraints. Each round is legalized
# and only the changed nets are routed again.
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_groute_congestion_design.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_setup_hold
repair_shift_mode -global_routing
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_groute_congestion_timing.rpt

# SECOND ROUND
# The nets that the round above made are estimated without a wire until its
# incremental route ends. In the grade at 800 ps a hold buffer on spk_ready
# looked free in the round and cost 93 ps once routed, so setup and hold are
# repaired once more on the finished guides.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_setup_hold
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_groute_congestion_second.rpt
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -global_routing
report_stage_timing $report_dir 7_groute
report_design_area
report_cell_usage -file $report_dir/7_groute_cells.rpt

save_stage 7_groute
