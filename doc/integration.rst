===============================================
Depth fusion processor: integration notes
===============================================

1. Hand-off views
=================

The block is delivered as one hard macro, ``dfp``, with the views below. All
are built by ``make handoff`` from a clean checkout, for the base revision
into ``build/dfp/handoff/base`` and for the ECO revision into
``build/dfp/handoff/eco``. Each Liberty view and its SPEF are written in a
session of their own corner, with the clocks alone as constraints, so that
no view carries another corner's delays or a driving cell on the clock
port.

.. table:: Hand-off views

   =============== =====================================================
   View            Content
   =============== =====================================================
   GDS             full layout with the SRAM macros merged
   LEF             abstract with pins on met1 to met4 and met5 supplies
   Liberty         timing views at ss_100C_1v60 and ff_n40C_1v95
   Netlist         final Verilog netlist with scan chains
   SPEF            extracted parasitics at the slow (max RC) and fast (min RC) corners
   SDC             resolved constraints of the modes ``func`` and ``shift``
   =============== =====================================================

Two databases are delivered: the base revision closed at 13.0 ns and the ECO
revision closed at 12.5 ns. They differ only in cell sizes, buffers and
placement; the pins, the outline and the clock tree are the same.

2. Pins and edges
=================

The TDC event pins are on the south edge in lane order across the middle two
thirds, the depth stream on the north edge, and the APB3 and scan pins on the
west edge. ``clk`` enters at the southwest corner and ``rst_n`` on the west
edge next to it. The supplies ``VPWR`` and ``VGND`` are the met5 strap ends on
the west and east edges, and the chip grid must continue those straps from
both sides.

3. Clocks and budgets
=====================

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

``pclk`` and ``clk`` are asynchronous. Every crossing inside the block goes
through a two-flop synchronizer.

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

5. Test
=======

In functional mode ``scan_en`` and ``scan_mode`` are tied low. In test mode
``scan_mode`` is high, which bypasses the reset synchronizers, and
``scan_en`` selects shift. The eight chains take ``scan_in[7:0]`` and drive
``scan_out[7:0]``, and shift at up to 25 MHz.
