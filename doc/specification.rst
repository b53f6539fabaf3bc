.. ===========================================================================
.. specification.rst: design specification of the qtr block
.. ===========================================================================

==================================
Nepheline-QTR specification
==================================

1 Design
========

Nepheline-QTR is the quadrant tracking receiver of a homodyne laser
terminal's modem ASIC. On every rx_clk cycle it takes four BPSK symbols
from each of four photodetector quadrants, removes the skew between the
quadrants and combines them into four 8-bit soft values for the decoder.
The decisions that the decoder returns are correlated with the held samples
of every quadrant at K symbol lags. The sums are integrated over the
pointing loop's interval into angle errors, sum power and quadrant skew,
which are sent to the pointing controller as reports. Registers are reached
over a byte-wide register ring.

The block is one flat level, ``qtr``, on IHP SG13G2, with ten two-port
SRAMs. It is built in two speed grades from one die. The 600 Mbaud grade
runs rx_clk at 150 MHz (6.666 ns) and the 550 Mbaud grade at 137.5 MHz
(7.272 ns), and section 12 gives the budgets of both. K is a parameter of the top module
(accepted 6 to 10). It sets the skew search span, not the throughput, and is
chosen after the first synthesis to bring the logic cell count nearest the
planned 33,000.

The first synthesis in the flow gave 45,517 logic cells at K = 8 and 41,753
at K = 6, counting neither buffers, tie cells nor macros. Both lie above the
plan, mainly because the combiner's 32 multipliers and the slices'
accumulators map to more cells than estimated. K is therefore 6, and the
planned size of the block is corrected to about 42,000 logic cells.

The block is not split into hardened partitions. The only repeated
structure, the four quadrant lanes, is small beside its SRAMs, and a flat
level has no abstracts, partition antennas or IR-drop sharing at partition
edges. Timing across a hierarchy therefore does not arise.

The RTL was frozen at commit 36ac360. A later change of the RTL needs a
reason from a report, a review or a failing test, and names it. Besides
the loss flag of release 1.2 (section 11), four changes have been made
since. The sign-off of run eco1 (commit 7727110) read setup
at the slow corner 0.058 ns short on the combiner's four-input quadrant sum
(u_combiner.quadrant_term to u_combiner.symbol_sum), so the combiner now
reduces the eight products of a symbol to a sum and a carry word in stage 5
and adds the two in stage 6. The function and the pipeline depth are
unchanged. A simulation of the old and new combiner side by side over
200,000 random and extreme input words showed no difference.

The restart sequence was shortened for the 600 Mbaud grade. The testbench
at an rx_clk period of 6.666 ns measured 33 cycles from the return of
rx_clk to valid soft words in +test=reset and +test=campaign, against the
limit of 32, where the rx domain leaves its own reset with a configuration
transfer outstanding. Section 5.2 describes the new sequence and counts it
at both grades.

The correlator slices were changed for 6.666 ns. The placed design read
0.35 ns of negative slack from a slice's add enable through its fanout of
144 gates into the accumulators, and repair after the tree stage stopped
at -0.33 ns. The enable now selects the finished contribution instead of
zeroing the window samples, the negation count is a register beside the
decision copy, and each lag has its own decision copy (synthesis keeps
them apart). The sums are the same on every cycle, since with the enable
low every zeroed sample and its negation cancel. A simulation of the old
and new slice side by side over 200,000 random cycles showed no
difference in close_sum.

Everything that can be seen at the ports and registers is specified in
Nepheline-QTR interface. This document describes how the block is built to
meet it.

2 Units and pipeline
====================

2.1 Units
---------

The block is made of the units below. Each is one module file, and every
SRAM, clock gate and synchronizer is reached through a wrapper.

==========================  ========================  =======  ================
Unit                        Module                    Clock    Planned cells
==========================  ========================  =======  ================
Alignment buffer, four      qtr_align                 rx       4 x 1,400
Combiner                    qtr_combiner              rx       8,000
Correlator bank             qtr_correlator,           rx       4 x 3,000 at K=8,
                            four qtr_corr_slice                4 x 2,300 at K=6
Integrator                  qtr_integrator            rx       3,000
Report buffer               qtr_report                rx, sys  1,200
Register file               qtr_regs                  sys      1,800
Register ring node          qtr_ring_node             ring     600
Reset and clock control     qtr_clkrst                all      400
==========================  ========================  =======  ================

An alignment buffer captures its quadrant's 48-bit word, applies the
deskew of 0 to 15 symbols in registers, writes the aligned word to its SRAM
pair and reads back the word that matches each returned decision. The
combiner weights each quadrant's I and Q samples, sums the four quadrants
per symbol, and rounds, shifts and saturates the sum to an 8-bit soft
value. Each correlator slice holds 2K segment accumulators of 16 bits for
its quadrant, one per lag and component, and each adds four sign-flipped
samples per cycle. The integrator adds the segment sums into the
accumulator SRAM and runs the result engine. The report buffer holds the
report history and sends reports to the pointing controller. The register
file holds every register in the sys domain, and the ring node parses,
answers and forwards ring frames. The reset and clock control unit holds
the reset synchronizers, the rx clock monitor, the restart and idle
sequencing, the clock gates and the test-mode bypasses.

