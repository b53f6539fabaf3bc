# ===========================================================================
# eco_repair.tcl: hold and electrical repair on the routed database
# ===========================================================================

# Run by ORFS in the ECO variant on the routed database and sign-off's
# extraction of it (flow/eco_extract.tcl). Only hold, slew and capacitance are
# repaired. The clock trees are final after their own stage, so no clock net
# is buffered, resized or routed again here.
source $::env(QTR_ROOT)/flow/eco_load.tcl
eco_load 6_final.odb $::env(RESULTS_DIR)/6_0_eco_nominal.spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

set block [ord::get_db_block]
source $::env(QTR_ROOT)/flow/eco_route.tcl
set before [eco_snapshot $block]

remove_fillers
global_route -start_incremental

# The margins cover only the nets that are routed again after the repair. Hold
# keeps the flow's reserve against the fast corner.
repair_design -slew_margin 10 -cap_margin 5
repair_timing -hold -hold_margin 0.1

eco_legalize $block $before
eco_reroute $block $before {} $::env(REPORTS_DIR)/eco_route_drc.rpt

report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
