===============================================
Depth fusion processor: integration notes
===============================================

1. Hand-off views
=================

The block is delivered as one hard macro, ``dfp``, in three databases, all
from the same placement: the base closed at 13.0 ns, the timing ECO closed at
12.5 ns, and revision 1.1, the timing ECO with the functional change of
specification revision 1.1 made in metal. Release 1.1 delivers revision 1.1;
the base and timing ECO hold release 1.0's logic. ``make handoff`` builds
every view of all three from a clean checkout into ``build/dfp/handoff/base``,
``build/dfp/handoff/eco`` and ``build/dfp/handoff/rev11``. No view is
committed. Each Liberty view and its
SPEF are written in a session of their own corner, with the two clocks alone
as constraints, so that no view carries another corner's delays or a driving
cell on the clock port.

.. table:: Hand-off views of each database

   =================== ==================== ===================================== =================================================
   File                Corner or mode       Written by                            Read back
   =================== ==================== ===================================== =================================================
   ``dfp.gds``         --                   the flow's GDS merge, then            KLayout: one top cell ``dfp`` of the die's size,
                                            ``scripts/gds_pins.py`` (pin shapes   six SRAM instances with drawn shapes
                                            copied to datatype 20)                (``scripts/gds_readback.py``)
   ``dfp.lef``         --                   ``write_abstract_lef``                OpenROAD: macro of the die's size, signal pins
                                            (``scripts/handoff_views.tcl``)       equal to the netlist's ports and the Liberty
                                                                                  cell's pins, supply pins listed
   ``dfp_slow.lib``    ss_100C_1v60         ``write_timing_model``, slow session  OpenROAD: cell ``dfp``, pins equal to the LEF
   ``dfp_fast.lib``    ff_n40C_1v95         ``write_timing_model``, fast session  OpenROAD: cell ``dfp``, pins equal to the LEF
   ``dfp.v``           --                   ``write_verilog``                     OpenROAD: linked against the cell and SRAM
                                                                                  views, ports equal to the LEF
   ``dfp_slow.spef``   max RC rules         ``extract_parasitics``, slow session  OpenROAD: read onto the netlist, timed with
                                                                                  ``dfp_func.sdc`` (worst setup slack printed)
   ``dfp_fast.spef``   min RC rules         ``extract_parasitics``, fast session  OpenROAD: read onto the final database for the
                                                                                  fast-corner clock figures of section 3.2 only
   ``dfp_func.sdc``    mode ``func``        ``write_sdc`` after reading           OpenROAD: read with the netlist and
                                            ``constraints/dfp_func.sdc``          ``dfp_slow.spef``
   ``dfp_shift.sdc``   mode ``shift``       ``write_sdc`` after reading           not read back
                                            ``constraints/dfp_shift.sdc``
   =================== ==================== ===================================== =================================================