Hold delay cells on the SRAM inputs (section 4.2) add about 500 to 950
cells and 8,000 to 15,500 um2 after clock tree synthesis. They are not part
of the synthesized count.

2.2 Soft-value pipeline
-----------------------

The soft-value path is registered at both edges of the die. The stages are
listed below. The decoder samples the soft values of the ADC word sampled at
edge e at edge e + 8 when the deskew is 0, against a limit of 12 cycles.

=====  ==================  ================================================
Stage  Function            Place
=====  ==================  ================================================
1      ADC capture         at the west pins, one register row per lane
2      deskew select       lane
3      repeater            between the lane and the combiner
4      multiply            combiner, 6-bit sample by 8-bit weight
5      carry-save          combiner, eight products to a sum and a carry
6      symbol sum          combiner, one two-input 17-bit add
7      round and saturate  combiner
8      output register     within 100 um of the east pins
=====  ==================  ================================================

No stage may be added. The restart counts of section 5.2 are made for 8
stages, and each added stage adds one cycle to every one of them.

2.3 Decision return and alignment
---------------------------------

The decoder returns the decisions for soft word n a fixed L cycles after
it took the word, where L is DEC_LATENCY (8 to 224). Each alignment buffer
writes one aligned word per cycle to its SRAM pair and reads it every cycle
at the write address minus L plus a fixed offset, one word ahead of the
decision stream. The lags run from -floor(K/2) to ceil(K/2) - 1, so a slice
needs a window of K + 3 symbols around the returned word, which is three
words for K up to 8 and four words for K of 9 or 10. The SRAMs hold 256
words, and the window and the pipeline take the 32 words above the largest
L of 224.

The decisions are registered at the east pins and replicated by one
register stage per slice, because they fan out to every accumulator.
Decision valid only enables accumulation.

2.4 Correlation and integration
-------------------------------

The segment, interval and result arithmetic is defined in Nepheline-QTR
interface, section 5. A segment is 16K cycles (128 at K = 8). The segment
accumulators close in rotation, accumulator j at cycle 2j of each segment,
so each covers exactly one segment and the integrator takes one sum on
every even cycle without a bank of capture registers. At each close the
integrator reads the interval's entry on port A of the accumulator SRAM and
writes the new total on port B. The first write of an interval stores the
segment sum without adding, so no clearing pass is needed. On odd cycles
port A reads out the finished set for the result engine.

The SRAM holds two sets of 8K entries (48 each at K = 6) in ping-pong. A
set is owned by the result engine from the completion of its interval
until its last entry has been read, and a new interval is started only in
a set that the engine does not own. Entries need no written bit. A
complete interval has loaded every entry with its first close, and an
interrupted interval is reported without reading its entries.

The result engine forms the amplitudes, peak lags, SUM, ERR_X, ERR_Y, SKEW
and AMP of a complete interval and writes the eight report words to the
report SRAM. An interrupted interval holds unequal numbers of segments in
its entries, so its report carries the INTERRUPTED and INVALID flags, its
segment count and zero measurements.

3 Clocks, resets and modes
==========================

3.1 Clock domains
-----------------

The block has the three asynchronous clock domains below. Their names are
used unchanged in the RTL, the constraints and the sign-off limits.

==========  =========  =========  ===================================  ==========================================
Clock       Frequency  Period     Source and pin side                  Behaviour
==========  =========  =========  ===================================  ==========================================
rx_clk      150 MHz    6.666 ns   ADC, forwarded with its data, west   stops when the front end powers down or
                                                                       loses lock. 137.5 MHz (7.272 ns) in the
                                                                       550 Mbaud grade
sys_clk     50 MHz     20 ns      terminal reference, north            always running
ring_clk    25 MHz     40 ns      housekeeping controller, north       stopped between ring transactions
==========  =========  =========  ===================================  ==========================================

3.2 Modes
---------

Two modes are signed off. In func the clocks run as above. In shift every
clock pin runs at 25 MHz, scan_en and scan_mode are 1 and por_n is held
inactive. Setup uncertainty is 3% of each period (0.2 ns on rx_clk in the
600 Mbaud grade and 0.2182 ns in the 550 Mbaud grade, 0.6 ns on sys_clk and
1.2 ns on ring_clk in func, and 1.2 ns on every clock in shift). Hold
uncertainty is 50 ps.

3.3 Resets
----------

por_n is the only asynchronous reset. It is asserted asynchronously and
released in each domain on that domain's own clock by a two-stage reset
synchronizer. In the rx domain one more register stage is placed in each
unit, so that every recovery path is local to its unit. Only control
registers (valid bits, pointers, state machines, counters and
configuration) take the reset, which keeps the rx reset near 1,000 pins.
Datapath registers have no reset, and neither have the two synchronizers
that bring the restart request and the configuration toggle into the rx
domain (section 5.2).

The effect of a reset in each domain is listed below. The rx domain is the
only one with a reset of its own, the clear. Its behaviour at the ports is
given in Nepheline-QTR interface, sections 3.2 and 6.1.

=========  ===================  ===================================================  ===============================================
Domain     Reset                Resets                                               Leaves untouched
=========  ===================  ===================================================  ===============================================
all        por_n                every control register of every domain, and the      nothing
                                control outputs, to 0
rx         clear (synchronous,  soft valid, deskew history valid, alignment          configuration shadow, integrator and result
           two cycles or more)  pointers, correlator valid bits and rotation         engine, report buffer and its pointers, the sys
                                                                                     and ring domains
