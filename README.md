# Nepheline-QTR

Nepheline-QTR is the quadrant tracking receiver of a homodyne laser
terminal's modem ASIC. It takes four BPSK symbols per rx_clk cycle from each
of four photodetector quadrants (6-bit I and Q), removes the quadrant skew,
combines the quadrants into 8-bit soft values for the decoder, correlates the
returned decisions with every quadrant's samples at K = 6 lags, and sends
angle errors, sum power and quadrant skew to the pointing controller. It is
one flat level, `qtr`, on IHP SG13G2 with ten two-port SRAMs, with sys_clk at
50 MHz and ring_clk at 25 MHz. Releases 2.0 and 2.1 are one die in two speed grades:
600 Mbaud with rx_clk at 150 MHz (6.666 ns) and 550 Mbaud at 137.5 MHz
(7.272 ns).

![qtr layout, release 2.1 (run r21)](runs/r21/layout.png)

## Release 2.1

Release 2.1 is release 2.0 with four defects at the ports mended in the RTL
and a new layout in the same outline, pin positions, macro rows and flow
settings (runs/r21.rst). A frame for another node that arrives while a
response is sent is now lost whole instead of glued onto the response. A
transfer's DEC_LATENCY no longer judges the last edge of the run that its
clear ends. A stop that begins before pnt_rx_lost has fallen gets a restart
and a count of its own. With the pointing controller taking every beat,
waiting reports now leave at one every eight sys_clk cycles instead of one
every 24, so no report is dropped under repeated stops. The testbench has a case
for each defect, and each fails on release 2.0's RTL. The ECO after routing
now also takes out the rebuffer chains that repair_timing left, and
buffers SRAM outputs near their limit.

Release 2.1 is commit 778c9a1. `make signoff` in a clean checkout of that
commit, with an empty build folder, rebuilt the flow and the ECO, leaf split
included, and passed all seven of its steps (runs/r21.rst, section 6, and
runs/r21/release_run.txt). `signoff run signoff/qtr_g600.toml` gives
**SIGNOFF PASS**, 29 passed, setup +0.047 ns at slow and hold +0.099 ns at
fast, and `signoff run signoff/qtr.toml` gives **SIGNOFF PASS**, 29 passed,
setup +0.634 ns. The views and their check, the spares, the stricter
antenna deck and `scripts/measure.sh release` passed in the same run.
`signoff run --release` gives **SIGNOFF PASS** for both configurations on
that database. The clean checkout has no copy of the locked limits beside
it, so its lock check was not applicable. The lock check passed in the
working checkout, where `signoff run --release` on a byte-identical database gave
30 passed for each configuration. The stop and restart campaign passed 220
of 220 runs at each grade, on the RTL and on the final netlist.

The ECO splits clock leaves whose far sinks miss the 150 ps clock-pin slew
limit (three leaves, four sinks), so the worst clock-pin slew is 90.8 ps.
The crossing of the report read pointer's top bit, which synthesis keeps in
one register with its Gray copy, is listed in both configurations.

## Releases

Each release is built from its own commit, in a clean checkout of that
commit with an empty build folder, as listed below.

| Release | Commit | Command | Builds |
| --- | --- | --- | --- |
| 1.0 | 3029f11 | `make signoff` | the flow and its two-pass ECO, variant eco |
| 1.1 | 6344e51 | `make signoff` | release 1.0, then ECO 1.1 (diodes, buffers, spares), variant r11 |
| 1.2 | 2bd0c89 | `make signoff` | releases 1.0 and 1.1, then the metal-only ECO 1.2, variant r12 |
| 2.0 | d33be4e | `make signoff` | the flow at 6.666 ns, its hold and electrical ECO (variant release), and sign-off of both grades |
| 2.1 | 778c9a1 | `make signoff` | the mended RTL through the flow at 6.666 ns, the ECO with its chain pass and leaf split (variant release), and sign-off of both grades |

Their records stay in runs/ (release.rst, r11.rst, r12.rst, g600.rst,
r21.rst). Release 2.0's ECO is the first pass of release 2.1's: its scripts
are the same files at d33be4e. The ECO scripts, patches and sign-off
configurations of releases 1.0 to 1.2, which the 2.x layout does not use,
are kept in eco/frozen under their original paths, outside the build and
CI. They run from a checkout of 2bd0c89, whose `make signoff` rebuilt all
three releases.

## Targets and results

The requirements' targets against run r21, for the 600 Mbaud grade unless
marked. Timing, power and IR drop are sign-off's, with extraction at each
corner. Skew, insertion, utilization, idle power, scan and four-state are
`scripts/measure.sh release` on the same database. The stop and restart
figures are the testbench's in sign-off and the campaign's on the RTL and
the final netlist (runs/r21.rst, section 5). Restart cycles are counted as
in interface section 6.3, from 1 at the first rx_clk edge after the return.

