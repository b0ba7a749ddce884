===================================================
SRAM timing views at the sign-off corners
===================================================

1. Design
=========

Every product holds the kit's 256 x 32 SRAM, ``sky130_sram_1kbyte_1rw1r_32x256_8``
(port 0 read and write on ``clk0``, port 1 read only on ``clk1``). The kit
gives one Liberty view of it, at the typical corner, with 0.34 to 0.48 ns from
the falling edge of the read clock to read data and a minimum period of
1.79 ns. Its Verilog model takes 3 ns for the same read. The project
characterises the macro with ngspice at the three sign-off corners and
writes its own slow, typical and fast views, which the sign-off
configurations of every product then take for the macro.

.. table:: Corners of the views

   ============== ======== ========= ========== ==========================
   Corner         Process  Supply    Junction   Read deck period
   ============== ======== ========= ========== ==========================
   ss_100C_1v60   ss       1.60 V    100 C      14.0 ns
   tt_025C_1v80   tt       1.80 V    25 C       10.0 ns
   ff_n40C_1v95   ff       1.95 V    -40 C      8.0 ns
   ============== ======== ========= ========== ==========================

2. Read timing of the macro
===========================

The read data comes from the sense amplifiers with no output latch. On the
rising edge of the read clock the address is registered. On the falling edge
the wordline and the sense amplifiers are enabled, and each output that reads
1 rises. An output that reads 0 stays low. The outputs hold their value into
the next cycle until the precharge that starts at the next rising edge
reaches them, 2.5 to 4.7 ns later at the typical and slow corners, and they
fall. The driver of each output is small, so its load adds about 40 ns/pF to
the read and its transition is 1.1 to 3.2 ns.

The read is therefore a half-cycle path that must be registered at the next
rising edge. Its margin lies between two arcs of the macro, and the views
carry both:

.. table:: Read-data arcs in the views

   =================== ================ =========================================
   Arc                 Edge of clk      Use in timing
   =================== ================ =========================================
   read data valid     falling          setup of the register that takes the data
   read data lost      next rising      hold of that register
   =================== ================ =========================================

Both arcs are given for both rise and fall of the output. The valid arc's
fall takes the rise's delay, since a read of 0 leaves the output low. The
lost arc's rise takes its fall's delay. A read cannot be taken a cycle later
(the data is then the next word or precharged low), so a product meets its
read only within half a period plus the lead of the read clock over the
register clock. With the slow read ``t_read``, register setup ``t_su`` and
0.4 ns of uncertainty, a product cannot meet the read at period ``T`` when

   1.05 x t_read + t_su + 0.4 ns > T / 2 + lead

whatever its layout.

3. Netlists and models
======================

The kit's transistor netlist holds no wire, yet the bitlines, wordlines and
sense-enable nets cross a 480 um array. The views therefore come from the
kit's layout extracted with capacitance, as the models check extracts it:
the GDS flattened with the labels of the cells below the top removed, then
Magic's extraction with coupling capacitance and no resistance. The only
difference is a label on the output of each of the 55 input flip-flops,
which names those nets so that the capture runs can read them. Labels name
nets and change no device or capacitor. The read arcs of the plain netlist
are given beside the extracted ones for each corner (section 7).

The kit's transistors are subcircuits whose binned model cards depend on
each instance's width, length and finger count. ngspice evaluates a card
for every instance, which for the 127,000 transistors of the macro did not
finish parsing in 55 minutes at 1.6 GB and rising (section 6).
``char/fast_netlist.py`` therefore asks ngspice once for the expanded card
of each of the 21 geometries of the extracted netlist, at the corner's model
section of ``libs.tech/combined``, and writes every transistor as an M
device of that card with its own areas and perimeters. The cards and the
instance parameters are those that ngspice itself evaluates, so the
simulation is that of the kit's models. ``make sram-fast-check`` compares a
small circuit both ways and fails on a card that differs.

4. Runs
=======

``char/sram_char.py`` writes and runs three kinds of deck at each corner.

.. table:: Decks of the characterisation

   ========== ============================================== =====================================
   Deck       Sequence                                       Figures
   ========== ============================================== =====================================
   read       write 0, 255 (ones) and 254 (zeros) on port    valid and lost delay and slew of each
              0; read 0, 255, 254 on port 1 and 255 on       output at four loads, supply charge of
              port 0, back to back                           each cycle, ``dout1`` at both edges
                                                             after a read (M1)
   capture    all 55 registered inputs switch before one     setup and hold of each input by
              edge and back after the next, each at its      bisection, seven rounds
              own offset
   static     every input ramps once with clocks low         pin capacitance, leakage
   ========== ============================================== =====================================

Addresses 0 and 255 are the first and last rows with both column selects,
and every bit of the word is read, so the worst row and column of each port
are among those timed. The valid arc of a table point is the largest of the
bits at that load over both addresses, the lost arc the least.

