# Nepheline-QTR

Nepheline-QTR is the quadrant tracking receiver of a homodyne laser terminal's
modem ASIC. It takes four BPSK symbols per rx_clk cycle from each of four
photodetector quadrants (6-bit I and Q, 550 Mbaud), removes the quadrant skew,
combines the quadrants into 8-bit soft values for the decoder, correlates the
returned decisions with every quadrant's samples at K = 6 lags, and sends angle
errors, sum power and quadrant skew to the pointing controller. It is one flat
level, `qtr`, on IHP SG13G2 with ten two-port SRAMs, at 137.5 MHz on rx_clk,
50 MHz on sys_clk and 25 MHz on ring_clk.

![qtr layout, release 1.2 (run r12): used spares red, unused spares cyan](runs/r12/layout.png)

## Release 1.2

Release 1.2 is commit 2bd0c89, ID register 0x51540102. It adds a sticky loss
flag, STATUS bit 3 (LOST_SEEN), which records every loss of rx_clk, also once
LOST_COUNT has saturated, and is cleared by a ring write of 1 only after a read
that returned it at 1 and with no loss since (doc/interface.rst, section 7.5).
It is made in metal only on release 1.1's routed database (`make eco-r12`,
flow/eco_r12.tcl) into the variant r12, from 20 spare gates and 2 spare
flip-flops of release 1.1, found by query. No cell was added, moved, resized or
removed, and no wire outside the change's 49 nets moved (runs/r12.rst). The
RTL, testbench and design description changes are the patches in eco/r12,
applied by `make r12-src` to a copy in build/r12/src, so the frozen files of
releases 1.0 and 1.1 stay as they were.

`make signoff` in a clean checkout of commit 2bd0c89 (its build folder
empty) rebuilt releases 1.0, 1.1 and 1.2 from the RTL, each database byte
for byte equal to those of the earlier builds (runs/r12.rst, section 6),
ran all 15 steps of the three releases and exited 0 with
`release_signoff: all 15 steps passed`: **SIGNOFF PASS** on release 1.0
(30 checks), 1.1 (31) and 1.2 (`signoff/qtr_r12.toml`, 31, equivalence
proved against the patched RTL's synthesis), with their views, view checks,
spare checks, measurements and the stricter antenna deck passing. On that
database, `signoff run signoff/qtr_r12.toml --release` ended in
**SIGNOFF PASS** (31 checks passed, nothing open). Excerpts of both are in
runs/r12/release_run.txt. The commits after 2bd0c89 add `make r12-cases`
(scripts/cases_r12.py, which shares scripts/mutants_r12.py's design reading
and bench build), change
documents and reword a row of signoff/pending; none changes what the
release's build makes.

## Release 1.1

Release 1.1 is commit 6344e51, built and judged by `make signoff` in a clean
checkout of that commit (run r11, runs/r11.rst). It is release 1.0's routed
database with cells added by a scripted ECO (`make eco-r11`, flow/eco_r11.tcl
and flow/eco_hold.tcl) into the variant r11:

- an antenna diode on 236 SRAM input and input port nets, and a buf_4 beside
  183 SRAM inputs that were driven from over 150 um away, so that `make
  antenna-strict`, the stricter reading of the kit's antenna deck, finds no gate
  over the ratio of 200 (release 1.0: five gates, the worst at 239);
- 648 spare cells in 54 groups over the units' registers (inverters, NAND2,
  NOR2, XOR2, XNOR2, mux, buffer and two scan flip-flops with reset a group),
  with 216 ties, for metal-only changes (doc/integration.rst, section 10);
- 4 delay cells from a hold pass after the reroute.

No cell of release 1.0 moved, was resized or was removed, and the clock trees
are unchanged. In that run, `signoff run signoff/qtr_r11.toml -D variant=r11`,
which holds the result to release 1.0 by a [frozen] table, passed 30 checks and
failed only the record, since runs/signoff.csv had no rows for it yet. A
recording run on the same database wrote them (commit 07142ff), and `signoff
run --release` on that database at 07142ff ended in **SIGNOFF PASS** with 31
checks passed and nothing open. The same `make signoff` judged the rebuilt
release 1.0 again, with SIGNOFF PASS. Commit 75de635 later tidied
flow/eco_cells.tcl and flow/eco_r11.tcl, and `make eco-r11` with them gave
release 1.1's 6_final.odb and 6_final.v byte for byte. The hand-off views of release 1.1 come from the variant r11's
database (`make views VARIANT=r11`, build/views/r11), and `make check-views`
passed on them. signoff/pending holds no row of a sign-off check, and one row
of the project's own (r11_against_release): the figures on which release 1.1
is slightly worse than release 1.0, listed under "Open and not run" below.

## Release 1.0

Release 1.0 is commit 3029f11 (tag v1.0, run release, runs/release.rst). Its
RTL, flow and ECO scripts are unchanged, so `make eco` in a clean checkout of
any later commit rebuilds its database (variant eco) byte for byte, and
`make signoff` builds and judges it, with its views and measurements, before
it runs ECO 1.1. In run r11 the rebuilt 6_final.odb was again identical to
release 1.0's (SHA-256 1fb90235...).

