source flow/common.tcl

set odb [expr {[info exists ::env(FINAL_ODB)] ? $::env(FINAL_ODB) : "$results/9_final.odb"}]
set view $::env(VIEW)
read_db $odb

if {$view eq "abstract"} {
  # ABSTRACT
  write_abstract_lef -bloat_occupied_layers $results/9_final.lef

  # NETLISTS
  # Fillers, decaps and taps carry no logic and stay out of the simulation
  # netlist. The LVS netlist keeps every instance and the supply pins.
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      dict set physical [$master getName] 1
    }
  }
  write_verilog -remove_cells [dict keys $physical] $results/9_final.v
  write_verilog -include_pwr_gnd $results/9_final_lvs.v
  exit
}

# CONSTRAINTS
# One flat SDC per mode for the integration. The port budgets refer to a
# register near the mean clock arrival, which is found here on the slow
# corner's parasitics, and the procs of the constraints are resolved to
# plain SDC commands.
if {$view eq "sdc"} {
  set mode $::env(MODE)
  read_timing_libraries SS
  read_spef [expr {[info exists ::env(FINAL_SPEF_SS)] ? $::env(FINAL_SPEF_SS) : "$results/9_final_SS.spef"}]
  set ::clock_tree_built 1
  read_constraints constraints/$mode.sdc
  write_sdc -no_timestamp $results/9_final_$mode.sdc
  exit
}

# TIMING MODEL
# Each corner and mode is modelled in a session of its own, because with
# several corners loaded the fast model gets the slow clock-to-output. The
# functional model keeps the names 9_final_SS.lib and 9_final_FF.lib; the
# scan shift model is 9_final_shift_SS.lib and 9_final_shift_FF.lib.
set mode $::env(MODE)
if {$mode ni {func shift}} {
  error "MODE must be func or shift, not $mode"
}
set model [expr {$mode eq "func" ? $view : "shift_$view"}]
set spef_variable FINAL_SPEF_$view
set spef [expr {[info exists ::env($spef_variable)] ? $::env($spef_variable) : "$results/9_final_$view.spef"}]
read_timing_libraries [list $view]
read_spef $spef
report_parasitic_annotation

# The model would count the clock port's driving cell into every arc, so
# the constraints are read without their driving cells.
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell

write_timing_model -library_name ${design}_$model -cell_name $design $results/9_final_$model.lib
