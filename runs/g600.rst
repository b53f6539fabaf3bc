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
