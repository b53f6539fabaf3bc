# ===========================================================================
# eco.tcl: timing and electrical repair on the routed database
# ===========================================================================

# Run by ORFS in the ECO variant after flow/eco_buffer.tcl, on its database
# (6_0_eco_buffer.odb) and its extraction.
source $::env(QTR_ROOT)/flow/eco_load.tcl
eco_load 6_0_eco_buffer.odb $::env(RESULTS_DIR)/6_0_eco_nominal.spef
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
source $::env(QTR_ROOT)/flow/eco_route.tcl
set before [eco_snapshot $block]

# Outside incremental routing, whose callbacks stop on a removed clock buffer (GRT-0703)
source $::env(QTR_ROOT)/flow/eco_clock.tcl

remove_fillers
global_route -start_incremental

# The margins cover only the nets that are routed again after the repair
repair_design -slew_margin 10 -cap_margin 5
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05

eco_legalize $block $before
eco_reroute $block $before $::eco_clock_nets $::env(REPORTS_DIR)/eco_route_drc.rpt

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
