==============================================
Depth fusion processor: design specification
==============================================

1. Design
=========

The depth fusion processor (dfp) turns photon events from the TDC array of a
128 x 96 SPAD flash depth sensor into a depth image. Four event lanes map each
event's 12-bit timestamp to a phase of its modulation period and look up an
8-bit cosine and sine. ``NUM_BANKS`` accumulator banks, with columns
interleaved, add these into each pixel's Fourier sketch in SRAM during a row
dwell of about 4,000 cycles. When a row ends it is read out at one pixel every
two cycles through a 3 x 3 spatial fusion and a phase-to-depth stage, and
leaves the block as a 32-bit valid/ready stream. An APB3 port sets the
constants and reads the counters. The behaviour at the ports is specified in
the interface specification (``doc/interface.rst``).

The block is implemented flat as one level, ``dfp``, in sky130hd. At about
38,000 cells a partition would add abstracts, budgets and a second sign-off
without relieving any limit. The bank count ``NUM_BANKS`` (2 to 4) sets the
size, and the SRAM count follows as two per bank plus two for the line
buffer. The first synthesis gave 39,121 cells with 2 banks, 42,569 with 3
and 45,103 with 4, so the block has 2 banks and 6 SRAMs.

2. Clocks, resets and modes
===========================

The block has two clocks, two resets and two timing modes.

.. table:: Clocks, resets and modes

   ============ ======== =================================== ===============================================
   Name         Kind     Value                               Notes
   ============ ======== =================================== ===============================================
   ``clk``      clock    13.0 ns base, 12.5 ns after the ECO sensor PLL, pin at the southwest corner
   ``pclk``     clock    40 ns                               APB, asynchronous to ``clk``
   ``rst_n``    reset    low, asynchronous assert            ``clk`` domain, synchronized release
   ``presetn``  reset    low, asynchronous assert            ``pclk`` domain, synchronized release
   ``func``     mode     ``scan_en`` = 0, ``scan_mode`` = 0   functional
   ``shift``    mode     both clocks 40 ns                   ``scan_en`` = 1, ``scan_mode`` = 1
   ============ ======== =================================== ===============================================

Setup uncertainty is 0.4 ns and hold uncertainty 0.05 ns on both clocks in
both modes. Timing uses 5% OCV derates on cells and nets. The SRAMs are
timed on the project's own views at the three sign-off corners (SRAM timing
views at the sign-off corners, sections 1 and 5), derated by 10% on the
released databases and by 5% on their SRAM stages. The read data reach
their registers with transitions of up to 2.9 ns at the slow corner, over
the cells' maximum transition of 1.5 ns, so the setup of those registers,
and with it each read's slack, is an estimate.

The register handshake between the domains uses return-to-zero request and
acknowledge levels. The address, write data and write flag are held in
``pclk`` registers without reset, and the read data and error in ``clk``
registers without reset, so a reset never changes data that the far side may
be sampling. Clearing a request or an acknowledge level never starts or
completes a transfer. The ``clk`` side executes a request only when it has
seen the request low since its own reset, so a request raised before a
``rst_n`` pulse is never executed after it.

On the ``pclk`` side, ``u_main_alive`` is a two-flop reset synchronizer of
the ``rst_n`` pin: it is cleared by ``rst_n``, not by ``presetn``, and rises
two ``pclk`` edges after the release. ``u_main_ready``, a second two-flop
synchronizer of its output without reset, is what the bridge's state machine
uses: an access that starts while it is low completes with an error, and an
outstanding access is ended with one when it falls, so the state machine
never sees an unsynchronized edge. The one other use of ``main_alive`` is in
the error of an access that completes after its acknowledge has crossed
(``apb_pslverr`` takes ``reg_error``, ``!main_ready`` or ``!main_alive``), so
that a reset that falls after the decision to complete normally still marks
the access. There an ``rst_n`` assertion close to the ``pclk`` edge reaches
the D input of the ``apb_pslverr`` register without synchronization. This is
harmless: in functional mode that register drives only the port, the master
samples it a full ``pclk`` cycle later, which leaves that cycle for it to
settle, and section 8.1 of the interface specification allows either outcome
for such an access. Each reset must be held for 4 ``pclk`` cycles, which
covers both synchronizers.

3. Ports and budgets
====================

Each interface sits on one edge. Port budgets count from the mean clock
arrival at the block's registers, because the TDC array and the frame packer
share the PLL and its balanced insertion.

