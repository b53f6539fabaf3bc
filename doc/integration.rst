.. ===========================================================================
.. integration.rst: integration notes for the chip team
.. ===========================================================================

==================================
Nepheline-QTR integration notes
==================================

1 Block
=======

``qtr`` is the quadrant tracking receiver of the modem ASIC, one flat hard
block on IHP SG13G2 with ten two-port SRAMs. It sits between the quad ADC
(west), the decoder (east), and the pointing controller and housekeeping
register ring (north). It runs on three asynchronous clocks: rx_clk from
the ADC, sys_clk at 50 MHz and ring_clk at 25 MHz. Ports, registers and
behaviour are given in Nepheline-QTR interface, and the design in
Nepheline-QTR specification. This document gives what the views do not
carry.

Release 2.1 is one die in two speed grades: the 600 Mbaud grade with
rx_clk at 150 MHz (6.666 ns) and the 550 Mbaud grade at 137.5 MHz
(7.272 ns). The grade is told apart by the die's part number at chip
level. The ID register reads 0x51540102 in both, as in releases 1.2 and
2.0, since no register or field differs. Release 2.1 is a drop-in for
release 2.0 and for releases 1.0 to 1.2: the same outline (2049.12 x
1462.86 um), pin positions, macro rows and layers. It has release 1.2's
register map, including STATUS.LOST_SEEN, and release 2.0's shorter
restart after an rx_clk stop (section 7).

Figures marked r21 are from release 2.1's run of record (run r21):
``make signoff`` in a clean checkout of commit 778c9a1, which builds the
flow's variant base, repairs it by ``make eco`` into the variant release,
judges it by ``signoff run signoff/qtr_g600.toml`` and by ``signoff run
signoff/qtr.toml`` (the 550 Mbaud limits), writes and checks the views and
measures it by ``scripts/measure.sh release``. Timing figures are the
600 Mbaud grade's unless marked.

2 Views
=======

The views below are delivered with the block. ``make views
VIEWS_VARIANT=name`` writes them into build/views/name from the variant's
routed database and from sign-off's extraction of each corner, which it
takes from build/signoff/qtr_g600-name/parasitics (``SPEF_DIR=`` names
another folder). The variant is release unless named. The recipe stops when
an extraction is missing, so it runs after sign-off's parasitics step.

==================  ======================================================  =====================================
View                Content                                                 File
==================  ======================================================  =====================================
GDS                 routed layout with the SRAM macros                      qtr.gds
LEF                 abstract with pins, obstructions on Metal1 to           qtr.lef
                    TopMetal1, supply pins on TopMetal1
Liberty             timing model at slow (1.08 V, 125 C), typical           qtr_slow.lib, qtr_typ.lib,
                    (1.20 V, 25 C) and fast (1.32 V, -40 C)                 qtr_fast.lib
Netlist             final Verilog netlist with scan chains, without         qtr.v
                    filler cells
SPEF                sign-off's extraction, maximum RC at slow, minimum      qtr_slow.spef, qtr_typ.spef,
                    at fast                                                 qtr_fast.spef
SDC                 constraints of both modes at each grade, the grade's    qtr_func.sdc, qtr_shift.sdc,
                    rx_clk period and the crossing bounds                   qtr_func_g550.sdc,
                                                                            qtr_shift_g550.sdc, qtr_grade.sdc,
                                                                            qtr_crossings.sdc
==================  ======================================================  =====================================

The functional and shift constraints take the rx_clk period from
qtr_grade.sdc, which gives the 600 Mbaud grade's 6.666 ns. For the
550 Mbaud grade, qtr_func_g550.sdc and qtr_shift_g550.sdc set 7.272 ns and
then read them. The rx_clk setup uncertainty is 3% of the period in both
grades (0.200 ns and 0.218 ns).

