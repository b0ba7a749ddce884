================================================
Depth fusion processor: interface specification
================================================

1. Overview
===========

The depth fusion processor (dfp) takes photon events from the TDC array of a
128 x 96 SPAD flash depth sensor and returns one depth pixel with a confidence
for every pixel of every row. Events are summed per pixel into a Fourier
sketch for each of two modulation periods during the row dwell. When a row
ends, its sketches are fused with those of the neighbouring rows and columns,
converted to phase, unwrapped across the two periods and sent as a 32-bit
valid/ready stream. An APB3 port in its own clock domain sets the conversion
constants, the weight table and the thresholds, and reads the drop and overrun
counters.

This document states everything that can be seen at the ports and in the
registers. It is the reference for the testbench and for the Python model in
``model/``. Numbers are exact: every rounding and saturation is given.

This is revision 1.1 of the specification. Release 1.0 of the block, from
which the base and timing-ECO layouts are built, implements revision 1.0.
Section 9 lists the differences.

The block is built as three products. ``dfp`` has two banks and ``dfp4``
four, and the ID register tells them apart (section 7.2). ``dfp100`` is the
two-bank block as a speed grade for ``clk`` at 10.0 ns. It reads the ID of
``dfp`` and differs from it only in the latency of the depth stream (section
4.1). ``dfp4`` and ``dfp100`` implement revision 1.1. Every bound in this
document is in cycles of the clock named, whatever its period. A count of
cycles from one event to another includes the cycles of both.

2. Ports
========

The ports are listed below with their clock. All inputs are sampled on the
rising edge of their clock, and all outputs change only after it.

.. table:: Port list

   ======================= ====== ======= ===========================================
   Port                    Dir.   Clock   Function
   ======================= ====== ======= ===========================================
   ``clk``                 in     --      main clock, 13.0 ns (base) or 12.5 ns; 10.0 ns for ``dfp100``
   ``rst_n``               in     async   main reset, low active
   ``tdc_valid[3:0]``      in     clk     event present on lane l (bit l)
   ``tdc_column[27:0]``    in     clk     column of lane l in bits 7l+6:7l
   ``tdc_time[47:0]``      in     clk     timestamp of lane l in bits 12l+11:12l
   ``tdc_period[3:0]``     in     clk     modulation period of lane l (0 or 1)
   ``tdc_row_start``       in     clk     a row opens in this cycle
   ``tdc_row[6:0]``        in     clk     row number, read with ``tdc_row_start``
   ``tdc_row_end``         in     clk     the open row closes in this cycle
   ``depth_valid``         out    clk     a depth pixel is offered
   ``depth_data[31:0]``    out    clk     depth pixel, see section 6
   ``depth_ready``         in     clk     the receiver takes the pixel
   ``pclk``                in     --      APB clock, 40 ns, asynchronous to ``clk``
   ``presetn``             in     async   APB reset, low active
   ``apb_psel``            in     pclk    APB3 select
   ``apb_penable``         in     pclk    APB3 enable
   ``apb_pwrite``          in     pclk    APB3 write
   ``apb_paddr[11:0]``     in     pclk    APB3 byte address
   ``apb_pwdata[31:0]``    in     pclk    APB3 write data
   ``apb_prdata[31:0]``    out    pclk    APB3 read data
   ``apb_pready``          out    pclk    APB3 ready
   ``apb_pslverr``         out    pclk    APB3 error
   ``scan_en``             in     --      scan shift enable, 0 in functional mode
   ``scan_mode``           in     --      scan test mode, 0 in functional mode
   ``scan_in[7:0]``        in     clk     scan chain inputs
   ``scan_out[7:0]``       out    clk     scan chain outputs
   ======================= ====== ======= ===========================================

In functional mode ``scan_en`` and ``scan_mode`` are held at 0. The scan
ports take no part in the function.

3. Events
=========

3.1 Rows
--------

