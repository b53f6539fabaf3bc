.. ===========================================================================
.. eco4.rst: the two-pass ECO on run7, developed in variants eco2 to eco4
.. ===========================================================================

==================================================
Run eco4: buffers first, then repair, on run7
==================================================

Run eco (runs/eco.rst) left three classes open on run7's routed database:
SRAM pin transitions and loads, seven clock pins over 150 ps at typical, and
an rx_clk skew of 0.750 ns at slow. The extraction of run7 showed why.

- The SRAM inputs over their limit were driven from hundreds of micrometres
  away: g_lane[3] u_sram_low B_ADDR[1] by a buf_1 repair buffer 390 um from
  its pin, u_report A_DIN[28] by a delay cell on the far side of its macro.
  The outputs over 64 fF each drove one register 260 um away. OpenROAD's
  repair_design leaves nets driven by a macro pin as they are, and does not
  repair a load pin's transition limit.
- The clock pins over 150 ps hung on nets whose driver stood up to 1,300 um
  from its loads (clknet_5_14_0_clk_comb: driver at (1128, 461) um, five
  loads near (410, 1030) um).
- The rx_clk arrivals (sign-off's extraction, slow, no derates) ran from
  1.886 ns to 2.636 ns. The latest sinks were the ungated registers of
  u_clkrst behind a chain of twelve delay buffers, and the integrator's SRAM
  behind a chain of seven; the chain trim of run eco had stopped after two
  removals where two branches ended level. The earliest sinks were single
  registers that the tree builder had hung on upper tree nets, one level
  ahead of their neighbours.

1 The change
============

``make eco`` now runs two passes, each on its own extraction
(flow/eco_extract.tcl, sign-off's rules and via resistances, capacitance
scaled 1.12 and 0.88 in flow/eco_load.tcl):

1. flow/eco_buffer.tcl on run7's database: a buf_4 just outside the pin halo,
   facing the pin, for each SRAM input over 0.45 ns at slow (driving the pin
   and the antenna diode beside it) and each SRAM output over 54 fF (driving
   the net's loads); a buf_16 at the centre of the far loads of each clock net
   with a register or macro clock pin over 0.15 ns or a tree cell input over
   0.30 ns at slow; a buf_2 ahead of each rx_clk register that hangs on an
   upper tree net and arrives more than 0.10 ns before the domain's median.
   Only new cells move; the nets they change are routed again.
2. flow/eco.tcl on the new extraction: the chain trim (flow/eco_clock.tcl),
   which now tries every chain buffer above the latest sink and accepts a
   removal that narrows the spread or, at equal spread, lowers the number of
   sinks within 50 ps of the latest; then repair_design, setup and hold repair
   as before, and flow/eco_drc.tcl.

The thresholds sit under the limits by the ratio between corners: transitions
at typical are about 0.6 of those at slow for the SRAM pins and 0.85 for the
clock pins, against limits of 0.476 ns and 150 ps there.

2 Rounds
========

=========  ===========================================  ============================================
Variant    Change                                       Reading
=========  ===========================================  ============================================
eco2       first version                                sign-off's parasitics check failed: 31 nets
                                                        without parasitics, because the new buffers
                                                        and their nets had the same names and the
                                                        SPEF reader took a net's nodes for an
                                                        instance's pins; SRAM loads not buffered
                                                        (the timer gives farads, the threshold was
                                                        in picofarads). With those nets unannotated,
                                                        slews passed and rx skew read 0.444 ns
eco3       net names given their own suffix             stopped in the second pass when the unit
                                                        error was found
eco4       loads compared in picofarads                 whole sign-off below
=========  ===========================================  ============================================

The first pass of eco4 placed 41 SRAM input buffers, 8 SRAM output buffers,
6 clock buffers (clknet_5_14_0_clk_comb, clknet_5_11_0_clk_comb,
clknet_4_10__leaf_clk_integ_regs, clknet_4_12__leaf_sys_clk_regs and two on
clknet_1_0_0_rx_clk) and 14 buffers ahead of early registers, and routed 136
nets again. The second pass removed six chain buffers (delaybuf_42, 45, 17,
44, 16 and 55 of rx_clk; predicted spread 0.465 ns with the flow's 5% late
derate), resized 27 cells, added 3 repair and 6 hold buffers, and routed 85
nets again. The ECO took 17 minutes on 8 threads.

3 Sign-off
==========

``signoff run signoff/qtr.toml -j 14 -D variant=eco4`` in the working
checkout, with the ECO scripts that commit 3029f11 holds except that their
loading had not yet moved into flow/eco_load.tcl, and before the pending rows
were removed. The ECO with the committed scripts (variant eco5) gave a
database identical to eco4's, byte for byte.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   19 of 23 items passed
         fail pending/slew/*/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
         fail pending/capacitance/*/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
   PASS  slack        36 of 36 items passed
   FAIL  clocks       22 of 23 items passed
         fail pending/slew/*/typ_1p20V_25C: nothing fails under the pending row ...: remove the row
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   figures: ... power_mw=156 period_ns=7.272 setup_slack_ns=0.37403 hold_slack_ns=0.056555 ...
   SIGNOFF FAIL qtr (not signed off): 28 passed; failed: clocks, electrical

Every item failed only because its pending row had nothing left to hold, and
the rows were removed. scripts/clock_report.tcl on sign-off's extraction:

=========  ==========  ==========  ==========  ================
Clock      slow        typical     fast        insertion, slow
=========  ==========  ==========  ==========  ================
rx_clk     0.444 ns    0.342 ns    0.288 ns    2.439 ns
sys_clk    0.377 ns    0.265 ns    0.205 ns    1.325 ns
ring_clk   0.262 ns    0.200 ns    0.163 ns    0.762 ns
=========  ==========  ==========  ==========  ================

Over 4,690, 460 and 95 sinks. The latest rx_clk sink is still
u_clkrst.shadow[23], 0.056 ns inside the limit at slow.

The picture is layout.png in the folder eco4. The release run (release.rst)
repeats this ECO from a clean checkout.
