.. ===========================================================================
.. r12.rst: ECO 1.2, loss flag and revision ID on spares, release 1.2
.. ===========================================================================

==============================================
Run r12: ECO 1.2 and release 1.2
==============================================

Release 1.2 adds STATUS.LOST_SEEN, a sticky loss flag with an armed clear,
and the ID value 0x51540102 (Nepheline-QTR interface, sections 7.2 and
7.5). The RTL, testbench and design description changes are the patches in
eco/r12, applied by ``make r12-src`` to a copy in build/r12/src. The layout
is a metal-only change on release 1.1's routed database, ``make eco-r12``
(flow/eco_r12.tcl), into the variant r12, built from 20 spare gates and two
spare flip-flops of release 1.1. signoff/qtr_r12.toml judges it against the
patched sources, with a [frozen] table against release 1.1.

The pictures are layout.png (the whole block) and closeup.png (the
register file, 220 x 210 um from (1420, 880) um) in the folder r12. The
used spares are red and the unused spares cyan.

1 The change as gates
=====================

The loads of the six nets that the change taps were counted before any
spare was chosen (flow/eco_r12.tcl, reports/.../r12/eco_r12_changes.txt):

.. code-block:: text

   tap valid_n    _074118_                     loads 2 + 1 = 3
   tap status_n   _073076_                     loads 2 + 1 = 3
   tap id_read_n  _072784_                     loads 1 + 1 = 2
   tap write      u_regs.access_write          loads 4 + 2 = 6
   tap wdata3     u_regs.access_wdata\[3\]     loads 4 + 1 = 5
   tap lost       net25430                     loads 1 + 3 = 4
   leaf lost_seen    clknet_leaf_44_sys_clk_regs  loads 8, driver 13.0 um away
   leaf lost_seen    clknet_leaf_38_sys_clk_regs  loads 6, driver 15.4 um away
   leaf lost_armed   clknet_leaf_43_sys_clk_regs  loads 7, driver 23.8 um away
   leaf lost_armed   clknet_leaf_47_sys_clk_regs  loads 8, driver 31.5 um away

Of the 21 sys_clk leaves within 100 um of the two flip-flops, 15 were full
at 8 sinks, among them the nearest to lost_seen. The flip-flops joined
clknet_leaf_38 (now 7 sinks) and clknet_leaf_43 (now 8). No tapped net was
full, so no spare buffer was needed. The gate list, with the spare of each
gate by name and region, is in Nepheline-QTR integration notes, section
11.2. In short:

=======================  ==========================================================
Item                     Release 1.2
=======================  ==========================================================
spares used              22: 12 in regs (2 flip-flops, 10 gates), 6 in ring, 4 in clkrst
gates by kind            5 NOR2, 7 NAND2, 6 inverters, 2 mux2, 2 scan flip-flops
nets cut                 the D nets of u_regs.sys_ack_rdata[3], sys_ack_rdata[1] and
                         sys_ack_error, now read by the new gates
nets joined              6 tapped nets, 2 sys_clk leaves, 2 sys reset nets, 2 scan enable
                         nets, the scan input net of u_regs.bank_dec_latency[2]
new nets                 22 (eco12_*)
ties released            11 tie nets lost the spare pins that the change uses
nets of the change       49 (27 existing, 22 new)
=======================  ==========================================================

Both flip-flops joined scan chain 6 ahead of u_regs.bank_dec_latency[2],
so that the new state takes scan patterns like every other sys register.
Chain 6 has 438 flip-flops (436 in release 1.1).

2 Trials
========

A spare whose output pin is covered by a wire of release 1.1 cannot be
reached without moving that wire, which this change may not do. The flow's
router then leaves a short at the pin, and flow/eco_r12.tcl fails, naming
the spares beside it. ``make eco-r12`` runs the script again, leaving them
out, up to five times. The trials are listed below.

=======  ========================================================  ==========================================
Trial    Change                                                    Result
=======  ========================================================  ==========================================
1 to 3   error response through a mux2 spare (A0 tied to 0)        shorts at the output of the mux2 chosen for
                                                                   it in each trial (spare_ring_0_mux2_0,
                                                                   spare_regs_1_mux2_0, spare_clkrst_2_mux2_0)
                                                                   and of spare_regs_3_inv_0
