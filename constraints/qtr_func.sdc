# ===========================================================================
# qtr_func.sdc: functional mode constraints
# ===========================================================================

source [file join [file dirname [info script]] qtr_grade.sdc]

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name rx_clk   -period $rx_period [get_ports rx_clk]
create_clock -name sys_clk  -period 20.0       [get_ports sys_clk]
create_clock -name ring_clk -period 40.0       [get_ports ring_clk]

set_clock_uncertainty -setup $rx_setup [get_clocks rx_clk]
set_clock_uncertainty -setup 0.6    [get_clocks sys_clk]
set_clock_uncertainty -setup 1.2    [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05   [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so every reset comes from its synchronizer or stage
set_case_analysis 0 [get_ports scan_mode]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# rx_clk: ADC, west
# ---------------------------------------------------------------------------
# The ADC forwards rx_clk with its data, so the window counts from the clock pin
set_input_delay -clock rx_clk -max 4.0 [get_ports adc_data*]
set_input_delay -clock rx_clk -min 3.3 [get_ports adc_data*]

# ---------------------------------------------------------------------------
# rx_clk: decoder, east
# ---------------------------------------------------------------------------
set rx_outside [at_mean_arrival rx_clk]

set_input_delay  {*}$rx_outside -max 2.9 [get_ports dec_decision*]
set_input_delay  {*}$rx_outside -min 0.0 [get_ports dec_decision*]
set_output_delay {*}$rx_outside -max 3.3 [get_ports dec_soft_*]
set_output_delay {*}$rx_outside -min 0.0 [get_ports dec_soft_*]

# ---------------------------------------------------------------------------
# sys_clk: pointing controller, north
# ---------------------------------------------------------------------------
set sys_outside [at_mean_arrival sys_clk]

set_input_delay  {*}$sys_outside -max 8.0 [get_ports pnt_report_ready]
set_input_delay  {*}$sys_outside -min 0.0 [get_ports pnt_report_ready]
set_output_delay {*}$sys_outside -max 9.0 [get_ports {pnt_report_data* pnt_report_valid pnt_report_first pnt_rx_lost}]
set_output_delay {*}$sys_outside -min 0.0 [get_ports {pnt_report_data* pnt_report_valid pnt_report_first pnt_rx_lost}]

# ---------------------------------------------------------------------------
# ring_clk: register ring, north
# ---------------------------------------------------------------------------
set ring_outside [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_outside -max 20.0 [get_ports ring_in_*]
set_input_delay  {*}$ring_outside -min 0.0  [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 18.0 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0.0  [get_ports ring_out_*]

# ---------------------------------------------------------------------------
# Scan ports, chains 0 to 5 on rx_clk, 6 on sys_clk, 7 on ring_clk
# ---------------------------------------------------------------------------
set_input_delay  {*}$rx_outside   -max 2.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay  {*}$rx_outside   -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay  {*}$sys_outside  -max 4.0 [get_ports {scan_in[6]}]
set_input_delay  {*}$sys_outside  -min 0.0 [get_ports {scan_in[6]}]
set_input_delay  {*}$ring_outside -max 8.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]

set_output_delay {*}$rx_outside   -max 2.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$rx_outside   -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$sys_outside  -max 4.0 [get_ports {scan_out[6]}]
set_output_delay {*}$sys_outside  -min 0.0 [get_ports {scan_out[6]}]
set_output_delay {*}$ring_outside -max 8.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]

# ---------------------------------------------------------------------------
# Reset
# ---------------------------------------------------------------------------
# por_n is asserted asynchronously and released through each domain's reset synchronizer.
# The bound keeps its wire to the first stages within one rx_clk period.
set_max_delay $rx_period -ignore_clock_latency -from [get_ports por_n]
# An asynchronous input has no hold relation to any clock
set_false_path -hold -from [get_ports por_n]

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] qtr_crossings.sdc]
