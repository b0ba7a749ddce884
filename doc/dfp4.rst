=================================================
Four-bank derivative dfp4: implementation plan
=================================================

1. Design
=========

The derivative ``dfp4`` is the depth fusion processor with the four
accumulator banks of the original plan. Each bank accepts one event every
cycle, so the four lanes can issue four events a cycle, and the ten
``sky130_sram_1kbyte_1rw1r_32x256_8`` SRAMs are two per bank plus the two
line buffers. The logic is specification revision 1.1. Only the package
``rtl/dfp4/dfp_pkg.sv`` differs from the two-bank block's: ``NUM_BANKS`` is
4 and the ID register reads ``0x0DF40002``. The level is ``dfp4``, top
module ``dfp``, built into ``build/dfp4`` by ``make dfp4-TARGET`` with the
scripts of the two-bank block. Clocks, modes, ports, edges and budgets are
those of the specification, sections 2, 3 and 10.

The first synthesis of the derivative gave the figures below, against the
four-bank trial of run R001.

.. table:: First synthesis

   ===================== ============ ============
   Figure                dfp4         R001, 4 banks
   ===================== ============ ============
   Cells                 45,189       45,103
   Registers             10,006
   SRAMs                 10           10
   Cell area (um2)       529,562      
   ===================== ============ ============

The cell area counts each flop at the area of its scan twin, as the outline
does.

2. Outline
==========

``flow/floorplan.py`` sizes the core from that netlist at 45% utilization,
1.6 to 1, long side south: 529,562 um2 of cells and 1,907,126 um2 in ten
SRAMs give a core of 2,950.90 x 1,836.00 um and a die of
2,971.14 x 1,857.76 um (5,519,665 um2), at 44.98%. The outline was fixed at
this synthesis. ``make dfp4-floorplan`` stops if the die that it computes
differs from it.

3. Floorplan
============

The bands and rules of the specification, section 6, apply at four banks,
as the macro placement script finds the SRAMs by name. The table gives the
placed rows and columns.

.. table:: SRAM placement

   ================ =============================== ================================
   SRAMs            Lower edge y (um)               Left edge x (um)
   ================ =============================== ================================
   Row A (MX)       155.30                          115.46, 853.30, 1,591.14, 2,328.52
   Row B (R0)       693.50                          the same four columns
   Line buffers     1,155.80                        966.00 and 1,525.36
   ================ =============================== ================================

Each bank column is 479.78 um wide, so the channels between bank columns
are 258 um wide and carry row A's read data and the drain buses north. The
bank channel between rows A and B is 140 um high. The south band under row
A holds the TDC registers, lanes and queues; the north band above the line
buffers holds the window, fusion and depth stages. The northwest and
northeast corners of the north band hold little logic.

4. Pins
=======

``flow/pins.tcl`` places the pins by fractions of the die, so the edges and
orders are the two-bank block's: the TDC pins across the middle two thirds
of the south edge (495 to 2,476 um), the depth stream at 65% of the north
edge (1,811 to 2,051 um), APB3 and scan on the west edge, ``clk`` on the
south edge 24 um from the southwest corner and ``rst_n`` on the west edge
beside it.

5. Power grid
=============

The grid of the specification, section 8, is drawn by ``flow/pdn.tcl``
unchanged: met1 rails, met4 straps at a 54.28 um pitch cut over the SRAMs,
and met5 straps at a 27.20 um pitch that cross the whole core and end on the
west and east edges as the supply pins. A strap of 2,971 um fed from both
ends carries the current of its own 27.2 um wide row over at most 1,486 um.
Scaled from release 1.1's 0.42% (2,400 um straps, 98 mW), the longer straps
(1.24 times) and about 1.5 times the power give an estimated static drop
near 1%, against the 3% limit, with the ten SRAMs at 8 mW each.

6. Clock tree
=============

6.1 Structure
-------------