sys        por_n only           no reset of its own                                  the other domains
ring       por_n only           no reset of its own                                  the other domains
=========  ===================  ===================================================  ===============================================

The clear is synchronous to rx_clk. It is caused by a restart, a
configuration transfer or idle entry, each of which reaches the rx domain
through a synchronizer. Data registers are qualified by the valid bits, so
the clear touches no datapath register. The next close of each segment
accumulator after a clear loads rather than adds, and the capture valid is
held off until the deskew history holds only words taken since the clear
began (section 5.2).

While a domain is in reset no port of that domain accepts a transfer. A
decision that meets a clear at the same edge is ignored. The ring domain
leaves reset within the two idle cycles that start every ring transaction.
A pointing controller that resets in mid-report finds the next report by
pnt_report_first.

In scan_mode the reset pin of every register is driven from por_n through
a bypass placed after the last reset stage, and the restart request is held
inactive. The reset synchronizers and stage registers are kept off the scan
chains, so shifting never resets a unit.

4 Memories
==========

4.1 Instances
-------------

All ten SRAMs are the kit's two-port macros, listed below. Both ports can
read and write, and A_CLK and B_CLK can be on different clocks. A_DLY and
B_DLY are tied to 1 and the BIST inputs are tied off in the wrappers. Every
signal pin is on the macro's bottom edge (Metal2), and the supply pins are
vertical Metal4 bars.

==================  ===============================  ================  ==========  =========  ==========================================
Instance            Macro                            Size (um)         Port A      Port B     Use
==================  ===============================  ================  ==========  =========  ==========================================
lane q, low, four   RM_IHPSG13_2P_256x32_c2_bm_bist  702.83 x 136.97   write, rx   read, rx   bits 31:0 of the aligned word
lane q, high, four  RM_IHPSG13_2P_256x16_c2_bm_bist  419.95 x 136.97   write, rx   read, rx   bits 47:32 of the aligned word
accumulator         RM_IHPSG13_2P_256x32_c2_bm_bist  702.83 x 136.97   read, rx    write, rx  two sets of 8K entries of 32 bits
report              RM_IHPSG13_2P_256x32_c2_bm_bist  702.83 x 136.97   write, rx   read, sys  32 reports of 8 words
==================  ===============================  ================  ==========  =========  ==========================================

The macros total 807,682 um2 (six 256x32 at 96,267 um2 and four 256x16 at
57,521 um2).

4.2 Budgets
-----------

The read clock-to-output of the macros is 5.35 ns at the slow corner with a
realistic clock slew. Section 9 leaves about 1.0 ns of the rx_clk period for
wire, capture setup and clock variation, so read data is captured by a
register row within 50 um of the pins and nothing else lies on that path.
The SRAM clock must not arrive later than its capture registers' clock.

Data and address pins need 1.02 to 1.16 ns of hold at the slow corner,
against a register clock-to-output of about 0.36 ns. An early SRAM clock
within the 0.5 ns skew limit can trim at most about 0.2 ns, so delay cells
are placed on every SRAM input.

The accumulator capacity is set by the largest sum. A sample is at most
32 in magnitude, so one cycle adds at most 4 x 32 = 128 to an accumulator.
A segment at K = 10 is 160 cycles, which gives at most 20,480 and fits the
16-bit signed segment accumulator. An interval of 65,535 segments gives at
most 1,342,156,800, which fits a 32-bit signed entry. Two sets of 8K
entries take at most 160 of the 256 words.

The report SRAM holds 32 reports of 8 words. When it is full the newest
report is dropped and counted in the next report stored. The sys side reads
one word a cycle and keeps up to three beats fetched or waiting for the
port, which covers the five cycles from a fetch to the take that frees its
place. While the pointing controller takes every beat, the beats already
fetched go first, then one gap of three cycles comes and gaps of two after
it, so the n-th waiting beat after the first is offered within 2n cycles
of it. A report of four beats therefore drains in 160 ns, faster than the
rx domain can make them.

5 Clock stop, restart and idle
==============================

5.1 Clock monitor
-----------------

A clock monitor in the sys domain watches bit 2 of a free-running rx
counter, which divides rx_clk by 8 and is reset only by por_n. The bit
reaches the monitor through a two-stage synchronizer and changes every four
rx_clk cycles while rx_clk runs. When the monitor sees no change for 4
sys_clk cycles (80 ns), pnt_rx_lost is set on that edge. It is cleared once
two changes have been seen again. A flag that has seen one change, with the
restart of its stop acknowledged, falls on the third quiet cycle and is set
again on the fourth. The restart taken on the return may have begun its
clear before the new stop, so the new stop needs a restart and a count of
its own.

The worst case from the last rx_clk edge to the flag is reached when that
edge changes the bit. The change is captured within two sys_clk periods,
allowing one edge lost to metastability (40 ns), passes the second stage
and the change detector in two more (40 ns), and then the timeout of four
periods (80 ns) runs. The flag is therefore set within 160 ns at both
grades, against the limit of 200 ns. While rx_clk runs, the longest gap
between seen changes is the period of bit 2 plus one sys_clk period of
sampling, which stays below the 80 ns timeout, so a running clock is never
flagged.