A row is open from the cycle in which ``tdc_row_start`` is high up to and
including the cycle in which ``tdc_row_end`` is high. ``tdc_row`` gives the
row number (0 to 95) in the start cycle. An event in the start cycle belongs to
the new row, and an event in the end cycle belongs to the row that ends.
Events while no row is open are ignored and not counted. A start while a row
is open, a start in the same cycle as an end, and an end while no row is open
are ignored. Row numbers above 95 must not be used.

The TDC array holds each row open for a dwell of about 4,000 cycles, and never
for less than 64 cycles. Rows of a frame arrive in the order 0 to 95.

3.2 Phase and lookup
--------------------

Lane l carries an event in every cycle in which ``tdc_valid[l]`` is high
during an open row. The event has a column ``x``, a 12-bit timestamp ``t``
and a period select ``p``. Its phase is a 10-bit fraction of a modulation
cycle:

``phase = ((t * RECIP_p) >> 16) mod 1024``

where ``RECIP_p`` is the 20-bit register of period ``p`` as it was when the
row opened. Software writes ``RECIP_p = round(2^26 / P_p)`` for a period of
``P_p`` TDC bins (``P_p`` from 65 to 4095).

The sine table has 257 entries, ``Q[k] = floor(127 * sin(pi * k / 512) + 0.5)``
for ``k = 0..256``. With quadrant ``q = phase[9:8]`` and index ``i = phase[7:0]``:

.. table:: Sine by quadrant

   ===== ===============
   q     sin(phase)
   ===== ===============
   0     ``Q[i]``
   1     ``Q[256 - i]``
   2     ``-Q[i]``
   3     ``-Q[256 - i]``
   ===== ===============

``cos(phase) = sin((phase + 256) mod 1024)``. Both are 8-bit signed values
from -127 to 127.

3.3 Accumulation
----------------

Each pixel keeps a sketch for each period, a signed 16-bit real part ``re``
and imaginary part ``im``. An event adds ``cos(phase)`` to ``re`` and
``sin(phase)`` to ``im`` of its pixel's sketch of period ``p``. A sketch
starts at zero when its row opens.

Additions saturate at -32768 and 32767. A pixel is marked overflowed when
the exact final sum of either component, in either period, lies outside that
range; a result of exactly -32768 or 32767 is not an overflow. Because a bank
may hold a pixel's sum as two partial sums that are added at readout with the
same saturation (section 5.2), a pixel may also be marked overflowed when its
exact sum leaves the range during the row and returns, or when only the sum
of its positive terms or only that of its negative terms leaves it; each
needs more than 258 events on one pixel and period. An unmarked pixel carries
its exact sums. The sketch of an overflowed pixel takes no part in the
fusion.

Events on one pixel are summed in any order with the same result, whatever
the lanes and cycles they arrive in: back to back, one or two cycles apart,
on either period, from several lanes in one cycle.

3.4 Queues and drops
--------------------

Columns are interleaved over ``NUM_BANKS`` banks (2 in ``dfp``, 4 in
``dfp4``): column ``x`` belongs to bank ``x mod NUM_BANKS``. Each bank
accepts one event each cycle. Each bank keeps a first-in first-out queue of
4 events for each lane, and the events of all lanes reach the queues with
the same delay from the pins. The queues follow these rules exactly, cycle
by cycle:

1. An arriving event is dropped, and counted by the bank's drop counter, if
   its lane's queue holds 4 events at the start of the cycle. Otherwise it
   is appended at the end of the cycle.
2. In each cycle the bank issues the head of one non-empty queue: the first
   in lane order after the lane it issued last, wrapping from lane 3 to lane
   0. Lane 3 counts as issued last after reset. An event can issue at the
   earliest in the cycle after it was appended.

When several lanes offer events to one bank in one cycle, all are queued if
there is room.

A bank that is offered at most one event each cycle never drops an event,
whatever the columns and periods, and including while its previous row is
being read out.

4. Row readout and fusion
=========================

4.1 Passes
----------