4 to 6   error response through a NAND2 and an inverter            short at spare_regs_3_inv_0; again without
                                                                   it: short at spare_ring_0_mux2_0 (then used
                                                                   for seen_next); again without both: clean
=======  ========================================================  ==========================================

The router's log of the last pass and the stage's own summary:

.. code-block:: text

   eco_r12: spares left out: spare_regs_3_inv_0 spare_ring_0_mux2_0
   eco_r12: 20 gates and 2 flip-flops, 49 nets changed
   [INFO DRT-0199]   Number of violations = 114.
   eco_r12: 0 route markers on the change's nets, 114 between untouched wires
   eco_r12: 0 antenna violations, 0 on the change's nets

The 114 markers are Metal Spacing markers of the router between clock nets
with a non-default rule and the supply rails, or one other net, none of
them a net of the change. The router reads the clock nets' pin tapers back
as segments of the wider-spaced rule, and writes 46 of these nets back with
the same shapes but without their TAPER marks (the rule's widths equal the
default widths). scripts/eco_wires.py compares every net of the two DEF
files:

.. code-block:: text

   nets of the change     49
   other nets kept        58463
   other nets, TAPER only 46 (same shapes, TAPER marks dropped)
   other nets rerouted    0

Sign-off's DRC deck found no marker on the GDS and LVS found no short, so
the router's markers are not layout faults. Release 1.1 moved 377
neighbouring nets while routing its change (runs/r11.rst). Here, the router
ran its search and repair in its incremental mode only (a pass at a time,
with rising marker cost), which leaves every other wire where it was.

3 Timing of the new paths
=========================

scripts/eco_paths.tcl reports the worst path into each register that the
change feeds or adds, and from the new flip-flops, with sign-off's
extraction and the func constraints. sys_clk has a 20 ns period.

====================================  ==================  ===================  ==================
Endpoint                              Setup, slow         Hold, slow           Hold, fast
====================================  ==================  ===================  ==================
lost_seen (spare_regs_3_sys_flop_0)   +14.789 ns          +1.001 ns            +0.360 ns
lost_armed (spare_regs_3_sys_flop_1)  +14.618 ns          +1.066 ns            +0.377 ns
u_regs.sys_ack_error                  +15.294 ns          +1.142 ns            +0.406 ns
u_regs.sys_ack_rdata[1]               +14.004 ns          +1.113 ns            +0.394 ns
u_regs.sys_ack_rdata[3]               +14.010 ns          +0.939 ns            +0.309 ns
scan input of bank_dec_latency[2]     .                   +0.696 ns            +0.237 ns
scan input of lost_armed              .                   +0.633 ns            +0.198 ns
====================================  ==================  ===================  ==================

The worst setup paths of the block are those of release 1.1. Its worst func
path at slow is the same lane 2 correlator path, 0.04 ps later.

4 Sign-off
==========

The first sign-off of r12, run by ``make signoff
RELEASE_STEPS="signoff-1.2 check-spares-1.2"`` in the working checkout,
passed every check but the record, as it must before a recording run:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 158 s
   PASS  bench        17 of 17 items passed, 414 s
   PASS  equiv        6 of 6 items passed, 448 s
   PASS  gatesim      24 of 24 items passed, 1070 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for qtr_r12: run once with --record, and commit it
   SIGNOFF FAIL qtr_r12 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
   === signoff-1.2 FAILED (log: build/release_signoff/signoff-1.2.log)
   === check-spares-1.2 passed
   release_signoff: 1 of 2 steps failed: signoff-1.2
   make: *** [Makefile:147: signoff] Error 1

This is the failure that ``make signoff`` must show: every step ran, and
make exited with status 2 and one line naming the failed step.
``signoff run signoff/qtr_r12.toml -j 12 -D variant=r12 --record`` on the
same database then passed 30 checks and wrote the qtr_r12 rows of
runs/signoff.csv (commit 9d0e492), with nets_rerouted bounded at 100 from
this trial's 92. Equivalence proved the edited netlist equal to the
patched RTL's synthesis (109 outputs, 5,212 registers' next states, 2,568
macro inputs), and the bench passed all 12 runs, +test=lost_flag included,
on the RTL, the synthesized netlist and the final netlist.

Release 1.2 beside release 1.1 is listed below. Release 1.1's figures are
those of runs/r11.rst.