Each Liberty view is written by write_timing_model in a session of its own,
because with several corners loaded the fast view takes the slow
clock-to-output. The sessions read constraints/qtr_views.sdc, which is the
functional mode of the 600 Mbaud grade without set_driving_cell, so that no
arc carries the sg13g2_buf_4 that sign-off puts on every input, the clock
pins included. The integrator's own drivers are timed into the pin
capacitances of the view. The arcs are nominal. The OCV derates of sign-off
are not in them and are applied at the next level. Each output has one
clock-to-output arc, the latest path at that corner, so hold at a
downstream register is read from the fast view. VDD and VSS are supply pins
of the cell.

``make check-views VIEWS_VARIANT=name`` holds the views to each other and
to sign-off's timing of the same variant at the 600 Mbaud grade, in
build/signoff/qtr_g600-name (``SIGNOFF_DIR=`` names another run). It needs
the KLayout Python module, which ``$PYTHON_EXE`` has. The netlist, the LEF,
each Liberty view, each SPEF and the GDS labels must have the same ports
with the same directions, every signal pin must lie on the block's edge
with its label on it, and VDD and VSS must be TopMetal1 pins. Each SPEF
must be the file that sign-off extracted, and the netlist must hold the
cell instances of the netlist that sign-off wrote of the database it
judged, so views of a database rebuilt after sign-off fail.

Timing is compared at every port that sign-off reports in func at each
corner. From the view's setup, hold or clock-to-output arc, the script
predicts sign-off's slack. It adds the port's budget and the clock's
uncertainty from sign-off's SDC, the mean clock arrival that the SDC
referenced, and the delay of sign-off's sg13g2_buf_4 on the clock pin and
on the data pin, taken from the kit's Liberty into the view's pin
capacitance. Sign-off's slack must then lie at most 50 ps above the
prediction and at most 5% of the derated delays plus 50 ps below it. The
5% is sign-off's OCV derate, which only lowers the slack. The derated
delays are the clock driver, the clock-to-output arc and the reference
arrival at an output, and at an input the reference arrival, the data
driver, twice the domain's latest insertion and the arc. The 50 ps covers
the driver delay into a lumped capacitance where sign-off sees the net's
RC, and the ideal pin transition of the views. A slow view written from
the typical corner, and views with the clock driver in their arcs, were
tried on an earlier run (run eco1) and both fell outside. por_n is not
compared, because it has no port budget but a bound of one rx_clk period
that ignores clock latency.

The check on the views of release 2.1, written by scripts/write_views.tcl
from sign-off's extraction and held to sign-off's timing at the 600 Mbaud
grade, is summarized below. Every port check lay within its tolerance at
every corner.

=======  ============  =============================  =======
Corner   Port checks   Sign-off less view             Run
=======  ============  =============================  =======
slow     663           -0.357 to +0.020 ns            r21
typical  663           -0.215 to +0.026 ns            r21
fast     663           -0.137 to +0.030 ns            r21
=======  ============  =============================  =======

The views were not held to sign-off's timing at the 550 Mbaud grade's
period.

3 Pins
======

The pin sides are fixed and are listed below. Positions and layers are
given by the LEF.

===============================================================  ==========  =============================================
Ports                                                            Side        Place
===============================================================  ==========  =============================================
adc_data, quadrants 0 and 1                                      west        beside the south lane band
adc_data, quadrants 2 and 3                                      west        beside the north lane band
rx_clk                                                           west        between the two groups of ADC pins
dec_soft_data, dec_soft_valid, dec_decision, dec_decision_valid  east        middle of the edge
pnt_*, ring_*, sys_clk, ring_clk, por_n                          north       east part of the edge
scan_en, scan_mode, scan_in, scan_out                            north       east part of the edge
===============================================================  ==========  =============================================

Sign-off times every input as driven by a sg13g2_buf_4 and every output
as loaded with 10 fF.

4 Clocks
========

The three clocks are asynchronous to each other and need no balancing
against each other. Their sources are listed below. rx_clk runs at the
frequency of the die's speed grade.

