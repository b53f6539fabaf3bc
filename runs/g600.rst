.. ===========================================================================
.. g600.rst: release 2.0, the 600 Mbaud grade
.. ===========================================================================

============================================
Run g600: release 2.0, the 600 Mbaud grade
============================================

Release 2.0 runs rx_clk at 6.666 ns on release 1.2's logic, with the loss
flag written in the RTL, a shorter restart and a faster correlator slice.
It is a full rebuild from RTL to GDS in the outline, pin positions and
macro rows of releases 1.0 to 1.2. The release database is the variant
release: the flow's variant base, repaired for hold, slew and capacitance
by ``make eco``. The picture is layout.png in the folder g600, and the
report excerpts quoted below are the text files beside it.

1 Restart
=========

Release 1.2's RTL, folded into rtl/ and run by the locked testbench at
6.666 ns (``signoff run signoff/qtr_g600.toml --only design,bench``),
failed two runs (restart_before.txt):

.. code-block:: text

   fail run/test=reset,seed=6: ... valid soft words again 33 cycles after the rx_clk return
   fail run/test=campaign,seed=9,stops=11: ... valid soft words again 33 cycles after the rx_clk return

A trace showed that the cycles go to a stop over a por_n pulse, where the
rx domain leaves its own reset with a stale configuration transfer and
waits a full round trip through sys_clk for the enabling one. The sequence
was shortened in four places (Nepheline-QTR specification, section 5.2):
the deskew refill overlaps the clear, a loss requests the restart on the
edge that sets the flag, the rx restart and configuration synchronizers
take a request that waited over por_n on the third edge, and a pending
configuration loads on the edge that sees the acknowledge. Counted from the
structure, the worst case is 28 cycles at 6.666 ns, 31 with a metastable
edge at each synchronizer.

=====================================  ==============  ==============
Figure (restart_after.txt)             Release 1.2     Release 2.0
=====================================  ==============  ==============
+test=reset, seed 6                    33, fail        25
+test=campaign, seed 9                 33, fail        25
sign-off's bench_restart_cycles        29              19
campaign at 6.666 ns, worst restart    not run         26 (1,112 timed)
the same on the release netlist        not run         26 (1,112 timed)
campaign at 7.272 ns, worst restart    32              26 (1,119 timed)
worst flag time, both campaigns        140.0 ns        140.0 ns
=====================================  ==============  ==============

Every bench run passes at both periods. The campaign at 7.272 ns passed all
220 runs. At 6.666 ns one of 220 runs failed: reset_ring, seed 9, where
the testbench's check that the outputs are 0 while por_n is low ran in the
same time step in which the testbench set por_n low, 0.5 ns after an
rx_clk edge, and read dec_soft_valid before the reset reached it. The run
stays counted as failed. Every report and register value arrived in every
run. The campaign on the release database's final netlist
(``make campaign CAMPAIGN_NETLIST=build/flow/results/ihp-sg13g2/qtr/release/6_final.v``)
gave the same figures and failed the same run in the same way
(campaign_netlist.txt).

Sign-off's mutants with the locked testbench caught 26 of 30 (26 needed)
and 18 of 20 in control logic (14 needed). Two survivors are new. A ring
reset synchronizer's first stage that is never reset lets the ring domain
leave reset one ring_clk edge early, which a request frame on the second
ring_clk edge after the release would show. A sys_ack_toggle that is never
reset gives one acknowledge that no request can be waiting for, which no
port-level case is known to show.

2 Correlator
============

At 6.666 ns the placed design's worst paths ran into the correlator slices'
accumulators, and the flow could not close them.

=========================================  ==========================  ====================================
Step (report)                              Worst slack                 Path
=========================================  ==========================  ====================================
g1, placed (correlator_before.txt)         -0.35 ns, TNS -12.75 ns     add_copy, 144 loads, 1.0 ns of
                                                                       buffers, then the sums
g1, repair after the tree stage            -0.325 ns after 3,393       the same
                                           rounds
g2, enable after the sum, global route     -0.37 ns                    decision_copy through the negation
(correlator_grt.txt)                                                   count
base, count registered, placed             -0.31 ns                    decision_copy, 72 loads, 1.1 ns of
(correlator_place.txt)                                                 buffers
base, a decision copy a lag, placed        -0.01 ns, TNS -0.01 ns      none of note
=========================================  ==========================  ====================================

The three changes keep every sum on every cycle. A side-by-side simulation
of the slice before the changes and after them over 200,000 random cycles
(Icarus, a bench outside the repository) found no difference in close_sum,
and found 197,091 with the add enable taken out of the new slice.

3 Clock tree
============

The tree builder left the rx arrivals 0.6 to 0.9 ns apart on every
placement tried, mostly inside the combiner's gated branch, whose registers
lie all over the die. Options of the builder did not change that on
release 1.0's placement. The default read 0.875 ns, a buffer distance of
100 um 0.865 ns, obstruction awareness or one sink-clustering level
0.875 ns, and no insertion delay 2.156 ns.

The tree stage now removes every chain buffer above the latest sink and
pads each early leaf ahead of its driver. Padding on the placement
estimate reached 0.300 ns there, but the global route read 0.580 ns and the
extraction 0.609 ns. Padding on a global route of the design reached
0.306 ns, the global route stage 0.324 ns and the extraction 0.396 ns
(tree_trials.txt). The flow pads on global route.