Both earlier releases are still built by `make signoff` before release 1.2,
and on their own by `make eco` (release 1.0, variant eco) and `make eco-r11`
(release 1.1, variant r11), whose results do not depend on eco/r12. They read
ID 0x51540100, have no LOST_SEEN, and answer a STATUS write with an error.

## Targets and results

The requirements' targets against run r12 (release 1.2, its database built
by `make signoff` at 2bd0c89 in a clean checkout), with release 1.1's figures
from run r11 (6344e51) beside them. Timing, power and IR drop are sign-off's,
from that run's sign-off of release 1.2 and the `signoff run --release`
after it, with its extraction at each corner (maximum RC at slow, minimum at
fast). Skew and insertion are scripts/clock_report.tcl on that extraction,
and the other own figures are from the same run's `scripts/measure.sh r12`
step. The stop and restart
figures are from the campaign of release 1.2's testbench on its patched RTL
(`make r12-campaign`, runs/r12.rst) and, for the netlist, from the campaign on
release 1.0's netlist (doc/measurements.rst), whose logic ECO 1.2 changes only
in the register file.

| Target | Limit | Release 1.2 (run r12) | Release 1.1 (run r11) | |
| --- | --- | --- | --- | --- |
| rx_clk setup, slow, OCV, func | 7.272 ns, slack >= 0 | +0.373 ns | +0.373 ns | met |
| setup, shift (all clocks 40 ns) | slack >= 0 | +4.834 ns | +4.834 ns | met |
| hold, every corner, both modes | slack >= 0 | +0.079 ns at fast, +0.203 ns at slow | +0.079 ns, +0.203 ns | met |
| rx_clk skew over all sinks | 0.5 ns | 0.447 ns slow, 0.344 ns typical, 0.289 ns fast, 4,690 sinks | 0.447, 0.344, 0.289 ns | met |
| sys_clk and ring_clk skew | 0.8 ns | 0.377 ns (462 sinks), 0.263 ns (95 sinks), slow | 0.376 ns (460 sinks), 0.263 ns | met |
| insertion, every domain | 3.0 ns | 2.44, 1.33 and 0.76 ns at slow | the same | met |
| clock-pin slew, typical | 150 ps | 105.9 ps worst | 105.8 ps | met |
| SRAM pin transition and load | Liberty limits | worst input 0.481 ns (limit 0.595), output 54.5 fF (64) at slow | the same | met |
| fanout | 8 | 8 worst, no pin over | the same | met |
| antennas, stricter reading of the kit's deck | ratio 200 | no gate marked | no gate marked | met |
| throughput | 550 Msymbol/s | 4 symbols a cycle, 550 Msymbol/s | the same | met |
| ADC pins to soft output | 12 cycles | 8 cycles | the same | met |
| stopped rx_clk flagged | 200 ns | worst 140.0 ns over 2,521 random-phase stops (campaign, patched RTL); 139.5 ns over 378 stops on release 1.0's netlist | 140.0 ns (RTL) | met |
| running again after rx_clk returns | 32 cycles | worst 32 cycles (stop over a por_n pulse), 30 otherwise | 32, 29 otherwise | met |
| no write or report lost | none | none (campaign with 242 flag clears, and twelve bench runs on the RTL and both netlists) | none | met |
| loss seen between two reads of STATUS | every loss | LOST_SEEN set by every stop, kept by a stop between the arming read and the clear, by a repeated clear (+test=lost_flag) and at LOST_COUNT 65,535 (+saturate, outside sign-off's bench) | not seen once LOST_COUNT saturates | met |
| idle power, standard cells | 15% of full load | 6.06% | 6.06% | met |
| static IR drop per rail | 2.5% | 0.218% VDD (2.61 mV), 0.198% VSS (2.38 mV) | the same | met |
| starting utilization, aspect | 53%, 1.4:1 | 52.68%, 2049.12 x 1462.86 um die (frozen outline) | the same | met |
| signal and grid layers | Metal1-5, Metal5 and TopMetal1 | Metal2-5 routed; Metal1 rails, Metal5 and TopMetal1 straps | the same | met |
| size | about 33,000 cells | 41,682 logic cells at K = 6 (plan corrected to about 42,000), 22 spares now in use, 626 spare cells left | 41,682 and 648 spares | over |
| DRC, LVS | no marker | 0 markers (main rules), LVS clean | the same | met |
| scan chains | 8, by domain | 8 chains shift intact (771 x 5 and 772 rx, 438 sys, 91 ring) | 436 sys | met |
| metal-only change | no cell added, moved, resized or removed | 0, 0, 0, 0; 92 nets rerouted by sign-off's count (at most 100) | 1,020 nets, cells added | met |

Release 1.2 equals release 1.1 on every figure above to the digits shown but
the sys_clk skew (1 ps more, with the two new sinks) and the worst clock-pin
transition (0.1 ps more). The runs that led here, failed ones included, are in
runs/README.rst.

Open and not run:

- The kit's extra DRC rules were not run: sign-off leaves them out above 10,000
  cells. The main rules pass.
- The requirements' 33,000 cells were an estimate. K is at its lowest accepted
  value, and the specification plans about 42,000 logic cells.
- Restart after a stop that spans a por_n pulse takes exactly the 32-cycle
  limit, with no margin.
- Mutants: sign-off's draw catches 26 of 30 (86.7%, at least 85%), and the 41
  mutants of the loss flag logic (`make r12-mutants`) 36 (87.8%). The five
  survivors of the new logic are argued in runs/r12.rst to change no output,
  which was not proved formally. One of sign-off's survivors, a lane clock
  gate's test enable stuck at 1, would show only in idle power.
- A set and a clear of LOST_SEEN on one sys_clk edge are checked only by their
  result, and an arming read on the last edge of a loss by no case of its own
  (runs/r12.rst, section 7). The saturated LOST_COUNT case runs only with
  +saturate, outside sign-off's bench and CI, in `make r12-cases`.
- The router reports 114 spacing markers of its non-default clock rule against
  the supply rails on nets that ECO 1.2 did not touch, and writes 46 of those
  clock nets back without their TAPER marks, with the same shapes. The KLayout
  deck finds no marker. Release 1.1 had none in the router's view.
- Release 1.2 is slightly worse than release 1.1 on three figures, all within
  their limits (signoff/pending, r12_against_r11): sys_clk skew (+1 ps, the two
  new sinks), clock-pin slew (+0.1 ps) and setup at slow in func (-0.04 ps, on
  an untouched path whose clock nets extract 0.06 to 0.5 fF differently: two
  run near the change's wires, and two were written back without their TAPER
  marks, a cause not separated from coupling; runs/r12.rst, section 4).
- Against release 1.0, release 1.1 and 1.2 are slightly worse on setup at slow,
  rx_clk skew, clock-pin slew, SRAM output load and IR drop, all within their
  limits (signoff/pending, r11_against_release).
- The output pins of several spares near the register file are covered by
  release 1.1's wires, so a metal change finds fewer spares in reach than are
  placed. ECO 1.2 needed six trials to route.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/qtr.toml --only lock,design,bench,coverage,mutants`,
`signoff validate` on the configurations of ECO 1.1 and ECO 1.2, `make
r12-src` with `signoff run signoff/qtr_r12.toml --only lock,design,bench` on
release 1.2's patched sources, the mutants of the loss flag logic, the model's
tests, the four-state reset simulation, the flow through placement, the
floorplan check and `signoff run --early` on the placed database, and ends with
a line `N passed, N failed`. Other targets:

| Target | Builds |
| --- | --- |
| `make place`, `cts`, `grt`, `route`, `final`, `gds` | the flow to that stage, in `build/flow` (`VARIANT=name` keeps results apart) |
| `make eco` | release 1.0: the two ECO passes on the routed database of `ECO_FROM` (run7), into the variant `eco` (`ECO_VARIANT`) |
| `make eco-r11` | release 1.1: ECO 1.1 on release 1.0's database, into the variant `r11` (`R11_VARIANT`) |
| `make r12-src`, `r12-synth` | release 1.2's patched RTL, testbench and design description in `build/r12/src`, and its synthesis (variant `r12_synth`), the equivalence reference |
| `make eco-r12` | release 1.2: the metal-only ECO on release 1.1's database, into the variant `r12` (`R12_VARIANT`) |
| `make views` | GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF and both modes' SDC in `build/views`, from sign-off's extraction (`SPEF_DIR`) |
| `make check-views` | scripts/check_views.py: the views agree with each other and with sign-off's port slack |
| `make check-spares` | the floorplan check on `SPARES_DIR` (default `r11`), with the spare cells counted by region and those named in `SPARES_USED` counted as used |
| `make antenna-strict` | the stricter antenna deck, made from the kit's at run time, on `ANTENNA_GDS` (default `r11`); fails on a gate over `ANTENNA_RATIO` (200); outside CI |
| `make signoff` | the flow and all three releases: the whole `signoff run` of release 1.0 (`signoff/qtr.toml`), 1.1 (`signoff/qtr_r11.toml`) and 1.2 (`signoff/qtr_r12.toml`), the views of each with their checks, `make check-spares` of 1.1 and 1.2, `scripts/measure.sh` of each and the stricter antenna deck on 1.2. Every step runs after a failure, and make exits non-zero with one line naming the failed steps (`RELEASE_STEPS` picks steps of scripts/release_signoff.sh) |
| `make campaign`, `make r12-campaign` | the stop and restart campaign over 20 seeds a scenario (scripts/campaign.py), on the frozen and on release 1.2's patched sources |
| `make r12-mutants` | the mutants of release 1.2's loss flag logic (scripts/mutants_r12.py) |
| `make r12-cases` | each case of +test=lost_flag, the saturated LOST_COUNT case included, on the patched register file (must pass) and release 1.1's (must fail) (scripts/cases_r12.py) |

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
| `eco/` | release 1.2's changes to the RTL, testbench and design description, as patches |
| `doc/` | specification, interface, integration notes, design review, measurements |
| `runs/` | the runs table and the record of each deciding run |
| `tests/` | generated test inputs and the harnesses of the own simulations |