===================  =========  =========  ==========================================  ==========================================
Clock                Frequency  Period     Source                                      Behaviour
===================  =========  =========  ==========================================  ==========================================
rx_clk, 600 Mbaud    150 MHz    6.666 ns   ADC, forwarded with its data, west pin      stops when the front end powers down or
                                                                                       loses lock
rx_clk, 550 Mbaud    137.5 MHz  7.272 ns   as above                                    as above
sys_clk              50 MHz     20 ns      terminal reference, north pin               always running
ring_clk             25 MHz     40 ns      housekeeping controller, north pin          stopped between ring transactions
===================  =========  =========  ==========================================  ==========================================

The insertion of each tree is given below in ns for release 2.1, as the
earliest and latest arrival of the rising edge. The view figures are the
rising minimum and maximum clock tree paths of the Liberty view from the
pin, without a driver. The measured figures are scripts/clock_report.tcl
on the release database with sign-off's extraction of the corner, with the
sg13g2_buf_4 on the clock pin and without derates, over every register and
SRAM clock pin. The 20 tied BIST clock pins of the SRAMs and the 116 tied
clock pins of the spare flip-flops are left out. The mean arrival is sign-off's figure for the
corner, which the port budgets count from. It is the mean over the
domain's register clock pins, the SRAMs aside, of each pin's arrival
midway between its early and late derated values, with the same driver.
The tree does not depend on the grade, and sign-off gave the same mean
arrivals under the 550 Mbaud limits.

==========  ========  ==============  ==============  ========  ========  ============  =======
Clock       Corner    View            Measured        Skew      Sinks     Mean arrival  Run
==========  ========  ==============  ==============  ========  ========  ============  =======
rx_clk      slow      1.959 to 2.411  2.245 to 2.698  0.453     4,789     2.298         r21
rx_clk      typical   1.249 to 1.598  1.414 to 1.764  0.350     4,789     1.464         r21
rx_clk      fast      0.851 to 1.133  0.948 to 1.230  0.283     4,789     0.990         r21
sys_clk     slow      0.854 to 1.174  1.140 to 1.465  0.325     642       1.227         r21
sys_clk     typical   0.554 to 0.828  0.713 to 0.985  0.272     642       0.798         r21
sys_clk     fast      0.392 to 0.626  0.481 to 0.718  0.237     642       0.560         r21
ring_clk    slow      0.372 to 0.562  0.504 to 0.695  0.191     95        0.580         r21
ring_clk    typical   0.244 to 0.391  0.319 to 0.468  0.148     95        0.377         r21
ring_clk    fast      0.172 to 0.288  0.214 to 0.332  0.117     95        0.259         r21
==========  ========  ==============  ==============  ========  ========  ============  =======

The ADC forwards rx_clk with its data, and its window (data changes 3.3 to
4.0 ns after rx_clk rises) is timed at the block's pins. The rx tree
delays the clock at the ADC capture registers against that window, which
is why rx insertion is capped at 3.0 ns. A later clock at the capture
registers uses up hold slack, and the slacks in section 5 give what is
left. The chip must bring rx_clk and adc_data from the ADC to the block's
pins with no more relative delay than those slacks allow. The clock may
arrive later than the data by at most the ADC's hold slack, and the data
later than the clock by at most its setup slack at the grade's period.

The decoder, the pointing controller and the register ring are on-chip
neighbours clocked from the same distributed clocks. Their budgets count
from the mean arrival of the clock at the block's registers, so each
neighbour's clock must be balanced to that mean arrival. The views give
the same arrival less the driver, from the clock pin.

5 Port budgets
==============

The budgets of the functional mode and the worst slack that sign-off
reported over the three corners at the 600 Mbaud grade are listed below.
An ADC budget counts from rx_clk at the pins, every other one from the mean
arrival of its clock (section 4). The budgets are the same in nanoseconds
at both grades. Budgets apply in func. In shift, every port keeps its
functional budget on the 40 ns clocks, and the scan ports have 8 ns.

