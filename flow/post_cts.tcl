# ===========================================================================
# post_cts.tcl: tree balance, spares, repair and SRAM pin stages
# ===========================================================================

# Tree balance. The early leaves are padded on a global route of the design,
# whose arrivals came within 0.03 ns of sign-off's extraction on a routed
# trial, where the placement estimate read the rx spread half as wide.
source $::env(QTR_ROOT)/flow/clock_balance.tcl
source $::env(FASTROUTE_TCL)
source $::env(QTR_ROOT)/flow/global_route.tcl
set ::clock_pad_parasitics global_routing
source $::env(QTR_ROOT)/flow/clock_pad.tcl

# Spares join after the tree, so that the builder never sees their tied clocks
source $::env(QTR_ROOT)/flow/spare_cells.tcl
detailed_placement
estimate_parasitics -placement

# Port budgets count from the tree's mean arrival, which exists only now
set ::clock_tree_built 1
read_sdc $::env(QTR_FLOW_SDC)

repair_timing_helper
detailed_placement

# SRAM inputs get their pin stage once repair has placed its own cells
source $::env(QTR_ROOT)/flow/sram_pins.tcl
detailed_placement
estimate_parasitics -placement

# Spares stay where they are through the later repairs
foreach inst $::spare_cells {
  $inst setPlacementStatus FIRM
}

source $::env(QTR_ROOT)/flow/clock_skew.tcl
clock_skew_report "tree stage"