When rx_clk returns while the monitor is still timing out, the flag can
still rise after the return. The first change of bit 2 comes at most three
rx_clk cycles after the first edge of the return, and it reaches the
monitor within three sys_clk periods (60 ns, an edge lost to metastability
included). The figures of both grades are listed below.

========================================  ==========  ==========
Figure                                    600 Mbaud   550 Mbaud
========================================  ==========  ==========
rx_clk period                             6.666 ns    7.272 ns
bit 2 changes every                       26.66 ns    29.09 ns
longest gap between seen changes          46.7 ns     49.1 ns
last rx_clk edge to the flag, worst       160 ns      160 ns
flag after the return, late case, worst   80.0 ns     81.8 ns
the same in rx_clk cycles                 12.0        11.25
========================================  ==========  ==========

5.2 Restart
-----------

Setting pnt_rx_lost, or writing the RX_CTRL restart bit, toggles a restart
request that crosses into the rx domain through a two-stage synchronizer.
A loss toggles the request on the sys_clk edge that sets the flag. The
request is toggled only when none is outstanding. A cause that arrives
while a request is outstanding is served by that request, so two causes
during one stop never cancel each other. On the request the rx domain
clears the sample path for two cycles (section 3.3).

The deskew history refills while the clear is held. Every clear is held for
at least two edges of the running lane clocks, and the lanes take an ADC
word on each of them. dec_soft_valid is 0 from the first of these edges, so
the words taken there already count as taken since the clear
(Nepheline-QTR interface, section 4.4). The capture valid therefore rises
on the fourth edge after the clear ends, when the history holds the five
words since the clear began that a deskew of 15 needs.

A stop over a por_n pulse resets the rx domain, which then leaves reset on
its own after rx_clk returns, usually with a restart request and a
configuration transfer outstanding. The two synchronizers that bring these
toggles into the rx domain have no reset, so they follow the toggles while
the rx reset is held. The rx reset is released on the second rx_clk edge of
the return, when both stages hold values sampled after por_n, and the rx
domain takes both requests on the third. The restart request finds the rx
domain idle with its sample path clear, so it is acknowledged without a
clear. A late flag after por_n changes nothing here. The monitor flags
within 160 ns of the sys reset release, while the first ring write after
por_n takes over 300 ns, so its restart request reaches the rx domain no
later than the first transfer and finds it idle as well. The first transfer
carries the registers as they stood at the first write after por_n, with
ENABLE at 0 when software writes ENABLE last. The register file loads the
next holding copy, with ENABLE set, on the sys_clk edge that sees the
acknowledge, and the rx domain wakes when that copy arrives.

The restart cycles are counted from 1 at the first rx_clk edge after the
return to the edge at which the decoder first samples dec_soft_valid at 1.
They are counted below for a stop in traffic. The clock phases are the
worst, and each synchronizer takes two edges of its clock. In the late case
the request is toggled at most 80 ns after the return, and the first
rx_clk edge after it is the fourteenth at 6.666 ns (the thirteenth at
7.272 ns).

=================================================  =========  =========
Step                                               600 Mbaud  550 Mbaud
=================================================  =========  =========
flag and request after the return, late case only  13         12
request through the synchronizer                   2          2
request taken, clear set                           1          1
clear, two fresh words taken                       2          2
deskew history refill after the clear              3          3
soft path from the newest fresh word               8          8
total, clock already flagged                       16         16
total, late flag                                   29         28
=================================================  =========  =========

The stop over a por_n pulse is counted below in the same way. The
acknowledge and the next holding copy take at most three sys_clk periods
(60 ns) from the edge that takes the first transfer, which is 9.0 rx_clk
cycles at 6.666 ns and 8.25 at 7.272 ns. The same count holds when
rx_clk returns with a transfer of ENABLE at 0 outstanding and one of ENABLE
at 1 behind it, as after an idle entry and exit during a stop, because the
rx domain then also takes the first transfer on the third edge.

=================================================  =========  =========
Step                                               600 Mbaud  550 Mbaud
=================================================  =========  =========
rx reset synchronizer                              2          2
first transfer and restart request taken           1          1
acknowledge and next holding copy, on sys_clk      9          8
transfer through the synchronizer                  2          2
transfer taken, clock gates opened                 1          1
clear in the wake state, two fresh words taken     2          2
deskew history refill after the clear              3          3
soft path from the newest fresh word               8          8
total                                              28         27
=================================================  =========  =========

A first synchronizer stage that goes metastable can lose one edge of its
clock. The late flag time already includes such a loss at the monitor. A
loss at the request synchronizer adds one cycle to each total, and a loss
at the acknowledge synchronizer of the register file adds one sys_clk
period, three rx_clk cycles, to the stop over por_n. With these losses the
worst cases at 6.666 ns are 17, 30 and 32 cycles (17, 29 and 31 at
7.272 ns), within the limit of 32. Without them the worst case is 29
cycles, within the 30 that the 600 Mbaud grade is designed for. The counts
assume the soft path of 8 stages.

These counts are estimates from the structure of the design. The figures
measured on release 2.1's RTL are listed below. They come from ``python3
scripts/campaign.py --seeds 20 --design FILE``, with design.json and with
design_g550.json, which runs every scenario with 20 seeds and 12 stops a
run (runs/r21.rst, section 5). Sign-off's testbench gives 20 and 18 cycles
(bench_restart_cycles) and 139 and 131 ns (bench_rx_lost_flag_ns) at the
two periods.

