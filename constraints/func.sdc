# CLOCKS
source constraints/grade.tcl
set core_period [grade_period_ps core_clk func]
set fab_period [grade_period_ps fab_clk func]

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 50 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# MODE
# Functional mode holds the scan controls at 0
set_case_analysis 0 [get_ports scan_mode]
# Functional mode holds the scan controls at 0
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc

# EVENT INGRESS
set core_arrival [at_mean_arrival core_clk]
set_input_delay {*}$core_arrival -max 490 [get_ports {evt_valid evt_data*}]
set_input_delay {*}$core_arrival -min 0 [get_ports {evt_valid evt_data*}]
set_output_delay {*}$core_arrival -max 490 [get_ports evt_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports evt_ready]

# SPIKE EGRESS
set_input_delay {*}$core_arrival -max 400 [get_ports spk_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports spk_ready]
set_output_delay {*}$core_arrival -max 400 [get_ports {spk_valid spk_data*}]
set_output_delay {*}$core_arrival -min 0 [get_ports {spk_valid spk_data*}]

# AHB-LITE
set fab_arrival [at_mean_arrival fab_clk]
set_input_delay {*}$fab_arrival -max 800 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fab_arrival -min 0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set_output_delay {*}$fab_arrival -max 800 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$fab_arrival -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# RESETS
# The reset pins are asynchronous and bounded by their maximum delay in the
# crossings. The input delay only gives them a clock, so that the checks
# count their synchronizers as constrained. It is taken from the clock edge
# at the pin, not from the mean arrival at the registers, because the path
# from core_rst_n to the evt_ready gate starts at the pin and never passes
# a register.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock fab_clk 0 [get_ports fab_rst_n]

# SCAN
# The chain ends are still timed in functional mode, against 200 ps outside.
set_input_delay {*}$core_arrival -max 200 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_arrival -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_arrival -max 200 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$fab_arrival -max 200 [get_ports {scan_in[8]}]
set_input_delay {*}$fab_arrival -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fab_arrival -max 200 [get_ports {scan_out[8]}]
set_output_delay {*}$fab_arrival -min 0 [get_ports {scan_out[8]}]

source constraints/crossings.sdc
