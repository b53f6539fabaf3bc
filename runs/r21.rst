.. ===========================================================================
.. r21.rst: release 2.1, four port mends and a new layout
.. ===========================================================================

===================================================
Run r21: release 2.1, four port mends, new layout
===================================================

Release 2.1 is release 2.0 with four defects at the ports mended in the RTL,
and a new layout from RTL to GDS in release 2.0's outline, pin positions,
macro rows and flow settings. The release database is the variant release:
the flow's variant base, repaired by ``make eco``, whose passes were
extended in this run (section 3). The picture is layout.png in the folder
r21, and the report excerpts quoted below are the text files beside it.

1 Port mends
============

Each defect was shown by a case of the testbench that fails on release
2.0's RTL (55273dd) and passes on the mended RTL at both grades
(bench_before.txt). The cases sit inside the existing runs, because the run
list is at sign-off's limit of 12.

=============================  ===============  ==============================================  ============================================
Defect                         Run              Cause                                           Mend
=============================  ===============  ==============================================  ============================================
frame for another node glued   ring_stop        forwarding started whatever the node sent, and  a frame whose first byte comes while a
onto a read response                            the response had priority only while sending    response byte is on ring_out is dropped
DEC_LATENCY of a transfer      cfg_stopped      the correlator compared the run length with     the correlator keeps the DEC_LATENCY taken
judges the old run's last                       the new value on the clear's edge               between runs
edge
second stop before             lost_flag        a timeout was ignored while the flag was set    the flag falls on the third quiet cycle once
pnt_rx_lost falls gets no                                                                       one change is seen and the restart is taken,
restart                                                                                         and rises on the fourth with its own restart
reports dropped under          backpressure     a beat was fetched only into an empty output    one SRAM word a cycle, up to three beats
repeated stops                                  register, six sys_clk cycles a beat             fetched or waiting, two cycles a beat
=============================  ===============  ==============================================  ============================================

The report port's rate was measured on qtr_report alone with the kit's SRAM
model (report_rate.txt, a bench outside the repository). Thirty stored
reports drained at 6.00 sys_clk cycles a beat before the mend and at 1.99
after it, and no beat was lost or changed with pnt_report_ready at random.

On the way, two of the testbench's own checks were mended. Its model added
the decision sampled on the clear's edge, which interface 7.4 ignores, and
the extremes run's skew check read only the reports still waiting, which
the faster port had already delivered. The reset test also gained a read
request on the second ring_clk edge after por_n, which catches a ring reset
synchronizer without reset, and a transfer over an rx reset, which catches
an unreset cfg_seen. The check that the control outputs are 0 while por_n
is low now reads them 0.1 ns after a por_n fall in its own time step. The
campaign run reset_ring, seed 9, which failed on that race in release 2.0,
passes with it on both RTL versions.

2 Flow
======

The flow ran with release 2.0's settings at NUM_CORES 8. Synthesis gave
79,267 instances (release 2.0: 78,506), most of the difference in the report
reader's new registers and their tie cells. The placed design read -0.05 ns
on the flow's estimate, and the tree stage ended at -0.097 ns after its
repair. Global route read -0.319 ns (65 endpoints) on its own estimate,
which reads about 0.3 ns low here, with no overflow, and detailed routing
finished with no marker in 685 s. The tree stage padded the rx leaves in
three rounds (1,053 delay cells) to 0.300 ns on global route, and the
global route stage read 0.365 ns over 4,789 sinks.

3 Repair after routing
======================

Release 2.0's ECO (hold, slew and capacitance on the routed database) left
one setup miss, -0.024 ns from u_integrator.interrupted_pending[3] to
u_integrator.y_sum[5] (eco_chain_path.txt). The path runs through 30
single-load rebuffer cells in a row, 3.5 ns of pure delay that repair_timing
strung during the global route stage. The database held 52 such chains,
the longest of 45 cells. The ECO was extended in the steps listed below,
each judged by sign-off's parasitics, slack and electrical checks at the
600 Mbaud grade.

