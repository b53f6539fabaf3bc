# ===========================================================================
# qtr_r11.toml: sign-off configuration of ECO release 1.1
# ===========================================================================
# The release 1.0 configuration with its locked limits, run with -D variant=r11
include = "signoff/qtr.toml"

# ---------------------------------------------------------------------------
# Frozen against release 1.0
# ---------------------------------------------------------------------------
# The ECO adds antenna diodes at SRAM inputs and input ports, and spare gates,
# spare flip-flops and their ties. It moves, resizes and removes no cell, and
# the spare flip-flops stay off the clock trees with their clocks tied low.
[frozen]
start  = "build/flow/results/ihp-sg13g2/qtr/eco/6_final.odb"
keep   = ["logic", "pins", "outline", "clock_tree", "placement"]
except = ["spare_*_flop_*"]
reason = "spare flip-flops with inputs, clock and reset tied low and the output open, which the logic and clock tree comparisons count as new registers"

# ---------------------------------------------------------------------------
# Bounds of the change
# ---------------------------------------------------------------------------
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# 864 spare cells and ties, one buffer for each far SRAM input and a few hold cells
[[goal]]
figure = "cells_added"
max = 1100

[[goal]]
figure = "nets_rerouted"
max = 1200