Each row end starts a pass over all 128 columns. The pass of row ``r`` reads
row ``r``'s sketches from the banks, writes them into the line buffer, and
emits centre row ``c = r - 1`` fused with its neighbours in rows ``r - 2``
and ``r``. The line buffer keeps the two rows before ``r``.

A pass emits its centre row only if the line buffer holds row ``r - 1`` from
the pass just before it. The pass of row 0 therefore emits nothing, and so
does a pass after a missing or dropped row. Such a pass still reads its row
into the line buffer and takes the same time as any other pass. After the
pass of row 95 a flush pass emits centre row 95, with no row below it. The
flush pass counts as the pass of a row after row 95 for the rules of 4.2.

A pass that emits its centre row emits exactly 128 pixels, columns 0 to 127
in order, and the last carries the end-of-row flag. With ``depth_ready`` high throughout, pixels
leave at one every two cycles, so a row takes 255 cycles from its first pixel
to its last. With ``depth_ready`` high, the first pixel of a pass leaves at most 128
cycles after the later of the row end that starts it and the last pixel of
the pass before it. A pass that emits nothing counts here as if it had sent
its 128 pixels with ``depth_ready`` high.

The products differ only in the latency of the pixel pipeline. From the
same inputs, with ``depth_ready`` high, each pixel of ``dfp100`` leaves
exactly two cycles later than the same pixel of ``dfp`` for a pass that
starts with the pipeline empty. A pass starts its pipeline only once the
pipeline of the pass before it is empty, which takes two cycles longer in
``dfp100``, so a pass that waits behind another leaves up to four cycles
later. The bound above holds for every product. The table gives the least
delay from a row end to the next transfer in the frame run of the testbench (``make latency-figures``).

.. table:: Latency of the depth stream

   ========== ============================== ===================
   Product    Least delay from a row end to  Against ``dfp``
              a transfer (frame run)
   ========== ============================== ===================
   ``dfp``    36 cycles                      --
   ``dfp4``   36 cycles                      same
   ``dfp100`` 38 cycles                      two cycles later
   ========== ============================== ===================

4.2 Overrun
-----------

A pass, whether it emits or not, that has not finished reading its row from
the banks when the next row ends loses the rest of that row, because the next row accumulates into the
same bank storage. The lost pixels are marked invalid in the line buffer and
treated as absent neighbours, and the pass still emits all of its 128 pixels.
A pass that has not started when the next row ends is dropped whole and emits
nothing. Each row that loses any pixel in either way adds 1 to ``OVERRUN``, within
32 cycles after the row end that cuts or drops it. A waiting pass starts when
the running pass has read its whole row, which is never before the running
pass has 32 or fewer pixels left to send.
The lost pixels of a cut pass are, in each bank, its columns from the first
one that the bank had not read when the next row ends. A bank reads at most
four of its columns ahead of the fusion, so every column ``4 * NUM_BANKS`` or
more past the first lost column is lost. A dropped pass leaves the line
buffer and its row tags unchanged. Passes run in row order. Apart from a
waiting flush pass, which runs first, at most one pass waits behind the
running pass. The flush pass is
never cut or dropped, and is run only when the pass of row 95 ran.

4.3 Neighbours and weights
--------------------------

For centre pixel (c, x), the nine positions are (c + dr, x + dc) with dr and
dc from -1 to 1. A position is present when it lies inside the frame (rows 0
to 95, columns 0 to 127), its row is held by the pass (row c - 1 from the
line buffer, row c + 1 from the banks, none for a flush pass), the pixel was
not lost to an overrun, and it is not overflowed.

Each sketch has four components: ``re0``, ``im0``, ``re1``, ``im1``. For
each present position k the L1 distance to the centre is

``d_k = |re0_k - re0_c| + |im0_k - im0_c| + |re1_k - re1_c| + |im1_k - im1_c|``

and its weight is ``w_k = WEIGHT[min(15, bitlen(d_k))]``, where ``bitlen(0) =
0`` and ``bitlen(d) = floor(log2(d)) + 1`` otherwise. The centre's own weight
is ``WEIGHT[0]``. Absent positions have weight 0. The fused sum of period
``p`` is the complex sum