========  =====================================  =================  ========  =================  =================  =======
Clock     Ports                                  Budget (max, min)  Counted   Worst setup slack  Worst hold slack   Run
                                                                    from
========  =====================================  =================  ========  =================  =================  =======
rx_clk    adc_data (in)                          4.0, 3.3 ns        pin       3.151 ns, fast     1.072 ns, slow     r21
rx_clk    dec_decision, dec_decision_valid (in)  2.9, 0.0 ns        mean      1.646 ns, slow     0.242 ns, fast     r21
rx_clk    dec_soft_data, dec_soft_valid (out)    3.3, 0.0 ns        mean      2.334 ns, slow     0.109 ns, fast     r21
sys_clk   pnt_report_ready (in)                  8.0, 0.0 ns        mean      7.669 ns, slow     0.180 ns, fast     r21
sys_clk   pnt_report_data, pnt_report_valid,     9.0, 0.0 ns        mean      9.240 ns, slow     0.148 ns, fast     r21
          pnt_report_first, pnt_rx_lost (out)
ring_clk  ring_in_data, ring_in_frame (in)       20.0, 0.0 ns       mean      17.457 ns, slow    0.345 ns, fast     r21
ring_clk  ring_out_data, ring_out_frame (out)    18.0, 0.0 ns       mean      20.193 ns, slow    0.121 ns, fast     r21
rx_clk    scan_in[5:0], scan_out[5:0]            2.0, 0.0 ns        mean      2.725 ns, slow     0.121 ns, fast     r21
sys_clk   scan_in[6], scan_out[6]                4.0, 0.0 ns        mean      13.884 ns, slow    0.205 ns, fast     r21
ring_clk  scan_in[7], scan_out[7]                8.0, 0.0 ns        mean      29.505 ns, slow    0.352 ns, fast     r21
========  =====================================  =================  ========  =================  =================  =======

Sign-off of the same database under the 550 Mbaud limits, at 7.272 ns,
gave worst setup slacks of 3.739 ns on adc_data at fast, and of 2.234 ns on
the decisions, 2.922 ns on the soft outputs and 3.312 ns on scan_in[5:0]
and scan_out[5:0] at slow. Its hold slacks and its sys_clk and ring_clk
setup slacks are those of the table.

An input budget is the latest and earliest arrival of the data after the
clock edge outside, and an output budget is the time that the receiver
needs before and after its edge. por_n is asynchronous. Its wire to the
reset synchronizers is bounded by one rx_clk period without clock latency,
which is 6.666 ns at the 600 Mbaud grade and 7.272 ns at the 550 Mbaud
grade.

6 Reset release
===============

por_n is asserted asynchronously. While it is low, the control outputs
(dec_soft_valid, pnt_report_valid, pnt_report_first, pnt_rx_lost and
ring_out_frame) are 0.
Each domain releases the reset on its own clock, as listed below. A domain
whose clock is stopped when por_n rises stays in reset until the clock
runs, and no port of a domain accepts a transfer while that domain is in
reset.

==========  =================================================  ====================================================
Domain      Released at                                        Registers
==========  =================================================  ====================================================
sys_clk     second sys_clk edge after por_n rises              register bank, report reader, clock monitor
ring_clk    second ring_clk edge after por_n rises             ring node (each transaction starts with two idle
                                                               cycles, which cover the release)
rx_clk      second rx_clk edge after por_n rises               rx clock control, restart and idle sequencing
rx_clk      third rx_clk edge after por_n rises                alignment buffers, combiner, correlator,
                                                               integrator and report writer, one stage each
==========  =================================================  ====================================================

The least recovery and removal slacks of run r21 in func at the 600 Mbaud
grade were 3.328 ns and 0.954 ns at slow, 4.501 ns and 0.559 ns at typical,
and 5.141 ns and 0.356 ns at fast. Under the 550 Mbaud limits the least
recovery slacks were 3.916 ns, 5.088 ns and 5.729 ns at the same corners,
and the removal slacks were the same as at 600 Mbaud.

