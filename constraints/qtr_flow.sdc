# ===========================================================================
# qtr_flow.sdc: implementation constraints, functional with scan released
# ===========================================================================

source $::env(QTR_ROOT)/constraints/qtr_func.sdc

# ---------------------------------------------------------------------------
# Scan controls
# ---------------------------------------------------------------------------
# The flow leaves scan_en and scan_mode free, so that shift paths and the reset
# bypass are timed and get hold repair. Sign-off holds them by mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

set_input_delay -clock rx_clk 0.0 [get_ports {scan_en scan_mode}]

# Both are pseudo-static, so they are bounded like an asynchronous input rather than
# timed against rx_clk, which would pair it with the asynchronous clocks
set_max_delay $rx_period -ignore_clock_latency -from [get_ports {scan_en scan_mode}]
# A pseudo-static control has no hold relation to any clock
set_false_path -hold -from [get_ports {scan_en scan_mode}]

# ---------------------------------------------------------------------------
# Repair target
# ---------------------------------------------------------------------------
# Long lane-to-combiner wires left on weak drivers read 1.5 ns slower once extracted.
# A transition target below the Liberty limit makes repair buffer them early.
set_max_transition 0.8 [current_design]