.. table:: Interfaces

   ============== ================================================ ======== ======== ====================
   Interface      Ports                                            Edge     Clock    Budget
   ============== ================================================ ======== ======== ====================
   TDC events     ``tdc_valid``, ``tdc_column``, ``tdc_time``,     south    clk      input 5.0 ns
                  ``tdc_period``, ``tdc_row_start``,
                  ``tdc_row_end``, ``tdc_row``
   Depth stream   ``depth_valid``, ``depth_data``, ``depth_ready`` north    clk      6.0 ns in and out
   APB3           ``pclk``, ``presetn``, ``apb_*``                 west     pclk     18 ns in and out
   Scan           ``scan_en``, ``scan_mode``, ``scan_in``,         west     clk      25% of the period
                  ``scan_out``
   Clock, reset   ``clk`` (southwest corner), ``rst_n`` (west)     --       --       asynchronous reset
   ============== ================================================ ======== ======== ====================

``depth_ready`` has the same 6.0 ns as the outputs because it crosses the same
distance from the frame packer. The scan ports stand in the RTL from the
start, with ``scan_out`` driven low until the chains are stitched.

4. Units and pipeline
=====================

The units are listed below with their modules.

.. table:: Units

   ================ ===================================== ========= ============================================================
   Unit             Module                                Count     Function
   ================ ===================================== ========= ============================================================
   Event lane       ``dfp_event_lane``                    4         input register at the pins, phase by multiplying the
                                                                    timestamp with the programmed reciprocal, quarter-wave table
   Bank queue       ``dfp_bank_queue``                    NUM_BANKS one 4-entry queue per lane, round-robin issue, drop count
   Accumulator bank ``dfp_accum_bank``                    NUM_BANKS two SRAMs, read-modify-write with forwarding, spill words,
                                                                    valid and overflow flags, readout
   Row control      ``dfp_row_ctrl``                      1         rows, halves, reclaim, pass scheduling, overrun
   Line buffer      ``dfp_line_buffer``                   1         two SRAMs with rows c - 1 and c - 2, pixel flags, row tags
   Window           ``dfp_window``                        1         3 x 3 window, presence rules, pass sequencing
   Fusion           ``dfp_fusion``                        1         L1 distances, weights, weighted complex sums
   Depth            ``dfp_depth``                         1         pipelined CORDIC, wrap count, depth and confidence
   Output           ``dfp_depth_out``                     1         output registers and flow control
   Registers        ``dfp_apb_bridge``, ``dfp_regs``      1         APB3 slave in ``pclk``, register file in ``clk``
   Wrappers         ``dfp_sram_256x32``,                  --        SRAM, clock gate (``sky130_fd_sc_hd__sdlclkp_4``),
                    ``dfp_clock_gate``, ``dfp_sync``,               synchronizer, reset synchronizer with ``scan_mode``
                    ``dfp_reset_sync``                              bypass
   ================ ===================================== ========= ============================================================

4.1 Accumulator loop
--------------------

Port 1 of each SRAM reads and port 0 writes. An event's read address is taken
by port 1 at edge E, and the data, which follows the falling edge, is
registered at E+1. In the next cycle the compare, select and saturating 16-bit
add of the real and imaginary parts form the write data, which port 0 takes at
E+2 and a forward register keeps. The events read at E+1 and E+2 miss that
write (the second reads in the same edge as the write), so the add stage
compares the target SRAM and address of its event (after any redirection to
a spill word, section 4.2) with the two forward registers and takes the newest match ahead of the SRAM data. Each forward
register has a valid bit that moves with the pipeline and expires after two
cycles. This is the forwarding remedy for a read-after-write hazard (Melnyk,
Computer Architecture, section 5.2.4).

A valid flag for each word and row half replaces a word of an older row by
zero, so halves are never cleared by writes. A sticky overflow flag beside it
records a saturated sum. An event needs no SRAM read when its word is not yet
valid, or when it matches an event issued one or two cycles before it, since
the forward register then supplies the data.

4.2 Readout and spill words
---------------------------

Every event reads and writes one SRAM word, so one period's SRAM is fully
occupied when a bank takes one event every cycle on that period. The readout
of the previous row needs up to 32 extra reads of that SRAM in the same dwell,
which would cost accepted events. The readout therefore reads at most one SRAM
in any cycle, and an event that needs the read port of that SRAM in the same
cycle is summed into a spill word of the other SRAM instead, at word
``h * 128 + 64 + w`` for half ``h`` and word ``w``. Spill words have their own
valid and overflow flags. The readout of a pixel reads its main and spill
words of both periods, skipping those that are not valid, and adds spill to
main with the same saturation. An event never waits for the readout, and the
readout never waits for events, so a bank offered one event every cycle drops
none. A pixel needs at most four reads, in at most four cycles, and the fusion
needs a pixel from each bank every ``2 * NUM_BANKS`` cycles, so the readout
keeps pace for ``NUM_BANKS`` of 2 or more.