``F_p = sum over k of w_k * (re_p_k + j * im_p_k)``

with both parts exact in 24-bit signed arithmetic.

4.4 Phase
---------

The phase of each fused sum is found by a 14-step CORDIC in vectoring mode,
with exact integer arithmetic. ``x`` and ``y`` start as the real and
imaginary parts of ``F_p``, and ``>>>`` is an arithmetic shift right (floor).

1. If ``x < 0`` then ``x = -x``, ``y = -y``, ``z = 32768``, else ``z = 0``.
2. For ``i = 0..13``, with ``A[i] = floor(65536 * atan(2^-i) / (2 * pi) + 0.5)``:
   if ``y >= 0`` then ``(x, y, z) = (x + (y >>> i), y - (x >>> i), z + A[i])``,
   else ``(x, y, z) = (x - (y >>> i), y + (x >>> i), z - A[i])``.
   Both updates use the values from before the step.
3. The phase is ``phi_p = z mod 65536`` (a fraction of a cycle), and the
   amplitude is ``m_p = x``.

4.5 Wrap count, depth and confidence
------------------------------------

Up to eight wrap counts of period 0 are tried. With ``N = NUM_CAND_M1 + 1``,
``a = (phi_0 * RATIO) >> 16`` and, for ``n = 0..N-1``,

``u_n = (n * RATIO + a) mod 65536`` and ``e_n = |s16((u_n - phi_1) mod 65536)|``

where ``s16(v)`` is ``v - 65536`` for ``v >= 32768`` and ``v`` otherwise.
The chosen count ``n*`` is the smallest ``n`` with the least ``e_n``. Then

``depth = min(65535, n* * DEPTH_SCALE + ((phi_0 * DEPTH_SCALE) >> 16))``

Software writes ``RATIO = round(65536 * P_0 / P_1)``, which needs ``P_0 /
P_1`` below 4, and ``DEPTH_SCALE`` as the depth units in one cycle of period
0. The amplitude ``m_p`` includes the CORDIC gain of about 1.647.

With ``m = min(m_0, m_1)`` and ``r = m >> CONF_SHIFT``, the confidence is 0
when ``r < CONF_MIN`` or ``e_n* > WRAP_TOL``, and ``min(255, r)`` otherwise.
A pixel whose centre is not present is sent with depth 0 and confidence 0.

A pixel that is sent with confidence 0 is sent with depth 0, whatever made
the confidence 0: a centre that is not present, ``r < CONF_MIN``,
``e_n* > WRAP_TOL``, or ``r = 0`` with ``CONF_MIN = 0``. Its row and
end-of-row fields are unchanged. A nonzero depth is therefore always a
measurement, and a receiver can take depth 0 as no measurement without
reading the confidence, except where the formula above itself gives 0 with
a confidence above 0: when ``n* * DEPTH_SCALE = 0`` and
``(phi_0 * DEPTH_SCALE) >> 16 = 0``, which holds for every pixel while
``DEPTH_SCALE`` is 0. An error of exactly ``WRAP_TOL`` is not ambiguous, so
it leaves the confidence, and with it the depth, to the level ``r``.

The fusion, phase and depth constants are those in the registers when the
pass starts.

5. Memory organisation
======================

This section is informative. It explains the behaviour above and is not
needed to verify the ports.

5.1 Banks
---------

Each bank holds two 256 x 32 SRAMs, one per period. Words 0 to 127 and 128 to
255 are the two row halves, used by alternate rows, so that one row
accumulates while the previous row is read out. Column ``x`` is word ``x div
NUM_BANKS`` of its half, with ``re`` in bits 15:0 and ``im`` in bits 31:16. A
valid flag for each word and half replaces a word of an older row by zero, and
an overflow flag beside it is sticky.

5.2 Read-out slots and spill words
----------------------------------

