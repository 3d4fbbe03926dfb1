# BOUNDS
# A bridge field is loaded on the capturing side one edge after its request
# or acknowledge leaves the two-stage synchronizer, so at least two periods
# of the capturing clock after it was launched. The bound is two periods
# less the 80 ps skew that the clock tree may leave between a synchronizer
# and the register that loads, since the bound ignores clock latency. The
# same bound holds from each reset pin to its synchronizer, whose reset acts
# two edges after the pin falls. A reset pin's path through its gate to a
# port (evt_ready and spk_valid, ahb_hreadyout and ahb_hresp) is bounded by
# one period of the port's clock, and the timer takes the port's output
# delay from that bound, so the pin reaches the port within its budget in
# one cycle. The bound takes no credit for the clock latency at the
# registers, which the budget counts from.
set core_bound [expr {2 * $core_period - 80}]
set fab_bound [expr {2 * $fab_period - 80}]

# BRIDGE, FAB_CLK TO CORE_CLK
# req is sampled by the core-side two-stage synchronizer
set_max_delay $core_bound -ignore_clock_latency -from [get_cells {u_bridge.req$*}] -to [get_clocks core_clk]
# req is sampled by the core-side two-stage synchronizer
set_false_path -hold -from [get_cells {u_bridge.req$*}] -to [get_clocks core_clk]
# The request fields are held while req is high and read only after it has been synchronized
set_max_delay $core_bound -ignore_clock_latency -from [get_cells {u_bridge.acc_addr* u_bridge.acc_write* u_bridge.acc_wdata*}] -to [get_clocks core_clk]
# The request fields are held while req is high and read only after it has been synchronized
set_false_path -hold -from [get_cells {u_bridge.acc_addr* u_bridge.acc_write* u_bridge.acc_wdata*}] -to [get_clocks core_clk]

# BRIDGE, CORE_CLK TO FAB_CLK
# ack and the ready level are sampled by fabric-side two-stage synchronizers
set_max_delay $fab_bound -ignore_clock_latency -from [get_cells {u_bridge.ack$* u_bridge.ready$*}] -to [get_clocks fab_clk]
# ack and the ready level are sampled by fabric-side two-stage synchronizers
set_false_path -hold -from [get_cells {u_bridge.ack$* u_bridge.ready$*}] -to [get_clocks fab_clk]
# The response fields are held while ack is high and read only after it has been synchronized
set_max_delay $fab_bound -ignore_clock_latency -from [get_cells {u_bridge.rdata* u_bridge.resp_error*}] -to [get_clocks fab_clk]
# The response fields are held while ack is high and read only after it has been synchronized
set_false_path -hold -from [get_cells {u_bridge.rdata* u_bridge.resp_error*}] -to [get_clocks fab_clk]

# RESETS
# core_rst_n is asynchronous at the pin and sampled by its reset synchronizer
set_max_delay $core_bound -ignore_clock_latency -from [get_ports core_rst_n] -to [get_cells {u_core_reset_sync.first_stage$*}]
# core_rst_n is asynchronous at the pin and gates evt_ready and spk_valid within one cycle
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n] -to [get_ports {evt_ready spk_valid}]
# core_rst_n is asynchronous at the pin. Its synchronizer resolves an edge that meets the clock, and at evt_ready and spk_valid a fall that meets the clock is seen one cycle later.
set_false_path -hold -from [get_ports core_rst_n]
# fab_rst_n is asynchronous at the pin and sampled by its reset synchronizer
set_max_delay $fab_bound -ignore_clock_latency -from [get_ports fab_rst_n] -to [get_cells {u_fab_reset_sync.first_stage$*}]
# fab_rst_n is asynchronous at the pin and gates ahb_hreadyout and ahb_hresp within one cycle
set_max_delay $fab_period -ignore_clock_latency -from [get_ports fab_rst_n] -to [get_ports {ahb_hreadyout ahb_hresp}]
# fab_rst_n is asynchronous at the pin. Its synchronizer resolves an edge that meets the clock, and at ahb_hreadyout and ahb_hresp a fall that meets the clock is seen one cycle later.
set_false_path -hold -from [get_ports fab_rst_n]
