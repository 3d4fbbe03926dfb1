source flow/common.tcl

load_stage 6_cts
read_timing_libraries {SS FF}
apply_dont_use
set_parasitics
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints constraints/func.sdc

# GLOBAL ROUTE
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set report_dir $results/reports
file mkdir $report_dir
global_route -congestion_report_file $report_dir/7_groute_congestion.rpt -verbose

# REPORTS
estimate_parasitics -global_routing
report_stage_timing $report_dir 7_groute

save_stage 7_groute
