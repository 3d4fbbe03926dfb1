source flow/common.tcl

read_db $::env(CLASS_ODB)
read_timing_libraries SS
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
  read_spef $::env(CLASS_SPEF)
} else {
  set_parasitics
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_constraints constraints/func.sdc

set ::registers {}
foreach cell [all_registers -cells] {
  dict set ::registers [get_full_name $cell] $cell
}

proc regs {pattern} {
  return [dict values [dict filter $::registers key $pattern]]
}

proc worst {label args} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    error "no path in the class $label"
  }
  set end [lindex $ends 0]
  puts [format "CLASS %-36s %+7.1f ps  to %s" $label [sta::time_sta_ui [$end slack]] \
    [get_full_name [$end pin]]]
}

set lanes [regs u_lane*]
set bfly [regs u_butterfly*]
set front [concat [regs u_ingress*] [regs u_remapper*]]
# CLASSES
worst "lanes through the merge unit (R8)" -from $lanes -through [get_pins -of_objects [get_cells u_merge.*]] -to $lanes
worst "butterfly stages" -from $bfly -to $bfly
worst "butterfly into the weight-file taps" -from $bfly -to [regs u_wfile.port_tap*]
worst "remapper and ingress" -to $front
worst "accumulate loop, L2 to L3" -from [regs u_lane*.l2_*] -to [regs u_lane*.l3_*]
worst "spike egress port" -from [get_ports spk_ready]
worst "spike egress outputs" -to [get_ports {spk_valid spk_data*}]
worst "reset pins to the ports they gate" -from [get_ports {core_rst_n fab_rst_n}] -to [get_ports {evt_ready spk_valid ahb_hreadyout ahb_hresp}]
worst "event and spike counters" -to [regs u_regs.*count*]
worst "weight file output to the lanes" -from [regs u_wfile*]
worst "all register paths" -from [all_registers] -to [all_registers]
