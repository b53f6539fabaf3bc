.. ===========================================================================
.. r11.rst: ECO 1.1, diodes, SRAM input buffers and spares, release 1.1
.. ===========================================================================

=============================================
Run r11: ECO 1.1 and release 1.1 at 6344e51
=============================================

Release 1.0's routed database (variant eco, run release) was changed by a
scripted ECO, ``make eco-r11`` (flow/eco_r11.tcl and flow/eco_hold.tcl), into
the variant r11. The ECO puts antenna diodes on the SRAM input and input port
nets that a stricter reading of the kit's antenna deck showed at risk,
buffers the SRAM inputs driven from far away, and places spare cells over the
core. signoff/qtr_r11.toml judges it with the locked limits, a [frozen] table
against release 1.0 and bounds on the change. The picture is layout.png in
the folder r11, with the spares in cyan, the diodes in white and the new
buffers in yellow.

The run of record is ``make signoff`` at commit 6344e51 in a clean checkout,
with the default settings (NUM_CORES 8, SIGNOFF_JOBS 12). It built run7 and
release 1.0's ECO from the RTL, judged release 1.0, ran ECO 1.1, judged it,
and wrote and checked both sets of views and measurements. It took 105
minutes, of which ECO 1.1 took 16 and its sign-off 11. The rebuilt release
1.0 database equals that of run release byte for byte (6_final.odb SHA-256
1fb90235..., 6_final.v 53cd8de5...), and its sign-off again ended in SIGNOFF
PASS with 30 checks passed. After the release, commit 75de635 removed an
unused table from flow/eco_cells.tcl and moved a span computation in
flow/eco_r11.tcl, and ``make eco-r11`` into a scratch variant gave the same
6_final.odb and 6_final.v byte for byte.

1 Why the antenna diodes were missing
=====================================

The SRAMs' LEF gives each input pin a gate area (0.20085 um2 on Metal2 for
A_ADDR[4] of the 256x32 macro) and a partial metal area, so the router's
check sees these pins. It judges each layer with the diffusion that joins
the gate on that layer or below, as the stricter deck does. Its figures for
g_lane[1] u_sram_low A_ADDR[4] (net24798) on release 1.0 were these:

.. code-block:: text

   check_antennas -net net24798 -verbose        (release 1.0)
     Layer: Metal2   Cumulative area ratio:  11.15   Required ratio:   200.00 (Cumulative area)
     Layer: Metal3   Cumulative area ratio: 164.41   Required ratio:   200.00 (Cumulative area)
     Layer: Metal4   Cumulative area ratio: 214.88   Required ratio: 14136.00 (Cumulative area)

The net climbs from the pin on Metal2 to Metal3 and joins its driver, a
buf_2 160 um to the east, only through Metal4, so the piece on Metal2 and Metal3
has no diffusion. The stricter deck measured Metal2 at 84.8 where the router
counts 11.2, since the Metal2 inside the macro behind the pin is not in the
router's figure, and so found 239 against the router's 164. The input buffer
input6638 sits 180 um from the adc_data[34] pin on a single Metal3 run, with
no driver in the block. The router read 198.9 at Metal3 and the deck 200.2.

The flow's antenna repair on run7 saw none of these nets:

.. code-block:: text

   5_1_grt.log   [INFO GRT-0012] Found 62 antenna violations.
                 [INFO GRT-0302] Inserted 53 jumpers for 49 nets.
                 [INFO GRT-0012] Found 13 antenna violations.
                 [INFO GRT-0015] Inserted 23 diodes.
                 [INFO GRT-0012] Found 0 antenna violations.
   5_2_route.log [INFO GRT-0012] Found 9 antenna violations.
                 [INFO GRT-0015] Inserted 12 diodes.
                 [INFO ANT-0002] Found 0 net violations.

2 The change
============

A diode beside each SRAM pin needs no other route than the one that enters
the halo, so the fix is a diode at the cause. Because the router's figure
misses up to 85 of the macro's Metal2, the ECO does not use the router's
check to choose the nets. It gives a diode to each SRAM input net whose
wires, on all layers, exceed 100 times the gate area, and to each input port
net over 150, with no credit for any driver. The diode of an SRAM input sits
42 um from the macro's edge, just outside the 40 um pin halo and level with
the pin. A port's diode sits beside its input buffer.

The attempts are listed below.

=======  ============================================================  ======================================================
Variant  Change                                                        Result
=======  ============================================================  ======================================================
r11a     236 diodes and the spares                                     strict deck: no gate over 200. Sign-off failed
                                                                       electrical (g_lane[1] u_sram_low B_ADDR[5] 0.669 ns
                                                                       and g_lane[0] u_sram_low A_ADDR[6] 0.604 ns against
                                                                       0.595 ns at slow), grid and IR (1,728 supply pins of
                                                                       the spares unjoined) and frozen (an except pattern
                                                                       that matched nothing).
