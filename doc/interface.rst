.. ===========================================================================
.. interface.rst: ports, registers and observable behaviour of qtr
.. ===========================================================================

==============================
Nepheline-QTR interface
==============================

1 Overview
==========

``qtr`` takes one 48-bit word per rx_clk cycle from each of four
photodetector quadrants, removes the skew between the quadrants, and
combines them into four 8-bit soft values per cycle for the decoder. The
decoder returns one hard decision per symbol a programmed number of cycles
later. The block correlates every quadrant's I and Q samples with the
returned decisions at K symbol lags, integrates the sums over an interval
of segments, and sends one report per interval to the pointing controller.
Registers are reached over a byte-wide register ring.

Everything in this document can be observed at the ports of ``qtr``. K is
a parameter of the top module (planned 8, accepted 6 to 10). The node
address of the ring node is the parameter NODE_ID (default 6'h15).

2 Ports
=======

The ports are listed below by interface. Directions are seen from ``qtr``.

==========================  =====  =====  ========  =========================================
Port                        Dir    Width  Clock     Function
==========================  =====  =====  ========  =========================================
rx_clk                      in     1      .         sample clock, 150 or 137.5 MHz, may stop
sys_clk                     in     1      .         terminal reference, 50 MHz, always running
ring_clk                    in     1      .         register ring clock, 25 MHz, may stop
por_n                       in     1      async     power-on reset, active low
adc_data                    in     192    rx_clk    quadrant samples, section 4.1
dec_soft_data               out    32     rx_clk    soft values, symbol s at bits 8s+7:8s
dec_soft_valid              out    1      rx_clk    soft word valid
dec_decision                in     4      rx_clk    returned decisions, symbol s at bit s
dec_decision_valid          in     1      rx_clk    returned decisions valid
pnt_report_data             out    64     sys_clk   report beat
pnt_report_valid            out    1      sys_clk   report beat valid
pnt_report_first            out    1      sys_clk   first beat of a report
pnt_report_ready            in     1      sys_clk   pointing controller takes the beat
pnt_rx_lost                 out    1      sys_clk   rx_clk is stopped
ring_in_data                in     8      ring_clk  ring byte in
ring_in_frame               in     1      ring_clk  ring frame in
ring_out_data               out    8      ring_clk  ring byte out
ring_out_frame              out    1      ring_clk  ring frame out
scan_en                     in     1      .         scan shift enable
scan_mode                   in     1      .         scan test mode
scan_in                     in     8      .         scan chain inputs
scan_out                    out    8      .         scan chain outputs
==========================  =====  =====  ========  =========================================

In functional operation scan_en and scan_mode are 0. While por_n is
asserted the control outputs (dec_soft_valid, pnt_report_valid,
pnt_report_first, pnt_rx_lost and ring_out_frame) are 0. Data outputs are
defined only while their valid or frame output is 1, and scan_out carries
the last register of each chain.

3 Clocks and resets
===================

3.1 Clock domains
-----------------

The three clocks are asynchronous to each other. rx_clk stops whenever the
front end powers down or loses lock, and ring_clk is stopped between ring
transactions. sys_clk always runs.

3.2 Resets
----------

por_n is the only reset input. It is asserted asynchronously and released
in each domain on that domain's own clock, after two edges of the clock.
While a domain is in reset no port of that domain accepts a transfer:
dec_decision_valid is ignored, pnt_report_ready is ignored and
pnt_report_valid is 0, and ring frames are neither answered nor forwarded.

The sys and ring domains have no reset other than por_n. The rx domain has
one more reset of its own, the clear (section 6). The clear is synchronous
to rx_clk and resets the sample path only: the soft output valid, the
deskew history, the alignment pointers and the correlation. It never
touches the configuration, the integrator's reports in progress, the report
buffer or anything in the sys and ring domains.

After por_n the registers hold their reset values, RX_CTRL.ENABLE is 0 and
the rx domain is idle (section 6.4).

4 Sample path
=============

4.1 ADC word
------------

adc_data is sampled on every rising edge of rx_clk. Quadrant q (0 to 3)
and symbol s (0 to 3) occupy twelve bits starting at bit 48q + 12s: I in
the lower six bits and Q in the upper six bits, both two's complement.
Symbol s of the word sampled at edge e has the symbol index 4e + s.

4.2 Deskew
----------

DESKEW.Dq (0 to 15) delays quadrant q by Dq symbols. Symbol t of the
deskewed stream of quadrant q is the ADC sample of index t - Dq of that
quadrant.

4.3 Combiner
------------

For every symbol the combiner forms

.. code-block:: text

   v = sum over q of ( WEIGHT_q.WI * I_q + WEIGHT_q.WQ * Q_q )

with the deskewed samples and the signed 8-bit weights, exactly (17 bits).
For SHIFT > 0 the result is rounded and shifted,
v' = floor((v + 2^(SHIFT-1)) / 2^SHIFT); for SHIFT = 0, v' = v. The soft
value is v' saturated to -128 to 127.

4.4 Soft output and latency
---------------------------

The soft values of the four symbols of the word sampled at edge e (before
deskew) leave on dec_soft_data and are sampled by the decoder at edge e + 8.
The input-to-output latency is therefore 8 rx_clk cycles at zero deskew,
against a limit of 12. dec_soft_valid is 1 only when all four soft
values are computed from samples taken since the last clear.

dec_soft_valid falls only at a clear or on idle entry, and stays 1 from the
first valid word until then, so the valid words after a clear form one
unbroken run. Outside a valid run dec_soft_data is not defined.

4.5 Throughput
--------------

Four soft values leave the block on every rx_clk cycle of a valid run. This
gives 600 Msymbol/s at 150 MHz in the 600 Mbaud grade and 550 Msymbol/s at
137.5 MHz in the 550 Mbaud grade.

5 Correlation, integration and reports
======================================

5.1 Decision return
-------------------

The decoder returns the decisions of each soft word a fixed L cycles after
it took the word, where L is DEC_LATENCY (8 to 224). The decisions that
the block samples at edge e belong to the soft word that the decoder
sampled at edge e - L. Bit s of dec_decision is the decision on symbol s:
0 for +1 and 1 for -1.

5.2 Correlating
---------------

Let R(e) be the number of consecutive edges up to and including e at which
dec_soft_valid was 1 as the decoder sampled it. The block is correlating at
edge e when R(e) >= L + 2 for K <= 8, or R(e) >= L + 3 for K = 9 or 10. This
makes sure that the whole lag window of the returned word lies in the
current valid run. The rotation counter r is 0 at the first correlating
edge of a run and counts every correlating edge after it, whether or not
decisions are valid.

The clear's edge is the last edge at which the decoder samples
dec_soft_valid at 1. It belongs to the run that the clear ends and counts
for R(e) and the rotation with that run's DEC_LATENCY and INTERVAL, and its
decision is ignored.

5.3 Lags and accumulators
-------------------------

The lags run from -floor(K/2) to ceil(K/2) - 1, with lag index
i = lag + floor(K/2). For each quadrant q, component c (0 for I, 1 for Q)
and lag index i there is one segment accumulator with the number
j = 2Kq + 2i + c, so there are 8K of them.

At a correlating edge at which dec_decision_valid is 1, with the decisions
d0 to d3 of soft word n, accumulator j adds

.. code-block:: text

   sum over s of ( sign(d_s) * y_qc[4n + s + lag] )

where y_qc[t] is the deskewed sample (section 4.2) that went into soft
value t, and sign is +1 for a decision bit of 0 and -1 for 1.

5.4 Segments and intervals
--------------------------

A segment is 16K rotation edges. Accumulator j closes its segments in
rotation, at the edges with r mod 16K = 2j: its segment m covers the
correlating edges with 16Km + 2j <= r < 16K(m + 1) + 2j. Segment -1 is
partial and is discarded.

Interval n covers segments N*n to N*n + N - 1 of every accumulator, where N
is INTERVAL (1 to 65535). Its entry E_j is the sum of those N segment sums
of accumulator j, exact in 32 bits. A segment is complete when all its
edges are correlating edges. A segment that ends with the last correlating
edge of a run is closed at the next edge all the same. Interval n is
complete at the edge r = 16KN(n + 1) + 16K - 3, the last edge of the last
segment of accumulator 8K - 1. Intervals are numbered from 0 in each run of
correlating edges.

5.5 Results
-----------

For a complete interval the block computes, for each quadrant q and lag
index i, the amplitude A_q,i = abs(E_I) + abs(E_Q) of that quadrant's two entries
at that lag. p_q is the lag index of the largest A_q,i, the lowest one on a
tie, and A_q = A_q,p_q. Then

====================  ==========================================================
Result                Definition
====================  ==========================================================
SUM                   A_0 + A_1 + A_2 + A_3, saturated to 32 bits unsigned
ERR_X                 (A_0 + A_3) - (A_1 + A_2), saturated to 32 bits signed
ERR_Y                 (A_0 + A_1) - (A_2 + A_3), saturated to 32 bits signed
SKEW_q                p_q - floor(K/2), the peak lag of quadrant q, 4 bits signed
AMP_q                 A_q / 65536, rounded down, 16 bits
====================  ==========================================================

Quadrants 0 to 3 lie at +x+y, -x+y, -x-y and +x-y of the detector.

5.6 Interrupted intervals
-------------------------

When the block stops correlating (a clear or idle entry) every interval
that has begun and is not complete is interrupted. Interval n has begun when
the last correlating edge of the run has r >= 16KNn. It is reported with the
flags INTERRUPTED and INVALID and with every measurement word set to 0,
because its entries hold unequal numbers of segments. Its segment count is
the number of its segments that accumulator 8K - 1 completed. The pointing loop must ignore the measurements of a report
whose INVALID flag is set.

5.7 Report format
-----------------

Each interval gives one report of eight 32-bit words, in interval order.
SEQ counts intervals from 0 after por_n, over all runs, and wraps at 2^16.

=====  ===========================================================================
Word   Content
=====  ===========================================================================
0      [15:0] SEQ, [16] INTERRUPTED, [17] INVALID, [18] DROPPED, [23:20] K,
       [31:24] 8'h51
1      [15:0] complete segments, [31:16] reports dropped just before this one
2      SUM
3      ERR_X
4      ERR_Y
5      [3:0] SKEW_0, [7:4] SKEW_1, [11:8] SKEW_2, [15:12] SKEW_3, [31:16] 0
6      [15:0] AMP_0, [31:16] AMP_1
7      [15:0] AMP_2, [31:16] AMP_3
=====  ===========================================================================

Unused bits are 0. DROPPED is 1 when the count in word 1 is not 0; the count
saturates at 65535.

5.8 Report buffer and pointing controller port
----------------------------------------------

Reports wait in a buffer of 32 reports. A report that finds the buffer full
is dropped and counted in the next report that is stored. The restart and
idle never touch the buffer.

A report leaves as four beats of 64 bits, beat b = {word 2b+1, word 2b}.
A beat is transferred at a rising edge of sys_clk at which pnt_report_valid
and pnt_report_ready are both 1. pnt_report_valid stays 1 and the data stay
stable until the beat is taken. pnt_report_first is 1 with beat 0 and 0 with
the others. A controller that sees pnt_report_first while it holds part of
a report discards that part, so it finds the next report after por_n or a
reset of its own.

While pnt_report_ready is held at 1 and beats wait, the n-th waiting beat
after the first is offered within 2n sys_clk cycles of it, so the reports
that wait leave at one every eight cycles (160 ns). While rx_clk runs and
no earlier report waits, a report's first beat is offered within 2 us of
its interval's last edge, or of the last edge of the run that interrupts
it. A report's place in the buffer is free again at the fourth rx_clk edge
after its last beat is taken.

6 Clear, clock stop, restart and idle
=====================================

6.1 Clear
---------

A clear lasts at least two rx_clk cycles. It drops dec_soft_valid, ends the
run of correlating edges (section 5.6) and restarts the deskew history. The
first soft word after a clear is valid once the deskew history holds fresh
samples only. Causes of a clear are a restart (6.3), a configuration
transfer (7.3) and idle entry (6.4).

6.2 Clock monitor
-----------------

pnt_rx_lost is set from sys_clk within 200 ns of the last rx_clk edge
(160 ns worst case). It is cleared within 150 ns of rx_clk's return, or of
its own rise when that comes later. A stop of less than 100 ns between
rising edges of rx_clk may go unnoticed, and then causes no restart. Every
longer stop is flagged. Because every word is sampled on an rx_clk edge,
the soft values stay correct across an unnoticed stop.

rx_clk can stop again before the flag is cleared. If the monitor saw rx_clk
run in between, which it does within four edges, and the restart of the
earlier stop has been taken, pnt_rx_lost falls for one sys_clk cycle and
rises again. The new stop then requests a restart of its own and counts
once more in LOST_COUNT. Otherwise the flag stays set, and the clear that
follows the return serves both stops.

6.3 Restart
-----------

A restart is requested by setting pnt_rx_lost or by writing 1 to
RX_CTRL.RESTART. A request that is made while an earlier one is still
outstanding is served by it, so two causes during one stop give one
restart. The rx domain takes the request on its first edges after rx_clk
returns, clears the sample path, and gives valid soft words again within
32 rx_clk cycles of the return. The cycles are counted from 1 at the first
rx_clk edge after the return to the edge at which the decoder first samples
dec_soft_valid at 1. Register writes are never lost and no
report is lost (the interval that the restart cuts is reported as
interrupted).

6.4 Idle
--------

Clearing RX_CTRL.ENABLE puts the rx domain into idle. The sample path is
cleared first, so dec_soft_valid falls, then the open intervals are
reported as interrupted, and only after the last report is written are the
lane, combiner and integrator clocks stopped. In idle, dec_soft_valid is 0
and returned decisions are ignored. Setting ENABLE again starts the clocks
and releases the clear.

7 Register ring and registers
=============================

7.1 Ring frames
---------------

A frame is a run of consecutive ring_clk cycles with ring_in_frame (or
ring_out_frame) high, one byte per cycle. Each transaction starts with at
least two idle cycles, one request frame and one response frame. ring_clk
may stop right after the edge at which the response's last byte is
sampled, and ring_out_frame is 0 from that edge on. Byte 0 of every frame is
{TYPE[1:0], NODE[5:0]}:

=====  ===============  =====================================================
TYPE   Frame            Bytes after byte 0
=====  ===============  =====================================================
00     read request     register address
01     write request    register address, data[31:24] to data[7:0]
10     response, done   data[31:24] to data[7:0] for a read, none for a write
11     response, error  none
=====  ===============  =====================================================

A request whose NODE equals NODE_ID is taken by this node. Any other frame
(a request for another node, or a response) is forwarded unchanged on
ring_out, two ring_clk cycles later. A request for this node is not
forwarded. It is answered by a response frame with NODE = NODE_ID, which
starts at most 16 ring_clk cycles after the request's last byte. A write is
answered only once the register bank holds the value.

An error response is given to a request of the wrong length, a read of an
unused address, and a write to a read-only or unused address, which then
changes nothing. STATUS takes writes from release 1.2 on (section 7.5); in
releases 1.0 and 1.1 it is read-only and a write to it is answered with an
error.

7.2 Register map
----------------

The registers are listed below. All live in the sys domain.

=======  ==============  ======  ===========  =========================================
Addr     Name            Access  Reset        Fields
=======  ==============  ======  ===========  =========================================
0x00     ID              R       0x51540102   [31:16] 0x5154, [15:8] version 0x01, [7:0] revision 0x02
0x01     RX_CTRL         RW      0x00000000   [0] ENABLE, [1] RESTART (write 1, reads 0)
0x02     STATUS          RW      .            [0] RX_LOST, [1] CFG_BUSY, [2] RESTART_BUSY, [3] LOST_SEEN
0x03     DEC_LATENCY     RW      0x00000020   [7:0] L, held to 8 to 224 on write
0x04     INTERVAL        RW      0x00000008   [15:0] N, a write of 0 stores 1
0x05     SHIFT           RW      0x00000000   [3:0] combiner shift
0x06     DESKEW          RW      0x00000000   [4q+3:4q] Dq
0x08     WEIGHT_0        RW      0x00000040   [7:0] WI, [15:8] WQ, signed
0x09     WEIGHT_1        RW      0x00000040   as WEIGHT_0
0x0A     WEIGHT_2        RW      0x00000040   as WEIGHT_0
0x0B     WEIGHT_3        RW      0x00000040   as WEIGHT_0
0x0C     LOST_COUNT      R       0x00000000   [15:0] times pnt_rx_lost was set, saturating
0x0D     RESTART_COUNT   R       0x00000000   [15:0] restarts sent to the rx domain, saturating
=======  ==============  ======  ===========  =========================================

Bits that a register does not use read as 0 and are ignored on write. A
read returns the registers as they stood at one sys_clk edge between the
request's last byte and the response's first byte, and a write takes effect
at one such edge.
CFG_BUSY is 1 while a configuration transfer is outstanding or waiting.
RESTART_BUSY is 1 while a restart request is outstanding. Of STATUS only
LOST_SEEN can be written (section 7.5), and STATUS reads 0 in bit 3 after
por_n.

The map above is release 1.2's. Releases 1.0 and 1.1 differ in two
registers: ID reads 0x51540100 (revision 0x00), and STATUS is read-only,
with bit 3 reading 0.

7.3 Configuration transfer
--------------------------

RX_CTRL.ENABLE, DEC_LATENCY, INTERVAL, SHIFT, DESKEW and the four weights
are used in the rx domain. A write to any of them updates the register
bank and starts a transfer of all of them into the rx domain. Only one
transfer is outstanding at a time. A write made while one is outstanding
starts another after it, so the rx domain always ends with the last values
written, also when rx_clk is stopped during the writes. The rx domain
applies a transfer as one clear with all new values at once (or as idle
entry when ENABLE is 0). While rx_clk runs, the rx domain applies a
transfer within 150 ns after the first byte of the last write's done
response, and CFG_BUSY reads 0 in any later transaction.

7.4 Requests that meet
----------------------

Where two requests can meet on one address or resource, the outcome is as
follows.

==============================================  ======================================================
Case                                            Outcome
==============================================  ======================================================
ring write to a register during a transfer      the bank takes it at once, a second transfer follows
restart request during a transfer               both are served, one clear may serve both
second restart cause while one is outstanding   served by the outstanding request
restart or stop during a report write           the report is completed after the clear or the return
clear and decision valid at the same edge       the decision is ignored
buffer full as a report is stored               the report is dropped and counted, even if a beat is
                                                taken at the same edge
idle entry during a restart                     the clear is followed by idle
interrupted report and dec_soft_valid falling   either may come first, and the report can be offered
                                                on pnt_report_valid before dec_soft_valid falls
ring frame while a response is waiting          forwarded first, the response follows it
request for this node while one is served       dropped, neither answered nor forwarded
frame arriving while a response is sent         lost
read of STATUS while a bit changes              either value
clearing write and a loss at the same edge      LOST_SEEN stays 1
arming read at an edge with pnt_rx_lost at 1    not armed, so the next clearing write clears nothing
loss after the arming read, before the write    the write clears nothing, the next read returns 1
clearing write repeated after a lost response   clears nothing, a loss in between is kept
clearing write while rx_clk is stopped          LOST_SEEN stays 1, since pnt_rx_lost is 1
==============================================  ======================================================

The node registers ring_in, so these windows have edges that are not
observable at the pins. For a frame whose first byte arrives within two
ring_clk cycles of the first or the last byte of a response, either
neighbouring outcome is allowed. Every frame on ring_out is whole and
follows the one before it after at least one idle cycle.

7.5 Loss flag
-------------

STATUS.LOST_SEEN records every loss of rx_clk, also once LOST_COUNT has
saturated. It is set at every rising edge of sys_clk at which pnt_rx_lost
is 1, so a stop that starts and ends between two reads of STATUS is still
seen, and a stop in progress shows again at once after a clear.

Software clears it by a read and a write. A read of STATUS that returns
LOST_SEEN at 1 arms the clear. A later write to STATUS with bit 3 at 1
clears LOST_SEEN if the clear is still armed, and the clear is then spent.
Every edge at which pnt_rx_lost is 1 disarms the clear, so a loss that
starts after the arming read survives the write. A write repeated after its
done response was lost (section 7.1) finds the clear spent and changes
nothing. A read alone never clears the flag, so a repeated read is
harmless.

A write to STATUS is answered with a done response. It starts no
configuration transfer, requests no restart, clears no sample path and
changes no other register, and bits other than bit 3 are ignored. A write
with bit 3 at 0 changes neither LOST_SEEN nor its arm.

LOST_SEEN and its arm are reset to 0 by the sys domain's reset, that is by
por_n through the sys reset synchronizer. They are sys registers on scan
chain 6, and with scan_mode at 1 their reset comes from por_n as every
register's does.

Releases 1.0 and 1.1 have no LOST_SEEN. A stop that begins and ends
between two reads of STATUS shows there only as a step of LOST_COUNT, and
not at all once the count has saturated.

8 Scan
======

With scan_mode at 1 every register's reset is driven from por_n directly,
the restart request is held inactive, and the clock gates pass the clock
while scan_en is 1. Chains 0 to 5 are in the rx_clk domain, chain 6 in
sys_clk and chain 7 in ring_clk. In shift every clock pin runs at 25 MHz
and por_n is held at 1. The reset synchronizers and reset stage registers
are not on a chain.