The farthest sinks lie about 4.7 mm (Manhattan) from the ``clk`` pin, 0.8 mm
more than on the two-bank outline. A first trial with the two-bank tree
settings gave 3.600 ns of insertion delay at placement and failed the
3.5 ns limit (section 6.3). Its latest leaves hung on one tap whose net
spanned 1,982 um, because remote spare flops, each a group of its own, had
joined it. The tree keeps the two-bank stages of the specification,
section 7, with these changes (``flow/config.mk``, dfp4 settings):

1. Each bank's accumulator registers and its four SRAM clock pins form taps
   of their own under one hub, so the read-modify-write loop shares the
   trunk, its bar and its hub.
2. Each SRAM clock pin gets a leaf or a clock gate copy of its own beside
   the pin. Row B's read clocks sit at the SRAMs' top right corners, 400 um
   from the bank channel, and a leaf shared with channel registers drew a
   1,054 um net with a 0.63 ns edge.
3. A small group of registers far from the rest forms its own tap instead
   of joining a distant tap.
4. Leaf groups wider than 200 um are split, and a clock gate copy drives at
   most 8 registers, so that every clock pin sees an edge under 0.20 ns at
   the slow corner (the limit is 150 ps at the typical corner).
5. Spare flops form no tap or leaf group. Each hangs on the nearest register
   leaf within 100 um, or on a leaf of its own beside it, balanced like the
   others. A spare cluster gets a flop only where a register lies within
   150 um of it (section 7).
6. After global route, every leaf driver whose registers' mean arrival lies
   more than 0.06 ns off the mean of all sinks is resized, with the delay
   cell in front of it, towards that mean (``flow/clock_trim.tcl``). The
   balance at placement reads every clock wire at met3's capacitance, and
   the routed leaves spread by about 0.1 ns more than it expects.

The table gives the stages from the pin to a register.

.. table:: Clock tree stages

   ============ ============================= =============================================
   Stage        Cells                         Placement and wires
   ============ ============================= =============================================
   Trunk        two ``clkbuf_16``             at the pin and about 930 um east, along the
                                              south edge; the second drives the bars
   Bars         one ``clkbuf_16`` per hub     at the root (1,360, 541), in the channel
                                              between bank columns 1 and 2; each bar runs
                                              in channels to its hub
   Taps         one ``clkbuf_16`` per tap     at its hub, up to 8 taps a hub; one hub per
                                              bank loop
   Delay        clock buffer or delay buffer  only in front of an early leaf
   Leaf         ``clkbuf_16`` or a copy of    at the centre of 20 to 28 registers within
                the clock gate                200 um, beside an SRAM clock pin, or a gate
                                              copy driving at most 8
   ============ ============================= =============================================

The trunk, bars and taps carry a double-width, double-spacing rule on met3
and met4 and are kept from repair, as in the two-bank block. The bars never
cross an SRAM, because the tree measures every distance over a map of free
channel cells.

6.2 Insertion budget
--------------------

The budget is taken stage by stage from the trial tree on the first
placement (slow corner, 5% derates, placement parasitics), along the path to
the latest sink, a register of the gated pixel pipeline in the north band.

.. table:: Insertion budget at the slow corner

   ============ ============= ==================== ==============
   Stage        Span (um)     Loads                Arrival (ns)
   ============ ============= ==================== ==============
   Port, trunk  928           1                    0.451
   Trunk        942           21 bars              1.117
   Bar          1,031         9 taps               1.906
   Tap          928           11 gate copies       2.559
   Delay        7             1 gate copy          3.112
   Gate copy    44            8 registers          3.514
   ============ ============= ==================== ==============

The slowest branches are those of the gated pixel pipeline. Its registers
lie 1.3 to 1.5 mm north of the root, reached by a bar and a tap of about
1 mm each, and each such stage costs about 0.65 ns at the slow corner. Every
earlier leaf is brought towards the latest by weaker cells and delay cells.
The placement estimate reads the clock wires at met3's capacitance and is
pessimistic: the routed tree, extracted, measures 0.17 ns less (section
6.3).

6.3 Trial and routed tree
-------------------------

