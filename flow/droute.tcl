source flow/common.tcl
source flow/trunk_rule.tcl

load_stage 7_groute
set report_dir $results/reports
file mkdir $report_dir

# DETAILED ROUTE
# Signals and clocks stay on M2 to M7, since M8 and M9 carry the NPU grid.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
trunk_rule_spacing detailed
detailed_route \
  -output_drc $report_dir/8_droute_drc.rpt \
  -droute_end_iter $::env(DROUTE_END_ITERATION) \
  -drc_report_iter_step 10 \
  -verbose 1

# The kit's technology LEF has no antenna rules, so this reports zero
# violations by construction.
check_antennas -report_file $report_dir/8_droute_antennas.rpt

set violations 0
if {[file exists $report_dir/8_droute_drc.rpt]} {
  set channel [open $report_dir/8_droute_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "detailed route: $violations violations"

save_stage 8_droute
