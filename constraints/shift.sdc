# CLOCKS
source constraints/grade.tcl
set core_period [grade_period_ps core_clk shift]
set fab_period [grade_period_ps fab_clk shift]

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 50 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 50 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# MODE
# Scan test holds the clock gates open and the chains selected by scan_en
set_case_analysis 1 [get_ports scan_mode]

source constraints/common.sdc

# CORE_CLK PORTS
set core_arrival [at_mean_arrival core_clk]
set core_inputs [get_ports {evt_valid evt_data* spk_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {evt_ready spk_valid spk_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_arrival -max 2000 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max 2000 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# FAB_CLK PORTS
set fab_arrival [at_mean_arrival fab_clk]
set fab_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready scan_in[8]}]
set fab_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* scan_out[8]}]
set_input_delay {*}$fab_arrival -max 2000 $fab_inputs
set_input_delay {*}$fab_arrival -min 0 $fab_inputs
set_output_delay {*}$fab_arrival -max 2000 $fab_outputs
set_output_delay {*}$fab_arrival -min 0 $fab_outputs

# RESETS
# The reset pins are asynchronous and bounded by their maximum delay in the
# crossings. The input delay only gives them a clock, so that the checks
# count their synchronizers as constrained. It is taken from the clock edge
# at the pin, as in functional mode.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock fab_clk 0 [get_ports fab_rst_n]

# SCAN ENABLE
set_input_delay {*}$core_arrival -max 2000 [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]
set_input_delay {*}$fab_arrival -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$fab_arrival -min 0 -add_delay [get_ports scan_en]

source constraints/crossings.sdc
