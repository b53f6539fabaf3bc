.. ===========================================================================
.. measurements.rst: the project's own measurement scripts
.. ===========================================================================

==================================
Nepheline-QTR measurements
==================================

1 Scope
=======

The sign-off command judges timing, layout, power, IR drop and the
testbench. The scripts in scripts/ measure the targets of the specification
that the command does not judge. Each prints one PASS or FAIL line per
figure and exits non-zero on a miss, a missing input, an unparsed line or a
tool error. They are run from the repository's root with at most four
threads.

The scripts, their targets and their inputs are listed below.

==========================  ==========================  ==================  ==========================================
Script                      Measures                    Target              Inputs
==========================  ==========================  ==================  ==========================================
clock_report.tcl            skew and insertion delay    skew 0.5 ns on      database after the tree, qtr_func.sdc, SPEF
                            per clock domain            rx_clk, 0.8 ns on   or estimated parasitics, one corner
                                                        others, insertion
                                                        3.0 ns
utilization.tcl             starting and placed         53% starting,       2_floorplan.odb and a placed or final
                            utilization                 within one point    database
idle_power.sh               idle over full-load         at most 15%         sign-off's power check on the workload
                            standard-cell power                             run's two windows
scan_shift.sh               shift through every chain   every pattern       placed or final database
                                                        intact after
                                                        exactly its length
==========================  ==========================  ==================  ==========================================

The flow's results are in build/flow/results/ihp-sg13g2/qtr/base/.

2 Clock skew and insertion delay
================================

scripts/clock_report.tcl reads the database, the functional constraints
and the SPEF (or estimates the parasitics from placement) in one session
per corner, with the slow or fast Liberty of the cells and the SRAMs.
Clocks are propagated and the derates of the constraints are removed, so
the figures describe the tree as built.

A sink is the clock pin of every edge-triggered register and the A_CLK and
B_CLK pins of every SRAM. The SRAMs' BIST clock pins are tied off and are
not sinks, and neither are the spare flip-flops of release 1.1, whose clocks
are tied low until a metal change uses them. Every sink belongs to the port clock that reaches it, so the
sinks behind a clock gate count in the domain of the gate's clock. A sink
that no clock reaches, or that more than one reaches, fails the report.

Insertion delay is the latest arrival of the rising edge at a sink of the
domain, from the clock port. Skew is the latest arrival less the earliest
over every sink of the domain, not only over the sinks that share a path.
Both are given with the sink count, for example:

.. code-block:: text

   QTR_DB=build/flow/results/ihp-sg13g2/qtr/eco/6_final.odb \
   QTR_SPEF=build/signoff/qtr-eco/parasitics/slow_1p08V_125C.spef QTR_SDC=constraints/qtr_func.sdc \
   QTR_CORNER=slow openroad -no_init -threads 4 -exit scripts/clock_report.tcl

scripts/measure.sh runs it at the slow, fast and typical corners on sign-off's
own extraction of each corner, so that the figures rest on the parasitics that
sign-off times with.

3 Utilization
=============

scripts/utilization.tcl adds the area of every standard cell except fill
and decap cells (LEF class CORE SPACER) and taps, and the area of every
SRAM, and divides it by the core area. On the floorplan the result is the
starting utilization, which must lie within one point of the 53% target
that flow/config.mk sets (QTR_UTILIZATION). The utilization of the placed
or final database is recorded, and fails only above 100%.

Sign-off's utilisation_pct is taken only from the final database and
counts taps as well, which this kit does not have. On IHP SG13G2 the two
figures therefore agree for the final database. The starting figure, and
the figures of the stages between, come from this script alone.

4 Idle power
============

scripts/idle_power.sh measures the idle standard-cell power as a share of
the full-load power. The workload run (+test=workload) prints two windows,
full_start_ns to full_end_ns with traffic at full load and idle_start_ns to
idle_end_ns with rx_clk running, no link and RX_CTRL.ENABLE cleared.

The power of each window is taken from sign-off's own power check, which
simulates the workload on the final netlist and reports power with the
extracted parasitics at the typical corner. The check is run once for each
window, by setting the [power] window through the configuration's variables
power_from and power_to. scripts/idle_power_ratio.py then reads both
report.json files. Standard-cell power is power_mw less macro_power_mw and
pad_power_mw, so the SRAMs' own power is left out while the nets that
drive them stay in. The script fails when a run's workload_ns differs from
its window by more than 2%, so a run on the wrong window is never judged.

