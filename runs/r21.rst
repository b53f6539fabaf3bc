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
database of the run of record reads the figures below (scripts/measure.sh
release, with sign-off's extraction of each corner, measure.txt).

==============  ==========  ==========  ==========  =========  ===========
Clock           Slow        Typical     Fast        Sinks      Insertion,
                                                               slow
==============  ==========  ==========  ==========  =========  ===========
rx_clk          0.453 ns    0.350 ns    0.283 ns    4,789      2.698 ns
sys_clk         0.325 ns    0.272 ns    0.237 ns    642        1.465 ns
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

The figures of the release database as first judged, before the leaf split
of section 4, and of the run of record (section 6) are compared with
release 2.0's below, at the 600 Mbaud grade.

=======================  ====================  ====================  ====================
Figure                   Release 2.0 (g600)    Before the split      Release 2.1 (r21)
=======================  ====================  ====================  ====================
setup, slow, func        +0.015 ns             +0.045 ns             +0.047 ns
hold, fast, func         +0.079 ns             +0.100 ns             +0.099 ns
clock-pin slew, worst    below 150 ps          214.9 ps              90.8 ps
power, workload          176.9 mW              179.1 mW              179.1 mW
IR drop, worst rail      0.255%                0.226% (2.71 mV)      0.220% (2.63 mV)
mutants, all draw        26 of 30              27 of 30              27 of 30
mutants, control draw    18 of 20              19 of 20              19 of 20
instances, synthesis     78,506                79,257                79,257
cell area                896,301 um2           918,117 um2           918,221 um2
idle power               6.01%                 6.54%                 6.53%
scan flip-flops          5,247                 5,435                 5,435
=======================  ====================  ====================  ====================

The survivors of the draw are 9 (a lane's reset stage without reset), 10
(a lane clock gate's test enable stuck at 1), 22 (an arm of the clear
logic that is never taken) and, in the control draw, 103
(u_regs.sys_ack_toggle without reset). None of the four changes a port.
The first is covered by the wake clear, the second changes only idle
power, the third is equivalent, and the fourth's false acknowledge comes on
the fourth and fifth ring_clk edges after the ring reset release, before a
request can wait for it.

The campaign passed 220 of 220 runs at each grade on the RTL
(campaign_600.txt, campaign_550.txt) and on the final netlist
(campaign_netlist_600.txt, campaign_netlist_550.txt), with the same
figures on both. The worst restart is 27 cycles, counted from 1 at the
first edge after the return as interface section 6.3 counts it, and the
worst flag time is 140.0 ns. Release 2.0's figures, counted from 0, were
26 cycles and 140.0 ns.

6 Runs
======

The run of record is ``make signoff`` in a clean checkout of commit
778c9a1 with an empty build folder, at NUM_CORES 8 and SIGNOFF_JOBS 12 (155
minutes). It built the flow's variant base and ``make eco``'s variant
release, leaf split included, and ran the seven steps of
scripts/release_signoff.sh. Every step passed and make exited 0
(release_run.txt), as listed below.

============  ====================================================================
Step          Result
============  ====================================================================
signoff-600   SIGNOFF PASS qtr_g600, 29 passed, setup +0.047 ns, hold +0.099 ns
signoff-550   SIGNOFF PASS qtr, 29 passed, setup +0.634 ns
views         GDS, LEF, Liberty and SPEF at three corners, netlist, SDC
check-views   663 port checks a corner within tolerance, VIEWS PASS
check-spares  80 passed
antenna       0 gate shapes marked by the stricter deck
measure       8 passed, 0 failed (measure.txt)
============  ====================================================================

The clean checkout has no copy of the locked limits beside it, so the lock
check was not applicable there. The same configurations passed it in the
working checkout. ``signoff run --release`` of both configurations gave
SIGNOFF PASS on the run of record's database, in the same checkout after
make (29 passed, lock not applicable), and in the working checkout at
778c9a1 on its release variant (30 passed, lock and record included).

The run's 1_2_yosys.v and base 6_final.odb equal those of the working
checkout's build, and its release variant's 6_final.odb, 6_final.v and
6_final.def equal those of the ECO variant r21ck, on which sections 4 and 5
were first judged (SHA-256 beginning cc963d0c, d4f23b3f and 1a21b0a3). The
views' Liberty files equal those written from r21ck, and sign-off's timing
reports differ only in the checkout's path.

An earlier clean checkout of 05e862e, whose sources equal 778c9a1's except
runs/signoff.csv, built the same databases. Its sign-off steps were
stopped, because the restart now counts from 1 and bench_restart_cycles
had moved from the recorded 19 and 17 cycles to 20 and 18, outside the
record check's 2%. ``signoff run --only bench --record`` at both grades
renewed the bench figures (commit 778c9a1) before the run of record.

The campaigns of section 5 ran in the working checkout, on the RTL and
testbench of 778c9a1 and on r21ck's 6_final.v, the run of record's
netlist.