Each event carries its row half from the lane's input register onward. A pass
starts only when no lane, queue or bank stage holds an event of its row, so
the last events of a row are written before they are read. At each row end the
half that the next row will use is reclaimed: its valid flags are cleared, and
a readout still running on it stops, the rest of that row being lost and
counted.

4.3 Passes and fusion
---------------------

The fusion path processes one pixel every two cycles, period 0 in one cycle
and period 1 in the next. Each pass reads row r from the banks, writes it into
the line buffer in place of row r - 2, and emits centre row r - 1. It is cut
into stages of no more than 9 ns of logic at the slow corner, leaving room for
scan multiplexers, wires, OCV and uncertainty, because the ECO may not change
the logic. The line buffer
keeps a row tag and a valid flag for each pixel, cleared by ``rst_n``, so a
row never written since reset, or lost to an overrun, is an absent neighbour. A pass that emits its centre row emits
all 128 pixels, and an absent centre is sent with depth 0 and confidence 0,
so the receiver can count pixels. From revision 1.1 of the interface every
pixel with confidence 0 is sent with depth 0. A pass with no centre row (the pass of row 0, or
one after a missing row) emits nothing but still reads its row into the line
buffer and takes a full pass time.

5. Memories
===========

All memories are ``sky130_sram_1kbyte_1rw1r_32x256_8`` (479.78 x 397.5 um),
behind ``dfp_sram_256x32``. In orientation R0 the bottom edge carries the
write port (``din0``, ``wmask0``, ``addr0[0]``, ``clk0``) and read address
bits 7 to 4, the left edge ``addr0[7:1]``, ``csb0`` and ``web0``, the right
edge ``addr1[3:1]`` and ``csb1``, and the top edge the read data ``dout1``,
``addr1[0]`` and ``clk1``. The bottom edge is therefore the control edge and
the top edge the read-data edge. The Liberty view is typical only and limits
address slew to 0.04 ns, which no cell meets, so the flow uses a run-time copy
without that limit and the pins are listed as macro pins.

.. table:: Memory use

   ================ ========== =============================================================
   Use              Count      Organisation
   ================ ========== =============================================================
   Bank, period 0   NUM_BANKS  period 0 main words and period 1 spill words, two row halves
   Bank, period 1   NUM_BANKS  period 1 main words and period 0 spill words, two row halves
   Line buffer      2          one row of 128 pixels each, word 2x + p, roles alternating
   ================ ========== =============================================================

6. Floorplan
============

Utilization is the area of standard cells and macros over the core area, as
the floorplan step computes it. The outline is set at 45% from the synthesized
netlist and fixed at RTL freeze. With 0.44 mm2 of cells (flops counted as
scan flops) and 1.14 mm2 in six SRAMs, the core is 2,380.04 x 1,479.68 um
(5,174 sites by 544 rows, 3.52 mm2) and the die 2,400.28 x 1,501.44 um, a 1.6
to 1 rectangle with its long side south. The bands follow the data flow from south to north.

.. table:: Floorplan bands

   ========== ================= ===========================================================================
   Band       Height (um)       Contents
   ========== ================= ===========================================================================
   South      0 to 150          TDC input registers, event lanes, bank queues; TDC pins in lane order across
                                the middle of the south edge
   Bank       150 to 1,000      row A of period 0 SRAMs (MX, control edge up), a channel with each bank's
                                queues and read-modify-write logic, row B of period 1 SRAMs (R0, control
                                edge down); bank 0 at the west edge, bank 1 near the middle
   North      1,060 to 1,500    line buffer SRAMs side by side, at least 60 um above row B, window and
                                fusion around them, depth stage and output registers under the depth pins
                                at 65% of the north edge; APB bridge and register file at the west edge
   ========== ================= ===========================================================================

Macros are placed by a script that finds them by name, at least 60 um apart
where pins face each other. No macro leaves a row shorter than 14 um, and the
channels carry soft blockages where the placer would fill their mouths.
Signal routing uses met1 to met4. Met4 also holds the SRAM pins and the
vertical power straps, so met4 straps are cut over the SRAMs.

