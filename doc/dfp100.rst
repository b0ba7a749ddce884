======================================================
Depth fusion processor: 100 MHz speed grade ``dfp100``
======================================================

1. Design
=========

``dfp100`` is the two-bank block of specification revision 1.1 with ``clk``
at 10.0 ns (100 MHz), for a sensor with a shorter row dwell. It reads the
same ID as ``dfp`` (0x0DF00002) and has the same ports, registers and
function. Only the latency of the depth stream is longer, by two cycles
(section 4). The block drops into the place of ``dfp`` on the chip: the die,
core, pins, SRAM placement and bands are those of the ``dfp`` base layout.

It is a base database of its own, synthesized from the revision 1.1 RTL with
four files of its own in ``rtl/dfp100`` (section 3), and built into
``build/dfp100`` by the stages and scripts of ``dfp`` (``make
dfp100-TARGET``). The released levels build from the same scripts, which
take the speed grade's settings only from its level name.

The limits are those of ``dfp`` with the clock at 10.0 ns in ``func``.
Uncertainty (0.4 ns setup, 0.05 ns hold), OCV (5%, 10% on the SRAMs), the
TDC input delay of 5.0 ns and the depth output delay of 6.0 ns are kept in
nanoseconds, because the logic outside does not speed up. Crossings and
asynchronous inputs are bound at 10.0 ns in both modes.

2. Outline and floorplan
========================

The floorplan takes the ``dfp`` core as it stands, 5,174 sites by 544 rows,
in place of a size from utilization, and stops on any other die. The table
gives the outline.

.. table:: Outline of ``dfp100``

   ======================= ================================
   Item                    Value
   ======================= ================================
   die                     2,400.28 x 1,501.44 um
   core                    2,380.04 x 1,479.68 um
   SRAMs                   six, at the places of ``dfp``
   pins                    those of ``dfp``, on the same edges
   starting utilization    45.48%
   ======================= ================================

The starting utilization is that of the first synthesis of section 3 (cells
457,241 um2 with scan flops counted, SRAMs 1,144,275 um2), against 45.0% for
``dfp`` at its own first synthesis. The sign-off configuration freezes
ports, pins and outline against the final DEF of ``dfp``, and the floorplan
check compares the SRAM origins and orientations with those of ``dfp``.

3. Stages at 10.0 ns
====================

Each stage is planned at the slow corner with the scan mux, OCV and 0.4 ns
of uncertainty in, and room for the clock tree. A full adder or a 26-bit
carry network takes 1.1 to 1.2 ns and about 2.5 ns there, and a flop's
clock to output and setup with a scan mux about 1.2 ns together. With 0.45
ns of skew against a stage, that leaves about 7.5 ns of logic and wire
before the 5% derate, against 9 ns at 13.0 ns.

Revision 1.1 was synthesized and placed at 10.0 ns with scan flops, clock
gates, OCV and uncertainty (``make dfp100-path-classes`` on the placed
database, ideal clocks, estimated wires). Every class met, but the CORDIC,
the weighted sum and the event lane kept 0.08 to 0.21 ns, which the clock
tree's skew can take. Two stages were then split in the RTL:

* The weighted sum reduced 37 product rows to four (six compressor levels)
  behind the weight register's fan-out, 8.9 ns in one cycle. It now reduces
  them to six rows in one stage and to two in the next, and adds in the
  third (one more cycle).
* The CORDIC's first stage held the left half-plane fold and step 0,
  9.4 ns. The fold now has a stage of its own, followed by six stages of two
  steps and one of step 12 (one more cycle).

The accumulator add stays one cycle with forwarding, as the specification
requires, and closes with more than 1.3 ns in every round. The table gives
the worst setup slack of each class at the slow corner after placement, at
each step.

.. table:: Worst placed setup slack by class (ns), slow corner, 10.0 ns

   ================================ ============ ============ ============
   Class                            Revision 1.1 Weighted sum Fold stage
   ================================ ============ ============ ============
   fusion magnitude and distance    +0.462       +0.576       +0.447
   weighted sum (CSA tree)          +0.156       +0.717       +0.642
   depth CORDIC and candidates      +0.084       +0.185       +0.351
   accumulator loop                 +1.581       +2.134       +1.345
   SRAM address and control         +1.843       +2.216       +2.296
   TDC inputs (5.0 ns outside)      +2.159       +1.397       +2.378
   depth port (6.0 ns outside)      +0.607       +0.593       +0.663
   resets and recovery              +6.126       +6.241       +5.642
   crossings (10.0 ns bound)        +1.561       +1.516       +1.297
   event lanes and other            +0.212       +0.530       +0.333
   ================================ ============ ============ ============

The CORDIC stages keep two dependent 26-bit additions each (about 8.5 ns
with their wires). Splitting them further would take six more stages and
470 flops for the whole unit, so they stay as they are. The event lane's
phase product and sine lookup (+0.33 ns) are left for the same reason.
Both classes were read again on the routed database with propagated clocks
(section 7), where every class kept at least +0.5 ns.