The index grids span the layouts. Clock slews of 0.05 and 0.35 ns cover the
trees' SRAM clock pins (up to 150 ps at the typical corner). The fast corner
times hold only, so its read is run at 0.05 ns, which gives the least
lost-data delay, and that stands for every slew. Loads of 0.002 to 0.06 pF
cover the largest read-data net of the six databases (14.4 fF of wire in
``dfp4``, plus the register pin). At the slow corner no bit with 0.06 pF
reached half the supply before the precharge pulled it down, so that view
stops at 0.03 pF, which is its outputs' ``max_capacitance``. Constraints are
taken at clock slews of 0.05 and 0.35 ns and data slews of 0.05 and 1.0 ns,
the project's input slew limit on SRAM pins. Along each bus the bits take
the four pairings of rising or falling data and the two data slews in turn,
and each table point is the worst bit at that slew. The single pins
(``csb0``, ``web0``, ``csb1``) are searched at one pairing each, which stands
for the other. The search window is -0.75 to +1.25 ns, and three rounds of
two runs narrow it to 74 ps; the views give the passing end.

The clocks' least high and low phases and the least period are searched
with decks of their own (section 11). Access energy is the supply charge of
a write cycle and the added charge of a read, split evenly between the
clock's edges. The supply current includes that of the cells that were never
written (section 9), so each energy is an upper bound.

5. Liberty views and checks
===========================

``char/write_liberty.py`` writes each corner's view from that corner's
characterisation and phase search alone. The views are committed in ``views/sram`` and rebuilt by
``make sram-views``. ``signoff/sram256x32.toml`` includes the locked limits,
names the views by corner and compares the committed views with rebuilt
ones. The sign-off configurations of the six released databases take the
views by role in their ``[[macro]]`` entry. The flow's inputs of the
released levels (its run-time copy of the kit's view, the constraints and
the 10% SRAM derate) stay as they are, so that ``make signoff`` rebuilds the
released databases byte for byte.

6. Run time
===========

One read transient was timed at each corner on one core before the runs
were scheduled (finding M5). The models check simulates the extracted
netlist with the kit's library as it stands, one instance of each device
subcircuit with its own model cards. That run did not finish parsing the
netlist: after 46.8 minutes of CPU at the typical corner it held 3.46 GB and
was still growing, and no transient had started. Runs of the plain netlist
in the same form were stopped after 55 minutes, still parsing. The check's
simulations time out after a few minutes each, and it reads the buses bit by
bit, about a thousand transients a corner, so it cannot finish on this
machine: its ``logic``, ``arcs`` and ``reference`` items stay open with a
``tool:`` reason, and the project's re-simulation of the binding arcs stands
in (section 8).

With the evaluated models, a transient parses in about two minutes and
holds about 0.9 GB. The table gives the measured runs of the characterisation
(run R021). Fifteen runs side by side, five a corner, fit the 15 cores and
use about 14 GB of the 47 GB.

.. table:: Runs of the characterisation, one core each (run R021)

   ============== ================== ===================== ======================
   Corner         read deck          capture deck, longest peak memory of one run
   ============== ================== ===================== ======================
   ss_100C_1v60   3,118 s (68 ns)    1,469 s (10.5 ns)     0.92 GB
   tt_025C_1v80   2,775 s (50 ns)    1,514 s               0.92 GB
   ff_n40C_1v95   5,151 s (41 ns)    1,938 s               0.92 GB
   ============== ================== ===================== ======================

The runs shared the machine with up to 14 others, so each took longer than
alone. The fast corner's read was timed from its files, as its log was lost
when its first driver was stopped (R021).

7. Read of the plain and the extracted netlist
==============================================

The read deck was run on the kit's plain netlist at each corner, at a clock
slew of 0.05 ns, beside the extracted runs (``make sram-plain``). The wiring
that the plain netlist leaves out adds 73% to 87% to the read. The table
gives the worst bit's valid delay and the least bit's lost delay (run R021).
No read came out faster extracted than plain.

.. table:: Read of port 1, plain and extracted netlist, clock slew 0.05 ns

   ============== ===== ======== ========== ==========
   Corner         Arc   Plain    Extracted  Difference
   ============== ===== ======== ========== ==========
   ss_100C_1v60   valid 4.630 ns 8.648 ns   +86.8%
   ss_100C_1v60   lost  3.149 ns 3.077 ns   -2.3%
   tt_025C_1v80   valid 3.017 ns 5.446 ns   +80.5%
   tt_025C_1v80   lost  1.732 ns 2.525 ns   +45.8%
   ff_n40C_1v95   valid 2.230 ns 3.851 ns   +72.7%
   ff_n40C_1v95   lost  1.192 ns 1.636 ns   +37.2%
   ============== ===== ======== ========== ==========