====  ===============================================================  ===============  ===========================
Step  ECO                                                              Setup, slow      Other
====  ===============================================================  ===============  ===========================
e1    release 2.0's: hold, slew and capacitance                        -0.024 ns        hold +0.099 ns
e2    chains of four or more taken out with remove_buffers             stopped          GRT-0703 on the routed block
e3    the same chains taken out in the database, same pass             -0.017 ns        an SRAM output at 64.15 fF
e4    a chain pass of its own, then extraction, sizing for setup       -0.023 ns        the same SRAM output
e5    single-load rebuffers on paths within 0.03 ns removed (2)        -0.007 ns        the same SRAM output
e6    placement estimate for the nets that the repair changes          stopped          EST-0104
e7    window 0.05 ns and 60 um (4 removed), sizing margin 0.05 ns      +0.045 ns        the same SRAM output
e8    SRAM outputs above 90% of their limit buffered (4)               +0.045 ns        hold +0.100 ns, clean
====  ===============================================================  ===============  ===========================

Two causes lie in the tools. The ECO's own timing of a net that it changes
has no wire (EST-0027), so it cannot judge a removal or a sizing there, and
it read +0.039 ns for a path that sign-off read at -0.023 ns (e4). The
removals are therefore chosen on the extraction before any change, and
only pure delay is removed: single-load rebuffers whose load lies within
60 um of their driver. The SRAMs' Liberty gives the 64 fF limit of their
outputs on the bus, which OpenSTA does not pass to the pins, so
repair_design never saw g_lane[1].u_align.read_high[5] at 64.15 fF (a
290 um wire to its capture register). A limit set on the pins through
sta::set_pin_capacitance_limit changed nothing in the repair (e7), so the
ECO buffers every SRAM output net above 57.6 fF at the pin.

The final ECO (``make eco``) runs eco_chains.tcl (21 chains, 286 cells
removed, 21 nets routed again), the extraction, and eco_repair.tcl (4
rebuffers removed, 4 SRAM outputs buffered, 3 clock leaves split for 4
sinks (section 4), 21 cells resized and 6 buffers for slew and
capacitance, hold buffers, 163 nets routed again).

4 Clock tree
============

The tree stage padded the rx leaves as in release 2.0. The release
database reads the figures below (scripts/measure.sh release, with
sign-off's extraction of each corner, measure.txt).

==============  ==========  ==========  ==========  =========  ===========
Clock           Slow        Typical     Fast        Sinks      Insertion,
                                                               slow
==============  ==========  ==========  ==========  =========  ===========
rx_clk          0.453 ns    0.350 ns    0.283 ns    4,789      2.698 ns
sys_clk         0.370 ns    0.270 ns    0.237 ns    642        1.465 ns
ring_clk        0.191 ns    0.148 ns    0.117 ns    95         0.695 ns
==============  ==========  ==========  ==========  =========  ===========

Sign-off's clocks check failed on the clock-pin slew at the typical corner:
u_clkrst.shadow[0] and shadow[3] read 214.9 ps, u_report.beats_owned[1]
171.7 ps and u_report.read_capture[0] 157.0 ps, against 150 ps. The tree
builder put them on leaves whose sinks lie up to 550 um apart
(clknet_5_2__leaf_rx_clk_regs drives three shadow registers near its
buffer and these two 470 um away). The leaves are in the tree stage's own
database (4_cts.odb), and no later stage moved them.

The far sinks arrive about 0.1 ns after their leaf's near ones (2.578 ns
for shadow[3] at slow, against 2.476 ns for shadow[26] and the domain's
latest of 2.698 ns), so a buffer in front of them stays inside the
domain's spread. The ECO therefore splits each leaf with a register clock
pin above 170 ps at slow (about 140 ps at typical): an sg13g2_buf_8 at the
centre of those sinks, fed from the old leaf net, drives them. It split
three leaves for the four sinks, in the ECO variant r21ck first and then in
release, and sign-off's clocks check passed on it with setup +0.047 ns and
hold +0.099 ns.

