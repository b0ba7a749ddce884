================================
Depth fusion processor: releases
================================

The depth fusion processor is delivered as one flat hard macro in sky130hd.
The two-bank ``dfp`` is closed at 13.0 ns and, after its timing ECO, at 12.5
ns, and its revision 1.1 (``dfp_rev11``) is made in metal on the timing ECO
database. The four-bank ``dfp4`` is closed at the same two periods, and the
speed grade ``dfp100`` at 10.0 ns on the outline and pins of ``dfp``. Each
release below gives its commit, its run, its figures against the targets,
and what it closed and left open, the newest first.

Figures through the SRAMs in releases 1.0 to 1.3 rest on the kit's
typical-only view with a 10% derate and are estimates. From release 1.4 on
they rest on the project's views at three corners, on which no product meets
the SRAM read at its period. The run table lists every run, and each run's
record gives its reports.

1. Release 1.6: SRAM views that hold at the clocks they allow
=============================================================

Release 1.6 characterises the SRAM's read again at the clocks and input
timing that its views allow, and times every database on the new views
(run R023). The layouts are those of release 1.5, byte for byte; the SRAM
stages keep the views of release 1.5 that they were laid out on
(``views/sram/stage``). The read of ones that follows a read of zeros on
the same port was 0.57 to 1.26 ns later at the slow corner than the
read deck gave, so every read-valid point of the views now takes the later
of the read deck and history decks that run that sequence (SRAM views
section 12). The fast view takes the searched phases and period (1.55,
4.00 and 5.55 ns). Every read slack is 1.1 to 1.3 ns worse at the slow
corner and 0.4 to 0.6 ns worse at the typical one than in release 1.5, and
no product meets the read at its period at either corner.

The figures of this section come from R023, with the views at commit
179c852. No product is signed off at its period with this macro.

1.1 Release run
---------------

In clean checkouts with empty build folders, every final DEF was rebuilt
byte for byte, and ``make signoff-databases`` and ``make signoff-dfp4`` ran
whole (exit 0). ``make signoff-dfp100`` stopped twice, once at the
out-of-memory killer and once at the ``record`` check, whose figures were
still release 1.5's, and its remaining steps ran one by one after the
record was renewed (R023 section 7). Sign-off's slack check timed all
eleven databases on the new views. The release bars below ran on the new
views; those of the other eight databases stand from R022. Every bar fails
on the open items of ``signoff/pending`` only.

.. table:: Release bars of release 1.6

   ================= =========== ======================================== ====
   Database          Period (ns) Release bar                              Run
   ================= =========== ======================================== ====
   ``dfp``           13.0        SIGNOFF FAIL, 28 passed                  R023
   ``dfp4``          13.0        SIGNOFF FAIL, 28 passed                  R023
   ``dfp100``        10.0        SIGNOFF FAIL, 29 passed                  R023
   ================= =========== ======================================== ====

1.2 Read on the new views
-------------------------

The table gives each database's read setup at the slow and typical corners
with its own constraints (the SRAM at 10% on the released databases and 5%
on the stages) and the read-limited period with the SRAM at 5%, from ``make
read-reach`` on the sign-off parasitics (run R023).

.. table:: Read of every database on the views of release 1.6 (run R023)

   ================= =========== ============ ============ ============= =============
   Database          Period (ns) Read setup,  Read setup,  Period at 5%, Period at 5%,
                                 ss (ns)      tt (ns)      ss (ns, MHz)  tt (ns, MHz)
   ================= =========== ============ ============ ============= =============
   ``dfp``           13.0        -6.521       -1.008       25.14, 39.8   14.49, 69.0
   ``dfp_eco``       12.5        -6.771       -1.258       25.14, 39.8   14.49, 69.0
   ``dfp_rev11``     12.5        -6.783       -1.266       25.16, 39.8   14.51, 68.9
   ``dfp4``          13.0        -6.200       -0.785       24.49, 40.8   14.04, 71.2
   ``dfp4_eco``      12.5        -6.450       -1.035       24.49, 40.8   14.04, 71.2
   ``dfp100``        10.0        -8.436       -2.809       25.97, 38.5   15.09, 66.3
   ``dfp_sram``      13.0        -6.061       -0.737       25.13, 39.8   14.48, 69.1
   ``dfp_eco_sram``  12.5        -6.315       -0.991       25.14, 39.8   14.49, 69.0
   ``dfp4_sram``     13.0        -5.382       -0.353       23.77, 42.1   13.71, 72.9
   ``dfp4_eco_sram`` 12.5        -5.994       -0.769       24.49, 40.8   14.04, 71.2
   ``dfp100_sram``   10.0        -7.982       -2.541       25.97, 38.5   15.09, 66.3
   ================= =========== ============ ============ ============= =============

2. Release 1.5: the block's side of the SRAM timing
===================================================

Release 1.5 closes what the block can close of the SRAM's timing and states
the rest with figures (run R022). A scripted SRAM stage at the end of each
chain (``eco/sram_stage.tcl``, implementation flow section 11) makes a new
database of ``dfp``, ``dfp_eco``, ``dfp4``, ``dfp4_eco`` and ``dfp100`` from
the released one. The stage pads SRAM input hold at the fast corner and
places the read-data registers beside their SRAM's read pins where the clock
tree allows. The stages are timed on the project's SRAM views with the SRAM
at the 5% on-chip variation of every other cell
(``constraints/sram/dfp_sram_derate.sdc``). ``dfp_rev11`` stays metal-only.