4. Latency
==========

The depth stream leaves two cycles later than that of ``dfp``: one in the
fusion and one in the depth unit (``LATENCY`` 14). The flush that keeps the
pixel pipeline running after the last front-end cycle of a pass grows from
24 to 26 cycles to match. Throughput is unchanged: one pixel every two
cycles, a row in 255 cycles with ``depth_ready`` high. The interface
specification, section 4.1, gives the latency of each product.

5. Clock tree
=============

The tree of ``dfp4`` is applied to the two-bank outline: a hub for each
bank's accumulator loop, a leaf of its own for each SRAM clock pin, spare
flops on the leaves of nearby registers rather than on branches of their
own, leaves split at 200 um, clock-gate copies of eight, and the leaves
trimmed again at global route. Spare clusters stay within 150 um of a
register. The aims are at most 0.45 ns of sign-off skew and 3.3 ns of
insertion delay, within the limits of 0.6 ns and 3.5 ns.

Two rules were added for the two-bank outline, where the gated pixel
pipeline sits east of the north SRAMs and the narrow channel between bank
row B and the line buffers is crowded. Hubs stay out of soft-blocked
channels under 100 um wide, and each hub stands within 300 um of every tap
that it feeds, so that the long wire from the root is the bar, driven by a
``clkbuf_16`` with one load, and not a tap net through the crowded channel.
Placement runs at a density of 0.42 rather than 0.50, which spreads the
pipeline into the empty strip at the east edge. Section 7 gives the layouts
that led to these rules.

6. SRAM read
============

The SRAM registers its address at the rising edge and returns read data
after the falling edge, and the read data is registered at the next rising
edge, so the read keeps half a cycle, 5.0 ns. The margin depends on the
description of the macro. It was measured on the final layout as the slack
of the read-data paths (class ``SRAM read data`` of ``make
dfp100-path-classes``, slow corner, the flow's extraction, propagated
clocks), which holds the clock skew between the SRAM's read clock pin and
its read-data register, the wire and its buffers, setup, OCV and 0.4 ns of
uncertainty. Under another description the margin moves by the difference
of the derated read delays. Every figure below is an estimate, since the
kit gives no slow-corner view of the macro.

.. table:: Read margin in half a cycle at 10.0 ns, final layout (estimates)

   ============================== ================== ===============
   Description in the kit         Read delay, +10%   Margin
   ============================== ================== ===============
   Liberty, typical only          0.42 ns            +1.60 ns
   Verilog model (``DELAY``)      3.30 ns            about -1.3 ns
   ============================== ================== ===============

Under the Verilog model's figure the read would miss by about 1.3 ns. The
worst path, from line buffer SRAM 0 to its read-data register, spends 2.2 ns
in the wire and eight buffers between them, because the register is placed
near the window that reads it. Registers placed beside their SRAM pins would
recover most of that, and a read registered a full cycle later would remove
the risk at the price of a third forward register in the accumulator loop.
The SPICE netlist of the macro was not simulated, and sign-off times only
the Liberty view, so the figure stays open.

Release 1.4 characterised the macro on its extracted layout
(``doc/sram_views.rst``). Its slow read is 6.4 to 8.7 ns, so the read misses
by 7.18 ns on this layout, and neither registers beside the pins nor an
earlier read clock would close it. A read a full cycle later is ruled out:
the macro's outputs carry the next word by then (run R021).

7. Layout
=========

Six layouts were built before the rules of section 5 held (run R019). The
first, with the rules of ``dfp4`` alone, met setup and hold everywhere but
reached 4.631 ns of insertion and 1.847 ns of skew, because tap nets from
hubs in the channel between bank row B and the line buffers detoured round
the crowded channel. The lower density, hubs out of narrow channels and
hubs within reach of their taps followed, one at a time, each from the
paths and the congestion report of the layout before. Nets into SRAM inputs
were then held to met1 to met3, after sign-off found 96 um of met4 on one
of them at 2,736 times the SRAM pin's gate area, against 400. The last
layout passed sign-off with setup +0.503 ns and hold +0.107 ns, 3.070 ns of
mean latency and 0.430 ns of skew at sign-off, within both aims, and a
latest sink of 3.287 ns at nominal delays (3.312 ns with the 5% derates,
12 ps over the aim of 3.3 ns). Its paths by class are given in R019.

8. Checks
=========

The speed grade is signed off by ``make signoff-dfp100``: the layout, the
project's own checks (scan shift, four-state simulation, shift hold, proofs
of the synthesized and routed netlists, clock insertion and skew,
utilization and IR drop with 10.4 mW per SRAM) and ``signoff run
signoff/dfp100.toml``. A check compares the hand-off LEF with the outline
and pin shapes of ``dfp``.