The read-back runs at the end of ``make handoff`` (``scripts/handoff_readback.tcl``
and ``scripts/gds_readback.py``) and stops it on any mismatch;
``make handoff-readback-fail-check`` shows it failing on a copy of the base
abstract with one pin taken out. What is not read back: the fast SPEF beyond
the clock figures, the shift-mode SDC, the GDS against the LEF shape by shape (DRC and LVS of the GDS
are the sign-off's), and the Liberty views against the routed netlist's
timing. The minimum and maximum clock tree paths in each Liberty view are
the timing model's own figures, which were not compared with those of
section 3.2.

The timing ECO database holds the base's cells and wires. Round 1 found
nothing to repair at 12.5 ns and changed no cell, so its LEF, netlist, SPEF
and Liberty views are those of the base and only its constraints differ, by
the period (runs R012 and R013). A later round may resize, add or move cells
within the 3% budget and reroute the nets it touches; the outline, the pins,
the supply grid, the SRAMs and the clock tree (its nets, buffers and sinks)
are frozen, so that a chip that has integrated the base can take the ECO
revision without a change at its level.

Revision 1.1 holds the timing ECO's cells in their places, its pins, outline,
supply grid and clock tree, and every wire of a net whose pins did not
change. It differs from the timing ECO on six masks alone: mcon, met1, met2,
met3, via and via2 (run R015). Base layers, via3, met4, via4 and met5 are the
same, so the two can share every other mask. At the chip, its views replace
the timing ECO's: the LEF differs in its met1 to met3 obstructions, the
netlist in 21 spare cells now wired, and the Liberty views in the
``depth_ready`` setup time, which the gated selects of the depth word lengthen
by 0.53 ns at the slow corner (within the pin's 6.0 ns budget).

Revision 1.1 used 21 spares from eight clusters. The table lists those
clusters; every other cluster of the 51 is whole (its 15 or 20 cells). ``make spares`` lists them all for a database, and ``build/rev11/masks.txt``
for revision 1.1.

.. table:: Spare clusters used by revision 1.1

   ======= ============== ===== ==== ==== ==========================================
   Cluster Place (um)     Cells Used Left Used for
   ======= ============== ===== ==== ==== ==========================================
   45      1737.7 1375.1  20    9    11   OR of the confidence register
   46      1946.5 1374.7  20    3    17   gated select of the depth bits
   37      1657.0 1037.0  15    1    14   gated select of the depth bits
   38      1950.1 1125.3  20    1    19   buffer of a gated select
   50      1557.3 1473.3  15    1    14   gated select of the depth bits
   25      466.5 1003.1   15    4    11   ID load term, read data bit 1
   32      165.9 1125.1   20    1    19   read data bit 0
   34      758.3 1037.1   20    1    19   buffer of the address-0 decode
   ======= ============== ===== ==== ==== ==========================================

Left in all clusters together: 859 cells, among them 74 ``mux2_2``, 73
``nand2_2``, 72 ``inv_2``, 71 ``nor2_2``, 67 ``and2_2``, 51 ``dfxtp_1``, 47
``buf_8`` and 102 diodes. A next change should take its spares beside the
drivers it taps, as revision 1.1 did, because a minimum-size output reaches
the slow corner's slew limit with about 100 um of added wire.

2. Pins, edges and supplies
===========================

The TDC event pins are on the south edge in lane order across the middle two
thirds, the depth stream on the north edge, and the APB3 and scan pins on the
west edge. ``clk`` enters at the southwest corner and ``rst_n`` on the west
edge next to it. Of the 230 signal pins, 127 are on met2 (south and north
edges), 102 on met3 (west edge) and ``clk`` on met4.

The supply pins in the LEF are ``VDD`` (``USE POWER``) and ``VSS`` (``USE
GROUND``). Each is 54 horizontal met5 straps, 1.60 um wide, that cross the
whole block from the west edge (x = 0) to the east edge (x = 2,400.28 um) and
are pins along their whole length. The straps of one net are 27.20 um apart
and those of the two nets alternate 13.60 um apart: the first ``VSS`` strap
runs from y = 23.68 to 25.28 um and the first ``VDD`` strap from y = 37.28 to
38.88 um. The chip grid continues them at both edges, or crosses them with
vertical straps above met5 and via down. Inside, met4 straps at a 54.28 um
pitch and the met1 rails of the rows join them, and the SRAMs' supply pins
(``vccd1``, ``vssd1``) reach them through their met4 rings. The cells' own
``VPWR`` and ``VGND`` pins are internal and do not appear in the LEF.

3. Clocks
=========

3.1 Budgets
-----------

``clk`` comes from the sensor PLL, which also clocks the TDC array and the
frame packer through balanced insertion. The block's insertion delay is held
at 3.5 ns or less with a skew of 0.6 ns or less, to balance with the TDC
array. Port budgets count from the mean clock arrival at the block's
registers, as listed below.

.. table:: Port budgets

   ============== ======================= ==========================
   Interface      Budget inside the block Outside the block
   ============== ======================= ==========================
   TDC events     5.0 ns input delay      TDC array launch and wire
   Depth stream   6.0 ns in and out       wire to the frame packer
   APB3           18 ns in and out        APB interconnect
   Scan           25% of the period       tester
   ============== ======================= ==========================

The scan ports are timed against ``clk`` alone: every chain starts and ends
on a ``clk`` flop.

3.2 Measured insertion delay and skew
-------------------------------------

The chip balances the TDC array's tree to the figures below, measured on the
final layout of each delivered database with its hand-off SPEF of the same
corner, at nominal delays (the constraints' 5% on-chip-variation derates
taken off), over every clock sink: flops, latches, clock gates and SRAM clock
pins. They are written by ``make handoff`` into ``clock_slow.txt`` and
``clock_fast.txt`` of each hand-off folder.

.. table:: Clock insertion delay and skew at nominal delays, runs R013 and R015

   ============ ======== ============ ===== ============= =========== ========= =========
   Database     Clock    Corner       Sinks Earliest (ns) Latest (ns) Mean (ns) Skew (ns)
   ============ ======== ============ ===== ============= =========== ========= =========
   all three    ``clk``  ss_100C_1v60 7,889 2.798         3.190       3.036     0.392
   all three    ``clk``  ff_n40C_1v95 7,889 1.034         1.163       1.109     0.129
   all three    ``pclk`` ss_100C_1v60 91    0.630         0.724       0.719     0.094
   all three    ``pclk`` ff_n40C_1v95 91    0.238         0.283       0.280     0.045
   ============ ======== ============ ===== ============= =========== ========= =========

The ``clk`` sinks include the twelve SRAM clock pins and the 51 spare flops.
At the slow corner the latest ``clk`` sink is a spare flop in the cluster
between the line-buffer SRAMs and the earliest a flop of an event lane; at
the fast corner the latest is a flop of the first accumulator bank. The three
databases measure the same, since neither the timing ECO nor revision 1.1
changed the tree or its wires.

3.3 Skew by definition
----------------------

The sign-off reports a clock skew of 0.611 ns on ``dfp_sram`` and 0.572 ns
on ``dfp`` (runs R022 and R021), while the project's clock check reads
0.490 and 0.402 ns on the same layouts. Both are the spread of the clock's
arrival over its sinks at the slow corner, but they differ in three ways.
The sign-off times each register at its own active edge, so the three scan
lockup latches (``scan_lockup_*``, open while the clock is low) count at the
falling edge. It takes the derates off, and it leaves the SRAM clock pins
and the clock-gate pins out. The project's check takes the rising edge at
every register and SRAM clock pin, with the 5% on-chip-variation derate of
the constraints, on the SPEF that the stage extracts itself.

The table walks from one figure to the other on ``dfp_sram`` at
ss_100C_1v60, one change at a time, with the sinks that set each end
(runs of OpenSTA on the stage's DEF and the sign-off's SPEF, release 1.6).

.. table:: Clock skew of ``dfp_sram`` at ss_100C_1v60 by definition

   ==== ============================================== ========= ==================================
   Step Definition                                     Skew (ns) Earliest sink
   ==== ============================================== ========= ==================================
   0    project's check: rising edge, derated, every   0.490     a flop of event lane 3
        register and SRAM clock pin, the stage's SPEF
   1    the sign-off's SPEF                            0.477     a flop of event lane 3
   2    nominal delays                                 0.454     a flop of event lane 3
   3    latches at their falling edge, SRAM clock pins 0.611     ``scan_lockup_5_2``
        left out (the sign-off's figure)
   \-   as step 3 with the derates                     0.641     ``scan_lockup_5_2``
   ==== ============================================== ========= ==================================

The latest sink is the read-data register ``read_data[21]`` of
``u_bank[0].u_accum.u_sram_period1`` in every row, which the SRAM stage
moved beside its SRAM (3.233 ns nominal). At the slow corner the tree passes
a falling edge 0.17 to 0.35 ns sooner than a rising one, so the lockup latch
``scan_lockup_5_2`` opens 0.157 ns before the earliest flop takes its rising
edge. That latch only passes shift data between two chains, and its timing
is judged in the ``shift`` mode and by ``make shift-hold``. By the rising
edge, as the tree builder balances it, ``dfp_sram`` has 0.454 ns nominal and
0.490 ns derated. Without ``scan_lockup_5_2`` the sign-off's figure would
be 0.554 ns. On ``dfp`` the same steps give 0.402, 0.412, 0.393 and 0.572
ns. The sign-off's figure of every other database lies between 0.550 and
0.590 ns (R022). With the clock-gate pins counted as sinks the spread of
``dfp_sram`` is 0.750 ns, as the gates sit one stage above the registers.

3.4 Crossings
-------------

``pclk`` and ``clk`` are asynchronous in functional mode. Only single-bit
levels cross through two-flop synchronizers; multi-bit values are held
stable and are sampled only after a synchronized level says so.

.. table:: Crossings

   ===================================== ============== ============================================================
   Signal                                Direction      Scheme
   ===================================== ============== ============================================================
   request level ``reg_req``             pclk to clk    two-flop synchronizer ``u_regs.u_request_sync``
   acknowledge level ``reg_ack``         clk to pclk    two-flop synchronizer ``u_apb_bridge.u_ack_sync``
   address ``reg_addr``, write flag      pclk to clk    held in ``pclk`` registers for the whole transfer; the ``clk``
   ``reg_write``, write data                            side reads them only after the synchronized request
   ``reg_wdata``
   read data ``reg_rdata``, error        clk to pclk    held in ``clk`` registers until the request falls; the
   ``reg_error``                                        ``pclk`` side samples them only after the synchronized
                                                        acknowledge
   ``rst_n``                             into both      asserted asynchronously; released through
                                                        ``u_reset_sync`` and the unit reset stages in ``clk``, and
                                                        through ``u_apb_bridge.u_main_alive`` and ``u_main_ready`` in
                                                        ``pclk``
   ``presetn``                           into pclk      asserted asynchronously, released through
                                                        ``u_apb_bridge.u_preset_sync``
   ===================================== ============== ============================================================

In functional mode hold between the clocks is not timed, and each direction
is bounded to 12.5 ns of wire and logic delay. In shift mode the tester
drives both clocks in phase and hold between them is timed; the held values
and the synchronizers' first stages are excluded there by name, since their
D pins load nothing while ``scan_en`` is high.

4. Resets and programming
=========================

Both resets are asynchronous and must be held low for at least 4 ``pclk``
cycles with both clocks running. After ``rst_n`` the registers hold their
reset values and software writes ``RECIP0``, ``RECIP1``, ``RATIO``,
``DEPTH_SCALE``, ``WRAP``, ``CONF`` and the weight table before the first
row. For periods ``P0`` and ``P1`` in TDC bins:

* ``RECIP0 = round(2^26 / P0)`` and ``RECIP1 = round(2^26 / P1)``
* ``RATIO = round(65536 * P0 / P1)``
* ``DEPTH_SCALE`` is the depth count of one full cycle of period 0

New values can be written at any time. The lanes use them from the next row,
and the fusion from the next pass, so a row never mixes two settings.

Software tells the revisions apart by ``ID``: ``0x0DF00001`` for release 1.0
(the base and timing ECO databases) and ``0x0DF00002`` for revision 1.1, which
sends depth 0 with every pixel of confidence 0.

5. Test
=======

In functional mode ``scan_en`` and ``scan_mode`` are tied low. In test mode
``scan_mode`` is high, which bypasses the reset synchronizers, and
``scan_en`` selects shift. The eight chains take ``scan_in[7:0]`` and drive
``scan_out[7:0]``, and shift at up to 25 MHz with ``clk`` and ``pclk``
driven in phase. Every chain starts and ends on a ``clk`` flop; three chains
pass through the ``pclk`` flops between two lockup latches, six in all. The
shift-mode hold slack through each latch is in the release record. The 51
spare flops are on no chain, so a later fix that uses one adds a register
that scan does not reach.

6. Four-bank derivative dfp4
============================

``dfp4`` is the same hard macro, top module ``dfp``, with four accumulator
banks and ten SRAMs on an outline of its own. Its logic is revision 1.1, and
``ID`` reads ``0x0DF40002``. Ports, their timing budgets, clocks, resets,
programming and test are those of sections 2 to 5, except for the figures
given here. It is delivered in two databases from one placement: the base
closed at 13.0 ns and the timing ECO closed at 12.5 ns. ``make handoff``
builds the views of both, as listed in section 1, into
``build/dfp4/handoff/base`` and ``build/dfp4/handoff/eco``, and reads them
back. Timing ECO round 1 found nothing to repair at 12.5 ns and changed no
cell, so the two databases differ only in the period of their constraints
and Liberty views.

6.1 Outline, pins and supplies
------------------------------

The die is 2,971.14 x 1,857.76 um (5,519,665 um2), fixed at the first
synthesis. The pins keep the edges and orders of section 2, at the places
below.

.. table:: Pin places of dfp4

   ======================= ====== ======== ================================
   Pins                    Edge   Layer    Place (um)
   ======================= ====== ======== ================================
   ``clk``                 south  met4     x = 24
   ``rst_n``               west   met3     y = 24
   TDC events, lane order  south  met2     x = 495.2 to 2,476.0
   depth stream            north  met2     x = 1,811.2 to 2,051.2
   APB3                    west   met3     y = 1,263.3 to 1,783.4
   scan                    west   met3     y = 185.8 to 1,151.8
   ======================= ====== ======== ================================

The supply pins are 67 ``VDD`` and 68 ``VSS`` straps on met5, 1.60 um wide,
that cross the die from x = 0 to x = 2,971.14 um at the pitch of section 2:
the first ``VSS`` strap runs from y = 23.68 to 25.28 um and the first
``VDD`` strap from y = 37.28 to 38.88 um. ``signoff/dfp4.supplies.toml``
lists their ends.

6.2 Clock
---------

The figures below were measured as in section 3.2, on the final base layout
at nominal delays, over every ``clk`` sink: 10,011 in all, among them the
twenty SRAM clock pins and the 71 spare flops.

.. table:: dfp4 clock insertion delay and skew at nominal delays, run R017

   ======== ============ ====== ============= =========== ========= =========
   Clock    Corner       Sinks  Earliest (ns) Latest (ns) Mean (ns) Skew (ns)
   ======== ============ ====== ============= =========== ========= =========
   ``clk``  ss_100C_1v60 10,011 3.022         3.382       3.177     0.361
   ``clk``  ff_n40C_1v95 10,011 1.109         1.272       1.169     0.163
   ``pclk`` ss_100C_1v60 90     0.858         0.919       0.915     0.062
   ``pclk`` ff_n40C_1v95 90     0.322         0.350       0.348     0.028
   ======== ============ ====== ============= =========== ========= =========

The spare flops set neither end. Each bank's accumulator registers and SRAM
clock pins arrive within 0.122 to 0.174 ns of each other at the slow corner
and 0.054 to 0.091 ns at the fast one. The chip balances the TDC array's
tree to the ``clk`` figures of this table when it integrates ``dfp4``.

6.3 Spare clusters
------------------

The base holds 95 spare clusters of 15 or 20 cells, 1,516 cells in all, and
none is used. Every free point of the core lies within 195 um of one. The
clusters hold 95 each of ``a21oi_2``, ``buf_2``, ``buf_8``, ``o21ai_2``,
``or2_2``, ``xnor2_2`` and ``xor2_2``, 118 each of ``and2_2``, ``inv_2``,
``mux2_2``, ``nand2_2`` and ``nor2_2``, 190 diodes and 71 flops. The 24
clusters that lie more than 150 um from any register, in the empty corners
of the north band and east of bank 3, have no flop. ``make dfp4-spares``
lists every cluster with its place.

7. Speed grade dfp100
=====================

``dfp100`` is the two-bank hard macro, top module ``dfp``, closed with
``clk`` at 10.0 ns (100 MHz). It has the function, registers and ID
(``0x0DF00002``) of ``dfp`` revision 1.1, and the die, pins and supply
straps of ``dfp``, so it takes the place of ``dfp`` on the chip without a
change to the top: ``make handoff`` holds its abstract to the outline and
pin shapes of ``dfp``'s (``scripts/compare_lef.py``) and fails on a copy
with one pin moved. Its views, as listed in section 1, are built into
``build/dfp100/handoff/base`` with the constraints at 10.0 ns.

7.1 Latency and budgets
-----------------------

The depth stream leaves two cycles later than that of ``dfp`` for the same
inputs, at the same rate (interface specification, section 4.1). The port
budgets of section 3.1 stand in nanoseconds: 5.0 ns outside at the TDC
inputs, 6.0 ns at ``depth_ready`` and the depth outputs, and 18 ns at the
APB ports, whose clock is unchanged. The crossings of section 3.4 are
bounded at 10.0 ns in both modes.

7.2 Timing, clock and power
---------------------------

The figures below come from the sign-off of run R019, on the extracted
layout with 5% OCV.

.. table:: dfp100 timing at sign-off, run R019

   ======================================== ==========================
   Figure                                   Value
   ======================================== ==========================
   setup, func, ss_100C_1v60, 10.0 ns       +0.503 ns
   setup, shift, ss_100C_1v60, 40 ns        +3.717 ns
   hold, ff_n40C_1v95 and ss_100C_1v60      +0.107 and +0.469 ns
   clock latency (mean) and skew            3.070 and 0.430 ns
   clock-pin slew, typical corner           121.8 ps
   skew at the port registers               0.176 ns
   ======================================== ==========================

The clock figures at nominal delays, measured as in section 3.2 on the
final layout, are given below. The chip balances the TDC array's tree to
them when it integrates ``dfp100``.

.. table:: dfp100 clock insertion delay and skew at nominal delays, run R019

   ======== ============ ====== ============= =========== ========= =========
   Clock    Corner       Sinks  Earliest (ns) Latest (ns) Mean (ns) Skew (ns)
   ======== ============ ====== ============= =========== ========= =========
   ``clk``  ss_100C_1v60 8,165  2.921         3.287       3.115     0.366
   ``clk``  ff_n40C_1v95 8,165  1.051         1.244       1.136     0.193
   ``pclk`` ss_100C_1v60 90     0.707         0.815       0.790     0.108
   ``pclk`` ff_n40C_1v95 90     0.270         0.320       0.308     0.050
   ======== ============ ====== ============= =========== ========= =========

The power of the workload run at 100 MHz is 128.3 mW at the slow corner
(97.7 mW for ``dfp`` at 76.9 MHz), of which 78.8 mW are the six SRAMs at
the 10.4 mW that the limits give each, scaled from 8 mW, and 19.8 mW the
clock tree. The figure rests on the bench's activity and on the SRAMs'
stated power, and is an estimate. The static IR drop at the slow corner is
0.53% of 1.60 V by sign-off with that activity, and 1.06% by the project's
own script with default activity, against the 3% limit.

7.3 SRAM read
-------------

The SRAM read keeps half a cycle, 5.0 ns. On the final layout it had
+1.60 ns of slack under the kit's typical-only Liberty view. On the
project's characterised views it misses by 7.18 ns at the slow corner and
by 2.20 ns at the typical one (section 8, run R021), and no change to the
block meets it with this macro: the speed grade is not signed off at
100 MHz.

8. SRAM timing views
====================

The project characterised the 256 x 32 SRAM at the three sign-off corners
from the kit's layout extracted with capacitance, and its views
(``views/sram``, one a corner) replace the kit's typical-only view in every
sign-off configuration. ``doc/sram_views.rst`` gives the method, the
figures and their limits. The chip team should time the macro with these
views, or with its own characterisation, and not with the kit's view. The
layout flow itself still runs on a copy of the kit's view, a flow input of
the released levels, but the hand-off step (``make handoff``, section 1)
builds every block's timing views and clock figures on the project's views.
The table gives what each hand-off file rests on, for every database.

.. table:: SRAM view under each hand-off file

   ====================================== ====================================================
   Hand-off file                          SRAM view
   ====================================== ====================================================
   ``dfp_slow.lib``, ``dfp_slow.spef``    project's ss_100C_1v60 view, with the kit's ss cells
   ``dfp_fast.lib``, ``dfp_fast.spef``    project's ff_n40C_1v95 view, with the kit's ff cells
   ``clock_slow.txt``, ``clock_fast.txt`` the same views by corner, derates off
   read-back (``readback.txt``)           project's ss_100C_1v60 view
   ``dfp_func.sdc``, ``dfp_shift.sdc``    any: the SRAM derate names the cell in any library
   ``dfp.v``, ``dfp.lef``, ``dfp.gds``    no timing view
   ====================================== ====================================================

The constraints carry the database's own SRAM derate: 10% on the released
databases, whose sign-off takes it, and the 5% of every other cell on the
SRAM stages. ``make handoff-views-fail-check`` shows the hand-off refused
when its slow corner takes the kit's view. The read-back times each netlist with its slow
SPEF and functional constraints, and reports the SRAM read's miss.

.. table:: The macro's characterised figures beside the kit's typical view

   ============================== ============ ============ ============ ==============
   Figure                         ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95 Kit, typical
   ============================== ============ ============ ============ ==============
   read valid after the falling   8.51-9.31 ns 5.28-5.57 ns 3.69-3.87 ns 0.34-0.48 ns
   edge (0.002 to 0.03 pF)
   read data lost after the next  3.08-4.78 ns 2.53-4.03 ns 1.64-2.44 ns not given
   rising edge
   read data transition           1.3-3.2 ns   1.6-1.9 ns   1.1-1.4 ns   0.002-0.016 ns
   address setup / hold           -0.08 /      -0.01 /      -0.01 /      0.103 /
                                  +0.58 ns     +0.44 ns     +0.29 ns     -0.056 ns
   minimum period                 14.85 ns     6.90 ns      5.55 ns      1.791 ns
   least high / low phase         5.35 /       2.25 /       1.55 /       not given
                                  9.50 ns      4.65 ns      4.00 ns
   ============================== ============ ============ ============ ==============

The table gives, for each database, the margins that the views leave on its
final layout with the released constraints: the read at the slow and
typical corners on the views of release 1.6 (run R023, ``make
read-reach`` on the sign-off parasitics), and the hold of the read-data
registers against the lost-data arc and of the SRAM inputs at the fast
corner, whose arcs release 1.6 left as they were (run R021).

.. table:: SRAM margins of each database on the project's views

   =========== ======= ============= ============= ============== ===============
   Database    Period  Read setup,   Read setup,   Read-data      SRAM input
                       slow          typical       hold, fast     hold, fast
   =========== ======= ============= ============= ============== ===============
   dfp         13.0 ns -6.521 ns     -1.008 ns     +1.450 ns      +0.052 ns
   dfp_eco     12.5 ns -6.771 ns     -1.258 ns     +1.450 ns      +0.052 ns
   dfp_rev11   12.5 ns -6.783 ns     -1.266 ns     +1.449 ns      +0.045 ns
   dfp4        13.0 ns -6.200 ns     -0.785 ns     +1.372 ns      -0.058 ns
   dfp4_eco    12.5 ns -6.450 ns     -1.035 ns     +1.372 ns      -0.058 ns
   dfp100      10.0 ns -8.436 ns     -2.809 ns     +1.457 ns      -0.002 ns
   =========== ======= ============= ============= ============== ===============

No product meets the read at its period with this macro: the slow read is
longer than half of every period, and no lever of the block (registers
beside the pins, an earlier read clock within the specification's 0.6 ns
skew) closes it. With the SRAM at 5% the nearest, ``dfp4``, stays 3.69 ns
short at the slow corner by that bound (``doc/sram_views.rst`` section 10.2,
run R023). The macro's minimum period and pulse width, and the 1.0 ns slew
limit on its read outputs, are missed as well. These items stand open in
``signoff/pending``. A product that must run at its period needs a faster
memory or a read taken over more than half a cycle, which this macro's
unlatched outputs do not allow. A shorter high phase of ``clk`` does not
serve at the slow corner, where the macro needs 5.35 ns of it.

The block's clock stays at the specification's 50% duty, at 13.0 ns for
``dfp`` and ``dfp4``, 12.5 ns for ``dfp_eco``, ``dfp_rev11`` and
``dfp4_eco``, and 10.0 ns for ``dfp100``. The table gives the period and
frequency at which each product's read closes at 50% duty, at the slow and
typical corners, with the released constraints' 10% SRAM derate and with
the 5% on-chip variation that the corner views allow (run R023). Each
period was timed: a run on the final layout at that period gave the read
a setup slack of +0.001 to +0.005 ns. The macro's least period (14.85 ns
slow, 6.90 ns typical) and twice its least low or high phase (19.0 and
9.3 ns at most) are shorter on every product, so the read sets the
period.

.. table:: Period and frequency at which the SRAM read closes, run R023

   =========== ======= ================ ================ ================ ================
   Database    Period  ss_100C_1v60,    ss_100C_1v60,    tt_025C_1v80,    tt_025C_1v80,
                       SRAM at 10%      SRAM at 5%       SRAM at 10%      SRAM at 5%
   =========== ======= ================ ================ ================ ================
   dfp         13.0 ns 26.05 ns, 38.4   25.14 ns, 39.8   15.02 ns, 66.6   14.49 ns, 69.0
   dfp_eco     12.5 ns 26.05 ns, 38.4   25.14 ns, 39.8   15.02 ns, 66.6   14.49 ns, 69.0
   dfp_rev11   12.5 ns 26.07 ns, 38.4   25.16 ns, 39.8   15.04 ns, 66.5   14.51 ns, 68.9
   dfp4        13.0 ns 25.41 ns, 39.4   24.49 ns, 40.8   14.58 ns, 68.6   14.04 ns, 71.2
   dfp4_eco    12.5 ns 25.41 ns, 39.4   24.49 ns, 40.8   14.58 ns, 68.6   14.04 ns, 71.2
   dfp100      10.0 ns 26.88 ns, 37.2   25.97 ns, 38.5   15.62 ns, 64.0   15.09 ns, 66.3
   =========== ======= ================ ================ ================ ================

Frequencies are in MHz. At the product's own period the read would close
with a shorter high phase of ``clk``, since it is launched by the falling
edge. The next table gives the longest high phase of ``clk`` at the block's
pin with which it closes, each timed by a run on the final layout at the
product's period with that waveform, which gave the read a setup slack of
+0.001 to +0.010 ns (run R023). The high phase at the SRAM clock pins is
0.18 to 0.33 ns shorter at the slow corner. The macro needs a high phase of
at least 5.35 ns and a low phase of at least 9.50 ns at the slow corner,
and 2.25 and 4.65 ns at the typical one, from the phase search, so no
high phase lets a product's read close at the slow corner, while every
entry at the typical corner but ``dfp100``'s with the SRAM at 10% (2.19 ns)
leaves the macro the phases it needs.

.. table:: Longest high phase of ``clk`` at the block's pin with which the SRAM read closes, run R023

   =========== ======= ============ ============ ============ ============
   Database    Period  ss_100C_1v60 ss_100C_1v60 tt_025C_1v80 tt_025C_1v80
                       SRAM at 10%  SRAM at 5%   SRAM at 10%  SRAM at 5%
   =========== ======= ============ ============ ============ ============
   dfp         13.0 ns none ns      0.43 ns      5.49 ns      5.75 ns
   dfp_eco     12.5 ns none ns      none ns      4.99 ns      5.25 ns
   dfp_rev11   12.5 ns none ns      none ns      4.98 ns      5.24 ns
   dfp4        13.0 ns 0.29 ns      0.75 ns      5.71 ns      5.98 ns
   dfp4_eco    12.5 ns none ns      0.25 ns      5.21 ns      5.48 ns
   dfp100      10.0 ns none ns      none ns      2.19 ns      2.45 ns
   =========== ======= ============ ============ ============ ============

The periods and high phases above were timed on the final layouts as they
stand. The lever figures are bounds on the timed paths, and none of those
levers was laid out.

Release 1.5 adds an SRAM stage to each product's chain, a new database
beside the released one (``doc/implementation.rst`` section 11, run R022):
``dfp_sram``, ``dfp_eco_sram``, ``dfp4_sram``, ``dfp4_eco_sram`` and
``dfp100_sram``. Each meets SRAM input hold at the fast corner, and the base
products' stages place the read-data registers beside their pins where the
clock tree allows. The table gives their margins with the SRAM at the 5% of
every other cell on the views of release 1.6, from their sign-off runs, and
the period at which their read closes at 50% duty, each checked by a timing
run at that period.

.. table:: SRAM margins and read-limited periods of the SRAM stages, SRAM at 5% (run R023)

   ============= ======= ========== ========== ========== ============== ==============
   Database      Period  Read setup Read setup Hold,      Read closes,   Read closes,
                         slow       typical    every      slow           typical
                                               class
   ============= ======= ========== ========== ========== ============== ==============
   dfp_sram      13.0 ns -6.061 ns  -0.737 ns  +0.053 ns  25.13 ns, 39.8 14.48 ns, 69.1
   dfp_eco_sram  12.5 ns -6.315 ns  -0.991 ns  +0.052 ns  25.14 ns, 39.8 14.49 ns, 69.0
   dfp4_sram     13.0 ns -5.382 ns  -0.353 ns  +0.026 ns  23.77 ns, 42.1 13.71 ns, 72.9
   dfp4_eco_sram 12.5 ns -5.994 ns  -0.769 ns  +0.050 ns  24.49 ns, 40.8 14.04 ns, 71.2
   dfp100_sram   10.0 ns -7.982 ns  -2.541 ns  +0.040 ns  25.97 ns, 38.5 15.09 ns, 66.3
   ============= ======= ========== ========== ========== ============== ==============

Frequencies are in MHz. The stages' clock trees keep the specification's
3.5 ns of insertion delay and 0.6 ns of skew (3.205 to 3.422 ns and 0.374
to 0.498 ns at the slow corner by the project's check) and their clock-pin
slew at the typical corner. The chip team balances its tree to the
stage's own hand-off clock figures, like a released database's.

One write and one read a cycle take at most 6.95 mW at 13.0 ns and 9.03 mW
at 10.0 ns at the typical corner, with the static current of the unwritten
cells included, against the 8.0 mW and 10.4 mW that the limits take for
each SRAM; the power and IR figures keep the locked values.
