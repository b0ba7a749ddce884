=============================================
Depth fusion processor: implementation flow
=============================================

1. Flow
=======

The block is built by ``make`` from the committed sources into ``build/dfp``.
OpenROAD-flow-scripts runs the layout stages with the settings in
``flow/config.mk`` and the Tcl hooks in ``flow/``. Each stage saves its
database and a DEF, and is redone only when the content of one of its inputs
changes. The tools that run each step are listed in ``tools/README.rst``.

The table lists the stages in order.

.. table:: Stages

   ================ ============================== ====================================================
   Stage            Target                         Work
   ================ ============================== ====================================================
   SRAM views       (first stage)                  run-time copies of the SRAM Liberty without its 0.04 ns
                                                   pin slew limit and of its LEF with antenna gate areas
   Synthesis        ``make synth``                 slow-corner mapping with registers kept by name and
                                                   polarity
   Outline          ``make floorplan``             ``flow/floorplan.py`` sizes the core at 45%
   Floorplan        ``make floorplan``             pins, scan flop swap, SRAM rows, keep-outs, taps,
                                                   power grid
   Placement        ``make place``                 global placement, scan stitching, repair, legalization
   Clock tree       ``make cts-trial``             clock tree, constraints read again, repair
   Global route     ``make grt``                   global route with reduced layer capacity
   ================ ============================== ====================================================

2. Outline
==========

``flow/floorplan.py`` adds up the cell area of the synthesized netlist,
counting each flop at the area of its scan twin because the swap happens in
the floorplan stage, and the SRAM area from their LEF. It sizes the core so
that cells and macros fill 45% of it, at 1.6 to 1 with the long side south,
on the site and row grid. With 2 banks the die is 2,399.82 x 1,498.72 um and
the core 2,379.58 x 1,476.96 um.

3. Floorplan
============

The SRAMs are found by master name and instance pattern, so the script
serves any bank count. Row A holds the period 0 SRAMs, mirrored so that their
control edge faces the bank channel, row B the period 1 SRAMs with their
control edge down, and the two line-buffer SRAMs sit side by side in the
north band at least 60 um above row B. Each SRAM gets a 10 um keep-out, the
gaps between neighbouring SRAMs carry soft blockages, and a gap to the core
edge under 14 um is closed so that no row is left without taps.

The pins are placed by interface: TDC events in lane order across the middle
of the south edge with the row markers between lanes 1 and 2, the depth
stream on the north edge, APB3 and scan on the west edge. ``clk`` is on the
south edge 24 um from the southwest corner, towards the PLL that lies south
with the TDC array, and ``rst_n`` on the west edge next to the corner.

The power grid has met1 rails along the rows, met4 straps cut over the SRAMs,
and met5 straps across the whole core that join the SRAM rings. The supply
pins are the met5 strap ends on the west and east edges.

4. Placement and scan
=====================

Global placement runs timing-driven at a density of 0.5. Every flop is a scan
flop from the floorplan stage on. After global placement,
``flow/scan_stitch.tcl`` cuts the flops into eight horizontal bands of equal
count, each chain running east along its lower half and back west along its
upper half so that both ends are at the west edge with the scan ports. Every
chain starts and ends on a ``clk`` flop, so the scan ports are timed against
``clk`` alone: the ``pclk`` flops of a band (at the west edge) run in one
pass between the last eight ``clk`` flops of the westward return, entered and
left through a ``dlxtn`` lockup latch each, opened while the launching clock
is low. Each synchronizer's two stages are kept together so that no chain
ends on a first stage, and the stitch stops with an error if a chain would
start or end on a flop of another clock. Three chains hold ``pclk`` flops,
so the layout has six lockup latches.

In shift the tester drives ``clk`` and ``pclk`` in phase, and hold between
them is timed in the ``shift`` mode at every corner. Only the functional
crossings, whose D pins load nothing while ``scan_en`` selects the scan
inputs, are excluded there, each by its held registers and its readers.
``make shift-hold`` reports the hold slack of the hop into and out of each
lockup latch at the slow and fast corners, and fails on any negative slack
between the clocks; ``make shift-hold-fail-check`` shows it failing on the
layout with one ``pclk``-to-``clk`` latch taken out of its chain.

5. Checks in the flow
=====================

``make ci-flow`` holds the placed design to the plan:
``scripts/flow_checks.tcl`` fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply,
and ``scripts/check_floorplan.py`` fails on utilization off 45%, macro
spacing under 60 um between facing pin edges, a pin on the wrong edge, a
wrong macro orientation, signal routing above met4, or unbalanced scan
chains. Each check has a bad input in ``tests/cases/`` and a make target
that shows it fails there.