The result is the idle figure over the full-load figure, against the limit
of 15%. Glitch power is not counted, because the simulation has no cell
delays.

scripts/power_split.tcl sorts every instance into sign-off's groups (macro,
clock tree, register, logic) and into clock domains, with the gated branch
that a tree cell or register sits behind, and scripts/idle_power_split.py
sums sign-off's per-instance power over them. The split fails unless its
parts add up to sign-off's standard-cell total, and each group to sign-off's
own clock, sequential and combinational figure, within 0.1% of the total.

5 Scan shift
============

scripts/scan_shift.sh traces each chain in the database from scan_in to
scan_out through the scan flip-flops' SCD and Q pins, and through buffers
and delay cells that repair has added. A chain must run from its input to
its output, and all its flip-flops must be clocked from one port: chains 0
to 5 from rx_clk, chain 6 from sys_clk and chain 7 from ring_clk.

The netlist written from the database is then simulated with Verilator,
with the same cell, clock gate and SRAM models as in section 4. With
scan_mode, scan_en and por_n at 1, every clock pin runs in phase at 40 ns.
Each chain is fed its own pseudo-random pattern for its length plus 256
cycles, and every bit at scan_out after the first L clock edges of a chain
of length L must equal the bit fed L edges before. The simulation has no
cell delays, so it checks the stitching and the shift function, not shift
timing, which sign-off checks in the shift mode.

6 Stop and restart
==================

6.1 Figures at the pins
-----------------------

Every stop of rx_clk in the testbench is judged at the pins and gives one
line with its scenario, its length, the flag time and the restart cycles.
The figures are defined as follows.

* The flag time runs from the last rising edge of rx_clk before the stop to
  the rise of pnt_rx_lost. A stop that spans the release of por_n is timed
  from the release, because the monitor starts again there. A stop that
  begins while pnt_rx_lost is still set from the stop before counts as
  flagged. If the flag falls and rises again for it, the rise is timed as
  for any other stop, and otherwise the stop has no time.
* The restart cycles are counted as in Nepheline-QTR interface, section
  6.3: from 1 at the first rx_clk edge after the return to the edge at
  which the decoder first samples dec_soft_valid at 1 in the run of valid
  soft words that lasts to the 48th edge after the return. A restart
  whose first valid word is sampled on the first edge after the return is
  1 cycle.

A stop is timed for the restart only when it was flagged and the rx domain
is to run, which means that the last value written to RX_CTRL.ENABLE is 1
at the return and 48 edges later, no configuration write is answered after
the return, and por_n does not fall in that window. A stop that another
stop follows within 48 edges is not timed either, and the later one is. The
interface lets a stop of less than 100 ns between rising edges of rx_clk go
unnoticed, and the testbench requires a flag for every stop of 100 ns or
more. A stop that is
not flagged must not clear the sample path.

No register write may be lost: each run reads back every configuration
register after the rx domain has settled, and the reference model checks
every soft word against the configuration written last. No report may be
lost: the model checks every report, its sequence number and its count of
dropped reports. Only por_n may discard the reports that are waiting.

6.2 Sign-off figures
--------------------

The rx_stop runs print FIGURE rx_lost_flag_ns, FIGURE rx_lost_clear_ns and
FIGURE restart_cycles as their worst cases. The sign-off command records
them as bench_rx_lost_flag_ns, bench_rx_lost_clear_ns and
bench_restart_cycles, and goal entries in the sign-off limits bind them to
200 ns and 32 cycles.

6.3 Campaign
------------

``make campaign`` runs scripts/campaign.py, which builds the testbench with
Verilator and runs ``+test=campaign`` for every scenario below with seeds
1 to 20 (CAMPAIGN_SEEDS) and 12 stops a run, four runs at a time. Stop
lengths are drawn log-uniformly from 5 ns, less than one period of the
monitored bit (58 ns), to about 6 us, and each stop starts at a random
phase of rx_clk. The script fails when a run fails, when a line cannot be
read, or when a figure exceeds its limit. ``make campaign
CAMPAIGN_NETLIST=FILE`` runs the same testbench on a netlist, with the
cells modelled from the kit's Liberty as in section 5.

The scenarios are listed below.

