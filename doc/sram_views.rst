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
   history    write zeros to 1 and ones to 255; read 1, 255  valid and lost delay and slew of each
              (during a write of 254) and 1 on port 1, at    output at four loads, in the phase
              phases that the views allow, the inputs        decks' sequence (section 12)
              changing in the middle of each low phase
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
characterisation, history decks and phase search alone. Each point of the
read-valid table is the later of the read deck and the history decks, and
each point of the read-lost table the earlier. The views are committed in ``views/sram`` and rebuilt by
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
machine: its ``logic`` and ``arcs`` items stay open with a ``tool:``
reason, and the project's re-simulation of the binding arcs stands in
(section 8). Tried again with signoff 1.6d after release 1.6 (run R024),
each corner's first transient was still reading the netlist at the check's
own time-out of 30 minutes, at up to 4.0 GB. In that run the ``reference``
item compared nothing and reported N/A: it finds no kit cell at any of the
three corners, although the kit ships a typical view of the macro at 1.8 V,
25 C. That item is listed as open under the project's row
``sram-kit-reference`` (``tool:``), and the comparison with the kit's
typical view at its own grid points (section 9) stands in.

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
                                      pF (between the grid's points), fresh runs of the read
                                      deck's worst read and of the history decks' read give the
                                      views' read valid (the later of both) and read lost (the
                                      earlier) within 5%, and the macro takes every address bit
                                      given exactly the views' setup and hold;
                                      ``sram-resim-check-fail`` fails at every corner on a view
                                      whose read-valid arc is 20% short
   ``signoff run`` ``--only``         OpenSTA and Yosys read the views, their conditions and pins
   ``lock,liberty,rebuilt``           agree with the corners and the other views, and the committed
                                      views equal those rebuilt by ``make sram-views``
   sign-off ``logic``, ``arcs``       open at the check's own time-out: pending rows with a ``tool:``
                                      reason (section 6, run R024)
   sign-off ``reference``             N/A, no kit table found at the corners; open under a project
                                      row with a ``tool:`` reason (section 6, run R024)
   ================================== ===============================================================

In release 1.4 the re-simulation check did not pass: its short read deck
made no access after the read, so the outputs kept their data, and it read
no row during a write to its other word, the case that the views carry
(run R021, section 6). Its deck now runs that case. Port 0 writes ones to
word 255, then zeros to word 254 while port 1 reads 255, and both ports
access the macro at the next edge, which takes the read data. The capture
runs of release 1.4 were reused, as their decks are unchanged.

Since release 1.6 the check also runs the history decks' read (section
12) at the read deck's high phase and the view's least low phase, with the
inputs changing in the middle of the low phase, and takes the later valid
and the earlier lost delay of the two reads. The table gives the check's
figures at each corner, as the view's delay against the simulated one
(``make sram-resim-check``, runs in ``build/char/resim``, run R023). The
error is the view's, relative to ngspice. Each run held 0.92 GB on one
core beside up to fourteen others.

.. table:: Re-simulation check, clock slew 0.10 ns, load 0.02 pF (run R023)

   ============== ========= ========= ========== ====== ========== ========== ====== ===========
   Corner         Valid,    Valid,    Valid,     Error  Lost,      Lost,      Error  History
                  short     history   view                view       ngspice           read run
                  read      read
   ============== ========= ========= ========== ====== ========== ========== ====== ===========
   ss_100C_1v60   8.243 ns  9.192 ns  9.176 ns   -0.2%  3.509 ns   3.631 ns   -3.4%  2,829 s
   tt_025C_1v80   5.277 ns  5.370 ns  5.368 ns   -0.0%  2.914 ns   2.862 ns   +1.8%  2,140 s
   ff_n40C_1v95   3.737 ns  3.755 ns  3.748 ns   -0.2%  1.798 ns   1.787 ns   +0.6%  4,446 s
   ============== ========= ========= ========== ====== ========== ========== ====== ===========

