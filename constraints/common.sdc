# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The register file macros have only a typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
# The register file macros have only a typical view
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

source /opt/signoff/sdc.tcl