The figures of this section come from R022, with the stages and their
sign-off records at commit 4043400 and the views at commit 8391a9c. No
product is signed off at its period with this macro.

2.1 Release run
---------------

In a clean checkout with an empty ``build/``, the six released final DEFs
and the five stage DEFs were rebuilt byte for byte. Every stage passed its
own checks (proof against the RTL, clock insertion and skew, shift-mode
hold), and ``make handoff`` ran to its end on all eleven databases. The SRAM
views were not characterised again in the release run (R022 section 8).

The release bars of the eleven configurations are listed below. Those of
``dfp``, ``dfp4`` and ``dfp100`` stand from R021, which ran them on the same
DEFs. Every bar fails on the open items of ``signoff/pending`` only, which a
release bar does not accept.

.. table:: Release bars of release 1.5

   ================= =========== ======================================== ====
   Database          Period (ns) Release bar                              Run
   ================= =========== ======================================== ====
   ``dfp``           13.0        SIGNOFF FAIL, 28 passed                  R021
   ``dfp_eco``       12.5        SIGNOFF FAIL, 29 passed                  R022
   ``dfp_rev11``     12.5        SIGNOFF FAIL, 29 passed                  R022
   ``dfp4``          13.0        SIGNOFF FAIL, 28 passed                  R021
   ``dfp4_eco``      12.5        SIGNOFF FAIL, 29 passed                  R022
   ``dfp100``        10.0        SIGNOFF FAIL, 29 passed                  R021
   ``dfp_sram``      13.0        SIGNOFF FAIL, 29 passed                  R022
   ``dfp_eco_sram``  12.5        SIGNOFF FAIL, 29 passed                  R022
   ``dfp4_sram``     13.0        SIGNOFF FAIL, 29 passed                  R022
   ``dfp4_eco_sram`` 12.5        SIGNOFF FAIL, 29 passed                  R022
   ``dfp100_sram``   10.0        SIGNOFF FAIL, 28 passed, also on ``rtl`` R022
   ================= =========== ======================================== ====

2.2 SRAM stage
--------------

SRAM input hold is met on every product, at +0.026 to +0.053 ns at the fast
corner in sign-off. Of the read-data registers, 117 of 192 on ``dfp``, 190
of 320 on ``dfp4`` and 82 of 192 on ``dfp100`` were moved beside their pins,
on new clock branches from their SRAM's clock path. The tree's insertion
delay and skew stay within 3.5 and 0.6 ns, and its clock-pin slew within 150
ps. The registers of the line buffers stay where they are, because their
clock comes through the stall gate and every gate copy that was tried broke
the tree's limits. The ECO databases keep their frozen tree, so a register
there moves only within 80 um of its clock buffer (19 of 192 and 32 of 320).

Each SRAM whose registers moved reads 0.5 to 1.8 ns sooner at its registers.
Each product's worst read stays with a line buffer or another register that
stayed, however. The macro reads in 6.4 to 8.7 ns from the falling edge at
the slow corner, against half a period of 5.0 to 6.5 ns.

The stages' figures against the targets are given below, in ns, with the
SRAM at 5%. Where a cell holds two figures, the first is the base stage at
13.0 ns and the second the ECO stage at 12.5 ns. The clock figures are those
of the project's check at the slow corner, and the hold row includes the
SRAM inputs.

.. table:: SRAM stages against the targets (run R022)

   ======================================= =========== =========================== =========================== ================
   Target                                  Limit       ``dfp`` stages              ``dfp4`` stages             ``dfp100`` stage
   ======================================= =========== =========================== =========================== ================
   SRAM read setup, ss_100C_1v60           >= 0        -4.933 / -5.187             -4.226 / -4.725             -6.767
   SRAM read setup, tt_025C_1v80           >= 0        -0.315 / -0.569             +0.081 / -0.263             -1.966
   Hold, every class, ff_n40C_1v95         >= 0        +0.053 / +0.052             +0.026 / +0.050             +0.040
   Read-limited period, ss (T - 2 x slack) --          22.87 (43.7 MHz) / 22.88    21.46 (46.6 MHz) / 21.96    23.54 (42.5 MHz)
   Read-limited period, tt                 --          13.64 (73.3 MHz) / 13.64    12.84 (77.9 MHz) / 13.03    13.94 (71.7 MHz)
   SRAM least period, ss / tt              <= T        14.85 / 6.90, missed at ss  missed at ss                missed at ss
   SRAM least high phase, ss / tt          <= T/2      5.35 / 2.25, missed at ss   missed at ss                missed at ss
   SRAM least low phase, ss / tt           <= T/2      9.50 / 4.65, missed at ss   missed at ss                missed at ss
   SRAM read-output slew                   <= 1.0      1.35 (ff) to 2.9 (ss),      missed                      missed
                                                       missed
   Clock insertion and skew                <= 3.5, 0.6 3.278, 0.490 / 3.205, 0.399 3.422, 0.458 / 3.397, 0.374 3.388, 0.498
   Cells added or moved                    <= 3%       300 / 19 of 1,434           489 / 48 of 1,727           214 of 1,546
   Sign-off, ``--record`` run              PASS        OPEN / OPEN                 OPEN / OPEN                 FAIL (``rtl``)
   ======================================= =========== =========================== =========================== ================

The least period and phases come from the phase search of the macro. The
read-limited period is the period at 50% duty at which the worst read just
closes.

2.3 Closed
----------

The items below were closed in release 1.5.

* SRAM input hold on every product.
* The read-data registers placed beside their pins on the base products
  where the tree allows, and each register left in place with its reason.