The short read's lost delay is the earlier at every corner (the history
read's is 6.113, 3.230 and 2.158 ns). Every address bit was taken at the
views' setup and hold at all three corners, so the check passes. With the
read-valid arc 20% short, ``make sram-resim-check-fail`` fails at every
corner (-20.1%, -20.0% and -20.2%). Run on the views of release 1.5, which
the check of release 1.5 (the short read alone) passed at +0.2%, -3.9% and
-0.4%, the check now fails at the slow corner (-10.1%) and the typical one
(-5.5%). At the fast corner the old view's least low phase (3.85 ns) asks
for a history deck of its own, which was not run.

9. Results
==========

The table gives the characterised figures of port 1 and the inputs at each
corner (run R021, and for read valid run R023 with the history decks of
section 12). The read-valid range spans loads of 0.002 to 0.03 pF (to
0.06 pF at the typical and fast corners) and both rows, the read lost range
the same. Setup and hold are the worst of each group.

.. table:: Characterised figures of the macro

   ============== ============== ============== ============== ============== ============= =============
   Corner         Read valid     Read lost      Address setup  Address hold   Data, mask    Chip selects,
                                                                              hold          write enable
                                                                                            hold
   ============== ============== ============== ============== ============== ============= =============
   ss_100C_1v60   8.51-9.31 ns   3.08-4.78 ns   -0.083 ns      +0.583 ns      +0.583 ns     +0.583 ns
   tt_025C_1v80   5.28-5.57 ns   2.53-4.03 ns   -0.009 ns      +0.435 ns      +0.435 ns     +0.435 ns
   ff_n40C_1v95   3.69-3.87 ns   1.64-2.44 ns   -0.009 ns      +0.287 ns      +0.287 ns     +0.287 ns
   ============== ============== ============== ============== ============== ============= =============

The row that port 1 reads while port 0 writes the other word of the same
row reads about 1 ns slower at the slow corner (7.41 against 6.41 ns at
0.002 pF), and it was the views' figure until release 1.5. Since release
1.6 the history decks' read sets every read-valid point (section 12). The outputs' transition is 1.3 to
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
section are from run R023, in which ``make read-reach`` timed each final
layout as it stands on the views of release 1.6 with
``scripts/retime_classes.tcl``, on sign-off's own parasitics in func mode,
and checked every period and high phase that it gives by a timing run at
that clock. No layout was changed. Release 1.5's figures (run R022) rested
on a slow view whose read-valid arc was 0.57 to 1.26 ns short (section 12);
every slack below is 1.1 to 1.3 ns worse at the slow corner and 0.4 to 0.6
ns worse at the typical one than there.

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
the fast corner (run R023). "At the pins" is the worst read slack with each
register's wire and buffers taken off. "Hold left" is the least hold slack
of that net's read-data registers at ff, less their own wire at ff. The
lead is the least of the ratio times the hold left, the setup slack of the
SRAM inputs on the same clock net, and the specification's skew limit of
0.6 ns, since the SRAM clock pins are clock sinks (integration notes
section 3.2).

.. table:: Read levers at ss_100C_1v60 with the SRAM at 5%, hold at ff_n40C_1v95, ns (run R023)

   ========= ==== ========== ======= ========= ============ ===== ====== ==============
   Database  T/2  Read slack At the  Hold left Lead allowed Lead  Bound  Bound, SRAM at
                             pins    at ff     by that hold               10%
   ========= ==== ========== ======= ========= ============ ===== ====== ==============
   dfp       6.50 -6.065     -4.484  +1.531    +4.80        +0.60 -3.884 -4.339
   dfp_eco   6.25 -6.315     -4.734  +1.531    +4.80        +0.60 -4.134 -4.589
   dfp_rev11 6.25 -6.327     -4.734  +1.531    +4.80        +0.60 -4.134 -4.589
   dfp4      6.50 -5.744     -4.285  +1.455    +4.53        +0.60 -3.685 -4.142
   dfp4_eco  6.25 -5.994     -4.535  +1.455    +4.53        +0.60 -3.935 -4.392
   dfp100    5.00 -7.984     -5.835  +1.493    +4.69        +0.60 -5.235 -5.693
   ========= ==== ========== ======= ========= ============ ===== ====== ==============

