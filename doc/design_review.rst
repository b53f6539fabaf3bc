.. ===========================================================================
.. design_review.rst: faults found in the plan and their fixes
.. ===========================================================================

==================================
Nepheline-QTR design review
==================================

1 Review
========

The plan of Nepheline-QTR was read against the requirements before design
work, in three passes: ordinary operation, limits, errors and mode changes,
and the budgets. Each finding was shown by a concrete case worked through
the plan, and the plan was fixed. A second reading of the fixed plan found
four more cases, numbered R2-1 to R2-4. Every fix is part of
Nepheline-QTR specification.

2 Findings
==========

The findings are listed below with the failing case, the severity, the fix
or the reason for none, and the testbench run or check that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 31 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - RX_CTRL.ENABLE is cleared in mid-traffic. The combiner gate stops
       with dec_soft_valid held at 1, so the decoder takes one word on every
       idle cycle, and the frozen interval is later reported without a flag.
     - high
     - Idle entry clears the sample path first, reports the open interval
       as interrupted and waits for the report writer before the gates
       close. Exit waits L plus the window before correlating.
     - +test=idle, +test=model
   * - DR2
     - A weight write leaves a transfer outstanding while rx_clk is stopped.
       A second write (DEC_LATENCY 0x70 then 0x8F) toggles the request back,
       tears the holding copy (0xF0 = 240, above 224) or stalls the ring.
     - high
     - The register bank is separate from the holding copy, which is loaded
       only after the acknowledge. A dirty bit starts another transfer.
     - +test=cfg_stopped
   * - DR3
     - The report SRAM turned R90 faces its signal pins, all on the bottom
       edge, into the east die edge, where no halo or capture row can reach
       them.
     - high
     - The report SRAM lies horizontally, MX with its pins north, flush with
       the east edge about 220 um below the north edge.
     - CI floorplan check (orientation, pin side)
   * - DR4
     - An upright SRAM's Metal4 supply bars run parallel to the Metal5
       straps, so its 32 periphery VDD! bars can be left open.
     - medium
     - All ten SRAMs lie horizontally, so the Metal5 straps cross every bar.
     - CI unconnected-supply check, sign-off grid and macros checks
   * - DR5
     - The restart bit, or a stop whose return races the flag, asserts the
       path reset asynchronously into a running rx domain. dec_soft_valid
       can fall inside the decoder's window and the integrator can take a
       half-cleared sum. The restart was counted from the flag.
     - medium
     - The request crosses through a synchronizer and clears the sample
       path synchronously for two cycles. Only por_n is asynchronous. The
       worst case from the return is about 28 cycles.
     - +test=rx_stop, sign-off slack (recovery, removal)
   * - DR6
     - Clearing the accumulators, deskew history and combiner stages adds
       about 3,400 flip-flops (1,024, 1,152 and 1,220 at K = 8) to a second
       rx reset of about 1,000 pins.
     - medium
     - The clear touches only valid bits, pointers and the rotation. The
       first close after a clear loads rather than adds.
     - sign-off slack (recovery, removal), +test=rx_stop, +test=model
   * - DR7
     - In scan mode the reset stage registers after the bypass carry scan
       data, so a shifted 0 resets a unit. The clock monitor times out in
       shift and fires a restart.
     - medium
     - The bypass drives every reset pin after the last stage, the restart
       is held inactive, and synchronizer and stage registers are off the
       chains.
     - scan shift simulation, sign-off slack in shift
   * - DR8
     - At K = 10 lag -5 needs word n - 2, so a three-word window reads the
       wrong word. -K/2 is not an integer for odd K.
     - medium
     - Lags run from -floor(K/2) to ceil(K/2) - 1 with a window of K + 3
       symbols, four words for K of 9 and 10.
     - reference model checks for K 6 to 10, +test=extremes
   * - DR9
     - The area estimate used non-scan flip-flops (49 instead of 63.5 um2),
       so the 1,900 x 1,360 um core starts at 55.9%.
     - medium
     - The core is sized from scan-replaced cells and macros, about
       1,954 x 1,396 um.
     - CI floorplan check (starting utilization)
   * - DR10
     - SRAM input hold of 1.04 to 1.16 ns at the slow corner against a
       0.36 ns clock-to-output gives -0.89 ns, and -0.39 ns with the whole
       0.5 ns skew spent on an early SRAM clock.
     - medium
     - Delay cells on every SRAM input. An early SRAM clock is at most a
       0.2 ns trim.
     - sign-off slack (hold, slow and fast)
   * - DR11
     - Taken from the rx_clk pin, the 3.3 ns decoder output delay leaves
       0.16 ns at 3.0 ns insertion.
     - low
     - No change. The decoder is an on-chip neighbour on the distributed
       rx_clk, so its budgets count from the mean clock arrival. Only the
       ADC is timed at the pins.
     - sign-off sdc and clocks checks
   * - DR12
     - An interval closed early leaves some entries holding the sums of the
       interval two before, which its report reads.
     - medium
     - Superseded by the fix of R2-3. A complete interval loads every
       entry at its first close, and an interrupted interval's report
       carries zero measurements and its segment count, so no entry of an
       earlier interval is read and no written bit is needed.
     - +test=rx_stop, +test=model
   * - DR13
     - With deskew D above 0, the first ceil(D/4) words after a clear were
       marked valid while the deskew history still held cleared data.
     - low
     - The capture valid is held off until the history has refilled,
       within the 32-cycle restart.
     - +test=extremes (restart at deskew 15)
   * - DR14
     - The SRAM read budget was stated as 1.47 ns, leaving out the 5.35 ns
       clock-to-output at a real slew, the 0.28 ns capture setup and the
       0.16 ns clock variation.
     - low
     - The budget is about 1.0 ns. The capture row stays within 50 um of the
       pins.
     - sign-off slack (setup, slow)
   * - R2-1
     - Two restart requests made while rx_clk is stopped (the flag and a
       RESTART write) toggle the request twice and cancel each other, so no
       restart follows the return.
     - high
     - The request is toggled only when none is outstanding. An outstanding
       request serves further causes.
     - +test=cfg_stopped
   * - R2-2
     - A restart soon after an interval ends starts a new interval in the
       accumulator set that the result engine is still reading, which
       corrupts the finished report.
     - high
     - Set ownership. A new interval starts only in a set that the engine
       does not own.
     - +test=rx_stop, +test=workload at INTERVAL 1
   * - R2-3
     - An interrupted interval holds unequal segment counts in its entries,
       which gives a false angle error.
     - medium
     - Interrupted reports carry INVALID and zero measurements.
     - +test=idle, +test=rx_stop
   * - R2-4
     - After a reset in mid-report, the pointing controller cannot find the
       start of the next report.
     - medium
     - pnt_report_first marks the first beat of every report.
     - +test=reset