7 Clock stop and restart
========================

sys_clk must always run. rx_clk may stop at any time, and ring_clk may stop
between ring transactions. The behaviour seen at the ports is listed below
with the limits of the specification and the worst cases of the testbench's
two rx_stop runs (seeds 1 and 2), on random-phase stops of rx_clk, in
sign-off at each grade's period. The flag limit is in nanoseconds and the
restart limit in rx_clk cycles of the grade, counted as in Nepheline-QTR
interface, section 6.3.
Sign-off's gate-level simulation of the same runs, on the synthesized and
the final netlist, gave the same figures at both grades.

=================================================  ===============  ==================  ==================  =======
Event at the ports                                 Limit            600 Mbaud grade     550 Mbaud grade     Run
=================================================  ===============  ==================  ==================  =======
pnt_rx_lost rises after the last rx_clk edge       200 ns           139 and 133 ns      131 and 137 ns      r21
pnt_rx_lost falls after rx_clk returns             none             98 and 107 ns       111 and 108 ns      r21
valid soft words after rx_clk returns              32 cycles        20 and 22 cycles    18 and 24 cycles    r21
register writes or reports lost                    none             none                none                r21
=================================================  ===============  ==================  ==================  =======

dec_soft_valid falls at a restart and rises again with the first word made
of fresh samples. The interval that a stop cuts is reported with its
interrupted flag, and a register written while rx_clk is stopped takes
effect when it returns. Idle, entered by clearing RX_CTRL.ENABLE, drops
dec_soft_valid before the lane, combiner and integrator clocks stop.
Nepheline-QTR interface, section 6, gives the details. The stop and restart
campaign of release 2.1 over every scenario, on the RTL and on the final
netlist at both periods, is given in the record of run r21, section 5.

8 Scan
======

The block has eight scan chains, stitched after placement. In shift,
scan_mode and scan_en are 1, every clock pin runs at 25 MHz in both
grades, and por_n is held at 1. With scan_mode at 1 every register's reset
is driven from por_n directly, the restart request is held inactive, and
the clock gates pass the clock while scan_en is 1. The reset
synchronizers and reset stage registers are not on a chain. In func,
scan_en and scan_mode must be 0.

The chains measured by scripts/scan_shift.sh on release 2.1's database,
each shifting intact after exactly its length, are listed below.

=============  ==========  ==============  =======
Chains         Clock       Flip-flops      Run
=============  ==========  ==============  =======
0 and 3        rx_clk      787 each        r21
1, 2, 4 and 5  rx_clk      788 each        r21
6              sys_clk     618             r21
7              ring_clk    91              r21
=============  ==========  ==============  =======

9 Power
=======

9.1 Supply pins and grid
------------------------

The block has one supply, VDD, and ground, VSS. Both are vertical
TopMetal1 straps that run the full height of the block and are its supply
pins. Inside, the straps feed the Metal1 followpin rails through via
stacks, and horizontal Metal5 straps over each SRAM feed the SRAMs' Metal4
bars. Signals use Metal1 to Metal5. The grid of release 2.1 is listed
below.

===================  ==================================================  =======
Item                 Value                                               Run
===================  ==================================================  =======
die                  2049.12 x 1462.86 um                                r21
TopMetal1 straps     27 VDD and 27 VSS, 2.2 um wide, 75.6 um pitch,      r21
                     VDD from x = 60.38 um, VSS from x = 22.58 um
Metal5 core straps   2.0 um wide, 75.6 um pitch, joined to TopMetal1     r21
Metal5 SRAM straps   a pair every 20 um over each SRAM                   r21
Metal1 rails         0.44 um followpins                                  r21
===================  ==================================================  =======

9.2 IR drop
-----------