Every event reads its word on the read port and writes it back two cycles
later on the write port. A readout read competes for the read port. When a
readout read and an event need the same SRAM in one cycle, the event is
summed instead into a spill word of the other period's SRAM, at word
``64 + x div NUM_BANKS`` of the same half. The readout adds each pixel's
spill word, if valid, to its main word with the same saturation, and a
saturation in that addition marks the pixel overflowed. An event
therefore never waits for a readout, and a readout never waits for events.

5.3 Line buffer
---------------

Two 256 x 32 SRAMs hold the two previous rows, pixel x of period p at word
``2x + p``, with a valid flag and an overflow flag for each pixel kept beside
them. The row being read out replaces the older row in place, so the roles of
the two SRAMs alternate from row to row.

6. Depth stream
===============

The depth stream is a valid/ready interface. A pixel is transferred in each
cycle in which ``depth_valid`` and ``depth_ready`` are both high. While
``depth_valid`` is high and ``depth_ready`` low, ``depth_data`` holds. The
block never withdraws an offered pixel. ``depth_ready`` may be low for any
time.

The table gives the fields of ``depth_data``.

.. table:: Depth pixel

   ======= ============ ==================================================
   Bits    Field        Meaning
   ======= ============ ==================================================
   15:0    depth        depth, 0 for a pixel with confidence 0 (section 4.5)
   23:16   confidence   confidence, 0 to 255
   24      end_of_row   1 on column 127
   31:25   row          centre row, 0 to 95
   ======= ============ ==================================================

7. Registers
============

7.1 Access
----------

The registers are 32 bits wide and word aligned. Address bits 1:0 are
ignored. Every access that crosses to the ``clk`` domain takes wait states;
an access that section 8.1 ends with an error before it crosses may complete
without one. Every access completes within 16 ``pclk`` cycles, counting its
setup cycle. Reads of reserved bits
return 0 and writes to them are ignored. An access to an address not in the
map completes with ``apb_pslverr`` high, reads 0 and has no effect. A write
to a read-only register other than a counter is ignored without an error.

7.2 Map
-------

The register map is given below. Reset values apply after ``rst_n``.

.. table:: Register map

   ======== ============= ===== ============ =========================================
   Offset   Name          Type  Reset        Fields
   ======== ============= ===== ============ =========================================
   0x000    ID            RO    see below    [31:16] product, [15:0] revision
   0x008    RECIP0        RW    0x00000000   [19:0] reciprocal of period 0
   0x00C    RECIP1        RW    0x00000000   [19:0] reciprocal of period 1
   0x010    RATIO         RW    0x00000000   [17:0] period ratio
   0x014    DEPTH_SCALE   RW    0x00000000   [15:0] depth units per cycle of period 0
   0x018    WRAP          RW    0xFFFF0000   [2:0] NUM_CAND_M1, [31:16] WRAP_TOL
   0x01C    CONF          RW    0x00000000   [3:0] CONF_SHIFT, [15:8] CONF_MIN
   0x020    WEIGHT_LO     RW    0x00000008   [4k+3:4k] WEIGHT[k], k = 0..7
   0x024    WEIGHT_HI     RW    0x00000000   [4k+3:4k] WEIGHT[k+8], k = 0..7
   0x030    DROP0         CNT   0x00000000   [15:0] events dropped at bank 0
   0x034    DROP1         CNT   0x00000000   [15:0] events dropped at bank 1
   0x038    DROP2         CNT   0x00000000   [15:0] events dropped at bank 2
   0x03C    DROP3         CNT   0x00000000   [15:0] events dropped at bank 3
   0x040    OVERRUN       CNT   0x00000000   [15:0] rows that lost pixels
   ======== ============= ===== ============ =========================================

The counters (type CNT) saturate at 65535. A read does not change a counter,
and a write of any value clears it. A dropped event is counted within 8
``clk`` cycles after the cycle in which it is on the pins. When a clear falls in the same ``clk`` cycle as k counts, the
counter holds k afterwards, so no count is lost. DROPn of a bank that does
not exist reads 0. In ``dfp4`` all four drop counters count, and in ``dfp``
DROP2 and DROP3 read 0.

