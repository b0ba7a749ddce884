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
   Placement        ``make place``                 global placement, scan stitching, reset trees, spare
                                                   cells, repair, legalization
   Clock tree       ``make cts-trial``             clock tree, constraints read again, repair
   Global route     ``make grt``                   global route with reduced layer capacity, short nets
                                                   on met1 to met3
   Detailed route   ``make route``                 detailed route, set-flop ports blocked for mcon
   Final            ``make final``                 fill cells, final database, GDS
   Timing ECO       ``make eco``                   round 1 on the routed base at 12.5 ns
   Revision 1.1     ``make rev11``                 patch on spare cells of the timing ECO database,
                                                   met1 to met3
   ================ ============================== ====================================================

2. Outline
==========

``flow/floorplan.py`` adds up the cell area of the synthesized netlist,
counting each flop at the area of its scan twin because the swap happens in
the floorplan stage, and the SRAM area from their LEF. It sizes the core so
that cells and macros fill 45% of it, at 1.6 to 1 with the long side south,
on the site and row grid. With 2 banks the die is 2,400.28 x 1,501.44 um and
the core 2,380.04 x 1,479.68 um (5,174 sites by 544 rows). The speed grade
``dfp100`` takes this core as it stands (``--sites`` and ``--rows``).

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

5. Reset trees
==============

Each reset synchronizer drives its unit's reset net through a ``scan_mode``
bypass multiplexer, and the ``rst_n`` port net drives the bypasses and the
first synchronizer. The flow holds ``scan_mode`` at 0, so in release 1.0 the
bypass inputs were untimed during repair, and the nets were buffered for slew
alone into chains of up to 63 buffers. The functional reset nets were strung
out the same way, with up to 19 buffers in series on one net.

After global placement ``flow/reset_trees.tcl`` takes every buffer off these
17 nets and builds each as a tree. Loads are split in halves along the wider
side of their spread until a group has at most 24 loads within 250 um (half
perimeter), and each group gets a ``buf_6`` at its centre. The buffers are
grouped again by 8 within 700 um, with a ``buf_12`` each, until the top of the
tree is that small. Where the top lies more than 700 um from the driver, a
chain of ``buf_16`` repeaters, one every 600 um at most, joins them. The
bypass multiplexers become ``mux2_8`` and the ``rst_n`` port buffer a
``buf_16``. The tree cells and nets are then marked ``dont_touch``, so later
repair sizes neither, and the functional recovery and removal checks and the
shift-mode bound from ``rst_n`` are timed on the trees as built.

6. Spare cells
==============

Spare cells are placed in the base so that a late logic fix can be made in
metal and via layers alone. They are inserted by ``flow/spare_cells.tcl``
right after global placement, ahead of repair and legalization, in clusters
at the middle of each cell of an 8 x 6 grid over the core. A grid cell is
297.5 x 246.6 um, so a cluster at its middle is within 193 um of every point
of the cell. Where an SRAM or its keep-out covers the middle of a grid cell,
the cluster goes to the nearest free point, and further clusters are then
added, one at a time, at the free point farthest from any cluster while that
is over 200 um away. The SRAM layout needs three of them, which makes 51
clusters.

Every cluster holds the set below, and a cluster whose grid cell holds more
logic cells than the median after global placement holds five more.

.. table:: Spare cells of a cluster

   ============== ============= ============= ==============================================
   Cell           Every cluster Dense cluster Typical use
   ============== ============= ============= ==============================================
   ``inv_2``      1             2             polarity, enables
   ``nand2_2``    1             2             gating, decoding
   ``nor2_2``     1             2             gating, decoding
   ``and2_2``     1             2             gating a bus bit
   ``or2_2``      1             1             merging conditions
   ``a21oi_2``    1             1             and-or term
   ``o21ai_2``    1             1             or-and term
   ``xor2_2``     1             1             comparison, parity
   ``xnor2_2``    1             1             comparison
   ``mux2_2``     1             2             select, gating a bus bit with a tied input
   ``buf_2``      1             1             delay, short repeater
   ``buf_8``      1             1             long wire, fanout
   ``dfxtp``      1             1             added state on ``clk``
   ``conb_1``     1             1             tie high and low
   ``diode_2``    2             2             antenna repair of new wires
   ============== ============= ============= ==============================================

The 51 clusters hold 931 cells (829 gates and flops, 51 tie cells and 102
diodes), 1.9% of the placed cells. Their count per cluster follows the logic
only in this coarse way, because the grid already puts most clusters among
logic. ``scripts/spare_report.py`` lists the clusters of a layout, the
spares used and left, and the largest distance from a free point of the core
to a cluster.