3 Release 1.2
=============

The plan of release 1.2 (a loss flag and a new revision ID, made in metal
on the spare cells of release 1.1) was read once more against the
requirements and the register, ring and clock-control RTL. The findings are
listed below in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 31 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR15
     - With LOST_COUNT saturated, software reads the flag at 1 and writes 1
       to clear it. rx_clk stops and returns between the read and the write,
       and an unconditional clear erases that loss. A write repeated after a
       lost done response erases a later stop in the same way.
     - high
     - The clear acts only when armed by a read that returned the flag at 1.
       Every edge with pnt_rx_lost at 1 sets the flag and disarms the clear,
       and a clear spends the arm.
     - +test=lost_flag (stop between the arming read and the write, repeated
       write after a loss, clear during a stop); make r12-mutants; make
       r12-cases (each case fails on release 1.1's register file)
   * - DR16
     - A sign-off configuration of release 1.2 that includes qtr.toml
       inherits its design and files, so it would run the release 1.0 bench
       on the release 1.2 netlist and compare the netlist with the release
       1.0 RTL.
     - high
     - signoff/qtr_r12.toml stands alone: the locked limits, the patched
       copy of the sources, its synthesis, and the tables of qtr.toml.
     - signoff validate in CI, and the release 1.2 sign-off run
   * - DR17
     - The kit limits fanout to 8 and the tree was clustered at 8, so the
       leaf beside a spare flip-flop, or a net that the decode taps, may
       already drive 8 loads. A ninth load fails electrical, and no buffer
       may be added.
     - medium
     - flow/eco_r12.tcl counts the loads of every tapped net with those the
       change adds and stops above 8, and joins each flip-flop to the
       nearest sys_clk leaf, reset and scan enable net with room.
     - sign-off electrical and the clock report on release 1.2

4 Release 2.0
=============

The plan of release 2.0 (the 600 Mbaud grade, rx_clk at 6.666 ns, on
release 1.2's logic with a shorter restart) was read against the
requirements and the rest of the design, and its budgets were worked out
again from the kit's Liberty. The SRAM read (0.41 ns), decoder (3.17 and
3.57 ns), ADC (2.47 ns), Gray bus (5.33 ns) and stop flag (160 ns) figures
were confirmed. The findings are listed below in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 31 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR18
     - A stop over a por_n pulse, or a return while the monitor is still
       timing out. The late flag is about 80 ns on sys_clk, 12 rx cycles at
       6.666 ns instead of 11, and the rest of the sequence counts in rx
       cycles. Release 1.2's RTL under release 1.2's testbench at 6.666 ns
       takes 33 cycles in +test=reset and +test=campaign.
     - high
     - The restart sequence is shortened to at most 30 cycles in the worst
       case (specification, section 5.2), and the ninth soft-path stage is
       withdrawn for this grade.
     - +test=reset, +test=rx_stop and +test=campaign at 6.666 ns; make
       campaign on the RTL and the release netlist (runs/g600.rst)
   * - DR19
     - The rx skew was defined over flip-flop, clock-gate and SRAM clock
       pins. The six rx gates sit after the trunk and their leaves arrive
       about 1.9 ns after them, so a correct tree with the gates high in it
       fails the definition.
     - medium
     - Skew is taken over flip-flop and SRAM clock pins, any deliberate SRAM
       advance included. The gates' own pins are covered by the clock-gating
       setup and hold checks on their enables.
     - the tree stage's skew report and scripts/clock_report.tcl at
       sign-off, with sink counts
   * - DR20
     - A release 1.2 die, qualified at 550 Mbaud only, and a release 2.0
       die read the same ID, 0x51540102, though their restart logic
       differs.
     - low
     - None. The testbench checks the ID, and release 2.0 changes no
       register or field that software reads. The grade is told apart by
       the die's part number at chip level.
     - the testbench's ID read; Nepheline-QTR integration notes, section 1