At the measured ratio the fast corner's hold no longer limits the lead. It
would allow 4.5 to 4.7 ns at the slow corner, more than the whole insertion
delay that the specification allows (3.5 ns), and the skew limit binds on
every product. Every bound is negative, so no change to the block meets the
read at the product's period with this macro. The nearest is ``dfp4``,
3.69 ns short (2.54 ns on the views of release 1.5). The 12.5 ns databases keep their clock tree in every stage,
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
period, whose read setup slack is given (run R023).

.. table:: Period at which the SRAM read closes, slack and check slack in ns (run R023)

   ========= ====== ============ ====== ======= ==== ====== ====== ======= ==== ======
   Database  T (ns) Corner       Slack, Period, MHz, Check, Slack, Period, MHz, Check,
                                 10%    10%     10%  10%    5%     5%      5%   5%
   ========= ====== ============ ====== ======= ==== ====== ====== ======= ==== ======
   dfp       13.0   ss_100C_1v60 -6.521 26.05   38.4 +0.004 -6.065 25.14   39.8 +0.005
   dfp       13.0   tt_025C_1v80 -1.008 15.02   66.6 +0.002 -0.741 14.49   69.0 +0.004
   dfp_eco   12.5   ss_100C_1v60 -6.771 26.05   38.4 +0.004 -6.315 25.14   39.8 +0.005
   dfp_eco   12.5   tt_025C_1v80 -1.258 15.02   66.6 +0.002 -0.991 14.49   69.0 +0.004
   dfp_rev11 12.5   ss_100C_1v60 -6.783 26.07   38.4 +0.002 -6.327 25.16   39.8 +0.003
   dfp_rev11 12.5   tt_025C_1v80 -1.266 15.04   66.5 +0.004 -1.000 14.51   68.9 +0.005
   dfp4      13.0   ss_100C_1v60 -6.200 25.41   39.4 +0.005 -5.744 24.49   40.8 +0.001
   dfp4      13.0   tt_025C_1v80 -0.785 14.58   68.6 +0.005 -0.519 14.04   71.2 +0.001
   dfp4_eco  12.5   ss_100C_1v60 -6.450 25.41   39.4 +0.005 -5.994 24.49   40.8 +0.001
   dfp4_eco  12.5   tt_025C_1v80 -1.035 14.58   68.6 +0.005 -0.769 14.04   71.2 +0.001
   dfp100    10.0   ss_100C_1v60 -8.436 26.88   37.2 +0.004 -7.984 25.97   38.5 +0.001
   dfp100    10.0   tt_025C_1v80 -2.809 15.62   64.0 +0.001 -2.543 15.09   66.3 +0.002
   ========= ====== ============ ====== ======= ==== ====== ====== ======= ==== ======

The 5% takes 0.91 to 0.92 ns off each period at the slow corner and 0.53 to
0.54 ns at the typical one. The timing ECO and revision 1.1 left the read
paths nearly as they were, so each later database reaches the period of its
base within 0.02 ns. No product's read closes at its own period at either
corner. The nearest, ``dfp4`` with the 5%, needs 14.04 ns at the typical
corner (13.01 ns on the views of release 1.5).

10.4 Longest high phase of the clock
------------------------------------

At the product's own period the read closes with a shorter high phase of
``clk``, since it starts at the falling edge, and its slack grows by
exactly what the high phase loses. The table gives the longest high phase
of ``clk`` at the block's pin with which the read closes, T/2 + slack, each
checked by a timing run at the product's period with that waveform
(``create_clock -waveform {0 t_high}``), whose read setup slack was +0.001
to +0.010 ns (run R023). The trees pass a falling edge faster than a rising
one, so the high phase at the SRAM clock pins is 0.18 to 0.33 ns shorter
than at the block's pin at the slow corner, and 0.10 to 0.17 ns at the
typical one.