* The reason for the SRAM derate, which is the 5% of every other cell on the
  corner views.
* The lever table, worked with each corner's own delays. The trees' stages
  are 3.1 times slower at ss than at ff, and the 0.6 ns skew limit binds the
  lead.
* Each product's read-limited period and the longest high phase of ``clk``
  at its pin, each checked by a timing run (integration notes, section 8).
* The hand-off views of every block, built on the project's SRAM views, with
  a failing case.
* The review of the changed plan (V1 to V9 and B1 to B5 in the design
  review, section 9).

2.4 Open
--------

The items below were left open in release 1.5.

* The SRAM read, minimum period, pulse width and read-output slew on every
  database. These are the macro's.
* The ``rtl`` check of ``dfp100_sram``, which leaves 85 registers of the
  depth output stage and three clock pins of the line-buffer SRAMs unproved,
  while the project's proof of the same netlist is EQUIVALENT. It is a row
  of ``signoff/pending``.
* The models check's ``logic``, ``arcs`` and ``reference`` items, which are
  ``tool:`` rows.
* The least period at the fast corner, whose deck at both least phases
  failed.
* The read arc of the slow view, which a phase deck read 6% to 9% later
  after zeros on the same bitlines.
* Still open from releases 1.3 and 1.4: the latest sink and loop skew of
  ``dfp100``, the tree aims of ``dfp4``, metal fill, the reset rounds in the
  routed proofs, and the spare flops off scan. The views' setup and hold are
  judged at the input flip-flops only, and their leakage and energies are
  upper bounds.

3. Release 1.4: SRAM views at three corners
===========================================

Release 1.4 is commit 1739dfa (run R021). It characterises the 256 x 32 SRAM
with ngspice at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, from the kit's
layout extracted with capacitance, and times every product on the project's
views in place of the kit's typical-only one (SRAM timing views at the
sign-off corners). The figures of this section come from R021 at commit
cb8ae3b, on the views of commit a58458b. The databases are those of release
1.3, since their flow inputs did not change. No product is signed off at its
period with this macro.

3.1 Release run
---------------

A clean checkout rebuilt all six final DEFs byte for byte (cf91c60c,
7190d196, 7b4f838b, 756c6102, 62050c20, a6f3f5ae) and the three views byte
for byte. In that checkout ``make signoff-databases``, ``make
signoff-dfp100``, ``make signoff-dfp4`` and ``make handoff`` ran to their
end with every check of the project's own passing. The six sign-off runs
ended SIGNOFF OPEN with 28 or 29 checks passed, and ``slack`` and
``electrical`` open as listed in ``signoff/pending``. The release bars were
run on ``dfp``, ``dfp4`` and ``dfp100`` and end SIGNOFF FAIL on those open
items. Those of ``dfp_eco``, ``dfp_rev11`` and ``dfp4_eco`` were not run,
for lack of time (R021 section 6 lists what ran).

3.2 SRAM read
-------------

The macro reads far slower than the kit's view gives, in 6.36 to 8.74 ns
from the falling edge at the slow corner and 4.03 to 5.50 ns at the typical
one, against the kit's 0.34 to 0.48 ns. The read has half a cycle, 5.0 to
6.5 ns. No lever of the block meets it. Registers beside the pins and the
earliest read clock that hold allows still leave -1.47 to -3.27 ns, and a
read a cycle later gets the next word. Every miss is a row of
``signoff/pending`` with its figure and cause, and the integration notes,
section 8, state it for the chip.

The figures against the targets are given below, in ns. Where a cell holds
two figures, the first is the base at 13.0 ns and the second the timing ECO
at 12.5 ns.

.. table:: Release 1.4 against the targets (run R021)

   ======================================= ====== ================================= ================ ======================
   Target                                  Limit  ``dfp``                           ``dfp4``         ``dfp100``
   ======================================= ====== ================================= ================ ======================
   SRAM read setup, ss_100C_1v60           >= 0   -5.358 / -5.608 (rev. 1.1 -5.613) -4.869 / -5.119  -7.176
   SRAM read setup, tt_025C_1v80           >= 0   -0.576 / -0.826 (rev. 1.1 -0.832) -0.255 / -0.505  -2.205
   Read-data hold to the lost-data arc, ff >= 0   +1.450                            +1.372           +1.457
   SRAM input hold, ff_n40C_1v95           >= 0   +0.052 (rev. 1.1 +0.045)          -0.058           -0.002
   SRAM minimum period, ss / tt            <= T   15.74 / 10.50, missed             missed           missed
   SRAM read-output slew                   <= 1.0 1.35 (ff) to 2.90 (ss), missed    missed           missed
   Setup of every other path class, ss     >= 0   +0.974 / +0.474, as release 1.3   +1.165 / +0.665, +0.503, as release 1.3
                                                                                    as release 1.3
   ======================================= ====== ================================= ================ ======================

The SRAM views were read by OpenSTA and Yosys with pins and conditions in
agreement, and the committed views equal those rebuilt in a clean checkout
(``signoff run signoff/sram256x32.toml --only lock,liberty,rebuilt``). The
check of the views against fresh runs did not pass. It asks for read valid
and read lost within 5% and every address bit taken at the views' setup and
hold. The address was taken at every corner (16 of 16), but the re-run read
lacked the same-row write and a following access, so the views were 1% to
13% longer and no lost-data edge was found (R021 section 6).

3.3 Closed
----------

The items below were closed in release 1.4.