===========  ========================================================================
Scenario     rx_clk stops during
===========  ========================================================================
traffic      sustained traffic
ring_write   a configuration write still on the ring
sys_write    the transfer of a write from the register bank into the rx domain
report       a report between its interval's end and a beat held at the port
idle_entry   the clear, the last reports and the gate closing of idle entry
idle_exit    the wake-up and the first refill after ENABLE is set
restart      a RESTART write, or the restart of a stop just before it
reset_rx     por_n, held over the release so that the rx domain leaves reset
             alone at the return, with new writes waiting and decisions valid
             from its first cycle
reset_sys    the release of por_n, rx_clk stopping within 320 ns of its fall
reset_ring   por_n with a ring request outstanding and ring_clk stopped, so that
             the ring domain leaves reset alone at the next request
ring_pause   none, while ring_clk pauses at random phases inside request and
             response frames and while a request waits for the register bank
===========  ========================================================================

The ring_pause scenario goes beyond the interface, which has ring_clk
running through a transaction. Every response is expected as with a
continuous clock.

6.4 Results
-----------

The testbenches of releases 1.0 to 2.0 counted the restart from 0 at the
first rx_clk edge after the return. The restart figures of sections 6.4 to
6.6 are in that count, so each is one cycle less than the count of section
6.1. In the count of section 6.1, the worst restart of sections 6.4 and
6.5 (reset_rx) is 33 cycles, one over the limit of 32.

The table below gives the campaign on the RTL, ``make campaign`` with 20
seeds (220 runs, 2,521 stops of rx_clk, 231 pauses of ring_clk), at commit
eff1da1 with the testbench of runs/campaign.rst. Flag times are in ns and
restart figures in rx_clk cycles.

===========  =====  =======  =====  ==========  ===========  =============  ==============
Scenario     Stops  Flagged  Timed  Flag worst  Flag median  Restart worst  Restart median
===========  =====  =======  =====  ==========  ===========  =============  ==============
traffic      240    155      155    139.9       119.8        28             17
ring_write   240    162      90     139.6       120.7        17             17
sys_write    240    153      111    139.8       118.2        17             17
report       240    153      153    138.0       118.5        29             17
idle_entry   240    153      44     139.3       118.1        30             17
idle_exit    240    157      130    138.8       119.3        27             17
restart      361    260      157    140.0       120.2        28             17
reset_rx     240    240      240    119.9       110.3        32             31
reset_sys    240    167      0      139.7       112.6        .              .
reset_ring   240    129      0      136.5       112.1        .              .
===========  =====  =======  =====  ==========  ===========  =============  ==============

No run failed. The worst flag time is 140.0 ns against 200 ns. The worst
restart is 29 cycles for a stop of the running block, 30 cycles when
ENABLE is set again during a stop in idle entry, and 32 cycles, exactly the
limit, when the rx domain leaves a reset held over the stop and takes a
configuration and ENABLE on its return. The rx domain is idle after por_n,
so the reset_sys and reset_ring stops have no restart to time.