7. Clock structure
==================

The ``clk`` pin is on the south edge 24 um from the southwest corner, and
every sink is in one tree, the 12 SRAM clock pins included. With 2 banks the
farthest sinks lie about 3.9 mm (Manhattan) from the pin, and a loaded
``clkbuf_16`` stage costs about 0.45 to 0.65 ns at the slow corner. With the
5% late derate, seven stages would give 3.3 to 4.0 ns against the 3.5 ns
limit, so every register is five or six stages from the pin:

.. table:: Clock tree stages

   ============ ========================= ===============================================
   Stage        Cells                     Placement
   ============ ========================= ===============================================
   Trunk        two ``clkbuf_16``         at the pin and half way to the root, at most
                                          1.1 mm each
   Bars         one ``clkbuf_16`` per hub at the root, which is the channel point
                                          nearest the farthest tap; bars run in channels
                                          and never across an SRAM
   Taps         one buffer per tap        at its hub, at most 8 taps a hub, about 160
                                          registers a tap
   Delay        clock buffer              only in front of an early leaf
   Leaf         ``clkbuf_16`` or a copy   at the centre of 20 to 28 registers, or a
                of the clock gate         clock gate copy driving at most 10
   ============ ========================= ===============================================

The leaf sizes hold the clock-pin slew to the 150 ps that sign-off allows at
the typical corner, about 0.24 ns at the slow corner. The trunk, bars and
taps carry a double-width, double-spacing rule and are kept from repair.
Each bank's SRAM clock pins and its read-modify-write registers arrive within
the same 0.1 ns, so the accumulator loop sees little of the global skew. The
clock gate of the pixel pipeline is copied at the leaf level, one copy per
ten registers, and all copies share one enable. ``pclk`` has a small tree of
its own from the west edge, built by the tree builder.

At global route the tree measures 3.121 ns of insertion and 0.366 ns of skew
at the slow corner over every sink (run R008).

8. Power grid
=============

Met1 rails follow the rows, met4 straps run vertically in the channels, and
met5 straps run horizontally over the whole core and join the SRAM rings
through their met4 edges. The supply pins are the met5 strap ends on the west
and east edges, where the chip grid continues the straps. The static drop
limit is 3% per rail at the slow corner (48 mV of 1.60 V), with 8 mW (5.0 mA)
per SRAM, and the power analysis runs at ``ss_100C_1v60``. Straps fed from
both ends keep the planned drop near 1.5%.

9. Scan
=======

Every flip-flop is a mux-D scan flop, in 8 chains stitched by location after
global placement and balanced within 5%. A chain changes clock domain only
through a lockup latch, starts and ends on a ``clk`` flop, and never ends on
a synchronizer's first stage. Hold between ``clk`` and ``pclk`` is timed in
shift, where the tester drives the two clocks in phase.
Clock gates open with ``scan_en``, and ``scan_mode`` bypasses the reset
synchronizers. A scan shift simulation flushes every chain.

10. Late change
===============

After netlist freeze ``clk`` rises to 12.5 ns. The logic, macros, pins and
clock tree are frozen, and ECO rounds on the routed base database may resize,
buffer and move cells, with no more than 3% of instances added or moved in
total. Each round is a script in ``eco/``, proved equivalent to the frozen RTL
and signed off at 12.5 ns. The pipeline is cut for 12.5 ns from the first
synthesis, so the ECO only has to recover the margin that the base flow
spent.

11. Speed grade ``dfp100``
==========================

The speed grade runs ``clk`` at 10.0 ns (100 MHz) for a sensor with a shorter
row dwell. It is the block of interface revision 1.1 with two banks and the
same ports, registers, ID and function, on the outline of section 6 with the
same pins, SRAM places and bands, so that it takes the place of ``dfp`` on the
chip. Port delays stay in nanoseconds: 5.0 ns at the TDC inputs and 6.0 ns at
the depth outputs. Crossings and asynchronous inputs are bound at 10.0 ns in
both modes.

Its RTL is that of revision 1.1 with two stages added to the fusion path: the
weighted sum is reduced to six rows, then to two, and then added, and the
CORDIC's half-plane fold has a stage of its own. Each carried 8.9 to 9.4 ns of
the 10.0 ns cycle at the slow corner. The depth stream therefore leaves two
cycles later than that of ``dfp``, at the same rate. The accumulator loop
stays one cycle with forwarding (section 4.1). The plan of the speed grade,
with its stage table and SRAM read margin, is in ``doc/dfp100.rst``.