5 Sign-off
==========

``signoff run signoff/qtr_g600.toml -D variant=release --record`` on the
release database passed 27 checks and failed two (clocks above, and
crossings), and ``signoff run signoff/qtr.toml`` did the same at 7.272 ns
with setup +0.633 ns and mutants 26 of 30 and 19 of 20. Synthesis keeps one register for the top bit of the report read
pointer and of its Gray copy, and names it u_report.read_pointer[5], which
the crossing entry of the Gray pointers did not name. Both configurations
now list it, and ``signoff run --only crossings`` then passed (9 of 9).

=======================  ====================  ====================
Figure                   Release 2.0 (g600)    Release 2.1 (r21)
=======================  ====================  ====================
setup, slow, func        +0.015 ns             +0.045 ns
hold, fast, func         +0.079 ns             +0.100 ns
power, workload          176.9 mW              179.1 mW
IR drop, worst rail      0.255%                0.226% (2.71 mV)
mutants, all draw        26 of 30              27 of 30
mutants, control draw    18 of 20              19 of 20
instances, synthesis     78,506                79,257
cell area                896,301 um2           918,117 um2
idle power               6.01%                 6.54%
scan flip-flops          5,247                 5,435
=======================  ====================  ====================

The survivors of the draw are 9 (a lane's reset stage without reset), 10
(a lane clock gate's test enable stuck at 1), 22 (an arm of the clear
logic that is never taken) and, in the control draw, 103
(u_regs.sys_ack_toggle without reset). None of the four changes a port.
The first is covered by the wake clear, the second changes only idle
power, the third is equivalent, and the fourth's false acknowledge comes on
the fourth and fifth ring_clk edges after the ring reset release, before a
request can wait for it.

The campaign passed 220 of 220 runs at each grade on the RTL
(campaign_600.txt, campaign_550.txt), with a worst restart of 26 cycles
and a worst flag time of 140.0 ns, as in release 2.0. It was not run on
the final netlist.

6 Runs
======

The release database was built in the working checkout from an empty
build folder at NUM_CORES 8: the flow at commit d666743 (the mended RTL;
the flow's inputs did not change after it) and ``make eco`` at commit
12a1d9f. A clean checkout of 98e6e75, brought forward to 12a1d9f after its
flow stages, built the same base and release databases: 1_2_yosys.v and
the 6_final.odb, 6_final.v and 6_final.def of both variants are
byte-identical, and the release GDS differs in its date stamps. The sign-off
runs of section 5, ``make check-spares``, ``scripts/measure.sh release``
and the campaigns ran in the working checkout on that database.

The leaf split was then added to eco_repair.tcl. ``make eco
ECO_VARIANT=r21ck`` built it first, and ``signoff run
signoff/qtr_g600.toml -D variant=r21ck --record`` gave SIGNOFF PASS, 29
passed, with setup +0.047 ns, hold +0.099 ns, power 179.1 mW, IR drop
0.220% and mutants 27 of 30 and 19 of 20 (release_run.txt). The same run
of signoff/qtr.toml gave SIGNOFF PASS, 29 passed, with setup +0.634 ns and
mutants 26 of 30 and 19 of 20. ``make eco``
at the commit of the split rebuilt the variant release, whose 6_final.odb,
6_final.v and 6_final.def equal r21ck's byte for byte.
``scripts/measure.sh r21ck`` passed with the same clock figures as above
except sys_clk at slow, 0.325 ns.

``make antenna-strict`` marked no gate. ``make views``, ``make
check-views``, the campaign on the final netlist and ``make signoff`` as one run were not run
for release 2.1.