The same campaign with seeds 1 to 3 on the final netlist of the two-pass
ECO (variant eco4, 6_final.v with SHA-256 beginning 53cd8de5, the same file
as run release's), run by ``scripts/campaign.py --seeds 3 --netlist FILE``,
passed its 33 runs (378 stops, 36 pauses). Its worst flag time is 139.5 ns,
and its worst restarts are 26, 30 and 32 cycles in traffic, idle_entry and
reset_rx.

The run ``+test=campaign +seed=9 +stops=11`` in design.json takes one stop
of each scenario into CI, and with it into sign-off's bench, gatesim,
coverage and mutants checks.

6.5 Release 1.2
---------------

Release 1.2's testbench (eco/r12) adds clearing writes of STATUS.LOST_SEEN
to the traffic, ring_write and ring_pause scenarios, each a read of STATUS
and a write of 1 to bit 3 while rx_clk stops or ring_clk pauses, and checks
the flag at every later read. ``make r12-campaign`` runs the campaign on
the patched sources at commit 2bd0c89. With 20 seeds it passed 220 runs (2,521 stops of
rx_clk, 233 pauses of ring_clk). Its worst flag time is 140.0 ns, and its
worst restarts are 30 cycles in idle_entry and 32 in reset_rx, as above. Of
its 242 clearing writes, 34 cleared the flag, 64 left it set because a loss
fell inside the access, and 144 found the clear not armed.

6.6 Release 2.0
---------------

Release 2.0 runs release 1.2's testbench unchanged, with the shorter
restart of Nepheline-QTR specification, section 5. ``make campaign`` with
20 seeds at 6.666 ns (design.json) and ``make campaign
CAMPAIGN_DESIGN=design_g550.json`` at 7.272 ns gave the figures below on
the RTL of run g600. The same campaign at 6.666 ns on the final netlist of
run g600's database (``make campaign CAMPAIGN_NETLIST=FILE``) gave the
figures of the RTL in every column. Flag times are in ns and restart
figures in rx_clk cycles of the period named.

===========  =====  ===========  ===========  =============  ===========  ===========  =============
Scenario     Stops  Timed,       Flag worst,  Restart worst  Timed,       Flag worst,  Restart worst
                    6.666 ns     6.666 ns     6.666 ns       7.272 ns     7.272 ns     7.272 ns
===========  =====  ===========  ===========  =============  ===========  ===========  =============
traffic      240    145          139.5        24             143          139.6        23
ring_write   240    106          139.1        23             113          138.6        23
sys_write    240    122          140.0        15             117          139.8        15
report       240    163          139.7        23             174          139.0        24
idle_entry   240    48           139.4        26             56           140.0        26
idle_exit    240    132          139.7        22             131          139.2        24
restart      359    156          139.5        22             145          139.8        24
reset_rx     240    240          120.0        26             240          120.0        26
reset_sys    240    0            139.4        .              0            138.7        .
reset_ring   240    0            139.7        .              0            139.0        .
===========  =====  ===========  ===========  =============  ===========  ===========  =============

At 7.272 ns every run passed. At 6.666 ns, on the RTL and on the netlist,
one run failed, reset_ring with seed 9. The testbench's own check that the
outputs are 0 while por_n is low ran 0.5 ns after an rx_clk edge, in the
same time step in which the testbench drove por_n low, and read
dec_soft_valid before the reset had reached it. The run stays counted as
failed. Every report and register value of that run arrived. The worst
restart is 26 cycles against the limit of 32, and the worst flag time
140.0 ns against 200 ns.

6.7 Release 2.1
---------------

Release 2.1's testbench reads the outputs 0.1 ns after a por_n fall that
comes in the same time step as its check, and adds the cases of the four
port mends and of the reset test (runs/r21.rst, section 1), and counts the
restart cycles as in section 6.1. ``make campaign`` at 6.666 ns and ``make
campaign CAMPAIGN_DESIGN=design_g550.json`` at 7.272 ns passed all 220 runs
each on the RTL of run r21 (commit 778c9a1), with 2,518 stops of rx_clk and
226 and 225 pauses of ring_clk. The run reset_ring with seed 9, which failed
in release 2.0, passed at both periods. The worst restart is 27 cycles at
both periods against the limit of 32, and the worst flag time 140.0 ns
against 200 ns.

===========  ===========  ===========  =============  ===========  ===========  =============
Scenario     Timed,       Flag worst,  Restart worst  Timed,       Flag worst,  Restart worst
             6.666 ns     6.666 ns     6.666 ns       7.272 ns     7.272 ns     7.272 ns
===========  ===========  ===========  =============  ===========  ===========  =============
traffic      145          139.5        25             143          139.6        24
ring_write   106          139.1        24             113          138.6        24
sys_write    122          140.0        16             117          139.8        16
report       146          139.9        24             163          137.2        24
idle_entry   48           139.4        27             56           140.0        27
idle_exit    132          139.7        23             131          139.2        25
restart      159          139.5        23             145          139.8        25
reset_rx     240          120.0        27             240          120.0        27
reset_sys    0            139.4        .              0            138.7        .
reset_ring   0            139.7        .              0            139.0        .
===========  ===========  ===========  =============  ===========  ===========  =============

The same campaigns on the final netlist of run r21 (6_final.v, SHA-256
beginning d4f23b3f), run by ``scripts/campaign.py --seeds 20 --netlist
FILE`` with each design description, passed 220 of 220 runs at each period
and gave the RTL's figures in every column (runs/r21, campaign_netlist_600.txt
and campaign_netlist_550.txt).

7 Bad inputs
============

tests/cases/bad_cases.sh shows that every script fails on a bad input. It
generates a small placed design (tests/cases/make_bad_layout.tcl), power
reports (tests/cases/make_bad_power.py) and antenna reports
(tests/cases/make_bad_antenna.py), and expects the failures listed below.