``make dfp4-cts-trial`` builds the tree on the first placement and reports
it with ``scripts/clock_report.tcl``, which gives insertion delay, skew, the
same without spare flops, and the skew of each bank's loop.
``make dfp4-clock-final`` reports the routed tree with its extracted
parasitics. The table gives the first trial with the two-bank settings and
the tree as built.

.. table:: Clock trees, slow corner with derates

   ============================== ============== ============== ============== ==============
   Figure                         two-bank tree  dfp4 tree,     dfp4 tree,     dfp4 tree,
                                  at placement   at placement   routed,        routed,
                                                                untrimmed      trimmed
   ============================== ============== ============== ============== ==============
   Insertion delay (ns)           3.600          3.514          3.349          3.398
   Mean arrival (ns)              3.440          3.399          3.166          3.168
   Skew (ns)                      0.450          0.415          0.442          0.374
   Skew without spare flops (ns)                 0.415          0.442          0.374
   Loop skew, banks 0 to 3 (ns)                  0.186, 0.222,  0.264, 0.217,  0.169, 0.146,
                                                 0.159, 0.184   0.218, 0.205   0.126, 0.132
   Sign-off skew (ns)                                           0.539
   ============================== ============== ============== ============== ==============

The targets for the layout were 3.3 ns of insertion and 0.5 ns of sign-off
skew, to leave the timing ECO room under the limits of 3.5 and 0.6 ns.
Sign-off measures skew with the derates of both edges, 0.10 to 0.18 ns more
than this report on the same layouts, and its latency is the mean arrival.
The untrimmed tree read 0.539 ns of sign-off skew, over the aim, which the
trim at global route brought down. The latest sink stays over the 3.3 ns
aim, for the reason given in section 6.2, and the trim moved it 0.05 ns
later: a leaf that global route read as early came out late once
extracted. The figures of the delivered layout are in the release record. Each
bank's loop shares its hub but not its taps and leaves, so its skew is that
of the tree below a hub; it is reported for each bank, and the loop's paths
are timed with it at both corners. The 0.1 ns of the two-bank specification
is not held (review finding D1); the two-bank release measures 0.32 and
0.35 ns for its two loops in the same report.

7. Spare cells
==============

The plan of ``doc/implementation.rst``, section 6, is laid out afresh for
the outline: an 8 x 6 grid of clusters over the core, and more clusters at
the free point farthest from any cluster until every free point of the core
lies within 200 um of one. The larger outline takes 95 clusters. A cluster
gets its ``dfxtp_2`` only where a register lies within 150 um of its centre
at global placement. The empty corners of the north band and the strip east
of bank 3 hold 24 clusters without a flop, which leaves 71 spare flops;
a fix in those areas can take a flop from the nearest cluster that has one.

8. Resets, scan and ports
=========================

The reset trees of ``doc/implementation.rst``, section 5, span the larger
outline in more levels. Where the top loads of one tree lie too far apart to
be grouped within 700 um, they are grouped within up to 2,800 um, so that no
single net spans them all. The first trial layout had the ``rst_n`` tree's
top net span 2,615 um with a 1.28 ns edge at the slow corner.

The eight scan chains and their lockup latches are stitched as in the
two-bank block. Every scan output gets a buffer of its own at the stitch,
and ``presetn`` one after global placement. In the two-bank block repair
happened to buffer them; in the first trial layout of ``dfp4`` three scan
outputs and ``presetn`` drove their pin and logic from one net.

9. Verification and sign-off
============================

The model, the unit benches and the top-level bench run at four banks
beside the two-bank runs (``doc/verification.rst``). ``signoff/dfp4.toml``
signs off the base at 13.0 ns and ``signoff/dfp4_eco.toml`` the timing ECO
at 12.5 ns, both on the locked ``signoff/dfp4.limits.toml``. The base has
the scan chains with lockup latches, reset trees, short nets on met1 to
met3, spare clusters and every own check of the two-bank base, run by
``make signoff-dfp4``.