The specification limits the static IR drop to 2.5% on each rail, which is
30 mV at 1.20 V. In a hierarchy the drops of the levels add, so the block
takes a share of that limit and the chip grid gets the rest. Sign-off
measured the block's drop at the typical corner and the full-load power of
the workload at the 600 Mbaud grade (179.1 mW with the SRAMs), fed ideally
along the whole length of every TopMetal1 strap. The chip grid must
therefore contact every strap along its length, and deliver the supply to
the straps within the remainder below.

=====  ==================  ==============  ======================  =======
Rail   Block drop          Share of limit  Left to the chip grid   Run
=====  ==================  ==============  ======================  =======
VDD    2.63 mV (0.220%)    8.8%            27.4 mV                 r21
VSS    2.60 mV (0.217%)    8.7%            27.4 mV                 r21
=====  ==================  ==============  ======================  =======

Under the 550 Mbaud limits the workload draws 164.3 mW with the SRAMs, and
sign-off measured 2.41 mV on VDD and 2.38 mV on VSS, so the remainders
above cover both grades.

9.3 Idle power
--------------

In idle, rx_clk runs with no link and RX_CTRL.ENABLE cleared, which is the
satellite's state for most of each orbit. Its standard-cell power must be
at most 15% of full load. scripts/idle_power.sh runs sign-off's power check
on the workload run's full-load window (15,372 to 75,366 ns) and its idle
window (79,306 to 87,306 ns) at the 600 Mbaud grade, at the typical corner
with sign-off's extraction. The SRAMs' own power is left out. The ratio was
not measured at the 550 Mbaud grade for release 2.1.

The script then sums sign-off's figure of every instance by clock domain
and by group, with the groups that sign-off uses: clock tree (every cell
whose output carries a clock, clock gates included), registers and logic.
A tree cell or register belongs to the clock that reaches it. Logic belongs
to the domain whose registers or SRAM ports reach it, to the input ports
where no register does, and to crossing where several domains do. The
tree and the registers of a domain are further split by the clock gate
that they sit behind, or as ahead of every gate. The parts must sum to
sign-off's standard-cell figure, and each group to sign-off's own figure
for it, within 0.1% of the total, or the script fails. The sums use
sign-off's own instance figures, so only rounding can differ.

The idle window of release 2.1 is split below (``scripts/idle_power.sh
r21ck``, 7.669 mW against 117.430 mW at full load, 6.53%).

==========================================================  ==========  ==========  ========  ==========  ======  =======
Part of the idle figure                                     Clock tree  Registers   Logic     Total       Share   Run
==========================================================  ==========  ==========  ========  ==========  ======  =======
rx_clk, ahead of every gate (97 tree cells, 139 registers)  2.920 mW    0.959 mW              3.878 mW    50.6%   r21
rx_clk, behind the four lane gates                          0.010 mW    0.579 mW              0.589 mW    7.7%    r21
rx_clk, behind the combiner gate                            0.003 mW    0.013 mW              0.016 mW    0.2%    r21
rx_clk, behind the integrator gate                          0.003 mW    0.001 mW              0.003 mW    0.0%    r21
rx_clk, logic                                                                       0.008 mW  0.008 mW    0.1%    r21
sys_clk (ungated tree, 640 registers, logic)                1.549 mW    1.411 mW    0.002 mW  2.963 mW    38.6%   r21
ring_clk (stopped in the window)                            0.000 mW    0.000 mW    0.000 mW  0.000 mW    0.0%    r21
logic reached from input ports only                                                 0.210 mW  0.210 mW    2.7%    r21
tie, spare and filler cells, crossing logic                             0.000 mW    0.001 mW  0.001 mW    0.0%    r21
total                                                       4.484 mW    2.963 mW    0.221 mW  7.669 mW    100%    r21
==========================================================  ==========  ==========  ========  ==========  ======  =======

The clock gates leave the rx trunk ahead of them running, and its buffers
and the registers ahead of the gates are over half of the idle figure.
Behind the closed lane gates, the ADC capture registers still draw internal
power, because adc_data keeps changing in idle. The always-running sys
domain is about two fifths of the figure.