The plain netlist never read a 0 back: words written with zeros read as
ones in its runs, while the extracted netlist read them as zeros. Its
figures are therefore given for the read of ones only.

8. Checks of the views
======================

.. table:: Checks of the views

   ================================== ===============================================================
   Check                              What it shows
   ================================== ===============================================================
   ``make sram-fast-check``           the input flip-flop simulates alike with the kit's library and
                                      with the evaluated models; ``sram-fast-check-fail`` fails on a
                                      card whose threshold is 10% high
   ``make sram-resim-check``          at each corner, at a clock slew of 0.10 ns and a load of 0.02
                                      pF (between the grid's points), a fresh run of the views'
                                      worst read gives their read valid and read lost delays
                                      within 5%, and the macro takes every address bit given
                                      exactly the views' setup and hold; ``sram-resim-check-fail``
                                      fails at every corner on a view whose read-valid arc is 20%
                                      short
   ``signoff run`` ``--only``         OpenSTA and Yosys read the views, their conditions and pins
   ``lock,liberty,rebuilt``           agree with the corners and the other views, and the committed
                                      views equal those rebuilt by ``make sram-views``
   sign-off ``logic``, ``arcs``,      not run: pending rows with a ``tool:`` reason (section 6)
   ``reference``
   ================================== ===============================================================

In release 1.4 the re-simulation check did not pass: its short read deck
made no access after the read, so the outputs kept their data, and it read
no row during a write to its other word, the case that the views carry
(run R021, section 6). Its deck now runs that case. Port 0 writes ones to
word 255, then zeros to word 254 while port 1 reads 255, and both ports
access the macro at the next edge, which takes the read data. The capture
runs of release 1.4 were reused, as their decks are unchanged.

The table gives the check's figures at each corner, as the view's delay
against the simulated one (``make sram-resim-check``, runs in
``build/char/resim``). The error is the view's, relative to ngspice. Each
short read ran on one core beside five other runs and held 0.92 GB.

.. table:: Re-simulation check, clock slew 0.10 ns, load 0.02 pF

   ============== ========== ========== ====== ========== ========== ====== ==========
   Corner         Valid,     Valid,     Error  Lost,      Lost,      Error  Short read
                  view       ngspice           view       ngspice           run
   ============== ========== ========== ====== ========== ========== ====== ==========
   ss_100C_1v60   8.261 ns   8.243 ns   +0.2%  3.509 ns   3.631 ns   -3.4%  1,576 s
   tt_025C_1v80   5.073 ns   5.277 ns   -3.9%  2.914 ns   2.862 ns   +1.8%  1,352 s
   ff_n40C_1v95   3.723 ns   3.737 ns   -0.4%  1.798 ns   1.787 ns   +0.6%  2,540 s
   ============== ========== ========== ====== ========== ========== ====== ==========

Every address bit was taken at the views' setup and hold at all three
corners, so the check passes. With the read-valid arc 20% short,
``make sram-resim-check-fail`` fails at every corner (-19.8%, -23.1% and
-20.3%).

9. Results
==========

The table gives the characterised figures of port 1 and the inputs at each
corner (run R021). The read-valid range spans loads of 0.002 to 0.03 pF (to
0.06 pF at the typical and fast corners) and both rows, the read lost range
the same. Setup and hold are the worst of each group.

.. table:: Characterised figures of the macro

   ============== ============== ============== ============== ============== ============= =============
   Corner         Read valid     Read lost      Address setup  Address hold   Data, mask    Chip selects,
                                                                              hold          write enable
                                                                                            hold
   ============== ============== ============== ============== ============== ============= =============
   ss_100C_1v60   6.36-8.74 ns   3.08-4.78 ns   -0.083 ns      +0.583 ns      +0.583 ns     +0.583 ns
   tt_025C_1v80   4.03-5.50 ns   2.53-4.03 ns   -0.009 ns      +0.435 ns      +0.435 ns     +0.435 ns
   ff_n40C_1v95   3.10-3.85 ns   1.64-2.44 ns   -0.009 ns      +0.287 ns      +0.287 ns     +0.287 ns
   ============== ============== ============== ============== ============== ============= =============

The row that port 1 reads while port 0 writes the other word of the same
row reads about 1 ns slower at the slow corner (7.41 against 6.41 ns at
0.002 pF), and it is the views' figure. The outputs' transition is 1.3 to
3.2 ns at the slow corner and 1.1 to 1.4 ns at the fast one. Setup is
negative and hold positive, because the macro takes its inputs behind its
own clock buffer. Pin capacitance is 4.9 to 6.0 fF on the clocks and 7.0 to
11.3 fF on the other inputs.

.. table:: Typical view against the kit's, at the kit's own grid points

   ========================================= ========= ==========
   Arc                                       Kit       Project
   ========================================= ========= ==========
   read valid, clock 0.005 ns, 6.9 fF        0.368 ns  4.682 ns
   read valid, clock 0.04 ns, 27.6 fF        0.484 ns  5.266 ns
   read data transition, clock 0.005 ns      0.005 ns  1.921 ns
   read data lost, rising edge               not given 2.743 ns
   address setup / hold                      0.103 /   -0.157 /
                                             -0.056 ns +0.287 ns
   data setup / hold                         0.103 /   -0.232 /
                                             -0.056 ns +0.361 ns
   clk1 pin capacitance                      6.9 fF    5.0 fF
   addr1 pin capacitance                     6.9 fF    11.3 fF
   minimum period                            1.791 ns  6.900 ns
   ========================================= ========= ==========

The setup and hold figures of the second table are at a clock slew of
0.05 ns and a data slew of 0.05 ns, where the kit's are at 0.04 ns; a pin's
capacitance in the project's view is the largest bit of its bus.

The supply current before the first edge, with no cell written, is 1.4 to
3.0 mA (2.5 to 4.9 mW). It is higher at the fast corner than at the typical
one, which leakage cannot be, so most of it is the current of bit cells
that are still near mid-supply after the supply ramp. The views carry it as
``cell_leakage_power``, an upper bound; the kit's view gives 0.0095 mW.

One write and one read a cycle take 6.95 mW at 13.0 ns and 9.03 mW at
10.0 ns at the typical corner, against the 8.0 mW and 10.4 mW that the
locked limits take for each SRAM, and 8.57 mW and 11.14 mW at the fast
corner. These figures include the unwritten cells' current and are upper
bounds; the locked figures stay.

10. Reach of each product
=========================

On the project's views every product misses the SRAM read at the slow
corner (run R021). The read is launched by the falling edge of the SRAM's
clock and taken at the next rising edge, and its data is lost ``t_lost``
after that edge, so at each corner it has a window of
T - t_high + t_lost - t_valid, where ``t_high`` is the high phase of the
clock at the SRAM pins. Setup is timed at the slow and typical corners and
the hold of the read-data registers at the fast corner. The figures of this
section are from run R022, in which ``make read-reach`` timed each final
layout as it stands with ``scripts/retime_classes.tcl``, on sign-off's own
parasitics in func mode, and checked every period and high phase that it
gives by a timing run at that clock. No layout was changed.

10.1 SRAM derate
----------------

The released constraints derate the SRAM by 10%, a margin set for the kit's
typical-only view. The project's views hold each corner, so new stages and
sign-off configurations read ``constraints/sram/dfp_sram_derate.sdc`` after
the functional constraints, which gives the macro the 5% of every other
cell. The released databases keep their constraints (section 5). The
figures below are given with the 5%, and with the released 10% beside it.

10.2 Read levers
----------------

Two changes of the block act on the read. Registers placed beside the read
pins take the read-data wire and buffers off the path, and an earlier read
clock gives the read a lead over the register clock. Setup at the slow
corner gains both at that corner's delays, while the hold of the read-data
registers against the lost-data arc loses both at the fast corner's
delays. A lead built of clock-tree cells therefore costs the fast corner's
hold only the lead divided by the ratio of the cells' delays. The table
gives that ratio over every stage of each tree, input to output, with the
falling delay at the slow corner and the rising delay at the fast one, as
the read and the lost-data arc use them, with the 5% OCV of each (run
R022).

.. table:: Delay ratio of the clock tree's stages, ss_100C_1v60 over ff_n40C_1v95 (run R022)

   ========================= ====== ========= ====== ===========
   Tree                      Stages Sum ratio Median Least, most
   ========================= ====== ========= ====== ===========
   dfp, dfp_eco, dfp_rev11   1,556  3.14      3.16   2.31, 6.55
   dfp4, dfp4_eco            2,124  3.12      3.16   2.33, 6.02
   dfp100                    1,889  3.14      3.15   2.45, 5.75
   ========================= ====== ========= ====== ===========

The sum ratio is the total stage delay at ss over that at ff. Without the
OCV it is 2.82 to 2.84, near the ratio of the trees' mean insertion delays
at nominal delays (2.74, integration notes section 3.2). It is the ratio
used below.

The next table works the levers on each product's SRAM clock net with the
least bound, at the slow corner with the 5% SRAM derate and with hold at
the fast corner (run R022). "At the pins" is the worst read slack with each
register's wire and buffers taken off. "Hold left" is the least hold slack
of that net's read-data registers at ff, less their own wire at ff. The
lead is the least of the ratio times the hold left, the setup slack of the
SRAM inputs on the same clock net, and the specification's skew limit of
0.6 ns, since the SRAM clock pins are clock sinks (integration notes
section 3.2).

.. table:: Read levers at ss_100C_1v60 with the SRAM at 5%, hold at ff_n40C_1v95, ns (run R022)

   ========= ==== ========== ======= ========= ============ ===== ====== ==============
   Database  T/2  Read slack At the  Hold left Lead allowed Lead  Bound  Bound, SRAM at
                             pins    at ff     by that hold               10%
   ========= ==== ========== ======= ========= ============ ===== ====== ==============
   dfp       6.50 -4.937     -3.249  +1.505    +4.72        +0.60 -2.649 -3.038
   dfp_eco   6.25 -5.187     -3.499  +1.505    +4.72        +0.60 -2.899 -3.288
   dfp_rev11 6.25 -5.193     -3.495  +1.504    +4.72        +0.60 -2.895 -3.284
   dfp4      6.50 -4.475     -3.140  +1.455    +4.53        +0.60 -2.540 -2.951
   dfp4_eco  6.25 -4.725     -3.390  +1.455    +4.53        +0.60 -2.790 -3.201
   dfp100    5.00 -6.770     -4.698  +1.493    +4.69        +0.60 -4.098 -4.500
   ========= ==== ========== ======= ========= ============ ===== ====== ==============

At the measured ratio the fast corner's hold no longer limits the lead. It
would allow 4.5 to 4.7 ns at the slow corner, more than the whole insertion
delay that the specification allows (3.5 ns), and the skew limit binds on
every product. Every bound is negative, so no change to the block meets the
read at the product's period with this macro. The nearest is ``dfp4``,
2.54 ns short. The 12.5 ns databases keep their clock tree in every stage,
so they get no lead, and their bound is the "at the pins" figure. The
figures are bounds on the timed paths, and no lever was laid out. A read
taken a cycle later gets the next word (finding M1), so it is no lever.

These bounds replace those of release 1.4, which took the fast corner's
hold slack as the lead at the slow corner, left out the skew limit and the
hold that the registers' move costs at ff, and took the wire off the worst
path alone. With every register beside its pin the worst read is another
register's, one whose wire was short already (in ``dfp4`` a line-buffer
row, -3.551 ns at the SRAM's 10% against the -2.838 ns of release 1.4).

10.3 Read-limited period
------------------------

The read is a half-cycle path, so its slack grows by half of any increase
of the period, and it closes at T - 2 x slack. The read-limited period is
the largest of that figure, the macro's least period and twice its least
low and high phases. The phase search (section 11) gives a least period of
14.85 ns at the slow corner and 6.90 ns at the typical one, and least low
and high phases of 9.50 and 5.35 ns (slow) and 4.65 and 2.25 ns (typical),
so twice them is at most 19.0 and 9.3 ns. The read's own figure, T - 2 x
slack, is the larger on every product at both corners, and it is the
read-limited period. The table gives it with the released 10% SRAM derate
and with the 5%, at 50% duty, each period checked by a timing run at that
period, whose read setup slack is given (run R022).

.. table:: Period at which the SRAM read closes, slack and check slack in ns (run R022)

   ========= ====== ============ ====== ======= ==== ====== ====== ======= ==== ======
   Database  T (ns) Corner       Slack, Period, MHz, Check, Slack, Period, MHz, Check,
                                 10%    10%     10%  10%    5%     5%      5%   5%
   ========= ====== ============ ====== ======= ==== ====== ====== ======= ==== ======
   dfp       13.0   ss_100C_1v60 -5.358 23.72   42.2 +0.002 -4.937 22.88   43.7 +0.003
   dfp       13.0   tt_025C_1v80 -0.576 14.16   70.6 +0.004 -0.319 13.64   73.3 +0.001
   dfp_eco   12.5   ss_100C_1v60 -5.608 23.72   42.2 +0.002 -5.187 22.88   43.7 +0.003
   dfp_eco   12.5   tt_025C_1v80 -0.826 14.16   70.6 +0.004 -0.569 13.64   73.3 +0.001
   dfp_rev11 12.5   ss_100C_1v60 -5.613 23.73   42.1 +0.002 -5.193 22.89   43.7 +0.002
   dfp_rev11 12.5   tt_025C_1v80 -0.832 14.17   70.6 +0.003 -0.575 13.66   73.2 +0.005
   dfp4      13.0   ss_100C_1v60 -4.869 22.74   44.0 +0.001 -4.475 21.96   45.5 +0.005
   dfp4      13.0   tt_025C_1v80 -0.255 13.52   74.0 +0.005 -0.004 13.01   76.9 +0.001
   dfp4_eco  12.5   ss_100C_1v60 -5.119 22.74   44.0 +0.001 -4.725 21.96   45.5 +0.005
   dfp4_eco  12.5   tt_025C_1v80 -0.505 13.52   74.0 +0.005 -0.254 13.01   76.9 +0.001
   dfp100    10.0   ss_100C_1v60 -7.176 24.36   41.1 +0.004 -6.770 23.55   42.5 +0.005
   dfp100    10.0   tt_025C_1v80 -2.205 14.42   69.3 +0.005 -1.967 13.94   71.7 +0.003
   ========= ====== ============ ====== ======= ==== ====== ====== ======= ==== ======

The 5% takes 0.78 to 0.84 ns off each period at the slow corner and 0.48 to
0.52 ns at the typical one. The timing ECO and revision 1.1 left the read
paths nearly as they were, so each later database reaches the period of its
base within 0.02 ns. With the 5%, the read of ``dfp4`` at the typical corner
closes within 0.01 ns of its 13.0 ns period.

10.4 Longest high phase of the clock
------------------------------------

At the product's own period the read closes with a shorter high phase of
``clk``, since it starts at the falling edge, and its slack grows by
exactly what the high phase loses. The table gives the longest high phase
of ``clk`` at the block's pin with which the read closes, T/2 + slack, each
checked by a timing run at the product's period with that waveform
(``create_clock -waveform {0 t_high}``), whose read setup slack was +0.001
to +0.008 ns (run R022). The trees pass a falling edge faster than a rising
one, so the high phase at the SRAM clock pins is 0.18 to 0.33 ns shorter
than at the block's pin at the slow corner, and 0.10 to 0.17 ns at the
typical one.

.. table:: Longest high phase of ``clk`` at the block's pin with which the read closes, ns (run R022)

   ========= ======= ============ ============ ============ ============
   Database  Period  ss_100C_1v60 ss_100C_1v60 tt_025C_1v80 tt_025C_1v80
                     SRAM at 10%  SRAM at 5%   SRAM at 10%  SRAM at 5%
   ========= ======= ============ ============ ============ ============
   dfp       13.0 ns 1.14         1.56         5.92         6.18
   dfp_eco   12.5 ns 0.64         1.06         5.42         5.68
   dfp_rev11 12.5 ns 0.63         1.05         5.41         5.67
   dfp4      13.0 ns 1.63         2.02         6.24         6.49
   dfp4_eco  12.5 ns 1.13         1.52         5.74         5.99
   dfp100    10.0 ns none         none         2.79         3.03
   ========= ======= ============ ============ ============ ============

The read of ``dfp100`` misses at the slow corner by more than half its
period, so no high phase closes it. The macro must also work with such a
high phase and with the low phase that is left. At the slow corner its
least high phase is 5.35 ns (section 11), longer than every high phase in
the table, so no high phase of ``clk`` lets any product's read close at
the slow corner. At the typical corner the least high phase (2.25 ns) and
low phase (4.65 ns) leave every entry in the table usable. The block's
clock stays at the specification's 50% duty.

10.5 After the SRAM stage
-------------------------

The SRAM stage of each product (``doc/implementation.rst`` section 11)
places read-data registers beside their pins where the clock tree allows.
It moves the read of each SRAM whose registers moved by 0.5 to 1.8 ns, but
each product's worst read stays with registers that could not move (the
line buffers', clocked through the stall gate), so the periods change
little. The table gives the stages' figures with the SRAM at 5%, each
period and high phase checked by a timing run as above (run R022).

.. table:: Read of the SRAM stages with the SRAM at 5%, ns and MHz (run R022)

   ============= ======= ============ ============== ============== =============== ===============
   Database      Period  Read slack,  Period, ss     Period, tt     Longest high,   Longest high,
                         ss / tt                                    ss              tt
   ============= ======= ============ ============== ============== =============== ===============
   dfp_sram      13.0 ns -4.933 /     22.87, 43.7    13.64, 73.3    1.56            6.18
                         -0.315
   dfp_eco_sram  12.5 ns -5.187 /     22.88, 43.7    13.64, 73.3    1.06            5.68
                         -0.569
   dfp4_sram     13.0 ns -4.226 /     21.46, 46.6    12.84, 77.9    2.27            6.58
                         +0.081
   dfp4_eco_sram 12.5 ns -4.725 /     21.96, 45.5    13.03, 76.7    1.52            5.98
                         -0.263
   dfp100_sram   10.0 ns -6.767 /     23.54, 42.5    13.94, 71.7    none            3.03
                         -1.966
   ============= ======= ============ ============== ============== =============== ===============

``dfp4_sram`` meets its read at the typical corner at 13.0 ns. At the slow
corner no stage meets it, and the read stays the macro's.

11. Clock phases and period
===========================

The macro precharges its bitlines while its clock is high and reads while
it is low, so each phase has a least length. ``char/phase_search.py``
finds both at each corner with phase decks, in which every cycle has the
phases under test on both clocks, and ``make sram-phases`` runs it. The
table gives the cycles of a phase deck. Words 1 and 255 lie in column 1 of
the first and the last row, so the row address changes in all seven bits
between them, and words 0 and 254 are the other words of those rows.

.. table:: Cycles of a phase deck

   ===== ===================== ============ ==========================================
   Edge  Port 0                Port 1       Judged
   ===== ===================== ============ ==========================================
   0     write zeros to 1      idle
   1     write ones to 255     read 1       zeros
   2     write zeros to 254    read 255     ones, during a write of the same row,
                                            after zeros on the same bitlines
   3     write ones to 0       read 1       zeros, during a write of the same row,
                                            after ones on the same bitlines
   4     idle                  idle
   ===== ===================== ============ ==========================================

The read of ones at edge 2 is the views' worst case (section 9). Each read
follows one of the opposite data on its bitlines, which the precharge must
undo in the high phase, and each is lost to the next access of port 1. The
words read were written by port 0 in the same deck, so a write that the
phases cut short is seen as well, and the figures hold for ``clk0`` as for
``clk1``. All 32 outputs carry the view's largest load (0.03 pF at the
slow corner, 0.06 pF at the others), and the clocks have the largest slew
of the view's read tables (0.35 ns, and 0.05 ns at the fast corner).

