# ===========================================================================
# eco_hold.tcl: hold repair after ECO 1.1's routing
# ===========================================================================

# Run by ORFS in the variant r11 after flow/eco_r11.tcl, on its database and
# a fresh extraction of it (flow/eco_extract.tcl). The router moves some wires
# next to the rerouted nets, clock wires among them, which took a few hold
# paths below release 1.0's worst. Delay cells bring every endpoint back over
# the margin, and only their nets are routed again.
source $::env(QTR_ROOT)/flow/eco_load.tcl
eco_load 6_1_fill.odb $::env(RESULTS_DIR)/6_0_r11_nominal.spef
source $::env(QTR_ROOT)/flow/eco_route.tcl
report_worst_slack -min

set block  [ord::get_db_block]
set before [eco_snapshot $block]

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 0.075
report_worst_slack -min

eco_legalize $block $before
eco_reroute $block $before {} $::env(REPORTS_DIR)/eco_hold_drc.rpt

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
