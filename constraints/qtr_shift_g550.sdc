# ===========================================================================
# qtr_shift_g550.sdc: scan shift mode of the 550 Mbaud grade
# ===========================================================================

set ::qtr_rx_period 7.272

source [file join [file dirname [info script]] qtr_shift.sdc]
