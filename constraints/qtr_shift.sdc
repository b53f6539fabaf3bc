# ===========================================================================
# qtr_shift.sdc: scan shift mode constraints
# ===========================================================================

source [file join [file dirname [info script]] qtr_grade.sdc]

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
# Every clock pin runs at 25 MHz while the chains shift
create_clock -name rx_clk   -period 40.0 [get_ports rx_clk]
create_clock -name sys_clk  -period 40.0 [get_ports sys_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 1.2  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Test mode drives every reset pin from por_n and holds the restart request off
set_case_analysis 1 [get_ports scan_mode]
# The tester holds por_n inactive while the chains shift
set_case_analysis 1 [get_ports por_n]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

set rx_outside   [at_mean_arrival rx_clk]
set sys_outside  [at_mean_arrival sys_clk]
set ring_outside [at_mean_arrival ring_clk]

# ---------------------------------------------------------------------------
# Scan ports, chains 0 to 5 on rx_clk, 6 on sys_clk, 7 on ring_clk
# ---------------------------------------------------------------------------
set_input_delay  {*}$rx_outside   -max 8.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay  {*}$rx_outside   -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay  {*}$sys_outside  -max 8.0 [get_ports {scan_in[6]}]
set_input_delay  {*}$sys_outside  -min 0.0 [get_ports {scan_in[6]}]
set_input_delay  {*}$ring_outside -max 8.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]

set_output_delay {*}$rx_outside   -max 8.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$rx_outside   -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$sys_outside  -max 8.0 [get_ports {scan_out[6]}]
set_output_delay {*}$sys_outside  -min 0.0 [get_ports {scan_out[6]}]
set_output_delay {*}$ring_outside -max 8.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]

# ---------------------------------------------------------------------------
# Functional ports
# ---------------------------------------------------------------------------
# Their registers shift too, so they keep the functional budgets on the slower clocks,
# all from the mean clock arrival
set_input_delay  {*}$rx_outside -max 4.0 [get_ports adc_data*]
set_input_delay  {*}$rx_outside -min 3.3 [get_ports adc_data*]

set_input_delay  {*}$rx_outside -max 2.9 [get_ports dec_decision*]
set_input_delay  {*}$rx_outside -min 0.0 [get_ports dec_decision*]
set_output_delay {*}$rx_outside -max 3.3 [get_ports dec_soft_*]
set_output_delay {*}$rx_outside -min 0.0 [get_ports dec_soft_*]

set_input_delay  {*}$sys_outside -max 8.0 [get_ports pnt_report_ready]
set_input_delay  {*}$sys_outside -min 0.0 [get_ports pnt_report_ready]
set_output_delay {*}$sys_outside -max 9.0 [get_ports {pnt_report_data* pnt_report_valid pnt_report_first pnt_rx_lost}]
set_output_delay {*}$sys_outside -min 0.0 [get_ports {pnt_report_data* pnt_report_valid pnt_report_first pnt_rx_lost}]

set_input_delay  {*}$ring_outside -max 20.0 [get_ports ring_in_*]
set_input_delay  {*}$ring_outside -min 0.0  [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 18.0 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0.0  [get_ports ring_out_*]

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
# Synchronizers are off the chains, so their functional inputs still cross in shift
source [file join [file dirname [info script]] qtr_crossings.sdc]