The ID register gives the bank count in bits 31:16 and the revision of this
specification in bits 15:0, so one read tells the two-bank block from the
four-bank block. The speed grade ``dfp100`` reads the ID of ``dfp``, since
software sees no other difference. Its values are given below.

.. table:: ID values

   ========== ====== ========= ============
   Product    Banks  Revision  ID
   ========== ====== ========= ============
   ``dfp``    2      1.0       0x0DF00001
   ``dfp``    2      1.1       0x0DF00002
   ``dfp4``   4      1.1       0x0DF40002
   ``dfp100`` 2      1.1       0x0DF00002
   ========== ====== ========= ============

7.3 When writes take effect
---------------------------

A write takes effect in the ``clk`` domain in one cycle between the start of
its APB transfer and its completion. The event lanes take ``RECIP0`` and
``RECIP1`` in the cycle in which ``tdc_row_start`` opens a row, and use them
for that whole row. A write that completes before that cycle is used by the
row, and a write that starts after it is not; for a write in progress during
that cycle the order is free. A pass takes the fusion, phase and depth
constants when it starts, between the ``tdc_row_end`` that starts it and its
first pixel. A write that completes before that row end is used by the pass,
and a write that starts after the first pixel is not; otherwise the order is
free. The pass uses one value for all of its pixels, so a row never mixes two
settings.

8. Resets
=========

8.1 Main reset
--------------

``rst_n`` clears the whole ``clk`` domain at once: the lanes, queues, bank
flags, line buffer flags, passes, output, counters and registers. It does not
clear the SRAMs, which the flags make unneeded. While ``rst_n`` is low,
events are ignored and ``depth_valid`` is low. The TDC pins are ignored at
the first four rising edges of ``clk`` after the release and taken from the
sixth; at the fifth the outcome depends on the phase of the release and is
free. After the release no row is open and the line buffer holds no row, so
the first pass emits nothing.

An APB access that is in progress when ``rst_n`` falls completes with
``apb_pslverr`` high, or normally if its acknowledge was already crossing to
``pclk`` or ``apb_pready`` was already high; whether a write in it has taken
effect is free, and its register is reset anyway. The read data of an
access that completes with ``apb_pslverr`` high because of ``rst_n`` are
free. An access starts at the rising edge of ``pclk`` that first samples
``apb_psel`` high. Counting the rising edges of
``pclk`` after the release of ``rst_n``, an access that starts while
``rst_n`` is low or at the first to third edge completes with
``apb_pslverr`` high and no effect, and an access that starts at the fifth
or a later edge proceeds normally. At the fourth edge the outcome depends on
the phase of the release and is free.

8.2 APB reset
-------------

``presetn`` clears the APB side only. The registers in the ``clk`` domain,
the counters and the pixel stream are not affected. While ``presetn`` is low,
``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are low. A write whose
transfer is cut off by ``presetn`` either takes effect whole or not at all;
it never writes part of its data or another address. An access that starts
in the first ``pclk`` cycle after ``presetn`` is released proceeds normally,
provided that ``rst_n`` has been high for 5 or more ``pclk`` cycles by then;
otherwise 8.1 applies.

8.3 Minimum length and order
----------------------------

Each reset must be held low for at least 4 ``pclk`` cycles (160 ns), with
both clocks running. That length covers the synchronizers of both domains.
The two resets may be asserted and released in any order and may overlap.
When both are low together, the block behaves as after ``rst_n`` alone once
both are released.

9. Revisions
============

The table gives the changes of each revision of this specification that can
be seen at the ports or in the registers.

.. table:: Revisions

   ========= ========== ===================================================================
   Revision  ID         Change
   ========= ========== ===================================================================
   1.0       0x0DF00001 first release; a pixel with confidence 0 and a present centre
                        is sent with the depth given by the formula of section 4.5
   1.1       0x0DF00002 a pixel with confidence 0 is sent with depth 0
   ========= ========== ===================================================================