r11b     dont_touch set after global_connect                           stopped, since electrical would still fail
r11c     a buf_4 at the diode's place for SRAM inputs whose net        every check passed but record; strict deck: no gate
         spans over 150 um (183 pins), the diode ahead of it           over 200; hold +0.045 ns, below release 1.0's
r11d     a hold pass on a fresh extraction (4 delay cells)             every check passed but record; hold +0.079 ns
r11      r11d's scripts in a clean checkout                            as r11d: SIGNOFF PASS after the
                                                                       recording run (section 5)
=======  ============================================================  ======================================================

The two SRAM pins of r11a were driven by buf_2 cells 485 um and 422 um away,
and the branch to the diode added the last 0.07 ns. A buffer beside the pin
leaves the long net to the buffer's input, with the diode beside it, and a
short net to the macro. In r11c the router moved wires next to the rerouted
nets, among them the clock wires of the report SRAM and of the register that
drives its A_MEN pin. That path's hold went from +0.086 ns to +0.045 ns at
the fast corner (launch clock 19 ps earlier, capture clock 21 ps later).
flow/eco_hold.tcl extracts the result as sign-off does and runs hold repair
to a margin of 0.075 ns, which added 4 delay cells.

After the change the router's figures for the same nets are these:

.. code-block:: text

   check_antennas -net net24798 -verbose        (release 1.1: driver, buffer input, diode)
     Layer: Metal2   Cumulative area ratio:   0.47   Required ratio:   200.00 (Cumulative area)
     Layer: Metal3   Cumulative area ratio:  38.46   Required ratio: 40308.00 (Cumulative area)
     Layer: Metal4   Cumulative area ratio:  39.82   Required ratio: 54444.00 (Cumulative area)
   check_antennas -net buffer_eco_126_out -verbose   (buffer output to A_ADDR[4])
     Layer: Metal2   Cumulative area ratio:   1.23   Required ratio:   200.00 (Cumulative area)
     Layer: Metal3   Cumulative area ratio:   4.14   Required ratio: 28272.00 (Cumulative area)
   check_antennas -net adc_data[34] -verbose    (port, input6638 and its diode)
     Layer: Metal2   Cumulative area ratio:   3.59   Required ratio:   200.00 (Cumulative area)
     Layer: Metal3   Cumulative area ratio: 201.38   Required ratio: 40308.00 (Cumulative area)

The diode joins each piece on the lowest layer that reaches it, so the
required ratio rises to the diode's allowance from Metal3 up, and the
macro's pin hangs on a 40 um net from the buffer.

3 Antennas under the stricter deck
==================================

``make antenna-strict`` ran on each GDS with the limit of 200, in 9 to 13
minutes a run on two threads. The results are listed below.

==========================================  ===========  =====================================
GDS                                         Gate shapes  Worst
                                            over 200
==========================================  ===========  =====================================
release 1.0 (run release)                   10           239.0, inside g_lane[1] u_sram_low
r11a                                        0            none marked
r11c                                        0            none marked
release 1.1 (run r11)                       0            none marked
==========================================  ===========  =====================================

Each gate of release 1.0 is marked on two gate shapes: the five gates are
three inside SRAMs (239.0, 210.3 and 205.5) and the input buffers input6638
and input6710 (200.2). The run on release 1.0's GDS is the check's failure on
a bad input.

4 Spare cells
=============

``make check-spares`` in run r11 counted the spares as planned in every
region, each within 100 um of its unit's registers, every input tied, every
output open and every spare kept (80 checks passed).

==========  ======  =====  ==========  ====
Region      Groups  Gates  Flip-flops  Ties
==========  ======  =====  ==========  ====
lane 0      5       50     10 rx       20
lane 1      5       50     10 rx       20
lane 2      5       50     10 rx       20
lane 3      5       50     10 rx       20
combiner    12      120    24 rx       48
integrator  9       90     18 rx       36
report      3       30     3 rx, 3 sys 12
regs        4       40     8 sys       16
ring        3       30     6 ring      12
clkrst      3       30     3 rx, 3 sys 12
total       54      540    108         216
==========  ======  =====  ==========  ====

5 Frozen figures and sign-off
=============================

Sign-off's frozen check against release 1.0 passed every item (logic, pins,
outline, clock tree and placement, the 108 spare flip-flops excepted by
name). Its figures and the goals of signoff/qtr_r11.toml are listed below.