.. table:: Longest high phase of ``clk`` at the block's pin with which the read closes, ns (run R023)

   ========= ======= ============ ============ ============ ============
   Database  Period  ss_100C_1v60 ss_100C_1v60 tt_025C_1v80 tt_025C_1v80
                     SRAM at 10%  SRAM at 5%   SRAM at 10%  SRAM at 5%
   ========= ======= ============ ============ ============ ============
   dfp       13.0 ns none         0.43         5.49         5.75
   dfp_eco   12.5 ns none         none         4.99         5.25
   dfp_rev11 12.5 ns none         none         4.98         5.24
   dfp4      13.0 ns 0.29         0.75         5.71         5.98
   dfp4_eco  12.5 ns none         0.25         5.21         5.48
   dfp100    10.0 ns none         none         2.19         2.45
   ========= ======= ============ ============ ============ ============

Where a read misses at the slow corner by more than half the period, no
high phase closes it ("none"). The macro must also work with such a high
phase and with the low phase that is left. At the slow corner its least
high phase is 5.35 ns (section 11), longer than every high phase in the
table, so no high phase of ``clk`` lets any product's read close at the
slow corner. At the typical corner the least high phase (2.25 ns) and low
phase (4.65 ns) leave every entry usable but ``dfp100``'s with the SRAM at
10% (2.19 ns). The block's
clock stays at the specification's 50% duty.

10.5 After the SRAM stage
-------------------------

The SRAM stage of each product (``doc/implementation.rst`` section 11)
places read-data registers beside their pins where the clock tree allows.
It moved the read of each SRAM whose registers moved by 0.5 to 1.8 ns (run
R022), but each product's worst read stays with registers that could not
move (the line buffers', clocked through the stall gate), so the periods
change little. The table gives the stages' figures with the SRAM at 5% on
the views of release 1.6, each period and high phase checked by a timing
run as above (run R023).

.. table:: Read of the SRAM stages with the SRAM at 5%, ns and MHz (run R023)

   ============= ======= ============ ============== ============== =============== ===============
   Database      Period  Read slack,  Period, ss     Period, tt     Longest high,   Longest high,
                         ss / tt                                    ss              tt
   ============= ======= ============ ============== ============== =============== ===============
   dfp_sram      13.0 ns -6.061 /     25.13, 39.8    14.48, 69.1    0.43            5.76
                         -0.737
   dfp_eco_sram  12.5 ns -6.315 /     25.14, 39.8    14.49, 69.0    none            5.25
                         -0.991
   dfp4_sram     13.0 ns -5.382 /     23.77, 42.1    13.71, 72.9    1.11            6.14
                         -0.353
   dfp4_eco_sram 12.5 ns -5.994 /     24.49, 40.8    14.04, 71.2    0.25            5.48
                         -0.769
   dfp100_sram   10.0 ns -7.982 /     25.97, 38.5    15.09, 66.3    none            2.45
                         -2.541
   ============= ======= ============ ============== ============== =============== ===============

No stage meets its read at either corner. ``dfp4_sram``, which met it at
the typical corner on the views of release 1.5 (+0.081 ns), misses by
0.353 ns on those of release 1.6. The read stays the macro's.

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
both least phases in one deck. Where it fails, the low phase is searched
again with the high phase held at its least, between the least low phase
and the low phase at which the high series passed, and the period is that
of the deck that passes there.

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
view's 8.74 ns at 0.03 pF and 0.35 ns of release 1.5. It is 6% to 9%
slower, beyond the 5% of the window, so on those arcs no phase passed at
the slow corner. Section 12 traces the difference, and the views of
release 1.6 carry this read (9.31 ns at that point).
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
   ff_n40C_1v95   1.55 ns    1.05 ns  4.00 ns    3.50 ns  5.55 ns    1.55 / 4.00 ns
   ============== ========== ======== ========== ======== ========== ===============

The views carry these figures on both clocks as ``min_pulse_width_high``,
``min_pulse_width_low`` and ``min_period``, in place of the read deck's
half period and the slowest read (7.00, 8.74 and 15.74 ns at the slow
corner, 5.00, 5.50 and 10.50 ns at the typical one, and 4.00, 3.85 and
7.85 ns at the fast one). At the fast corner the deck with both least
phases (1.55 and 3.50 ns) failed, as a read of zeros at edge 1 held ones
into its window. The low series had found 3.50 ns with the high phase at
4.00 ns, and the high series had passed 1.55 ns high with 4.00 ns low, so
the low phase searched again at 1.55 ns high lies between 3.50 and 4.00 ns,
less than a step apart. The deck at 1.55 and 4.00 ns, run in the high
series, therefore sets the fast corner's phases and its 5.55 ns period
(release 1.6, no new deck). The fast view's least low phase is the
4.00 ns of that deck, not the 3.50 ns found with a 4.00 ns high phase,
since the two together failed. Half of every product's period (5.0 to
6.5 ns) exceeds the typical and fast corners' least phases and is short of
the slow corner's least low phase, and every period is shorter than the
slow corner's least period.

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