==========================  ==============================================  ==========================================
Script                      Bad input                                       Expected line
==========================  ==============================================  ==========================================
clock_report.tcl            one rx_clk flip-flop behind 40 buffers          FAIL  rx_clk at slow: skew
clock_report.tcl            a database that does not exist                  FAIL  clock_report could not run
utilization.tcl             66 cells in a 300 um core                       FAIL  starting utilization
scan_shift.sh               one flip-flop of chain 3 held in reset          SCAN FAIL 1 chains
idle_power_ratio.py         idle power 40% of full load                     IDLE POWER FAIL: idle 40.00%
idle_power_ratio.py         an idle run measured over the full-load window  IDLE POWER FAIL: ... not the window
idle_power_split.py         a register counted as a clock-tree cell         POWER SPLIT FAIL: idle: clock tree
check_views.py              a LEF without one port                          FAIL  ports: LEF has ... missing
check_views.py              a slow arc 1 ns late                            FAIL  timing slow: 2 of 4 port checks
campaign.py                 a stop flagged 250 ns after the last edge       CAMPAIGN FAIL: flag 250.0 ns
campaign.py                 a block running 40 cycles after the return      CAMPAIGN FAIL: running 40 cycles
campaign.py                 a restart at cycle 33, one over the limit       CAMPAIGN FAIL: running 33 cycles
check_floorplan.tcl         a spare inverter on por_n, not kept, with       FAIL  lane0 ... 2 untied inputs, used
(QTR_SPARES=1)              no other spare                                  outputs or cells not kept
check_floorplan.tcl         that inverter named in QTR_SPARES_USED, with    FAIL  spare spare_lane0_0_inv_0 is named
(QTR_SPARES_USED)           its output open                                 as used but is not in use
antenna_report.py           a gate at a cumulative ratio of 239             ANTENNA FAIL: 1 gate shapes over 200
antenna_report.py           a ratio that is not a number                    ANTENNA FAIL: Ant.b_Metal3: unread value
==========================  ==============================================  ==========================================

8 Hand-off views
================

``make views`` writes the views from sign-off's extraction of each corner,
and ``make check-views`` runs scripts/check_views.py on them. The check
compares the ports and their directions across the netlist, LEF, the three
Liberty views, the three SPEF files and the GDS labels, and checks that each
Liberty view's voltage and temperature match its corner. Each port arc must
predict sign-off's port slack at that corner to within 50 ps above and 50 ps
plus 5% of the derated delays below, since the views carry no derate and
model the driver by a lumped load.

9 Antennas under the stricter deck
==================================

The kit's antenna deck credits a driver's diffusion once any layer of the
net joins it to the gate. ``make antenna-strict`` runs a stricter copy, in
which a layer's ratio counts unless diffusion is joined to the gate's piece
of the net on that layer or below. scripts/antenna_strict.sh makes the copy
from the kit's deck at run time, in build/, and fails unless its four edits
all take. KLayout runs it on ANTENNA_GDS (by default the variant r11's GDS)
with two threads, in about 11 minutes, and scripts/antenna_report.py lists
each marked gate shape with its worst cumulative ratio. The script fails on
any gate shape over ANTENNA_RATIO (200), on any marker of another rule and
on an unread value, and it refuses a ratio under 200, below which the deck
marks nothing. It runs outside CI.

On release 1.0's GDS (run release) it failed with 10 gate shapes over 200,
the worst at 239.0. On release 1.1's GDS (run r11) it marks no gate shape.

10 Spare cells
==============

``make check-spares`` runs scripts/check_floorplan.tcl on the variant r11's
routed database with QTR_SPARES=1. Besides the floorplan's own checks, it
counts the spare cells of flow/spares.tcl by region and fails on a region
without its planned groups, on a spare more than 100 um from its unit's
registers, on an input that no tie drives, on an output in use and on a
spare that is not dont_touch. Without QTR_SPARES it expects no spare cell,
as in CI on the placed design.

For a metal change that puts spares to use, SPARES_USED names a file of
the used spares (``make check-spares SPARES_DIR=... SPARES_USED=...``).
A named spare must then drive a net and have an input off its ties, and is
counted as in use. A spare named but not in use fails the check, as does
any other spare with an input off its ties or an output in use.