A deck passes when every bit of every read stays on the right side of half
the supply over the window that the view's arcs give it. The window opens
at the read-valid delay after the falling edge, taken 5% longer, and closes
at the read-lost delay after the next rising edge, taken 5% shorter, both
at the deck's slew and load, and it may lie after that rising edge. The
outputs are not judged outside the window. Before it a read can show the
previous data or a short pulse (seen at the typical corner), which a
register timed on the views never takes.

Each phase is found by bisection on a 0.05 ns grid, with the other phase
held at its passing end. The passing ends are the read deck's half period
(5.0 and 4.0 ns at the typical and fast corners). The failing ends are the
clock's own ramp for the high phase, and for the low phase the view's
valid delay less its lost delay, below which the slowest bit cannot reach
half the supply before its data is lost. The period is then checked with
both least phases in one deck. Were it to fail, both phases would be raised
by one step.

11.1 The slow corner
--------------------

At the slow corner no deck passed with the other phase at the read deck's
half period, 7.0 ns. With a 7.0 ns low phase the read of ones at edge 2
reached at most 0.27 of the supply before the next access took it, at high
phases of 3.70, 5.35 and 6.20 ns, and with a 7.0 ns high phase low phases
of 6.05 and 6.50 ns did no better. At 3.70 ns high the reads of zeros also
gave ones. The search there was run again between its own ends: 7.0 ns
high and 9.5 ns low, which let the read end before the next rising edge,
and the decks that failed (3.70 ns high and 6.50 ns low).