=========  ========  ===========  ========  ========  ==========
Run        rx_clk    Runs passed  Timed     Worst     Worst flag
                                  restarts  restart
=========  ========  ===========  ========  ========  ==========
campaign   6.666 ns  220 of 220   1,098     27        140.0 ns
campaign   7.272 ns  220 of 220   1,108     27        140.0 ns
=========  ========  ===========  ========  ========  ==========

The worst restarts come from the stop over por_n (scenario reset_rx) and
from an idle entry that meets a stop with ENABLE set again behind it
(idle_entry), which takes the same two transfers. The worst late-flag
restart in traffic was 25 cycles at 6.666 ns and 24 at 7.272 ns, and a
clock already flagged gave 16 cycles. Every report and register value that
the testbench checks arrived in every run.

No restart request is ignored in the run or wake state, so the request of
any stop that follows the release of the rx reset clears the sample path. A
request that reaches the rx domain in idle or in the drain is acknowledged
without a clear. The sample path is held clear there, and the wake state
clears it again, with the lane clocks running, before any word is valid.
Ignoring requests that arrive before the first valid word after a reset
release was considered and not used, because it would drop the request of a
real stop between the release and that word, and it would not shorten the
stop over por_n, whose request already arrives in idle.

No register write and no report is lost by the shorter sequence. The
restart leaves the configuration shadow, the integrator, the report buffer
and its pointers alone. The rx domain takes the holding copy on the edge
that toggles its acknowledge, so a holding copy that is loaded on the edge
that sees the acknowledge never changes while it can still be read. A write
at that edge keeps the dirty bit set, and its value follows in the next
transfer. The reset-free synchronizers can hold a toggle from before por_n
only while the rx reset is held, so no old toggle is taken as a request.
Correlation restarts once L plus the window of fresh words has been
written.

The interval in progress at a restart is closed and reported as
interrupted, with its count of complete segments.

5.3 Configuration transfer
--------------------------

Every register lives in the always-running sys domain, so no register write
is lost while rx_clk is stopped. The register bank is separate from a
holding copy. The holding copy is loaded and its request toggled only when
the previous transfer has been acknowledged, on the sys_clk edge that sees
the acknowledge. A write made while a transfer is outstanding sets a dirty
bit, which starts another transfer after the acknowledge. The rx domain
captures the holding copy on the request, so a write made while rx_clk is
stopped is delivered when it returns and the last value written always
arrives. The rx domain applies a transfer as one clear with all new values.

5.4 Idle
--------

Idle is entered by clearing RX_CTRL.ENABLE. The rx domain clears the sample
path as for a restart, so dec_soft_valid falls before any gate closes. It
then closes the open intervals as interrupted, waits until the report
writer is idle, and only then closes the lane, combiner and integrator
clock gates. Leaving idle opens the gates, releases the clear and waits
L plus the window before correlating.

5.5 Ring clock stop
-------------------

A ring transaction is one request frame and one response frame, and
ring_clk runs from the first request byte to the last response byte. The
node acknowledges a write only after qtr_regs has taken it into the
register bank, so a ring_clk stop after the response loses nothing.

6 Clocking and clock trees
==========================

Idle standard-cell power, with rx_clk running, no link and RX_CTRL.ENABLE
cleared, must be at most 15% of the full-load figure. The rx clock gates
therefore sit high in the tree. They are sg13g2_slgcp_1 cells behind
qtr_clock_gate, as listed below.

==============================  ========  =====================================================
Gate                            Clock     Sinks
==============================  ========  =====================================================
lane, four                      rx_clk    alignment buffer, its SRAM pair and correlator slice
combiner                        rx_clk    combiner and the soft output register
integrator                      rx_clk    integrator, accumulator SRAM and report writer
==============================  ========  =====================================================

In idle only the clock monitor counter, the restart and idle logic and the
configuration shadow stay clocked in the rx domain. In scan_mode the gates
pass the clock while scan_en is 1.

The planned rx insertion is 2.5 ns, made of a 0.6 ns trunk, 0.3 ns through
the gate and a 1.6 ns subtree, against the 3.0 ns cap in every domain. The
ADC capture registers also bound the insertion, because the ADC data are
timed at the pins (section 9). They allow about 3.2 ns, so the 3.0 ns cap
binds.

Skew is held to 0.5 ns on rx_clk and 0.8 ns on sys_clk and ring_clk over
every flip-flop and SRAM clock pin of the domain, and is reported with the
sink count. The clock gates' own pins are no sinks, because the gates sit
about 1.9 ns ahead of their leaves. They are covered by the clock-gating
setup and hold checks on their enables. Spare flip-flops, whose clocks are
tied low, are no sinks either. Leaves are clustered at 8 sinks or fewer,
the fanout limit of the kit's Liberty.

The tree is built in the clock tree stage. After routing, the ECO changes
it in one way only: a leaf whose far sinks miss the clock-pin slew limit is
split by a buffer at those sinks. The tree builder balances the gated branches from its own latency
estimate and leaves the rx arrivals spread over 0.6 to 1.0 ns, because the
combiner's registers lie all over the die behind one gate. The stage
therefore removes the chain buffers above the latest sink until none is
left there, and then delays each early leaf by a buffer or delay cell ahead
of its driver until its sinks arrive within 0.30 ns of the latest one. The
arrivals are taken from a global route of the design, which on a routed
trial came within about 0.1 ns of sign-off's extraction, where the
placement estimate read half the extracted spread.