=============  =====  ==========================================================
Figure         Value  Goal
=============  =====  ==========================================================
cells_added    1051   at most 1,100 (648 spares, 216 ties, 183 buffers, 4 hold
                      cells; the diodes are not counted as cells)
cells_moved    0      0
cells_removed  0      0
cells_resized  0      0
nets_rerouted  1020   at most 1,200 (635 nets of new cells, 8 of the hold pass,
                      the rest moved by the router beside them)
=============  =====  ==========================================================

.. code-block:: text

   signoff run signoff/qtr_r11.toml -j 12 -D variant=r11 --out build/signoff/qtr-r11
   PASS  frozen       6 of 6 items passed
           note: logic: frozen.except allows 108 changes
           note: clock_tree: frozen.except allows 108 changes
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  antenna      1 of 1 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  goals        11 of 11 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for qtr_r11: run once with --record, and commit it
   figures: ... power_mw=156.32 period_ns=7.272 setup_slack_ns=0.37256 hold_slack_ns=0.078538 ...
   SIGNOFF FAIL qtr_r11 (not signed off): 30 passed; failed: record

The release 1.1 figures beside release 1.0's are listed below. Hold and the
SRAM input transition are better. Setup at slow lost 1.5 ps in func and
19 ps in shift, because the router moved clock and data wires beside the
rerouted nets (the worst func path, in lane 2's correlator slice, is the same
as release 1.0's, with its launch clock 1 ps later). The SRAM output load and
the clock-pin transition moved by under 1 fF and 0.2 ps in the same way. The
static IR drop rose, on VSS from 1.94 to 2.38 mV, with the current of the new
buffers and hold cells, and it stays under a tenth of the 30 mV limit.

==================================  ===================  ===================  ===========
Item                                Release 1.0          Release 1.1          Limit
==================================  ===================  ===================  ===========
setup, func, slow                   +0.374 ns            +0.373 ns            0
setup, shift, slow                  +4.852 ns            +4.834 ns            0
hold, fast (both modes)             +0.057 ns            +0.079 ns            0
SRAM input transition, slow         0.525 ns             0.481 ns             0.595 ns
SRAM input transition, typical      0.308 ns             0.282 ns             0.476 ns
SRAM output load, slow              53.6 fF              54.5 fF              64 fF
clock-pin transition, typical       105.7 ps             105.8 ps             150 ps
rx_clk skew, slow (clock_report)    0.444 ns             0.447 ns             0.5 ns
IR drop, VDD                        2.56 mV (0.213%)     2.61 mV (0.218%)     2.5%
IR drop, VSS                        1.94 mV (0.161%)     2.38 mV (0.198%)     2.5%
power, workload, typical            156.0 mW             156.3 mW             none
idle power, standard cells          6.07%                6.06%                15%
final utilization                   57.19%               57.84%               none
==================================  ===================  ===================  ===========

6 Own measurements and views
============================

``scripts/measure.sh r11`` ended with 8 passed, 0 failed: rx_clk skew
0.447 ns over 4,690 sinks and insertion 2.442 ns at slow (0.344 and
1.612 ns at typical, 0.289 and 1.146 ns at fast), sys_clk 0.376 ns over 460
sinks, ring_clk 0.263 ns over 95 sinks, with 20 tied SRAM clock pins and
108 tied spare clocks left out; utilization 52.68% at the floorplan and
57.84% final; 8 chains and 5,154 flip-flops shifted intact; control outputs
known from 600 ns; idle power 6.06%; every bad input caught. ``make views
VARIANT=r11`` and ``make check-views VARIANT=r11`` passed with 663, 663 and
664 port checks within tolerance (sign-off less view -0.327 to +0.020 ns at
slow).

7 Record and release bars
=========================

``signoff run signoff/qtr_r11.toml -j 12 -D variant=r11 --record`` on the
same database in the clone passed 30 checks (record not compared) in 10
minutes and added the qtr_r11 rows to runs/signoff.csv, committed as
07142ff. The clone was brought to that commit, which changes no design or
flow input, and the release bars were applied to the same database:

.. code-block:: text

   signoff run signoff/qtr_r11.toml -j 12 -D variant=r11 --release --out build/signoff/qtr-r11-release
   PASS  frozen       6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        11 of 11 items passed
   PASS  record       26 of 26 items passed
   SIGNOFF PASS qtr_r11: 31 passed; not applicable: rebuilt, levels, faults

It took 11 minutes. Nothing was open.

8 Not run
=========

The kit's extra DRC rules were not run (sign-off leaves them out above
10,000 cells). The spare cells' use was not tried: no metal change was made
with them, and the timing of a spare flip-flop joined to a leaf net is
unknown until it is. The stricter antenna deck is a reading of the kit's
deck for this design, not a rule of the kit.