| Target | Limit | Release 2.1 | |
| --- | --- | --- | --- |
| rx_clk setup, slow, OCV, func, 6.666 ns | slack >= 0 | +0.047 ns (release 2.0: +0.015 ns) | met |
| the same at 7.272 ns (550 Mbaud limits) | slack >= 0 | +0.634 ns | met |
| hold, every corner, both modes | slack >= 0 | +0.099 ns at fast (release 2.0: +0.079 ns) | met |
| rx_clk skew over flip-flop and SRAM pins | 0.5 ns | 0.453 ns slow, 0.350 ns typical, 0.283 ns fast, 4,789 sinks (release 2.0: 0.442 ns) | met |
| sys_clk and ring_clk skew | 0.8 ns | 0.325 ns (642 sinks), 0.191 ns (95 sinks), slow | met |
| insertion, every domain | 3.0 ns | 2.70, 1.47 and 0.70 ns at slow | met |
| clock-pin slew | 150 ps | 90.8 ps worst (214.9 ps before the leaves were split) | met |
| throughput | 600 Msymbol/s | 4 symbols a cycle, 600.06 Msymbol/s | met |
| ADC pins to soft output | 12 cycles | 8 cycles | met |
| stopped rx_clk flagged | 200 ns | 139 ns (sign-off's bench), 140.0 ns (campaign, both grades, RTL and netlist) | met |
| running again after rx_clk returns | 32 cycles (30 aimed at) | 20 in sign-off's bench (18 at 7.272 ns), 27 worst in the campaign at both grades, RTL and netlist | met |
| no write or report lost | none | none in the bench or in the campaign (220 of 220 runs at each grade, RTL and netlist) | met |
| idle power, standard cells | 15% of full load | 6.53% | met |
| static IR drop per rail | 2.5% | 0.220% (2.63 mV), worst rail | met |
| starting utilization | within a point of 53% | 52.85%, 2049.12 x 1462.86 um die | met |
| mutants, sign-off's draw | 85% all, 70% control | 27 of 30 and 19 of 20 at 6.666 ns, 26 of 30 and 19 of 20 at 7.272 ns | met |
| DRC, LVS | no marker | 0 markers (main rules), LVS clean | met |
| scan chains | 8, by domain | 8 chains, 5,435 flip-flops shift intact | met |
| size | about 33,000 cells | 40,160 logic cells at K = 6 in release 2.0 (plan corrected to about 42,000), not recounted; 79,267 instances after synthesis with buffers and ties | over |

Open and not run (signoff/pending holds no row):

- The tree is changed after its stage: the ECO splits three leaves of the
  routed database (four sinks), because the tree stage left them over the
  clock-pin slew limit. The rx skew and insertion are the same as before
  the split.
- The rx skew is 0.453 ns at slow, 47 ps below its limit (release 2.0:
  0.442 ns), and idle power rose from 6.01% to 6.53% of full load.
- The campaigns on release 1.x's RTL (measurements sections 6.4 and 6.5)
  reached 33 cycles in reset_rx as interface section 6.3 counts them, one
  over the limit of 32, because their testbench counted from 0. Release
  2.0's shorter restart, kept in 2.1, reaches 27.
- A survivor of sign-off's control draw, u_regs.sys_ack_toggle never reset,
  has no port-level case: its false acknowledge lasts one ring_clk cycle, on
  the fourth and fifth edges after the ring reset release, before any
  request can wait for it. Survivors 9, 10 and 22 of the other draw are not
  visible at the ports either (runs/r21.rst, section 5).
- A second stop after a return of three rx_clk edges or fewer may keep
  pnt_rx_lost set with no count of its own, since the monitor need not have
  seen rx_clk run. The clear after the return serves both stops, and
  interface section 6.2 states the rule.
- The kit's extra DRC rules were not run: sign-off leaves them out above
  10,000 cells.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/qtr_g600.toml --only lock,design,bench,coverage,mutants`,
`signoff validate` on both grades' configurations, the testbench at the
550 Mbaud grade's period (`signoff run signoff/qtr.toml --only
lock,design,bench`), the mutants of the loss flag logic, the model's tests,
the four-state reset simulation, the flow through placement, the floorplan
check and `signoff run --early` on the placed database, and ends with a line
`N passed, N failed`. A dry run in a clean clone of commit fc340bc with an empty HOME gave 10
passed, 0 failed in 46 minutes, beside other runs. Later commits change only
documents and run records. Other targets:

| Target | Builds |
| --- | --- |
| `make place`, `cts`, `grt`, `route`, `final`, `gds` | the flow to that stage, in `build/flow` (`VARIANT=name` keeps results apart) |
| `make eco` | the release database from the routed database of `ECO_FROM` (base), into the variant `release` (`ECO_VARIANT`): the rebuffer chains taken out, then setup sizing, hold, slew and capacitance repair and SRAM output buffers |
| `make views` | GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF and both grades' SDC in `build/views/release`, from sign-off's extraction |
| `make check-views` | scripts/check_views.py: the views agree with each other and with sign-off's port slack |
| `make check-spares` | the floorplan check on the release database, with the spare cells counted by region |
| `make antenna-strict` | the stricter antenna deck, made from the kit's at run time, on the release GDS; fails on a gate over 200 |
| `make signoff` | the flow, the ECO, sign-off of both grades, the views and their check, the spares, the stricter antenna deck and `scripts/measure.sh release`; every step runs after a failure, and make exits non-zero naming the failed steps |
| `make campaign` | the stop and restart campaign over 20 seeds a scenario (scripts/campaign.py) at the rx period of `CAMPAIGN_DESIGN` |
| `make flag-mutants` | the 41 mutants of the loss flag logic (scripts/flag_mutants.py) |

A stage runs again only when the content of its inputs changes. `build/` holds
every result and is never committed.

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF PASS
counts), OpenROAD and OpenROAD-flow-scripts, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout with its Python module, Python 3, GNU patch and the IHP
SG13G2 PDK in `$PDK_ROOT`.

## Repository

| Path | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | self-checking testbench and its reference model (`design.json` lists the runs) |
| `model/` | bit-exact Python reference model and the generator of `tests/cases/model_case.txt` |
| `constraints/` | SDC of the modes `func` and `shift`, the flow's SDC and the shared crossing bounds |
| `flow/` | ORFS settings and the floorplan, pin, grid, scan, clock-gate and repair scripts |
| `scripts/` | the project's own measurements, the floorplan check and the CI checks |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, integration notes, design review, measurements |
| `runs/` | the runs table and the record of each deciding run |
| `tests/` | generated test inputs and the harnesses of the own simulations |
