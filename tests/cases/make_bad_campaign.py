#!/usr/bin/env python3
# ===========================================================================
# make_bad_campaign.py: campaign logs with late flags and restarts
# ===========================================================================
"""Writes three bench logs that scripts/campaign.py must reject: a stop whose
flag rose 250 ns after the last rx_clk edge, one running 40 cycles after the
return, and one running at cycle 33, one past the limit of 32 as interface
6.3 counts it. Generated input; rerun to rebuild."""

import os
import sys

out = sys.argv[1]
os.makedirs(out, exist_ok=True)
logs = {
    "late_flag.log": "STOP scenario=traffic length_ns=900.0 flag_ns=250.0 restart_cycles=17 verdict=timed return_ns=1000.0\n",
    "late_restart.log": "STOP scenario=traffic length_ns=900.0 flag_ns=120.0 restart_cycles=40 verdict=timed return_ns=1000.0\n",
    "edge_restart.log": "STOP scenario=traffic length_ns=900.0 flag_ns=120.0 restart_cycles=33 verdict=timed return_ns=1000.0\n",
}
for name, stop in logs.items():
    with open(os.path.join(out, name), "w") as file:
        file.write(stop + "BENCH PASS\n")
