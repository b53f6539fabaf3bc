# ===========================================================================
# qtr_grade.sdc: rx_clk period of the speed grade
# ===========================================================================

# The 600 Mbaud grade unless a grade's own SDC has set the period first.
# Setup uncertainty is 3% of the period, and a Gray bus may skew by 0.8 of it.
if {![info exists ::qtr_rx_period]} {
  set ::qtr_rx_period 6.666
}

set rx_period $::qtr_rx_period
set rx_setup  [format %.4f [expr {0.03 * $rx_period}]]
set rx_gray   [expr {floor(800.0 * $rx_period) / 1000.0}]