* The lock.
* The macro characterised at three corners on its extracted layout, with the
  read-data-lost arc that times the hold of the registers that take the
  read, and with constraint and read tables that span the layouts' slews and
  loads.
* A model form that ngspice can run on the 127,368 transistors, shown equal
  to the kit's library.
* The sign-off configurations of all six databases on the views.
* Every database re-timed by path class, before and after.
* The levers worked for each product.
* The review of the plan (M1 to M5, C1 to C3 and F1 to F5 in the design
  review, section 8).
* CI reads the views.

3.4 Open
--------

The items below were left open in release 1.4.

* The SRAM read, minimum period, pulse width and output slew on all six
  databases, and SRAM input hold at the fast corner on ``dfp4``,
  ``dfp4_eco`` and ``dfp100``. No ECO was made on databases that cannot
  close their read.
* The models check's ``logic``, ``arcs`` and ``reference``, whose
  simulations cannot finish on this machine (``tool:`` rows), and the
  project's re-simulation check that stands in for them, which did not pass
  in this release. Its deck was mended in part and not run again.
* The views' setup and hold are judged by the input flip-flops only, their
  pulse width and period were not searched, and their leakage and energies
  include the current of unwritten cells, so they are upper bounds.
* Still open from release 1.3: the latest sink of ``dfp100`` (12 ps over its
  aim with derates) and its loop skew, the tree aims of ``dfp4``, metal
  fill, the reset rounds in the routed proofs, and the spare flops off scan.
* The hand-off Liberty views of each block are still built with the kit's
  SRAM view, which is a flow input of the released levels. The power
  estimates (123.5 to 201.5 mW) take the views' upper-bound leakage and
  energies.

4. Release 1.3: speed grade dfp100
==================================

Release 1.3 is commit abff942 (run R020). It adds ``dfp100`` and keeps the
five databases of ``dfp`` and ``dfp4`` as release 1.2 delivered them. The
figures of this section come from R019 and R020.

4.1 Release run
---------------

From a clean checkout of abff942 with ``build/`` empty, ``make signoff``
rebuilt the three ``dfp`` databases and ``make signoff-dfp100`` the speed
grade, each with every script of the project's own that it runs passing. The
five released final DEFs came out byte for byte as released. ``make
signoff-dfp4`` was stopped twice by the out-of-memory killer while other
sign-off runs shared the machine. Its ``dfp4`` run passed, and its remaining
steps (the ``dfp4_eco`` sign-off and the spare report) passed when run on
their own. ``make handoff`` built and read back the views of all six
databases. Later commits change documents, unit benches and the mutant-proof
targets only, none of them an input of a database, and CI passed on commit
475a903 (32 steps, 1,240 s).

The six databases and their release bars are listed below. Each bar was run
with its own ``--out``.

.. table:: Databases of release 1.3 (run R020)

   ========== ============ ========================== =========== ============================= =======================
   Product    Database     Configuration              Period (ns) Logic                         Release bar
   ========== ============ ========================== =========== ============================= =======================
   ``dfp``    base         ``signoff/dfp.toml``       13.0        release 1.0                   SIGNOFF PASS, 30 passed
   ``dfp``    timing ECO   ``signoff/dfp_eco.toml``   12.5        release 1.0                   SIGNOFF PASS, 31 passed
   ``dfp``    revision 1.1 ``signoff/dfp_rev11.toml`` 12.5        revision 1.1                  SIGNOFF PASS, 31 passed
   ``dfp4``   base         ``signoff/dfp4.toml``      13.0        revision 1.1, 4 banks         SIGNOFF PASS, 30 passed
   ``dfp4``   timing ECO   ``signoff/dfp4_eco.toml``  12.5        revision 1.1, 4 banks         SIGNOFF PASS, 31 passed
   ``dfp100`` base         ``signoff/dfp100.toml``    10.0        revision 1.1, two more stages SIGNOFF PASS, 31 passed
   ========== ============ ========================== =========== ============================= =======================

``dfp100`` takes the die of ``dfp`` (2,400.28 x 1,501.44 um), its pins and
its SRAM places. They are held by its floorplan, by its ``[frozen]`` table
against the final DEF of ``dfp`` and by a comparison of its abstract with
that of ``dfp``. Its plan is the speed grade document, its review the design
review, section 7, and its layout record R019.

4.2 Figures
-----------

The figures against the targets are given below. Figures through the SRAMs
rest on their typical-only view with a 10% derate and are estimates, as are
power and IR drop, which take each SRAM at 8 mW (10.4 mW for ``dfp100``).
The IR drop is given as the sign-off figure at the workload's activity and
the project's own script at the default activity, for the worst database.
The figures of ``dfp`` and ``dfp4`` are those of R016 and R017, which R018
and R020 reproduced byte for byte.

