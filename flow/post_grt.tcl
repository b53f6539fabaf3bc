# ===========================================================================
# post_grt.tcl: clock trees on the global route estimate
# ===========================================================================

source $::env(QTR_ROOT)/flow/clock_skew.tcl
clock_skew_report "global route"