Every input of a spare gate and the D input of a spare flop are tied to the
low output of the cluster's ``conb_1``, outputs are left open, and the diodes
are left unconnected. Gates, tie cells and tie nets are marked
``dont_touch``, so no repair sizes, moves or removes them. A ``dont_touch``
flop would stop the clock tree builder, so the spare flops are left free: they
are ordinary sinks of the ``clk`` tree, balanced with the other flops, and no
step removes a flop (repair may resize one). They are plain ``dfxtp`` cells
and sit on no scan chain, so a fix that uses one adds a register that scan
does not reach.

A fix cuts the tie connections of the spares it uses and wires their inputs
and outputs in metal 1 to metal 3 and their vias, which leaves the base layers
(diffusion to local interconnect), met4, met5 and the clock tree as they are.
A minimum-size flop or gate output takes about 100 um of added wire before it
reaches the 1.0 ns slew limit at the slow corner, so a fix takes its spares
beside the drivers it taps and lets the spare's own output carry the long
wire.

7. Short nets and met4
======================

A fix in met1 to met3 can only tap a net whose wires stay below met4, since
the router reroutes a net whole once its layers are bounded. Global routing
therefore holds every signal net whose pins span under 150 um (half
perimeter) to met1 to met3, which is 46,394 of the 49,817 nets, and leaves
met4 to the longer ones. In the timing ECO database at 12.5 ns this costs
0.15 ns of setup slack at the slow corner against a route with met4 open to
every net (0.448 against 0.598 ns, flow extraction).

8. Metal-only revision
======================

Revision 1.1 is made on the routed timing ECO database by
``eco/revision_1_1.tcl`` (``make rev11``), into ``build/rev11``. The script
finds its taps by register name, and the few cells of the synthesized
netlist that it names (the access term and the address-0 decode of the
register file) are checked for their type and inputs, so a rebuilt base
either gives the same patch or stops with an error.

Each patch gate takes the nearest free spare of its kind, beside the drivers
of its inputs, or, for the OR of the confidence register, the nearest
cluster that holds all eight gates of the tree. A spare's inputs are cut
from its tie net and joined to their nets, and its output takes over the
loads. Its ``dont_touch`` is lifted for the edit and set again.

Routing holds every wire that the patch does not need to change:

* Nets whose pins change (tie nets, new nets, nets that lose loads) are
  routed again whole, on met1 to met3, within an incremental global route.
* Nets that only gain a pin are joined after that route, so that they keep
  their wires and the router adds only the branch, also on met1 to met3.
* Every other net is marked special for the detailed route, which then
  leaves its wires as they are, and the route is limited to met3.

Neither kind of changed net may have met4 wires, since a layer bound would
have the router route such a net anew; the script stops if one has. The base
keeps short nets off met4 for this (section 7), and where the net that
carries a signal has met4 wires, the patch taps a copy of the signal behind
a buffer or inverter that has none. Antennas on the new wires are cured by
the router's layer jumps alone (``-bridge_antennas``), and the script stops
if any remain; revision 1.1 needed no spare diode. It also stops if any cell
was added, removed, moved or resized.

``scripts/route_diff.py`` compares the revision's DEF with the timing ECO
database's (``make rev11`` writes ``build/rev11/masks.txt``): cells, pins and
special nets must be unchanged, every net whose pins did not change must
keep its wires exactly, and no wire or via on met4, via4 or met5 may change.
It lists the layers that changed. ``make rev11-masks-fail-check`` shows it
failing on a copy with one met4 wire moved.

9. Checks in the flow
=====================

``make ci-flow`` holds the placed design to the plan:
``scripts/flow_checks.tcl`` fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply,
and ``scripts/check_floorplan.py`` fails on utilization off 45%, macro
spacing under 60 um between facing pin edges, a pin on the wrong edge, a
wrong macro orientation, signal routing above met4, or unbalanced scan
chains. Each check has a bad input in ``tests/cases/`` and a make target
that shows it fails there.

10. Four-bank derivative
========================

``make dfp4-TARGET`` runs any target above for ``dfp4``: the same stages and
scripts build the revision 1.1 RTL with ``rtl/dfp4/dfp_pkg.sv`` into
``build/dfp4``, with its timing ECO in ``build/dfp4/eco``. The floorplan
stops if the die is not the outline fixed at the first synthesis
(2,971.14 x 1,857.76 um). The settings that only ``dfp4`` takes are set in
the last section of ``flow/config.mk`` and read by the hooks, so that the
two-bank layouts stay as released: the clock tree's bank-loop hubs, SRAM
leaves, spare-flop leaves, leaf split, gate copies of 8 and trim at global
route, spare flops only near registers, wider reset-tree tops, and own
buffers for the scan outputs and ``presetn``. ``doc/dfp4.rst`` gives the
reasons and figures. ``make signoff-dfp4`` runs the base and ECO sign-off
with every check of the two-bank base, and ``make handoff`` builds the views
of both ``dfp4`` databases too.

11. SRAM stage
==============