7 Power grid
============

The grid uses Metal1 followpin rails, horizontal Metal5 core straps,
vertical TopMetal1 straps and horizontal Metal5 straps over every SRAM.
TopMetal1 carries the block's supply pins, in straps 2.2 um wide at a
75.6 um pitch. The Metal5 core straps are 2.0 um wide at a 75.6 um pitch,
with each VDD strap midway between two VSS straps, and are joined to
TopMetal1. The rails join TopMetal1 directly through via stacks. Every SRAM
lies horizontally, so its Metal5 straps, a VDD and VSS pair every 20 um,
cross the vertical Metal4 supply bars (VDD!, VDDARRAY! and VSS!) of all ten
macros. Signals are routed on Metal1 to Metal5.

Static IR drop is at most 2.5% on each rail at the workload's power. The
figure is measured by the sign-off IR check on the routed block with the
power of the workload run.

8 Floorplan
===========

8.1 Core size
-------------

The core is sized at 53% starting utilization with an aspect ratio of 1.4,
wider than tall, counting the scan-replaced cells and the macros. The
plan's estimate was 0.64 mm2 of cells (5,500 scan flip-flops at 63.5 um2
and 27,500 gates at 10.5 um2) and 0.81 mm2 of macros, a core of about
1,954 x 1,396 um.

flow/floorplan.tcl sizes the core from the synthesized netlist instead. At
K = 6 it holds about 0.74 mm2 of cells (5,265 scan flip-flops, synthesis
buffers left out) and 0.808 mm2 of macros, so the core is about 2.92 mm2.
The outline that this gives for the frozen RTL (run run3) is listed below.

==========  ===================  ==============
Outline     Width x height (um)  Area (um2)
==========  ===================  ==============
die         2049.12 x 1462.86    2,997,576
core        2028.96 x 1440.18    2,922,068
==========  ===================  ==============

The starting utilization is within a point of 53%. The macro positions below are derived
from this core.

8.2 Macro rows
--------------

Data flow from west to east, so every SRAM lies horizontally along the flow
with its pin edge facing a logic band, and each quadrant forms a lane of its
alignment buffer, its correlator slice and its SRAM pair. The macro rows
are listed below.

================  ==============================================  ==========================================  ============
Row               Place                                           Macros, west to east                        Pins face
================  ==============================================  ==========================================  ============
South             flush with the south edge                       Q0 low, Q0 high, accumulator flush with     north (MX)
                                                                  the east edge
Middle, lower     back to back with the upper row, centred on     Q1 low, Q1 high                             south (R0)
                  y = 698 um, from x = 60 um
Middle, upper     as the lower row                                Q3 low, Q3 high                             north (MX)
North             flush with the north edge, from the west edge   Q2 low, Q2 high                             south (R0)
Report            flush with the east edge, top edge about        report                                      north (MX)
                  220 um below the north edge
================  ==============================================  ==========================================  ============

The south band runs from the top of the south row (y = 137 um) to the
bottom of the middle rows (y = 561 um), about 424 um, and holds lanes Q0
and Q1. The north band holds lanes Q2 and Q3. The east region, about 700 um
wide, holds the combiner and the integrator. The north-east band above the
report SRAM holds the report writer and reader against its pins, qtr_regs,
qtr_ring_node and the clock monitor.

Halos are 40 um at pin edges and at least 10 um elsewhere. The plan is
checked at global route and changed where congestion or timing calls for
it.

8.3 Pins
--------

The ADC pins of Q0 and Q1 lie on the west edge beside the south band, and
those of Q2 and Q3 beside the north band. rx_clk enters at the 60 um gap
west of the middle rows. The decoder pins lie in the middle of the east
edge, and the sys, ring and scan pins on the east part of the north edge.

8.4 Fixes from the design review
--------------------------------

Three floorplan faults were found in the design review and are fixed in the
plan above. The report SRAM lies horizontally with its pins north (MX)
instead of turned R90, which faced its pins into the die edge. All ten
SRAMs lie horizontally, so the Metal5 straps cross the Metal4 supply bars of
every macro. The core is sized from scan-replaced flip-flops, which moved it
from 1,900 x 1,360 um to about 1,954 x 1,396 um in the plan, and to
2,029 x 1,440 um with the synthesized netlist.

9 Timing budgets
================

9.1 Main paths
--------------

The paths that set the design are listed below with their budgets at the
600 Mbaud grade's 6.666 ns. Figures are from the kit's Liberty and the
requirements, before placement. The SRAM read clock-to-output carries the
5% late derate of sign-off. Section 12 gives the same budgets at 7.272 ns.

=====================================  ==============================================  ======================================
Path                                   Budget                                          Plan
=====================================  ==============================================  ======================================
SRAM read to capture register, slow    6.666 - 0.2 - 5.35 x 1.05 - 0.28 setup          capture rows at the SRAM pins; the
                                       - 0.16 clock variation = 0.41 ns                tree may advance the SRAM clock pins
                                                                                       within the rx skew