==============================================  ===========  =========  ==========
Stage of base (rx_clk, slow, no derates)        Skew         Sinks      Insertion
==============================================  ===========  =========  ==========
tree builder, placement estimate                0.595 ns     4,762      3.078 ns
after the chain buffers, global route           0.729 ns     4,781      2.900 ns
after padding (918 cells, 20 leaf buffers)      0.300 ns     4,781      2.900 ns
global route stage                              0.393 ns     4,781      2.810 ns
extraction of the routed database               0.419 ns     4,781      2.653 ns
==============================================  ===========  =========  ==========

The extraction figure is scripts/clock_report.tcl on base's 6_final.odb
with the ECO's extraction at slow. sys_clk read 0.325 ns over 462 sinks and
ring_clk 0.246 ns over 95 there. The tree stage's own report, at the end of
the stage, read the placement estimate (0.544 ns) and not the global
route, so it is left out of the table. A second trial (w25) padded to
0.25 ns and read 0.346 ns at global route. It was stopped, since base's
extraction passed.

The ECO changed no tree cell. Comparing the clock nets of base and release
shows one antenna diode added by the ECO's antenna repair on
clknet_0_g_lane[0].u_align.clk, whose wires were routed again, and one
sys_clk sink (u_report.read_gray[1]) resized by the slew repair.

4 Spares, diodes and SRAM input stages
======================================

The tree stage places 754 spare cells in 58 groups with 232 ties, an
sg13g2_buf_4 in front of 349 of the 419 SRAM inputs, a diode on each SRAM
input net and a diode on each of 218 input port nets. A Metal2 keep-out over
every spare output was tried first. The router stalled at 946 markers after
six passes, 929 of them shorts between the keep-outs and the spares' own
tie wires (keepout_route.txt), and the keep-outs were taken out. Without
them base routed to 0 markers in five passes. ``make antenna-strict`` on the
release GDS marked no gate.

5 Repair after routing
======================

``make eco`` extracted base's routed database, repaired 38 slew, one
fanout and one capacitance violation (32 cells resized, one buffer), added
123 hold buffers and routed 318 nets again. Setup on that extraction read
+0.02 ns and hold +0.10 ns after the repair.

6 Run of record
===============

The run of record is ``make signoff`` in a clean checkout of commit
d33be4e with an empty build folder, at the Makefile's settings (NUM_CORES
8, SIGNOFF_JOBS 12). It exited 0 with all seven steps passed, and
``signoff run --release`` on its database gave SIGNOFF PASS for qtr_g600
and qtr. Its 6_final.odb is byte-identical to that of a first clean
checkout, whose steps are detailed below. That run started at commit
34a45cc and was brought forward to 000d87f while the flow ran, before its
sign-off steps began. The commits between them change
the bench runs of the two design descriptions (+test=extremes at seed 11
in place of seed 8, section 1), documents and signoff/pending, and no input
of the flow. The flow's netlists (1_2_yosys.v and the 6_final.v of base
and release) are byte-identical to those of the working checkout's
database, and the two release GDS files differ only in the date stamps of
their library and structure records, so the figures of sections 1 to 5
hold for it (release_run.txt).

Timing before and after the ECO is listed below. Before is the ECO's own
extraction of base, after is sign-off's extraction of release.

===================================  ==========================  ==========================
Figure                               base, ECO's extraction      release, sign-off
===================================  ==========================  ==========================
setup, worst                         +0.02 ns                    +0.015 ns, slow, func
hold, worst                          +0.01 ns, 130 endpoints     +0.079 ns, fast, func
                                     under the 0.1 ns margin
===================================  ==========================  ==========================

The worst setup path at slow runs from lane 3's low SRAM (read) to
g_lane[3].u_align.window_word[27], the capture row at the SRAM's pins. The
worst hold path at fast runs from g_lane[2].u_align.aligned_word[26] to
u_combiner.lane_word[2][26]. The ECO left every hold slack at 0.1 ns or
more on its own extraction, and sign-off's extraction reads this path at
+0.079 ns. The same startpoint drives the SRAM's data input, whose hold
reads +0.092 ns.

The steps of the run are listed below.

=====================  ========================================================================
Step                   Result
=====================  ========================================================================
signoff-600            SIGNOFF PASS qtr_g600, 29 passed, mutants 26 of 30 and 18 of 20
signoff-550            SIGNOFF PASS qtr, 29 passed, mutants 26 of 30 and 18 of 20
views, check-views     VIEWS PASS, 664 port checks at each corner within tolerance
check-spares           80 passed, 754 spare cells in their regions
antenna                ANTENNA PASS, no gate marked by the stricter deck
measure                8 passed, 0 failed (three clock reports, utilization, scan shift,
                       four-state reset, idle power, bad inputs)
=====================  ========================================================================

Both sign-off runs list lock as not applicable, because the clean checkout
has no locked originals beside it. ``signoff run --only lock`` passes for
both configurations in the project's checkout. After the run,
``signoff run --release`` on the same database gave SIGNOFF PASS for
qtr_g600 and for qtr, with 29 checks passed in each.

The project's own rows in signoff/pending stay open. The campaign's failed
run at 6.666 ns (section 1) is a race in the locked testbench, and two
survivors of sign-off's control draw are not reached by any run of the
locked testbench. A sweep at 7.272 ns of the mutated bench of the
550 Mbaud sign-off, over 40 seeds of +test=reset, 20 of +test=ring_stop,
20 of the campaign's reset_ring scenario and 10 of +test=cfg_stopped,
caught neither.