The slow and fast corners' steps (1.65 and 0.6 ns) are coarse, so the
least phases may lie up to a step below the figures. Each deck runs one
sequence at the largest load and clock slew of its corner. The decks were
not run again on the views of release 1.6: their length and, at the
typical and fast corners, their window follow the read deck's arcs, which
the history decks only made later, so each window opened earlier than the
new views' would and the verdicts stand on the stricter side. These items
are listed in ``signoff/pending`` under ``sram-phases``.

12. Read at the clocks and inputs that the views allow
======================================================

12.1 Cause of the late read
---------------------------

The phase decks at the slow corner read later than the read deck (section
11.1). The decks differ in the data on the bitlines before the read, in
the clock's phases and in when the other inputs change: the read deck
changes every input at the falling edge, where the read starts, and the
phase decks change them in the middle of the low phase, while the read
senses. Runs at ss_100C_1v60 with a clock slew of 0.35 ns separate the
three. The table gives the worst bit's read-valid delay of the read of ones
at edge 2 at each load (run R023).

.. table:: Read valid at the slow corner by sequence, clock and input timing, ns (run R023)

   ======================================== =========== ====== ======== ======== ========
   Deck                                     High / low  Inputs 0.002 pF 0.01 pF  0.03 pF
   ======================================== =========== ====== ======== ======== ========
   read deck (R021)                         7.00 / 7.00 fall   7.500    7.933    8.736
   read deck's sequence                     7.00 / 9.50 fall   7.433    7.863    8.674
   phase sequence, first read in the other  7.00 / 9.50 middle 8.589    9.187    9.307
   column (no opposite data)
   phase sequence (history deck)            7.00 / 9.50 middle 8.595    9.187    9.307
   phase sequence (history deck)            14.00 /     middle 8.526    9.179    9.301
                                            9.50
   phase sequence, first read of ones in    7.00 / 9.50 middle 7.463    7.894    8.710
   the other column
   ======================================== =========== ====== ======== ======== ========