==================================  ===================  ===================  ===========
Item                                Release 1.1          Release 1.2          Limit
==================================  ===================  ===================  ===========
setup, func, slow                   +0.373 ns            +0.373 ns            0
setup, shift, slow                  +4.834 ns            +4.834 ns            0
hold, fast (both modes)             +0.079 ns            +0.079 ns            0
SRAM input transition, slow         0.481 ns             0.481 ns             0.595 ns
SRAM output load, slow              54.5 fF              54.5 fF              64 fF
clock-pin transition, typical       105.8 ps             105.9 ps             150 ps
worst fanout                        8                    8                    8
sys_clk skew, slow (clock_report)   0.376 ns, 460 sinks  0.377 ns, 462 sinks  0.8 ns
rx_clk skew, slow (clock_report)    0.447 ns             0.447 ns             0.5 ns
IR drop, VDD                        2.61 mV (0.218%)     2.61 mV (0.218%)     2.5%
IR drop, VSS                        2.38 mV (0.198%)     2.38 mV (0.198%)     2.5%
power, workload, typical            156.32 mW            156.32 mW            none
antennas, stricter deck             no gate marked       no gate marked       ratio 200
wire length                         2,461,200 um         2,463,810 um         none
cells added, moved, resized,        .                    0, 0, 0, 0           0
removed
nets rerouted (sign-off)            1,020                92                   100
==================================  ===================  ===================  ===========

The sys_clk skew rose by 1 ps with the two new sinks, and the worst
clock-pin transition by 0.1 ps. Setup at
slow in func is 0.04 ps worse, on a path that the change does not touch.
The other figures are the same to the digits shown.

The setup difference was traced in the release run of section 6, by
comparing the path in sign-off's setup reports of r11 and r12 (func, slow)
and the nets' total capacitance in their slow extractions. Of the worst
path's cells none changed; its launch and capture clock arrivals are each
about 0.2 ps earlier in r12, and the common-path pessimism credit 0.1 ps
lower. On its rx_clk tree, clknet_0_rx_clk and
clknet_1_1_1_g_lane[2].u_align.clk_regs are two of the 46 nets that the
router wrote back with the same shapes but without TAPER marks, and
extract 0.3 fF lower (46.41 to 46.10 fF and 54.80 to 54.52 fF); the lane 2
nets clknet_4_10_0 and clknet_leaf_91 keep their wires but run within 10
um of the change's new wires, and extract 0.48 and 0.06 fF higher. In all,
1,579 of r12's 58,300 nets are new (20) or extract differently, 1,241 of
them by less than 0.1 fF; all 46 TAPER-only nets are among them. Their
segment ends lie 163 and 180 um from the nearest of the change's, but
whether the missing TAPER marks or coupling to the change's wires make
their difference was not separated.

5 Own checks
============

``make check-spares`` with the 22 used spares named passed, counting 12
in use in regs, 6 in ring and 4 in clkrst, and ``make antenna-strict`` on
r12's GDS marked no gate. ``scripts/measure.sh r12`` passed the clock
report at each corner (sys_clk 462 sinks), utilization (57.84% final, no
cell added), the scan shift simulation (8 chains, 5,156 flip-flops), the
four-state reset simulation on the patched RTL and the idle power share.
``make views VARIANT=r12`` and ``make check-views VARIANT=r12`` passed with
663, 663 and 664 port checks within tolerance at slow, typical and fast
(sign-off less view -0.327 to +0.020 ns at slow).

The testbench of release 1.2 was run as below.

=========================================  ==================================================
Check                                      Result
=========================================  ==================================================
+test=lost_flag, cases a to k, each alone  every case fails on the frozen qtr_regs.sv and
                                           passes on the patched one (``make r12-cases``,
                                           below)
+test=lost_flag +saturate (case b)         passes on the patched RTL: LOST_COUNT reads 65,535
                                           and a later stop still sets LOST_SEEN; fails on
                                           the frozen one (about 90 s, so outside sign-off's
                                           bench; ``make r12-cases``)
make r12-mutants                           36 of 41 mutants of the new logic caught (87.8%,
                                           at least 85)
make r12-campaign                          CAMPAIGN PASS: 220 runs, 2,521 rx_clk stops, 233
                                           ring_clk pauses, 242 clearing writes (34 cleared,
                                           64 kept for a loss during the access)
=========================================  ==================================================

The campaign's worst flag time is 140.0 ns against 200, and its worst
restart 32 cycles against 32 (reset_rx), as in release 1.1.