Register to SRAM input, hold, slow     1.02 to 1.16 ns of hold                         delay cells and a pin buffer on every
                                                                                       SRAM input
Correlator accumulators                the worst logic path at 7.272 ns used 6.68 ns   enable after the sum, registered
                                       of clock and data, 0.2 ns over 6.466 ns         negation count, a decision copy for
                                                                                       each lag (section 1)
ADC to capture register                setup 6.666 - 0.2 - 4.0 = 2.47 ns before        capture registers at the west pins
                                       insertion, hold 3.3 - 0.05 = 3.25 ns less
                                       insertion and hold time
rx reset release, recovery             6.666 - 0.2 = 6.47 ns at the slow corner        unit-local reset stage
                                       for the stage register, its net and the
                                       recovery time
Crossings                              set_max_delay -ignore_clock_latency at most     listed crossing schemes
                                       the smaller period, Gray buses at most
                                       0.8 x 6.666 = 5.33 ns
=====================================  ==============================================  ======================================

The ADC hold margin is what limits rx insertion to about 3.2 ns (section 6).
The rx reset must meet recovery in one 6.666 ns cycle at the slow corner
while fanning out nearly as widely as the clock. The unit-local stage
divides the roughly 1,000 reset pins among the units, so that each
recovery path stays inside its unit.

9.2 Port budgets
----------------

Port budgets apply in func. The decoder, pointing controller and ring
budgets count from the mean clock arrival at the port registers, and the
ADC window is timed at the pins. The time left inside the block is the
period less the setup uncertainty and the external delay, as listed below
for the 600 Mbaud grade. Inputs are driven by a sg13g2_buf_4 and outputs are loaded with 10 fF.

===================  ==========  ==============  ================  =============================================
Interface            Clock       Direction       External delay    Left inside the block
===================  ==========  ==============  ================  =============================================
ADC                  rx_clk      in              3.3 to 4.0 ns     2.47 ns before insertion, at the pins
Decoder              rx_clk      out             3.3 ns            6.666 - 0.2 - 3.3 = 3.17 ns
Decoder              rx_clk      in              2.9 ns            6.666 - 0.2 - 2.9 = 3.57 ns
Pointing controller  sys_clk     out             9 ns              20 - 0.6 - 9 = 10.4 ns
Pointing controller  sys_clk     in              8 ns              20 - 0.6 - 8 = 11.4 ns
Register ring        ring_clk    in              20 ns             40 - 1.2 - 20 = 18.8 ns
Register ring        ring_clk    out             18 ns             40 - 1.2 - 18 = 20.8 ns
===================  ==========  ==============  ================  =============================================

The soft output and decision registers sit within 100 um of the east pins,
because the decoder budgets are the tightest of the block.

9.3 Crossings
-------------

Every signal that crosses between domains uses one of the schemes below.

===================================  ===============  ==========================================
Crossing                             Direction        Scheme
===================================  ===============  ==========================================
clock monitor bit                    rx to sys        two-stage synchronizer
restart request                      sys to rx        toggle, two-stage synchronizer
configuration transfer               sys to rx        toggle request, qualified capture of the
                                                      holding copy, toggle acknowledge
report buffer pointers               rx to sys, back  Gray-coded pointers, two-stage
                                                      synchronizers
ring request and acknowledge         ring to sys,     toggle handshake, qualified data
                                     back
===================================  ===============  ==========================================

10 Verification
===============

10.1 Testbench
--------------

The self-checking top-level testbench is written from Nepheline-QTR
interface by someone other than the RTL's author. Its runs are listed
below. All runs together must take less than 40 seconds.

==================  ===========================================================================
Run                 Content
==================  ===========================================================================
+test=workload      sustained traffic, printing FIGURE symbols_per_cycle and FIGURE
                    latency_cycles and giving the full-load activity for power, also at
                    INTERVAL 1
+test=rx_stop       random-phase rx_clk stops from 50 to 400 ns and longer, flag time, cycles
                    from the return to valid soft words, restart bit in mid-traffic and in
                    mid-interval
+test=ring_stop     random-phase ring_clk stops between transactions
+test=idle          idle entry and exit in mid-traffic, idle activity for power
+test=cfg_stopped   register writes and restart causes while rx_clk is stopped and at random
                    phases around its return
+test=reset         each reset alone in mid-traffic, with an access in the first cycle after
                    it ends, and por_n in mid-report
+test=backpressure  back-pressure on the report port, a full buffer and dropped reports
+test=extremes      a quadrant skewed to the extreme lags, deskew 15, saturated soft values
+test=model         the reference model's case replayed and compared word for word
==================  ===========================================================================

10.2 Reference model
--------------------

The Python reference model (model/qtr_model.py) computes the soft values
and reports of Nepheline-QTR interface, sections 4 and 5, bit-exactly for
K from 6 to 10. Its own checks are run by ``python3 model/test_model.py``.
model/make_case.py writes tests/cases/model_case.txt, the case that the
model run replays at K = 8 (four complete reports, deskew on three
quadrants, peaks at the extreme lags and saturated soft values).

10.3 Sign-off and the project's scripts
---------------------------------------

