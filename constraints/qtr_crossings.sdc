# ===========================================================================
# qtr_crossings.sdc: bounds on the clock domain crossings
# ===========================================================================

# ---------------------------------------------------------------------------
# Crossings between sys_clk and rx_clk
# ---------------------------------------------------------------------------
# Restart request toggle into its rx synchronizer, bounded by the smaller period
set_max_delay $rx_period -ignore_clock_latency -from [get_clocks sys_clk] -to [get_pins u_clkrst.u_restart_sync.meta*/D]
# The synchronizer takes the toggle at any phase, so there is no hold relation
set_false_path -hold -from [get_clocks sys_clk] -to [get_pins u_clkrst.u_restart_sync.meta*/D]

# Configuration toggle into its rx synchronizer, bounded by the smaller period
set_max_delay $rx_period -ignore_clock_latency -from [get_clocks sys_clk] -to [get_pins u_clkrst.u_cfg_sync.meta*/D]
# The synchronizer takes the toggle at any phase, so there is no hold relation
set_false_path -hold -from [get_clocks sys_clk] -to [get_pins u_clkrst.u_cfg_sync.meta*/D]

# The holding copy is stable from its toggle until the acknowledge, and rx takes it only
# after the toggle has passed the synchronizer. The bound is the smaller period.
set_max_delay $rx_period -ignore_clock_latency -from [get_cells u_regs.sys_cfg_hold*] -to [get_clocks rx_clk]
# Held data is taken two rx_clk edges after the toggle, so there is no hold relation
set_false_path -hold -from [get_cells u_regs.sys_cfg_hold*] -to [get_clocks rx_clk]

# Restart acknowledge toggle into its sys synchronizer, bounded by the smaller period
set_max_delay $rx_period -ignore_clock_latency -from [get_clocks rx_clk] -to [get_pins u_clkrst.u_restart_ack_sync.meta*/D]
# The synchronizer takes the toggle at any phase, so there is no hold relation
set_false_path -hold -from [get_clocks rx_clk] -to [get_pins u_clkrst.u_restart_ack_sync.meta*/D]

# Configuration acknowledge toggle into its sys synchronizer, bounded by the smaller period
set_max_delay $rx_period -ignore_clock_latency -from [get_clocks rx_clk] -to [get_pins u_regs.u_cfg_ack_sync.meta*/D]
# The synchronizer takes the toggle at any phase, so there is no hold relation
set_false_path -hold -from [get_clocks rx_clk] -to [get_pins u_regs.u_cfg_ack_sync.meta*/D]

# Clock monitor bit (rx_clk divided by 8) into its sys synchronizer, bounded by the smaller period
set_max_delay $rx_period -ignore_clock_latency -from [get_clocks rx_clk] -to [get_pins u_clkrst.u_monitor_sync.meta*/D]
# The synchronizer takes the bit at any phase, so there is no hold relation
set_false_path -hold -from [get_clocks rx_clk] -to [get_pins u_clkrst.u_monitor_sync.meta*/D]

# Report write pointer in Gray code, rx to sys. Its bits may skew by at most 0.8 of the
# rx_clk period, so that one step is never seen with another half done.
set_max_delay $rx_gray -ignore_clock_latency -from [get_clocks rx_clk] -to [get_pins u_report.g_pointer_sync*.u_write_sync.meta*/D]
# Each bit has its own synchronizer, so there is no hold relation
set_false_path -hold -from [get_clocks rx_clk] -to [get_pins u_report.g_pointer_sync*.u_write_sync.meta*/D]

# Report read pointer in Gray code, sys to rx. The smaller period binds before 0.8 of
# the sys_clk period does.
set_max_delay $rx_period -ignore_clock_latency -from [get_clocks sys_clk] -to [get_pins u_report.g_pointer_sync*.u_read_sync.meta*/D]
# Each bit has its own synchronizer, so there is no hold relation
set_false_path -hold -from [get_clocks sys_clk] -to [get_pins u_report.g_pointer_sync*.u_read_sync.meta*/D]

# ---------------------------------------------------------------------------
# Crossings between ring_clk and sys_clk
# ---------------------------------------------------------------------------
# Ring request toggle into its sys synchronizer, bounded by the smaller period
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins u_regs.u_request_sync.meta*/D]
# The synchronizer takes the toggle at any phase, so there is no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins u_regs.u_request_sync.meta*/D]

# The ring node holds its request fields from the toggle until the acknowledge, and
# sys takes them after the toggle has passed the synchronizer
set_max_delay 20.0 -ignore_clock_latency -from [get_cells {u_ring_node.ring_req_write* u_ring_node.ring_req_addr* u_ring_node.ring_req_wdata*}] -to [get_clocks sys_clk]
# Held data is taken two sys_clk edges after the toggle, so there is no hold relation
set_false_path -hold -from [get_cells {u_ring_node.ring_req_write* u_ring_node.ring_req_addr* u_ring_node.ring_req_wdata*}] -to [get_clocks sys_clk]

# Acknowledge toggle into its ring synchronizer, bounded by the smaller period
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks sys_clk] -to [get_pins u_ring_node.u_ack_sync.meta*/D]
# The synchronizer takes the toggle at any phase, so there is no hold relation
set_false_path -hold -from [get_clocks sys_clk] -to [get_pins u_ring_node.u_ack_sync.meta*/D]

# The register bank holds its read data and error flag from the acknowledge toggle until
# the next request, and ring takes them after the toggle has passed the synchronizer
set_max_delay 20.0 -ignore_clock_latency -from [get_cells {u_regs.sys_ack_rdata* u_regs.sys_ack_error*}] -to [get_clocks ring_clk]
# Held data is taken two ring_clk edges after the toggle, so there is no hold relation
set_false_path -hold -from [get_cells {u_regs.sys_ack_rdata* u_regs.sys_ack_error*}] -to [get_clocks ring_clk]