10 SRAM input stages, diodes and spare cells
============================================

10.1 SRAM input stages and antenna diodes
-----------------------------------------

Read strictly, the kit's antenna deck credits a driver's diffusion on a
metal layer only where that layer, or one below it, joins the driver to the
gate. The router's check does the same, but it misses the Metal2 inside each
SRAM behind its input pins, up to 85 of ratio, and an input port has no
driver in the block. The flow therefore places, after the tree stage and its
repair, an sg13g2_buf_4 just outside the pin halo, level with the pin, for
each SRAM input driven from further than 60 um or from a net with other
loads, and an sg13g2_antennanp beside the halo edge on every SRAM input net
and beside the first gate of every input port net. The buffer keeps the
SRAM input transition well inside the macro's 0.595 ns at the slow corner,
and only helps hold at the SRAM.

10.2 Spare cells
----------------

The spares serve metal-only changes after release. They are placed in
groups over the registers of each unit, so that a fix finds gates within
about 100 um. Each group holds the cells below. Inverters, NAND2 and NOR2
build any small control change. XOR2 and XNOR2 serve the sign and carry
logic of the datapath. The two muxes select between sources, the buf_4
repeats a long net, and the two scan flip-flops with reset are the design's
own register cell, for a missing pipeline stage or a held value.

=====================  ================  ======
Cell                   Master            Count
=====================  ================  ======
inverter               sg13g2_inv_2      2
NAND2                  sg13g2_nand2_2    2
NOR2                   sg13g2_nor2_2     2
XOR2                   sg13g2_xor2_1     1
XNOR2                  sg13g2_xnor2_1    1
mux                    sg13g2_mux2_2     2
buffer                 sg13g2_buf_4      1
scan flip-flop         sg13g2_sdfrbpq_1  2
=====================  ================  ======

The groups are shared out by unit size, as listed below. Release 1.2's
change used 22 spares, all in the register file, ring node and clock
control, and some of its first choices were out of reach, so those three
units have more groups than in release 1.1, and every group has a second
mux. The 58 groups hold 754 spare cells and 232 ties. A group's place is a
register of its unit: the unit's registers are cut into columns by x, in
proportion to the unit's width and height, and each column into rows by y.

===================================================  ======  ============  ============
Region (registers)                                   Groups  Cells         Flip-flops
===================================================  ======  ============  ============
lane 0 to 3 (alignment buffer and correlator slice)  5 each  65 each       rx_clk
combiner                                             12      156           rx_clk
integrator                                           9       117           rx_clk
report buffer                                        3       39            rx_clk, sys_clk
register file                                        6       78            sys_clk
register ring node                                   4       52            ring_clk
reset and clock control                              4       52            rx_clk, sys_clk
===================================================  ======  ============  ============

Every input, clock and reset pin of a spare is tied low by an sg13g2_tielo
of at most eight loads, and every output is open. The flip-flops are held in
reset with their clocks tied, and they are on no scan chain. The spares are
placed after the clock trees are built, so the tree builder never sees
their tied clocks, and they and their ties are dont_touch. ``make
check-spares`` counts the spares by region and fails on a group missing, a
spare more than 100 um from its unit's registers, an input not tied, an
output in use or a spare not kept.

The signal wires of the release may pass over a spare's output pin, as
they did over several spares of release 1.1 near the register file. A
Metal2 keep-out over each spare output was tried in the flow, and the
router could not reach the spares' own inputs under it (929 shorts with
the tie wires after five passes), so release 2.1 has no keep-out. A metal
change must route to a spare's output around the wires above it, or pick
another spare of the group.

A change that uses a spare flip-flop must connect its clock pin to a leaf
net of its domain with room under the kit's fanout limit of 8 in the same
metal change, and time the result. Each flip-flop is named for its domain
(for example spare_regs_1_sys_flop_0).