Those decks read the right data, but later than the view allows. The read
of ones crossed half the supply 9.29 ns after the falling edge at 5.35 ns
high and 9.5 ns low, and 9.48 ns at 7.0 ns high and 8.0 ns low, against the
view's 8.74 ns at 0.03 pF and 0.35 ns. The read deck's same-row read at that
point (section 9) followed a read of the other column, and its outputs
carried four loads, while this read follows a read of zeros on its own
bitlines with 0.03 pF on all 32 outputs. It is 6% to 9% slower, beyond the
5% of the window, so on the view's arcs no phase passes at the slow corner
and the view's read-valid arc there is short for this read (section 11.4).
The slow corner's phases are therefore judged on the deck's own read at
its passing ends, 7.0 ns high and 9.5 ns low (``--own-window``): the
window opens at that read's valid delay, 9.31 ns, taken 5% longer, and
closes at its lost delay, 6.57 ns, taken 5% shorter.

11.2 Run time and step
----------------------

One phase deck was timed at each corner before the step was chosen. The
table gives each, run on one core beside five others.

.. table:: Timed phase decks

   ============== =========== ========= ========= ===========
   Corner         High / low  Simulated Run time  Peak memory
   ============== =========== ========= ========= ===========
   ss_100C_1v60   3.70 / 7.00 51.0 ns   2,084 s   0.92 GB
   tt_025C_1v80   2.70 / 5.00 38.6 ns   1,924 s   0.92 GB
   ff_n40C_1v95   2.05 / 4.00 30.3 ns   3,727 s   0.92 GB
   ============== =========== ========= ========= ===========