The opposite data on the same bitlines moves the read by less than 0.01 ns, and
the high phase (5.35, 7.0 or 14.0 ns, with the phase decks of section 11)
by less than 0.1 ns. The read deck's own low phase, 7.0 ns, is shorter than
the views allow at this corner (9.50 ns), yet running its sequence at 9.5 ns
moves the read by less than 0.07 ns. The 0.63 to 1.32 ns that remain come
with the phase sequence, in which 46 inputs (the next cycle's addresses
of both ports and port 0's write data) switch 4.75 ns into the read, where
the read deck switches three inputs at its start. The read deck's sequence
with its inputs moved to 2.0, 3.5, 4.75, 6.0, 7.5 and 9.0 ns after the
falling edge reads at 0.03 pF within 0.002 ns of 8.674 ns in every deck,
so the instant of the change does not cause it either. The phase sequence with word 0 written with ones beforehand, so that the
port's first read gives ones and the read of 255 follows a read of ones,
reads at 7.463, 7.894 and 8.710 ns, within 0.04 ns of the read deck. The
late read therefore comes from the data of the port's previous read: a
read of ones that follows a read of zeros on the same port, from either
column, takes 0.6 to 1.2 ns longer than one that follows a read of ones, so
the delay lies in the part of the read path that both columns of a bit
share. The netlist was not inspected to name the node. The read deck's measured reads
of ones followed a read of ones or an idle cycle, and the phase decks' a
read of zeros.

12.2 History decks
------------------

``char/read_history.py`` runs the phase decks' sequence with the read
deck's grid (``make sram-history``): the outputs carry the four loads in
turn, the clocks each slew of the grid, and the phases are ones that the
views allow. Every corner runs at its least low phase with the read deck's
half period and twice it as the high phase. At the typical corner the read
(5.5 ns) outlasts the least low phase (4.65 ns), so a low phase of 10 ns is
run too. Where the read outlasts the low phase, an output can cross half
the supply, dip below it as the next rising edge reaches the macro, and
rise again; such an output is valid only from its last rise. The views
take, at each point, the later read valid and the earlier read lost of the
read deck and the history decks.

.. table:: History decks (run R023, ``build/char/history``)

   ============== ========================== =========== ============== ================
   Corner         High / low (ns)            Clock slews Simulated (ns) Run time (s)
   ============== ========================== =========== ============== ================
   ss_100C_1v60   7.0 and 14.0 / 9.5         0.05, 0.35  60.2, 81.2     3,981 to 4,574
   tt_025C_1v80   5.0 and 10.0 / 4.65 and 10 0.05, 0.35  39.1 to 70.1   3,223 to 3,648
   ff_n40C_1v95   4.0 and 8.0 / 4.0          0.05        31.5, 43.5     4,544 and 4,787
   ============== ========================== =========== ============== ================

Each run held 0.92 GB on one core beside up to sixteen other processes.
The history decks set every read-valid point of the three views, and the
read-lost points stay the read deck's. The table compares the views at
the largest load and clock slew.

.. table:: Read valid of the views at the largest load and clock slew, ns

   ============== ======= =========== =========== ======
   Corner         Load    Release 1.5 Release 1.6 Change
   ============== ======= =========== =========== ======
   ss_100C_1v60   0.03 pF 8.736       9.307       +6.5%
   tt_025C_1v80   0.06 pF 5.498       5.568       +1.3%
   ff_n40C_1v95   0.06 pF 3.851       3.869       +0.5%
   ============== ======= =========== =========== ======

Across the grid the slow view's read valid grew by 0.57 to 1.26 ns (6.5% to
16.0%), the typical one's by 0.06 to 0.81 ns and the fast one's by 0.02 to
0.03 ns, most at the smallest load, where the read deck's read was
fastest. At the slow corner the read with 0.06 pF completes at 9.5 ns low
(9.45 ns at 14.0 ns high), but the read deck at its 7.0 ns low phase loses
it, so the slow view still stops at 0.03 pF.

12.3 Open items
---------------

The history decks change the other inputs in the middle of each low phase,
and the sweep of that instant was run at the slow corner with the read
deck's sequence alone. The read deck still runs the slow corner at 7.0 ns
low, which the slow view does not allow, and it loses the read at 0.06 pF
there, so the slow view stops at 0.03 pF although the history decks read
0.06 pF (9.45 ns at 14.0 ns high). The capture and static decks and the
phase search were not run again in release 1.6; the read decks were, and
gave release 1.4's results within 1e-8 and the committed views byte for
byte (run R023). These items are rows of ``signoff/pending``.
