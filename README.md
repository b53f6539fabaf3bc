# Nepheline-QTR

Nepheline-QTR is the quadrant tracking receiver of a homodyne laser terminal's
modem ASIC. It takes four BPSK symbols per rx_clk cycle from each of four
photodetector quadrants (6-bit I and Q, 550 Mbaud), removes the quadrant skew,
combines the quadrants into 8-bit soft values for the decoder, correlates the
returned decisions with every quadrant's samples at K = 6 lags, and sends angle
errors, sum power and quadrant skew to the pointing controller. It is one flat
level, `qtr`, on IHP SG13G2 with ten two-port SRAMs, at 137.5 MHz on rx_clk,
50 MHz on sys_clk and 25 MHz on ring_clk.

![qtr layout, release 1.1 (run r11): spares cyan, diodes white, new buffers yellow](runs/r11/layout.png)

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

## Targets and results

The requirements' targets against run r11 (release 1.1, `make signoff` at
6344e51), with release 1.0's figures from run release (3029f11) beside them. Timing, power and IR drop are
sign-off's, with its extraction at each corner (maximum RC at slow, minimum at
fast). Skew and insertion are scripts/clock_report.tcl on sign-off's
extraction. The other own figures are from `scripts/measure.sh r11` in the
same `make signoff`, and the stop and restart figures from the campaign on the
RTL and on release 1.0's netlist (doc/measurements.rst), whose logic ECO 1.1
leaves as it was.

| Target | Limit | Release 1.1 (run r11) | Release 1.0 | |
| --- | --- | --- | --- | --- |
| rx_clk setup, slow, OCV, func | 7.272 ns, slack >= 0 | +0.373 ns | +0.374 ns | met |
| setup, shift (all clocks 40 ns) | slack >= 0 | +4.834 ns | +4.852 ns | met |
| hold, every corner, both modes | slack >= 0 | +0.079 ns at fast, +0.203 ns at slow | +0.057 ns, +0.168 ns | met |
| rx_clk skew over all sinks | 0.5 ns | 0.447 ns slow, 0.344 ns typical, 0.289 ns fast, 4,690 sinks | 0.444, 0.342, 0.288 ns | met |
| sys_clk and ring_clk skew | 0.8 ns | 0.376 ns (460 sinks), 0.263 ns (95 sinks), slow | 0.377, 0.262 ns | met |
| insertion, every domain | 3.0 ns | 2.44, 1.33 and 0.76 ns at slow | the same | met |
| clock-pin slew, typical | 150 ps | 105.8 ps worst | 105.7 ps | met |
| SRAM pin transition and load | Liberty limits | worst input 0.481 ns (limit 0.595), output 54.5 fF (64) at slow | 0.525 ns, 53.6 fF | met |
| antennas, stricter reading of the kit's deck | ratio 200 | no gate marked | 5 gates over, worst 239 | met |
| throughput | 550 Msymbol/s | 4 symbols a cycle, 550 Msymbol/s | the same | met |
| ADC pins to soft output | 12 cycles | 8 cycles | the same | met |
| stopped rx_clk flagged | 200 ns | worst 140.0 ns over 2,521 random-phase stops (campaign, RTL); 139.5 ns over 378 stops on release 1.0's netlist | the same | met |
| running again after rx_clk returns | 32 cycles | worst 32 cycles (stop over a por_n pulse), 29 otherwise | the same | met |
| no write or report lost | none | none (campaign and eleven bench runs, RTL and netlists) | the same | met |
| idle power, standard cells | 15% of full load | 6.06% | 6.07% | met |
| static IR drop per rail | 2.5% | 0.218% VDD (2.61 mV), 0.198% VSS (2.38 mV) | 0.213%, 0.161% | met |
| starting utilization, aspect | 53%, 1.4:1 | 52.68%, 2049.12 x 1462.86 um die (frozen outline) | the same | met |
| signal and grid layers | Metal1-5, Metal5 and TopMetal1 | Metal2-5 routed; Metal1 rails, Metal5 and TopMetal1 straps | the same | met |
| size | about 33,000 cells | 41,682 logic cells at K = 6 (plan corrected to about 42,000), and 648 spare cells | 41,682 | over |
| DRC, LVS | no marker | 0 markers (main rules), LVS clean | the same | met |
| scan chains | 8, by domain | 8 chains shift intact (771 x 5 and 772 rx, 436 sys, 91 ring) | the same | met |
| spare cells | about 1 to 2% of the cells | 648 (1.55%) in 54 groups over ten regions | none | met |

ECO 1.1 moved no cell, so the changes of setup, skew, clock-pin slew and
SRAM output load come from the wires that the router moved beside the
rerouted nets (runs/r11.rst, section 5). Hold and SRAM input transition are
better than release 1.0's, setup at slow is 1.5 ps worse in func and 19 ps in
shift, and the IR drop rose with the current of the 183 new buffers. The
runs that led here, failed ones included, are in runs/README.rst.

Open and not run:

- Against release 1.0, release 1.1 is not better everywhere: setup at slow
  (+0.373 against +0.374 ns in func, +4.834 against +4.852 ns in shift), rx_clk
  skew (0.447 against 0.444 ns), clock-pin slew (105.8 against 105.7 ps), SRAM
  output load (54.5 against 53.6 fF) and IR drop (VSS 2.38 against 1.94 mV) are
  slightly worse, all within their limits. Holding every other wire in place
  while the new nets are routed would keep them; that was not done.
- The spare flip-flops wait with their clocks tied low. A change that uses one
  must join its clock to the nearest leaf net of its domain and time it, and
  no such change was tried.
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

It runs `signoff run signoff/qtr.toml --only lock,design,bench,coverage,mutants`,
`signoff validate` on ECO 1.1's configuration, the model's tests, the four-state
reset simulation, the flow through placement, the floorplan check and `signoff run
--early` on the placed database, and ends with a line `N passed, N failed`. Other targets:

| Target | Builds |
| --- | --- |
| `make place`, `cts`, `grt`, `route`, `final`, `gds` | the flow to that stage, in `build/flow` (`VARIANT=name` keeps results apart) |
| `make eco` | the two ECO passes on the routed database of `ECO_FROM` (run7), into the variant `eco` (`ECO_VARIANT`) |
| `make views` | GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF and both modes' SDC in `build/views`, from sign-off's extraction (`SPEF_DIR`) |
| `make check-views` | scripts/check_views.py: the views agree with each other and with sign-off's port slack |
| `make eco-r11` | ECO 1.1 on release 1.0's database, into the variant `r11` (`R11_VARIANT`) |
| `make check-spares` | the floorplan check on `r11`, with the spare cells counted by region |
| `make antenna-strict` | the stricter antenna deck, made from the kit's at run time, on `ANTENNA_GDS` (default `r11`); fails on a gate over `ANTENNA_RATIO` (200); outside CI |
| `make signoff` | the flow, both ECOs, the whole `signoff run` of release 1.0 (`signoff/qtr.toml`) and of release 1.1 (`signoff/qtr_r11.toml`), the views of `eco` and `r11` with their checks, `make check-spares` and `scripts/measure.sh` of both |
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
