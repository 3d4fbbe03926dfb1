source flow/common.tcl

load_stage 2_floorplan

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 follow the rows, M5 runs over the macros to reach their M4 supply
# pins, and M6 and M7 carry the current to the block pins on M7.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default M6 to M7 via array puts its cuts 34 nm apart, under the 45 nm
# that the kit's rule deck asks for.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# MACRO GRID
define_pdn_grid -name macros -macro -cells $::env(MACRO_NAMES) -voltage_domains CORE \
  -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 3_pdn