The sign-off command checks the testbench on RTL and netlists, coverage,
mutants, equivalence, crossings, timing in both modes at both corners,
electrical limits, layout, power, IR drop, DRC and LVS. The project's own
scripts are planned to measure what the command does not: skew and
insertion per domain with sink counts, starting utilization and the
floorplan and scan targets, the idle power ratio from the idle and workload
activity, the stop and restart figures, a scan shift simulation through
every chain, and a four-state reset simulation. Their results are recorded
in runs/ with each run. No result is given in this document.

11 Loss flag
============

11.1 Function
-------------

A sticky loss flag, STATUS bit 3 (LOST_SEEN), lives in the sys domain of
the register file. STATUS.RX_LOST shows only the monitor's present state,
and LOST_COUNT saturates at 65,535 and is cleared only by por_n. rx_clk
stops whenever the front end powers down, so after saturation a stop that
starts and ends between two reads of STATUS would otherwise leave no trace.

The flag is set on every sys_clk edge on which the synchronized loss
indication (pnt_rx_lost) is 1, so a loss still in progress at a clear shows
again at once. It is cleared by a ring write to STATUS with bit 3 at 1, and
only when armed. A STATUS read that returns the flag at 1 arms the clear,
and a sys_clk edge with the loss indication at 1 disarms it, as does the
clear itself. A loss that starts and ends between the arming read and the
clearing write therefore survives the write, and a repeated write after a
lost done frame clears nothing that was not read. A set and a clear on the
same edge leave the flag set. The flag and its arm are reset by the sys
domain's reset, so por_n and a reset of the sys domain alone clear both.
A STATUS write starts no configuration transfer and clears no sample path.
Nepheline-QTR interface, sections 7.2, 7.4 and 7.5, gives the register
map, the requests that meet and the error responses.

The flag came with release 1.2 as a metal change on spare cells. From
release 2.0 it is written in the RTL, and the ID register reads 0x51540102
as in release 1.2. Releases 1.0 and 1.1 read 0x51540100, read STATUS bit 3
as 0 and answer a STATUS write with an error. Nothing in the rx or ring
domain depends on the flag, so it adds no clock-domain crossing. The two
flag registers are on scan chain 6 with the other sys registers.

11.2 Tests
----------

The testbench adds the run below to those of section 10.1.

==================  ===========================================================================
Run                 Content
==================  ===========================================================================
+test=lost_flag     the loss flag: a stop in mid-traffic, reads (and, with +saturate, a
                    saturated LOST_COUNT, which takes minutes of simulation), a
                    clear on the edge of a new loss, a stop between the arming read and the
                    clear, a repeated clear after a new loss, a clear while rx_clk is stopped,
                    a clear without an arming read, each reset alone, the configuration and
                    restart unchanged by a clear, and the new ID
==================  ===========================================================================

``make flag-mutants`` (scripts/flag_mutants.py) builds 41 mutants of the
flag logic in qtr_regs.sv into one bench and runs +test=lost_flag on each.

12 Speed grades
===============

The block is built once and qualified in two grades, told apart by the
die's part number at chip level. The ID register is the same in both
(0x51540102), because no register or field differs. The 600 Mbaud grade
runs rx_clk at 6.666 ns, so four symbols a cycle give at least
600 Msymbol/s, and the 550 Mbaud grade at 7.272 ns. sys_clk, ring_clk and
every external delay in nanoseconds are the same in both. Every other
target is counted on the grade's own clock: setup uncertainty 3% of the
period, hold uncertainty 50 ps, rx skew 0.5 ns, insertion 3.0 ns, restart
within 32 rx cycles and 12 cycles from the ADC pins to the soft output.
The limits are signoff/qtr_g600.limits.toml and signoff/qtr.limits.toml,
and constraints/qtr_grade.sdc sets the period, the setup uncertainty and
the Gray bound of the grade.

The budgets that move with the period are listed below.

=====================================  ===============================  ===============================
Path                                   600 Mbaud, 6.666 ns              550 Mbaud, 7.272 ns
=====================================  ===============================  ===============================
setup uncertainty                      0.2 ns                           0.218 ns
SRAM read to capture register, slow    6.666 - 0.2 - 5.62 - 0.28        7.272 - 0.218 - 5.62 - 0.28
                                       - 0.16 = 0.41 ns                 - 0.16 = 1.0 ns
decoder out                            6.666 - 0.2 - 3.3 = 3.17 ns      7.272 - 0.218 - 3.3 = 3.75 ns
decoder in                             6.666 - 0.2 - 2.9 = 3.57 ns      7.272 - 0.218 - 2.9 = 4.15 ns
ADC in, setup before insertion         6.666 - 0.2 - 4.0 = 2.47 ns      7.272 - 0.218 - 4.0 = 3.05 ns
rx reset recovery, one cycle           6.47 ns                          7.05 ns
Gray buses from rx_clk                 0.8 x 6.666 = 5.33 ns            0.8 x 7.272 = 5.82 ns
other crossings from or to rx_clk      6.666 ns                         7.272 ns
restart, 32 cycles                     213 ns                           233 ns
late loss flag after a return          12 cycles                        11.25 cycles
=====================================  ===============================  ===============================

One layout serves both grades. It is built and repaired at 6.666 ns and
judged by sign-off under both sets of limits, each with its own design
description (design.json, design_g550.json) and SDC. The block is a
drop-in for releases 1.0 to 1.2: the same outline (2049.12 x 1462.86 um),
pin positions, macro rows and layers.