.. table:: Release 1.3 against the targets (runs R019, R020)

   ======================================= ====================== ======================= ======================= ========================
   Target                                  Limit                  ``dfp``                 ``dfp4``                ``dfp100``
   ======================================= ====================== ======================= ======================= ========================
   Setup WNS, ss_100C_1v60, base           >= 0                   +0.974 ns at 13.0 ns    +1.165 ns at 13.0 ns    +0.503 ns at 10.0 ns
   Setup WNS at 12.5 ns                    >= 0                   +0.474 ns (timing ECO,  +0.665 ns (timing ECO)  --
                                                                  revision 1.1)
   Hold, all modes, ff_n40C_1v95           >= 0                   +0.121 ns               +0.122 ns               +0.107 ns
   Shift-mode hold, lockup latches         >= 0                   +0.203 ns into a latch, +0.200 ns into a latch, +0.208 ns into a latch,
                                                                  +19.31 ns out of one    +19.73 ns out of one    +19.40 ns out of one
   Crossing and reset bound                12.5 ns (10.0 ns for   met                     met                     met, +1.64 ns worst
                                           ``dfp100``)                                                            crossing (flow's
                                                                                                                  extraction)
   Clock insertion, nominal, slow corner   <= 3.5 ns (aim 3.3 for 3.190 ns latest, 3.036  3.382 ns latest, 3.177  3.287 ns latest, 3.115
                                           ``dfp100``)            ns mean                 ns mean                 ns mean
   Clock insertion, sign-off mean latency  <= 3.5 ns              2.988 ns                3.153 ns                3.070 ns
   Clock skew at sign-off                  <= 0.6 ns (aim 0.45    0.572 ns                0.550 ns                0.430 ns
                                           for ``dfp100``)
   Clock skew, nominal, slow and fast      <= 0.6 ns              0.392 and 0.129 ns      0.361 and 0.163 ns      0.366 and 0.193 ns
   Die area                                fixed                  3,603,876 um2 (locked   5,519,665 um2 (locked   3,603,876 um2 (locked as
                                                                  3,603,600 to 3,604,200) 5,519,400 to 5,519,900) for ``dfp``)
   Utilization, floorplan and final        45% at the start       44.97%, 47.14%          44.98%, 46.86%          45.48%, 47.97%
   Static IR drop, sign-off and own script <= 3% per rail         0.42%, 1.01%            0.71%, 1.70%            0.53%, 1.06%
   Power, workload, slow corner (estimate) --                     97.7 mW                 157.9 mW                128.3 mW
   DRC, LVS                                clean                  0 markers, LVS clean,   0 markers, LVS clean,   0 markers, LVS clean
                                                                  all three               both
   Equivalence, routed netlists to RTL     proved                 all three equivalent    both equivalent after   equivalent after reset
                                                                  after reset             reset
   Cells                                   about 38,000           39,146 at synthesis,    45,189 at synthesis,    42,000 at synthesis,
                                                                  47,824 placed           57,588 placed           51,561 placed
   Row time (``row_cycles``)               <= 256                 255                     255                     255
   Events accepted (``accept_pct``)        100                    100                     100                     100
   Latency, row end to a transfer          stated per product     36 cycles               36 cycles               38 cycles
   ECO cells added or moved                <= 3%                  0 of 1,434              0 of 1,727              --
   ======================================= ====================== ======================= ======================= ========================

The events accepted are also 100% at a single period and with the steal
pattern. The latency is the least delay from a row end to a transfer in the
frame run of the testbench.

4.3 Closed
----------

The items below were closed in release 1.3.

* ``dfp100`` from the lock to a signed-off database. This covers its level,
  configuration and bench runs (``pclk`` off an integer ratio), the path
  classes at 10.0 ns and two RTL splits (weighted sum, CORDIC fold) with two
  cycles of latency, stated per product in the interface specification, and
  the plan with its review (L1 to L7, E1 to E3).
* For ``dfp100`` also: unit benches at the new latency, mutants and coverage
  at the bars of ``dfp``, CI in four lanes with its flow, proof and early
  sign-off, and the floorplan and abstract held to those of ``dfp``.
* The tree rules of ``dfp4`` applied to the two-bank outline, with two more
  (hubs out of narrow channels and within reach of their taps), nets into
  SRAM inputs off met4, and every check of the project's own on the final
  layout of ``dfp100``.
* The crossing bound is now the level's own in both modes.
* The specification gives the built two-bank die.
* The four control mutants that survived the locked testbench (two at two
  banks, three at four) are each killed by a unit test, run in CI. Proofs
  against the RTL decided none of them (verification plan, section 3).

4.4 Open
--------

The items below were left open in release 1.3.

* The SRAM read of ``dfp100`` keeps half a cycle and has +1.60 ns of slack
  under the kit's typical-only view, but about -1.3 ns if the read took the
  3.0 ns of the kit's Verilog model. No slow-corner view of the macro
  existed, and its SPICE netlist was not simulated (R019, speed grade
  document section 6).
* The latest sink of ``dfp100`` is 3.312 ns with 5% derates, 12 ps over its
  aim of 3.3 ns (3.287 ns at nominal delays), and its accumulator loops see
  0.155 to 0.238 ns of skew at nominal delays.
* The tree of ``dfp4`` misses its aims of 3.3 ns of insertion and 0.5 ns of
  sign-off skew (R017).
* Metal fill and density are not drawn or checked.
* The routed proofs do not compare the reset rounds.
* The spare flops sit on no scan chain, and no spare diode has yet been
  used.

Nothing was listed in ``signoff/pending`` or ``tb/pending`` at this release.

5. Release 1.2: four-bank derivative dfp4
=========================================

Release 1.2 is commit 159f4d7 (run R018). It adds ``dfp4`` and keeps the
three databases of ``dfp`` as release 1.1 delivered them. The figures of
this section come from R018 unless another run is named, and the figures of
``dfp`` are those of release 1.1 (R016), which R018 reproduced.

5.1 Release run
---------------

From a clean checkout of 159f4d7 with ``build/`` empty, ``make signoff``
rebuilt the three ``dfp`` databases and ``make signoff-dfp4`` the two
``dfp4`` databases, each with every script of the project's own that it runs
passing. ``make handoff`` built and read back the views of all five, and the
release bars passed on all five configurations, each with its own ``--out``.
Later commits change only documents.