The SRAM stage (``eco/sram_stage.tcl``, ``make sram-stage``, with its make
rules in ``eco/stage.mk``) is the last step of each product's chain. It starts from
the released final database of that chain, the flow's for ``dfp``, ``dfp4``
and ``dfp100`` (``STAGE_FROM=base``) or the timing ECO's for ``dfp_eco`` and
``dfp4_eco`` (``STAGE_FROM=eco``), and writes its own results under
``build/LEVEL/stage/FROM``. The released databases are still built and are
not changed. ``dfp_rev11`` stays metal-only and has no stage. The stage is
timed with the project's SRAM views at ss_100C_1v60 and ff_n40C_1v95 and
with ``constraints/sram/dfp_sram_derate.sdc``, which gives the SRAM the same
5% on-chip variation as every other cell (``doc/sram_views.rst`` section
10). It reads the views of release 1.5, on which it was laid out, from
``views/sram/stage``, so that its layouts rebuild unchanged when the views
change; its sign-off and hand-off take the current views. Outline, pins, ports, SRAM places and logic stay as released. The
stage's sign-off configurations are ``signoff/LEVEL_sram.toml`` and
``signoff/LEVEL_eco_sram.toml``, each with the product's locked limits and a
``[frozen]`` table against the released DEF.

The stage works in this order:

1. Each read-data register is found from its SRAM's ``dout1`` pin through the
   repeaters between them. Antenna diodes and antenna load buffers on that
   path go with the repeaters.
2. A register moves to the pin's side of its SRAM, just outside the 10 um
   keep-out, and takes the pin's net directly. The repeaters are removed.
   The move is made only where the register's own outputs keep 0.15 ns of
   setup slack at the slow corner after the wire that the move adds to their
   farthest load (0.8 ps per um, round the SRAM where the load lies beyond
   it) and after the shift of its clock. This is the wire budget of the
   one-cycle accumulator add, whose operand comes from these registers.
3. On a base product the registers of each SRAM, those that move and those
   already beside their pins, take a new clock branch: a trunk ``clkbuf_16``
   beside a driver of the SRAM's own clock path of strength 4 or more,
   behind a clock delay cell where the arrival needs it, and ``clkbuf_8``
   leaf buffers of 12 loads or fewer among the registers. Of the nets on
   that path, the branch takes the latest that the registers' outputs can
   afford, within the tree's present spread: no later than the latest of
   the SRAM's clock and the registers' present clocks less 0.1 ns, and no
   earlier than the tree's latest sink less 0.5 ns.
   Registers whose SRAM is clocked through a clock gate (the line buffers)
   stay, since copies of the gate broke the tree's slew or insertion limits
   in trials (run R022). On an ECO product the clock tree is frozen, so a
   register keeps its clock buffer and moves only where that buffer is
   within 80 um of its new place. Beyond that the clock-pin slew at the
   typical corner passes 150 ps (a trial with the registers of ``dfp`` kept
   on their buffers read 0.99 ns).
4. Repairs run with the clock tree and the read nets held. Slew and
   capacitance are repaired with a 20% margin, setup only where an end
   misses (few cells), and SRAM input hold is padded to 0.05 ns at the fast
   corner. The stage holds slews to 0.95 ns, 5% under the SDC's limit, since
   sign-off's extraction read up to 2% more on nets that the stage routed.
5. New and changed cells are legalized with every other cell locked, the
   wires of the nets whose pins changed are removed, and the incremental
   global and detailed routes follow, with antenna repair and fill.
6. The routed layout is extracted at both corners. Steps 4 and 5 run again,
   for up to eight rounds, while any net other than a read net has a slew,
   capacitance or fanout violation or any end other than the read misses
   setup or hold. From the second round only the nets that still violate are
   open to the slew and capacitance repair, with a 40% margin.

The read nets themselves keep the macro's output transition (1.3 to 2.9 ns
at the slow corner), which is listed in ``signoff/pending``. A product may
list registers to leave, with the reason, in
``eco/sram_keep_LEVEL_FROM.txt``: ``dfp100`` leaves line buffer row 1's,
whose strip to the die edge could not route their outputs. Every register
left and its reason is written to
``build/LEVEL/stage/FROM/reports/sram_stage_plan.txt``, which lists every
read-data register with its distance from the pin, its repeaters, its
outputs' slack and budget, and what was done.

``make stage-checks`` builds the stage's GDS, its clock figures
(``sram-stage-clock``, held to 3.5 ns of insertion and 0.6 ns of skew), its
proof against the RTL (``sram-stage-equiv``), its shift-mode hold report
and its picture, and ``make signoff-stage`` adds its sign-off run. ``make signoff``,
``make signoff-dfp4`` and ``make signoff-dfp100`` run it for every product,
and ``make handoff`` hands off the stages' views beside the released ones.
