.. ===========================================================================
.. release.rst: make signoff from a clean checkout, release 1.0
.. ===========================================================================

=====================================
Run release: release 1.0 at 3029f11
=====================================

Commit 3029f11 was cloned into an empty folder, with no build folder, and
``make signoff`` was run there with the default settings (NUM_CORES 8,
SIGNOFF_JOBS 12). It built run7 from the RTL, ran the two ECO passes into the
variant eco, ran the whole sign-off, wrote and checked the views and ran
scripts/measure.sh. It took 75 minutes: the flow 30, the ECO 17, sign-off 11
and the views and measurements the rest. The picture is layout.png in the
folder release.

The flow's databases equal those of run7 in the working checkout byte for
byte (1_synth.odb to 6_final.odb), and the ECO's 6_final.odb and 6_final.v
equal those of eco4 (runs/eco4.rst), so the runs in that record and this one
describe one layout.

1 Sign-off
==========

.. code-block:: text

   signoff run signoff/qtr.toml -j 12 -D variant=eco --out build/signoff/qtr-eco
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  record       26 of 26 items passed
   figures: ... power_mw=156 period_ns=7.272 setup_slack_ns=0.37403 hold_slack_ns=0.056555 ...
   SIGNOFF PASS qtr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The worst items that passed are listed below.

==================================  ==============================================  ===========
Item                                Worst                                           Limit
==================================  ==============================================  ===========
setup, func, slow                   +0.374 ns                                       0
setup, shift, slow                  +4.852 ns                                       0
hold, fast (both modes)             +0.057 ns                                       0
SRAM input transition, slow         0.525 ns, g_lane[1] u_sram_low A_DIN[31]        0.595 ns
SRAM input transition, typical      0.308 ns, the same pin                          0.476 ns
SRAM output load, slow              53.6 fF, g_lane[3] u_sram_high B_DOUT[13]       64 fF
clock-pin transition, typical       105.7 ps, u_ring_node.ring_req_addr[5]          150 ps
port register skew, rx_clk, slow    0.224 ns                                        0.5 ns
IR drop                             0.21% VDD, 0.16% VSS                            2.5%
power, workload, typical            156.0 mW                                        none
==================================  ==============================================  ===========

Sign-off's notes name what it did not check: the kit's extra DRC rules
(left out above 10,000 cells), density, the SRAMs' insides, glitch power,
and crossings inside the SRAMs. Mutants caught 26 of 30 (all) and 17 of 20
(control).

2 Own measurements
==================

scripts/measure.sh eco ended with 8 passed, 0 failed.

======================  =========================================================================
Measurement             Result
======================  =========================================================================
clock_report, slow      rx_clk skew 0.444 ns over 4,690 sinks, insertion 2.439 ns; sys_clk 0.377 ns,
                        1.325 ns; ring_clk 0.262 ns, 0.762 ns
clock_report, typical   rx_clk 0.342 ns, 1.609 ns; sys_clk 0.265 ns; ring_clk 0.200 ns
clock_report, fast      rx_clk 0.288 ns, 1.144 ns; sys_clk 0.205 ns; ring_clk 0.163 ns
utilization             52.68% at the floorplan, 57.19% final
scan_shift              8 chains, 5,154 flip-flops, every bit intact
four_state              control outputs known from 600 ns to 10,028 ns
idle_power              6.040 of 99.443 mW, 6.07% (limit 15%)
bad_cases               every bad input caught
======================  =========================================================================

The idle power splits as shown below, in mW. Half of it is the rx tree and
registers ahead of the gates (clock monitor, restart and idle logic,
configuration shadow), and 37% is sys_clk, which has no gate of its own.

==================================  ==========  =========  =====
Part                                Clock tree  Registers  Share
==================================  ==========  =========  =====
rx_clk, ahead of every gate         2.152       0.874      50.1%
rx_clk, behind the four lane gates  0.008       0.532      8.9%
rx_clk, behind the other two gates  0.004       0.015      0.3%
sys_clk                             1.238       1.018      37.3%
logic driven by input ports         .           .          3.0%
==================================  ==========  =========  =====

``make check-views`` passed on the views written from sign-off's extraction:
663, 663 and 664 port checks within tolerance at slow, typical and fast, with
sign-off less view from -0.327 to +0.020 ns at slow.

3 Record and release bars
=========================

``signoff run signoff/qtr.toml -j 12 -D variant=eco --record`` on the same
database wrote runs/signoff.csv (SIGNOFF PASS, 29 passed, record not
compared), and the file was committed. A run with both --release and --record
is refused, because a release compares its figures with the record.

The release bars were then applied to the same database in the clone, brought
to commit ecc8314 (the record, with no change to any design or flow input):

.. code-block:: text

   signoff run signoff/qtr.toml -j 12 -D variant=eco --release --out build/signoff/qtr-release
   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       22 of 22 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       26 of 26 items passed
   SIGNOFF PASS qtr: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 14 minutes. Nothing was open.

4 Antennas under a stricter deck
================================

Sign-off's antenna and DRC checks pass, but the kit's antenna deck counts a
driver that only a higher metal joins as protection. The deck was also run on
the release GDS with that credit taken away and only a diode of over
0.16 um2 on the net accepted (KLayout, one core, 13 minutes). It reported five
gates over the ratio of 200, each on two gate polygons and on every layer from
Metal3 up, listed below.

=====================================================  =================  ======================
Gate (point of the gate polygon, um)                   Cumulative ratio   Wires
=====================================================  =================  ======================
inside g_lane[1] u_sram_low (422.96, 635.99)           239.0              Metal2 84.8, Metal3 153
inside g_lane[0] u_sram_high (1105.68, 132.04)         210.3
inside g_lane[1] u_sram_high (1094.96, 598.15)         205.5
input buffer input6638 (179.10, 319.99)                200.2              Metal3 198.6
input buffer input6710 (179.10, 251.95)                200.2
=====================================================  =================  ======================

The three SRAM gates sit on input nets that have no antenna diode beside the
macro's pin (two-pin nets from the driver to the pin). A diode beside each
such pin, placed in the ECO's first pass, is the expected fix, and it was
not made for this release. The sign-off command's notes on this stricter
reading let a ratio of up to 220 stand, so the 239 inside g_lane[1]
u_sram_low is open and the other four lie within that allowance.