The five databases and their release bars are listed below.

.. table:: Databases of release 1.2 (run R018)

   ======== ============ ========================== =========== ===================== =======================
   Product  Database     Configuration              Period (ns) Logic                 Release bar
   ======== ============ ========================== =========== ===================== =======================
   ``dfp``  base         ``signoff/dfp.toml``       13.0        release 1.0           SIGNOFF PASS, 30 passed
   ``dfp``  timing ECO   ``signoff/dfp_eco.toml``   12.5        release 1.0           SIGNOFF PASS, 31 passed
   ``dfp``  revision 1.1 ``signoff/dfp_rev11.toml`` 12.5        revision 1.1          SIGNOFF PASS, 31 passed
   ``dfp4`` base         ``signoff/dfp4.toml``      13.0        revision 1.1, 4 banks SIGNOFF PASS, 30 passed
   ``dfp4`` timing ECO   ``signoff/dfp4_eco.toml``  12.5        revision 1.1, 4 banks SIGNOFF PASS, 31 passed
   ======== ============ ========================== =========== ===================== =======================

The outline of ``dfp4`` was fixed at its first synthesis, at 45,189 cells
against the 45,103 of R001 for four banks. The die is 2,971.14 x 1,857.76 um
(5,519,665 um2), 1.6 to 1 with the long side south, at 44.98% utilization.
It is held by the floorplan step and by a goal of ``signoff/dfp4.toml``, and
is given here for the locked limits. The plan of ``dfp4`` is the four-bank
implementation plan, its review the design review, section 6, and its layout
record R017.

5.2 Figures
-----------

The figures against the targets are given below. Figures through the SRAMs
rest on their typical-only view with a 10% derate and are estimates, as are
power and IR drop, which take each SRAM at 8 mW. The IR drop is given as the
sign-off figure at the workload's activity and the project's own script at
the default activity, for the worst database.

.. table:: Release 1.2 against the targets (run R018)

   ========================================= ================ ============================== ==============================
   Target                                    Limit            ``dfp``                        ``dfp4``
   ========================================= ================ ============================== ==============================
   Setup WNS at 13.0 ns, ss_100C_1v60        >= 0             +0.974 ns                      +1.165 ns
   Setup WNS at 12.5 ns                      >= 0             +0.474 ns (timing ECO,         +0.665 ns (timing ECO)
                                                              revision 1.1)
   Hold, all modes, ff_n40C_1v95             >= 0             +0.121 ns                      +0.122 ns
   Shift-mode hold, lockup latches           >= 0             +0.203 ns into a latch, +19.31 +0.200 ns into a latch, +19.73
                                                              ns out of one                  ns out of one
   Shift-mode bound, ``rst_n`` to reset pins 12.5 ns          +6.593 ns slack                +5.638 ns slack
   Recovery, func, 12.5 ns                   >= 0             +8.227 ns                      +8.088 ns
   Clock insertion, nominal, slow corner     <= 3.5 ns        3.190 ns latest, 3.036 ns mean 3.382 ns latest, 3.177 ns mean
   Clock insertion, sign-off mean latency    <= 3.5 ns        2.988 ns                       3.153 ns
   Clock skew at sign-off                    <= 0.6 ns        0.572 ns                       0.550 ns
   Clock skew, nominal, slow and fast        <= 0.6 ns        0.392 and 0.129 ns             0.361 and 0.163 ns
   Die area                                  fixed at RTL     3,603,876 um2 (locked          5,519,665 um2 (goal 5,519,400
                                             freeze           3,603,600 to 3,604,200)        to 5,519,900)
   Utilization, floorplan and final          45% at the start 44.97%, 47.14%                 44.98%, 46.86%
   Static IR drop, sign-off and own script   <= 3% per rail   0.42%, 1.01%                   0.71%, 1.70%
   DRC, LVS                                  clean            0 markers, LVS clean, all      0 markers, LVS clean, both
                                                              three
   Equivalence, routed netlists to RTL       proved           all three equivalent after     both equivalent after reset
                                                              reset
   Cells                                     about 38,000     39,146 at synthesis, 47,824    45,189 at synthesis, 57,588
                                                              placed                         placed
   Row time (``row_cycles``)                 <= 256           255                            255
   Events accepted (``accept_pct``)          100              100                            100
   ECO cells added or moved                  <= 3%            0 of 1,434                     0 of 1,727
   ========================================= ================ ============================== ==============================

The events accepted are also 100% at a single period and with the steal
pattern.

5.3 Closed
----------

The items below were closed in release 1.2.

* ``dfp4`` from its plan to both signed-off databases. This covers the plan
  and its review, the four-bank model, unit benches and bench (ID
  0x0DF40002, all four drop counters), mutants and coverage at four banks,
  and CI through the placement and proof of ``dfp4``.
* The designed tree for the larger outline (bank-loop hubs, SRAM and
  spare-flop leaves, split leaves and a trim at global route).
* Spare clusters laid out afresh (95 clusters within 195 um of every free
  point), reset trees, short nets off met4, scan with lockup latches, every
  check of the project's own, and the hand-off views.
* The project's own measurement of utilization and IR drop on every final
  database, and of the clock of the timing ECO.

5.4 Open
--------

The items below were left open in release 1.2.