``make r12-cases`` (scripts/cases_r12.py) builds two benches from the
patched sources, one with the patched qtr_regs.sv and one with release
1.1's rtl/qtr_regs.sv in its place, and runs each case alone on both; a
case passes when it passes on the first and fails on the second. At
commit 8cd1ae9, which adds the script (Verilator 5.046, 3 jobs, 15
minutes):

.. code-block:: text

   a            +case=a              patched pass, reference fails: ERROR 11429.2 ns: STATUS reads 00000000, LOST_SEEN should be 1
   b            +case=b              patched pass, reference fails: ERROR 10219.9 ns: STATUS reads 00000000, LOST_SEEN should be 1
   g            +case=g              patched pass, reference fails: ERROR 10246.8 ns: register 00 reads 51540100, expected 51540102
   j            +case=j              patched pass, reference fails: ERROR 7870.2 ns: lost_flag case j, ID: register 00 reads 51540100 (error 0), expected 5154
   b saturated  +case=b +saturate    patched pass, reference fails: ERROR 16397105.7 ns: STATUS reads 00000000, LOST_SEEN should be 1
   CASES PASS: 12 of 12 cases pass on build/r12/src/rtl/qtr_regs.sv and fail on rtl/qtr_regs.sv

(the rows of cases c to f, h, i and k are like b's). Seven cases fail on
release 1.1's register file at the same first read of STATUS after a stop,
so this shows that each case needs the flag, not which of its rules the
case isolates; the mutants above judge the rules. The saturated case
fails only after LOST_COUNT has reached 65,535, at 16.4 ms. Given the
patched register file as the reference too (``--reference
build/r12/src/rtl/qtr_regs.sv``), the script ended ``CASES FAIL: 0 of 12
cases pass ... not so: a, b, c, d, e, f, g, h, i, j, k, b saturated`` with
exit status 1.

The five surviving mutants of the new logic are believed to change nothing
at the pins, by the reasoning below. This was not proved formally.

- lost_clear with access_valid stuck at 1, and lost_clear with the write
  stuck at 1: the arm is set only by a read, and a read of STATUS carries
  the address in the data field, with bit 3 at 0.
- lost_armed never reset, a clear that never disarms, and arming with
  lost_seen stuck at 1: each leaves an arm while LOST_SEEN is 0, and
  LOST_SEEN becomes 1 only on an edge with the loss at 1, which clears the
  arm.

6 Release run
=============

The run of record is ``make signoff`` in a clean checkout of commit
2bd0c89, its build folder empty, with the default settings (NUM_CORES 8,
SIGNOFF_JOBS 12), from 00:53 to 04:05 UTC on 24 December 2026; a CI
trial and the simulations of ``make r12-cases`` ran beside its first 45
minutes. It built run7, release 1.0's ECO, ECO 1.1 and ECO 1.2 (with the
same six trials) and the patched RTL's synthesis from the RTL in 89
minutes, each database byte for byte equal to those of the run below:
6_final.odb of eco (1fb90235...), r11 (fdc465bd...) and r12
(f78c864d...), and r12's 6_final.v (f1e0dbe6...).
Its 15 steps all passed and make exited with status 0:

====================  ========================================================================
Step                  Result
====================  ========================================================================
signoff-1.0           SIGNOFF PASS qtr: 30 passed
views, check-views    passed for 1.0
measure-1.0           8 passed, 0 failed
signoff-1.1           SIGNOFF PASS qtr_r11: 31 passed
views, check-views,   passed for 1.1 (check-spares: all 80 passed)
check-spares,
measure-1.1
signoff-1.2           SIGNOFF PASS qtr_r12: 31 passed; not applicable: rebuilt, levels, faults
views-1.2,            VIEWS PASS: the views agree with each other and with sign-off
check-views-1.2
check-spares-1.2      check_floorplan: all 81 passed (22 spares in use as named)
measure-1.2           8 passed, 0 failed (skew and insertion as in section 5, idle power
                      6.06%, 8 chains shift)
antenna-1.2           ANTENNA PASS: 0 gate shapes marked, none over 200
summary               release_signoff: all 15 steps passed
====================  ========================================================================

Then ``signoff run signoff/qtr_r12.toml -j 12 -D variant=r12 --release
--out build/signoff/qtr-r12-release`` on that checkout's database ended in
SIGNOFF PASS with 31 checks passed and nothing open. The lines of both
runs that decide the release are in runs/r12/release_run.txt.

