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
   ss_100C_1v60   ss       1.60 V    100 C      20.0 ns
   tt_025C_1v80   tt       1.80 V    25 C       12.0 ns
   ff_n40C_1v95   ff       1.95 V    -40 C      10.0 ns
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
   read       write 0, 255 (ones) and 128 (zeros) on port    valid and lost delay and slew of each
              0; read 0, 128, 255 on port 1 and 255, 0 on    output at four loads, supply charge of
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

Minimum pulse width and period are not searched. The low phase is given the
slowest read, which must end before the next rising edge; the high phase is
given the half period that the read deck ran with (7.0, 5.0 and 4.0 ns), as
no shorter one was simulated. Access energy is the supply charge of a write
cycle and the added charge of a read, split evenly between the clock's
edges. The supply current includes that of the cells that were never
written (section 9), so each energy is an upper bound.

5. Liberty views and checks
===========================

``char/write_liberty.py`` writes each corner's view from that corner's
results alone. The views are committed in ``views/sram`` and rebuilt by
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
                                      pF (between the grid's points), fresh runs give the views'
                                      read valid and read lost delays within 5%, and the macro
                                      takes every address bit given exactly the views' setup and
                                      hold; ``sram-resim-check-fail`` fails at every corner on a
                                      view whose read-valid arc is 20% short
   ``signoff run`` ``--only``         OpenSTA and Yosys read the views, their conditions and pins
   ``lock,liberty,rebuilt``           agree with the corners and the other views, and the committed
                                      views equal those rebuilt by ``make sram-views``
   sign-off ``logic``, ``arcs``,      not run: pending rows with a ``tool:`` reason (section 6)
   ``reference``
   ================================== ===============================================================

In release 1.4 the re-simulation check did not pass: its short read deck
made no access after the read, so the outputs kept their data, and it read
no row during a write to its other word, the case that the views carry
(run R021, section 6). Its deck now reads again after the read; the
same-row write is still to be added before the check can stand in.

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
   minimum period                            1.791 ns  10.498 ns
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
corner (run R021). The table works the read levers on each database's own
worst read path at ss_100C_1v60, with the constraints' 10% SRAM derate. The
levers are evaluated as bounds on the timed paths; none was laid out.

* Registers beside the pins take the read-data wire and buffers off the
  path (column "wire").
* An earlier read clock gives the read its lead over the register clock. It
  is bounded by the setup slack of the SRAM inputs at the slow corner and by
  the hold slack of the read-data registers against the lost-data arc at the
  fast corner, whichever is less (column "most lead").
* A read taken a cycle later gets the next word (finding M1), so it is no
  lever.

The last column is the bound of section 2 with the slow read at the least
load, 7.41 ns, and each database's register setup on that path: it stays
negative for every product, so no change to the block meets the read with
this macro.

.. table:: Read levers at the slow corner, ns (run R021)

   ========= ==== ====== ===== ====== ========= ================= ================== ======
   Database  T/2  Slack  Wire  Lead   Most lead Registers at pins And earliest clock Bound 
   ========= ==== ====== ===== ====== ========= ================= ================== ======
   dfp       6.50 -5.358 1.732 -0.081 1.450     -3.626            -2.176             -0.719
   dfp_eco   6.25 -5.608 1.732 -0.081 1.450     -3.876            -2.426             -0.969
   dfp_rev11 6.25 -5.613 1.731 -0.093 1.449     -3.882            -2.433             -0.970
   dfp4      6.50 -4.869 2.031 0.000  1.372     -2.838            -1.466             -0.722
   dfp4_eco  6.25 -5.119 2.031 0.000  1.372     -3.088            -1.716             -0.972
   dfp100    5.00 -7.176 2.445 -0.017 1.457     -4.731            -3.274             -2.191
   ========= ==== ====== ===== ====== ========= ================= ================== ======

The bound with the plan's factor of 1.05 is less severe than the layouts'
own paths, which carry the 10% derate, the slow read at the path's own load
(8.7 to 9.2 ns with derate) and the register setup at the read data's slow
transition. Either way, the slow read (6.4 to 8.7 ns) is longer than half of
every product's period, and the typical read (4.0 to 5.5 ns) leaves the
typical corner short too (-0.26 to -2.20 ns on the layouts). The products
are not signed off at their periods with this macro.