* The tree of ``dfp4`` misses its aims of 3.3 ns of insertion and 0.5 ns of
  sign-off skew. Its latest sink is 3.382 ns at nominal delays (3.551 ns
  with 5% OCV and the kit's max RC rules), and sign-off's skew is 0.550 ns.
  The gated pixel pipeline in the north band, about 1 mm of bar and 1 mm of
  tap from the root, sets the latest sinks (R017).
* The accumulator loops of ``dfp4`` see 0.122 to 0.174 ns of skew at nominal
  delays, not the 0.1 ns that the two-bank specification gives. Their paths
  are timed with it.
* Metal fill and density are not drawn or checked.
* The routed proofs do not compare the reset rounds.
* Two control mutants survive at two banks and three at four, reasoned in
  the verification plan to change no output. No sign-off mutant lands on the
  gate of revision 1.1.
* The spare flops sit on no scan chain, and no spare diode has yet been
  used.

Nothing was listed in ``signoff/pending`` at this release.

6. Release 1.1: revision 1.1 in metal
=====================================

Release 1.1 is commit c83bf58 (run R016). It delivers revision 1.1 of the
interface (interface specification, section 9). A pixel with confidence 0 is
sent with depth 0, and ``ID`` reads 0x0DF00002. Revision 1.1 was made on the
routed 12.5 ns database in metal only, on spare cells that the base holds
for such fixes. The figures of this section come from R016 unless another
run is named.

6.1 Release run
---------------

From a clean checkout of c83bf58 with ``build/`` empty, one ``make signoff``
rebuilt all three databases and gave ``SIGNOFF PASS dfp: 30 passed`` (base,
13.0 ns), ``SIGNOFF PASS dfp_eco: 31 passed`` (timing ECO, 12.5 ns) and
``SIGNOFF PASS dfp_rev11: 31 passed`` (revision 1.1, 12.5 ns), with every
script of the project's own that it runs passing. ``make handoff`` built and
read back the views of all three, and the release bars passed on all three
configurations. Later commits change only documents.

The three databases, all from one placement, are listed below.

.. table:: Databases of release 1.1 (run R016)

   ============ ========================== =========== ============ ================================
   Database     Configuration              Period (ns) Logic        Change
   ============ ========================== =========== ============ ================================
   base         ``signoff/dfp.toml``       13.0        release 1.0  spare cells, reset trees and
                                                                    short nets off met4 (R013)
   timing ECO   ``signoff/dfp_eco.toml``   12.5        release 1.0  none, round 1 changed no cell
   revision 1.1 ``signoff/dfp_rev11.toml`` 12.5        revision 1.1 mcon, met1 to met3, via and via2
                                                                    only (R015)
   ============ ========================== =========== ============ ================================

6.2 Figures
-----------

The figures against the targets are given below. Figures through the SRAMs
rest on their typical-only view with a 10% derate and are estimates.

.. table:: Release 1.1 against the targets (run R016)

   ========================================= ==================== ============================================
   Target                                    Limit                Measured
   ========================================= ==================== ============================================
   Setup WNS at 13.0 ns, ss_100C_1v60        >= 0                 +0.974 ns
   Setup WNS at 12.5 ns                      >= 0                 +0.474 ns, timing ECO and revision 1.1 each
   Hold, all modes, ff_n40C_1v95             >= 0                 +0.121 ns on all three
   Shift-mode hold, lockup latches           >= 0                 +0.203 ns into a latch, +19.31 ns out of one
   Shift-mode bound, ``rst_n`` to reset pins 12.5 ns              6.19 ns (+6.593 ns slack, R012 +0.888 ns)
   Recovery, func, 12.5 ns                   >= 0                 +8.227 ns (R012 +6.835 ns)
   Clock insertion (``clk``)                 <= 3.5 ns            3.190 ns latest sink and 3.036 ns mean at
                                                                  nominal delays (slow), 1.163 ns (fast),
                                                                  sign-off mean 2.988 ns
   Clock skew (``clk``)                      <= 0.6 ns            0.572 ns at sign-off, 0.392 ns (slow) and
                                                                  0.129 ns (fast) at nominal delays
   Die area                                  3,603,600 to         3,603,876 um2
                                             3,604,200 um2
   Static IR drop                            <= 3% per rail       0.41% (6.6 mV), an estimate with SRAMs at 8
                                                                  mW each
   DRC, LVS                                  clean                0 markers, LVS clean, on all three
   Metal only, revision 1.1 to timing ECO    base layers, via3 to 0 changes (sign-off ``frozen``)
                                             met5 unchanged
   Equivalence, routed netlists to RTL       proved               all three equivalent after reset
   Cells                                     about 38,000         39,146 at synthesis, 47,824 placed with
                                                                  scan, tree, repair and 931 spares
   Row time (``row_cycles``)                 <= 256               255 (bench)
   Events accepted (``accept_pct``)          100                  100, also at a single period and with the
                                                                  steal pattern (bench)
   ========================================= ==================== ============================================

6.3 Closed
----------

The items below were closed in release 1.1.

* The whole sign-off of all three databases from one ``make signoff``.
* The spare cells, planned in the implementation flow, section 6, and
  committed with both signed-off databases (R013) before the RTL change.
* The reset nets built as trees, which won back the shift-mode margin of
  R009 and more.
* The change of revision 1.1 in metal on 21 spares, with only mcon, met1 to
  met3, via and via2 changed, proved equal to the revision 1.1 RTL and shown
  not equal to that of release 1.0.
* The review of revision 1.1 (design review, V1 to V4).
* The hand-off views of all three databases, read back.

6.4 Open
--------

The items below were left open in release 1.1.

* Metal fill and density are not drawn and not checked.
* The proofs of the routed netlists do not compare the reset rounds
  themselves. The four-state simulation runs through them.
* Two control mutants survive, reasoned in the verification plan to change
  no output. No sign-off mutant lands on the new gate of revision 1.1, which
  hand trials cover instead.
* The spares cost 2.5% of cell area and 2.2 mW, and the clock skew rose from
  0.447 to 0.572 ns of its 0.6 ns limit, because the tree reaches the spare
  flops.
* The spare flops of the metal change sit on no scan chain.
* The Liberty view of the revision differs from that of the timing ECO in
  the ``depth_ready`` setup time (+0.53 ns, within its budget), so a chip
  must take the revision's views with its masks.

Nothing was listed in ``signoff/pending`` at this release.

7. Release 1.0: base and timing ECO
===================================

Release 1.0 is commit 67f382b (run R012). Its RTL is kept in
``rtl/release_1_0/`` for the two files that revision 1.1 changed, and the
base and timing ECO databases of ``dfp`` hold that logic. The figures of
this section come from R012.

7.1 Release run
---------------

From a clean checkout of 67f382b with ``build/`` empty, one ``make signoff``
rebuilt both databases and gave ``SIGNOFF PASS dfp: 30 passed`` for the base
at 13.0 ns and ``SIGNOFF PASS dfp_eco: 31 passed`` for the ECO revision at
12.5 ns, and every script of the project's own that it runs passed. ``make
handoff`` then built every view of both and read them back, and the release
bars passed on both configurations with the same counts. The commits after
it up to 8a5cd28 change only documents.

The RTL was frozen at commit 354493d, the last change to ``rtl/``, with the
outline that the floorplan derived from it at 45% utilization. The die is
2,400.28 x 1,501.44 um (3,603,876 um2) and the core 2,380.04 x 1,479.68 um.
The outline is one of the limits, as a die area goal.

After the release, ``rtl/`` took revision 1.1 of the interface, and the base
and ECO sign-off configurations read the release 1.0 sources of the two
changed files, with the bench set to release 1.0 (``+rev=1.0``). At that
point revision 1.1 had passed the sign-off of its sources only
(``signoff/dfp_rev11.toml`` with design, bench, coverage and mutants, run
R013), and no netlist or layout of it had been built.

7.2 Figures
-----------

The figures against the targets are given below. Figures through the SRAMs
rest on their typical-only view with a 10% derate and are estimates.

.. table:: Release 1.0 against the targets (run R012)

   =================================== ================== ============================================
   Target                              Limit              Measured
   =================================== ================== ============================================
   Setup WNS at 13.0 ns, ss_100C_1v60  >= 0               +0.841 ns
   Setup WNS at 12.5 ns after the ECO  >= 0               +0.341 ns, 0 cells changed of the 3% budget
   Hold, all modes, ff_n40C_1v95       >= 0               +0.123 ns
   Shift-mode hold, lockup latches     >= 0               +0.202 ns into a latch, +19.51 ns out of one
   Clock insertion (``clk``)           <= 3.5 ns          2.836 ns latest sink and 2.681 ns mean at
                                                          nominal delays (slow), 1.050 ns (fast),
                                                          sign-off mean 2.641 ns
   Clock skew (``clk``)                <= 0.6 ns          0.447 ns at sign-off (0.363 ns among flops),
                                                          0.351 ns (slow) and 0.133 ns (fast) at
                                                          nominal delays
   Die area                            3,603,600 to       3,603,876 um2
                                       3,604,200 um2
   Routing layers                      met1 to met4, met5 no signal wire on met5
                                       power
   Static IR drop                      <= 3% per rail     0.41% (6.6 mV), an estimate with SRAMs at 8
                                                          mW each
   DRC, LVS                            clean              0 markers, LVS clean
   Equivalence, routed netlists to RTL proved             both databases equivalent after reset
   Cells                               about 38,000       39,146 at synthesis, 46,334 placed with
                                                          scan, tree and repair
   Row time (``row_cycles``)           <= 256             255 (bench)
   Events accepted (``accept_pct``)    100                100, also at a single period and with the
                                                          steal pattern (bench)
   =================================== ================== ============================================

7.3 Closed
----------

The items below were closed in release 1.0.

* The whole sign-off of both revisions, from one ``make signoff``.
* The direct equivalence proof of each routed database against the RTL,
  after a 4-round reset with clock gates as enables (``make final-equiv``,
  ``make eco-equiv``).
* Shift-mode hold between ``clk`` and ``pclk``, latch by latch (``make
  shift-hold``).
* Clock insertion and skew on the final layouts.
* Scan shift of all eight chains.
* Four-state simulation of the final netlist.
* The hand-off views of both databases, read back.
* The block is flat, so flat timing across a hierarchy does not apply.

7.4 Open
--------

The items below were left open in release 1.0.

* Metal fill and density are not drawn and not checked.
* The proof of the routed netlists does not compare the reset rounds
  themselves. The four-state simulation runs through them.
* Two control mutants survive, reasoned in the verification plan to change
  no output.
* In shift mode ``rst_n`` reaches the reset bypass of every unit through a
  chain of 63 buffers, 12.0 ns of its 12.5 ns bound (+0.888 ns), because the
  flow holds ``scan_mode`` at 0 and does not shape that net. This was listed
  as a weakness, and release 1.1 closed it with reset trees.

Nothing was listed in ``signoff/pending`` at this release.