An earlier release run is kept below, since it found the fault of the
step script. ``make signoff`` at commit 9d0e492 in a clean checkout, with
the default settings (NUM_CORES 8, SIGNOFF_JOBS 12), built run7, release 1.0's ECO,
ECO 1.1 and ECO 1.2 from the RTL in 95 minutes (ECO 1.2 with the same six
trials, 22 minutes). The rebuilt databases equal the working checkout's
byte for byte: 6_final.odb of eco (1fb90235...), r11 (fdc465bd...) and r12
(f78c864d...), and r12's 6_final.v (f1e0dbe6...). The GDS files differ
only in the time stamps of their records.

The steps that followed are listed below (logs build/release_signoff).

====================  ========================================================================
Step                  Result
====================  ========================================================================
signoff-1.0           SIGNOFF PASS qtr: 30 passed, counted as failed (see below)
views, check-views    passed for 1.0
measure-1.0           8 passed, 0 failed
signoff-1.1           SIGNOFF PASS qtr_r11: 31 passed, counted as failed (see below)
views, check-views,   passed for 1.1
check-spares,
measure-1.1
signoff-1.2           SIGNOFF ERROR: build/signoff/qtr-r12 held files that signoff did not
                      write (a copy of the extraction put there for the measurements run by
                      hand beside it, below)
views-1.2             passed, on that copy
check-views-1.2       failed, with no sign-off report in build/signoff/qtr-r12
check-spares-1.2      passed
measure-1.2           stopped at 22:50, after the four-state simulation, since the same step
antenna-1.2           had passed by hand on the same database (below); antenna-1.2 not reached
====================  ========================================================================

scripts/release_signoff.sh compared the last line of a sign-off with the
exact text 'SIGNOFF PASS', while sign-off ends it with the configuration
and the counts, so every passing sign-off step was counted as failed. Commit
b21969c matches the line's beginning instead. The run therefore shows the
summary line and the non-zero exit working, and the verdict of a passing
step wrong.

``signoff run signoff/qtr_r12.toml -j 6 -D variant=r12 --release`` on the
clean checkout's r12 database at 9d0e492, started once ``make eco-r12`` and
``make r12-synth`` had ended and run beside make signoff's later steps,
ended in SIGNOFF PASS with nothing open:

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        11 of 11 items passed
   PASS  record       26 of 26 items passed
   SIGNOFF PASS qtr_r12: 31 passed; not applicable: rebuilt, levels, faults

Beside it, on the same database and checkout, ``make antenna-strict``
(ANTENNA PASS: 0 gate shapes marked), ``make views VARIANT=r12`` and ``make
check-views`` with the --release run's extraction (663, 663 and 664 port
checks within tolerance), ``make check-spares`` with the used spares (22
in use as named) and ``scripts/measure.sh r12`` (8 passed, 0 failed, idle
power 6.06%) passed.

In the same checkout, brought to b21969c (which changes only
scripts/release_signoff.sh and documents) with its build kept, ``make
signoff RELEASE_STEPS="signoff-1.2 views-1.2 check-views-1.2
check-spares-1.2"`` found every stage unchanged and ended with
``SIGNOFF PASS qtr_r12: 31 passed``, ``release_signoff: all 4 steps
passed`` and exit status 0. The full run from a clean checkout is the run
of record above.

7 Not run and weaknesses
========================

- The kit's extra DRC rules were not run (sign-off leaves them out above
  10,000 cells).
- The case in which a set and a clear meet on one edge is checked by its
  result at 24 offsets. The testbench cannot see which sys_clk edge serves
  a write, and pnt_rx_lost stays 1 for at least two sys_clk edges, so a set
  that wins and a set that follows one edge later look the same.
- A read of STATUS on an edge with pnt_rx_lost at 1 must not arm the clear.
  That rule is seen only when the read meets the last edge of a loss, and
  no case isolates it.
- por_n is the only reset input, so each domain's reset alone is made by
  holding the other domains' clocks stopped across por_n.
- The saturated LOST_COUNT case runs only with +saturate, outside
  sign-off's bench and CI (``make r12-cases`` runs it on the patched and
  the frozen register file).
- Spares are chosen greedily by distance, and four of them lie 100 to
  160 um from the middle of their inputs and loads. Trials showed that
  release 1.1's wires cover the output pins of some spares.