The fast corner takes about 120 s for each simulated nanosecond, against
40 to 50 s at the others, and later decks took up to 40% longer as the
machine filled. Six decks ran side by side, two for each corner, so each
corner searched one high and one low phase at a time, and about four hours
of runs were left for the search and the period's deck. The typical
corner's step is 0.2 ns and the fast corner's 0.6 ns. The slow corner's
search started again after two hours with time for one deck of each phase,
so its step is 1.65 ns.

11.3 Results
------------

The table gives the least phases and the least period at each corner, each
phase with the probe below it that failed, and the deck that checked the
period with both least phases (``make sram-phases``, decks in
``build/char/phases``). The slow corner is judged on its deck's own read
(section 11.1).

.. table:: Least phases and period of ``clk0`` and ``clk1``

   ============== ========== ======== ========== ======== ========== ===============
   Corner         Least high Fails at Least low  Fails at Least      Period's deck,
                                                          period     high / low
   ============== ========== ======== ========== ======== ========== ===============
   ss_100C_1v60   5.35 ns    3.70 ns  9.50 ns    8.00 ns  14.85 ns   5.35 / 9.50 ns
   tt_025C_1v80   2.25 ns    2.10 ns  4.65 ns    4.45 ns  6.90 ns    2.25 / 4.65 ns
   ff_n40C_1v95   1.55 ns    1.05 ns  3.50 ns    2.95 ns  not found  1.55 / 3.50 ns
                                                                     failed
   ============== ========== ======== ========== ======== ========== ===============

