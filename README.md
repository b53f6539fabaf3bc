# Nepheline-QTR

Nepheline-QTR is the quadrant tracking receiver of a homodyne laser terminal's
modem ASIC. It takes four BPSK symbols per rx_clk cycle from each of four
photodetector quadrants (6-bit I and Q, 550 Mbaud), removes the quadrant skew,
combines the quadrants into 8-bit soft values for the decoder, correlates the
returned decisions with every quadrant's samples at K = 6 lags, and sends angle
errors, sum power and quadrant skew to the pointing controller. It is one flat
level, `qtr`, on IHP SG13G2 with ten two-port SRAMs, at 137.5 MHz on rx_clk,
50 MHz on sys_clk and 25 MHz on ring_clk.

![qtr layout, run release](runs/release/layout.png)

## Release 1.0

Release 1.0 is commit 3029f11, built and judged by `make signoff` in a clean
checkout of that commit (run release, runs/release.rst). The flow builds run7
from the RTL, the two-pass ECO (flow/eco_buffer.tcl, then flow/eco.tcl)
repairs its routed database into the variant eco, sign-off judges it, and the
views and the project's own measurements follow from the same database.
`signoff run signoff/qtr.toml -D variant=eco` ended in **SIGNOFF PASS** with
30 checks passed. A recording run on the same database wrote runs/signoff.csv
(commit ecc8314), and `signoff run --release` on that database at ecc8314
also ended in **SIGNOFF PASS** with 30 checks passed and nothing open. The
design is signed off, and signoff/pending is empty.

## Targets and results

The requirements' targets against run release. Timing, power and IR drop are
sign-off's, with its extraction at each corner (maximum RC at slow, minimum at
fast). Skew and insertion are scripts/clock_report.tcl on sign-off's extraction.
The other own figures are from `scripts/measure.sh eco` in the same `make signoff`,
and the stop and restart figures from the campaign (doc/measurements.rst).

| Target | Limit | Result | |
| --- | --- | --- | --- |
| rx_clk setup, slow, OCV, func | 7.272 ns, slack >= 0 | +0.374 ns | met |
| setup, shift (all clocks 40 ns) | slack >= 0 | +4.852 ns | met |
| hold, every corner, both modes | slack >= 0 | +0.057 ns at fast, +0.168 ns at slow | met |
| rx_clk skew over all sinks | 0.5 ns | 0.444 ns slow, 0.342 ns typical, 0.288 ns fast, 4,690 sinks | met |
| sys_clk and ring_clk skew | 0.8 ns | 0.377 ns (460 sinks), 0.262 ns (95 sinks), slow | met |
| insertion, every domain | 3.0 ns | 2.44, 1.33 and 0.76 ns at slow | met |
| clock-pin slew, typical | 150 ps | 105.7 ps worst, 0 of 5,205 pins over | met |
| SRAM pin transition and load | Liberty limits | no pin over at any corner | met |
| throughput | 550 Msymbol/s | 4 symbols a cycle, 550 Msymbol/s | met |
| ADC pins to soft output | 12 cycles | 8 cycles | met |
| stopped rx_clk flagged | 200 ns | worst 140.0 ns over 2,521 random-phase stops (campaign, RTL); 139.5 ns over 378 stops on the final netlist | met |
| running again after rx_clk returns | 32 cycles | worst 32 cycles (stop over a por_n pulse), 29 otherwise | met |
| no write or report lost | none | none (campaign and eleven bench runs, RTL and netlists) | met |
| idle power, standard cells | 15% of full load | 6.07% (6.04 of 99.44 mW); half of it the rx tree and registers ahead of the gates, 37% sys_clk | met |
| static IR drop per rail | 2.5% | 0.21% VDD (2.6 mV), 0.16% VSS | met |
| starting utilization, aspect | 53%, 1.4:1 | 52.68%, 2049.12 x 1462.86 um die (frozen outline) | met |
| signal and grid layers | Metal1-5, Metal5 and TopMetal1 | Metal2-5 routed; Metal1 rails, Metal5 and TopMetal1 straps | met |
| size | about 33,000 cells | 41,682 logic cells at K = 6 (plan corrected to about 42,000) | over |
| DRC, LVS | no marker | 0 markers (main rules), LVS clean | met |
| scan chains | 8, by domain | 8 chains shift intact (771 x 5 and 772 rx, 436 sys, 91 ring) | met |

The flow's own final stage met setup and hold in both modes at every corner
before the ECO (run7: +0.281 ns and +0.018 ns on sign-off's extraction). The
ECO's first pass puts a buffer in front of each SRAM pin that the extraction
shows near its transition or load limit, splits the clock nets whose far loads
saw a slow transition, and delays registers that the tree builder hung on upper
tree nets. Its second pass, on a new extraction, trims the rx tree's delay
chains and repairs the rest (runs/eco4.rst). The runs that led here, failed
ones included, are in runs/README.rst. The flow estimates wires per corner as
sign-off extracts them (runs/correlation.rst), the combiner reduces its
products by carry-save before the symbol sum (the only RTL change since the
freeze), and the core grid has Metal5 straps.

Open and not run:

- A stricter copy of the kit's antenna deck, which gives no credit to a driver
  that only a higher metal joins, finds three gates inside SRAMs at cumulative
  ratios of 239, 210 and 206 against 200, on input nets with no diode beside
  the macro's pin, and two input buffers at 200.2 (runs/release.rst, section
  4). Up to 220 may stand under this reading, so the 239 is open. Sign-off's
  antenna and DRC checks pass. A diode beside each such SRAM pin in the ECO's
  first pass is the next step.
- The kit's extra DRC rules were not run: sign-off leaves them out above 10,000
  cells. The main rules pass.
- The requirements' 33,000 cells were an estimate. K is at its lowest accepted
  value, and the specification plans about 42,000 logic cells.
- Restart after a stop that spans a por_n pulse takes exactly the 32-cycle
  limit, with no margin.
- Mutants: 26 of 30 are caught (86.7%, against at least 85%). The four
  survivors change no output. One of them, a lane clock gate's test enable
  stuck at 1, would show only in idle power.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/qtr.toml --only lock,design,bench,coverage,mutants`, the
model's tests, the four-state reset simulation, the flow through placement, the
floorplan check and `signoff run --early` on the placed database, and ends with a
line `N passed, N failed`. Other targets:

| Target | Builds |
| --- | --- |
| `make place`, `cts`, `grt`, `route`, `final`, `gds` | the flow to that stage, in `build/flow` (`VARIANT=name` keeps results apart) |
| `make eco` | the two ECO passes on the routed database of `ECO_FROM` (run7), into the variant `eco` (`ECO_VARIANT`) |
| `make views` | GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF and both modes' SDC in `build/views`, from sign-off's extraction (`SPEF_DIR`) |
| `make check-views` | scripts/check_views.py: the views agree with each other and with sign-off's port slack |
| `make signoff` | the flow, the ECO, the whole `signoff run`, the views of `eco` and their check, and `scripts/measure.sh` |
| `make campaign` | the stop and restart campaign over 20 seeds a scenario (scripts/campaign.py) |

A stage runs again only when the content of its inputs changes. `build/` holds
every result and is never committed.

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF PASS
counts), OpenROAD and OpenROAD-flow-scripts, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout with its Python module, Python 3 and the IHP SG13G2 PDK
in `$PDK_ROOT`.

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