The slow and typical views carry these figures on both clocks as
``min_pulse_width_high``, ``min_pulse_width_low`` and ``min_period``, in
place of the read deck's half period and the slowest read (7.00, 8.74 and
15.74 ns at the slow corner, 5.00, 5.50 and 10.50 ns at the typical one).
At the fast corner the period's deck with both least phases failed (a read
of zeros at edge 1 held ones into its window), while 1.55 ns high with
4.0 ns low passed. The deck one step up was not run, so the fast view keeps
its derived 4.00, 3.85 and 7.85 ns. Half of every product's period (5.0 to
6.5 ns) exceeds the typical corner's least phases and is short of the slow
corner's least low phase, and every period is shorter than the slow
corner's least period.

The next table lists every phase deck with its simulated length and run
time, each on one core beside up to five others, at 0.92 GB or less.

.. table:: Phase decks (``build/char/phases``)

   ============== ============= ========= ========= =======
   Corner         High / low    Simulated Run time  Verdict
   ============== ============= ========= ========= =======
   ss_100C_1v60   3.70 / 7.00   51.0 ns   2,084 s   fail
   ss_100C_1v60   5.35 / 7.00   57.6 ns   2,563 s   fail
   ss_100C_1v60   6.20 / 7.00   61.0 ns   2,748 s   fail
   ss_100C_1v60   7.00 / 6.05   60.4 ns   2,493 s   fail
   ss_100C_1v60   7.00 / 6.50   62.2 ns   2,970 s   fail
   ss_100C_1v60   7.00 / 8.00   68.2 ns   3,625 s   fail
   ss_100C_1v60   5.35 / 8.00   61.6 ns   2,498 s   fail
   ss_100C_1v60   5.35 / 9.50   67.6 ns   3,576 s   pass
   ss_100C_1v60   7.00 / 9.50   74.2 ns   2,787 s   window
   tt_025C_1v80   1.55 / 5.00   34.0 ns   1,912 s   fail
   tt_025C_1v80   2.10 / 5.00   36.2 ns   2,270 s   fail
   tt_025C_1v80   2.25 / 5.00   36.8 ns   2,490 s   pass
   tt_025C_1v80   2.40 / 5.00   37.4 ns   2,206 s   pass
   tt_025C_1v80   2.70 / 5.00   38.6 ns   1,924 s   pass
   tt_025C_1v80   5.00 / 3.60   42.2 ns   2,145 s   fail
   tt_025C_1v80   5.00 / 4.30   45.0 ns   2,499 s   fail
   tt_025C_1v80   5.00 / 4.45   45.6 ns   2,876 s   fail
   tt_025C_1v80   5.00 / 4.65   46.4 ns   2,537 s   pass
   tt_025C_1v80   2.25 / 4.65   35.4 ns   1,856 s   pass
   ff_n40C_1v95   1.05 / 4.00   26.3 ns   3,700 s   fail
   ff_n40C_1v95   1.55 / 4.00   28.3 ns   4,258 s   pass
   ff_n40C_1v95   2.05 / 4.00   30.3 ns   3,727 s   pass
   ff_n40C_1v95   4.00 / 2.95   33.9 ns   4,717 s   fail
   ff_n40C_1v95   4.00 / 3.50   36.1 ns   4,915 s   pass
   ff_n40C_1v95   1.55 / 3.50   26.3 ns   3,479 s   fail
   ============== ============= ========= ========= =======

The slow corner's decks at 7.0 ns low failed on the view's arcs, and are
listed as such. The deck at 7.0 ns high and 9.5 ns low sets that corner's
window.

11.4 Open items
---------------

The slow corner's read-valid arc at 0.03 pF (8.74 ns) is 6% to 9% short of
the phase decks' read there, which follows a read of zeros on its own
bitlines with 0.03 pF on every output. The re-simulation check runs the
read deck's pattern at 0.02 pF and does not see it, and the
characterisation was not run again with this pattern, so the arc stays as
it is and the item is listed (pending row ``sram-phases``). The fast
corner's period is not found, and the slow and fast corners' steps (1.65
and 0.6 ns) are coarse. Each deck runs one pattern at the largest load and
clock slew; other patterns and loads were not run.
