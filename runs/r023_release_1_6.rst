=====================================================================
R023 Release 1.6: SRAM views that hold at the clocks they allow
=====================================================================

1. Runs
=======

Release 1.5 rested every read figure on a slow view whose read-valid arc was
6% to 9% short of the phase decks' read (R022). This run finds the cause,
characterises the read again at the clocks and input timing that the views
allow, settles the fast corner's period, and times every database again on
the new views. The layouts do not change: the SRAM stages keep the views of
release 1.5 that they were laid out on (``views/sram/stage``), and every
DEF was rebuilt byte for byte. The run also traces the ``rtl`` failure of
``dfp100_sram`` and the two skew figures of ``dfp_sram``, and shortens the
README.

The characterisation ran in the development build (``build/char``) on the
netlists of release 1.5, each ngspice run on one core beside up to sixteen
other processes. The release run used three clean checkouts with empty
build folders, one for each whole target, since the views were still being
made when the first began (section 7).

2. The slow view's read
=======================

The phase decks of R022 read ones at the slow corner 9.29 to 9.48 ns after
the falling edge, against the slow view's 8.74 ns. Decks that change one
thing at a time (``doc/sram_views.rst`` section 12) traced the difference.
The table gives the worst bit's read valid at 0.03 pF and a clock slew of
0.35 ns.

.. table:: Read valid at ss_100C_1v60, 0.03 pF, by deck

   ============================================== ========== =========
   Deck                                           High / low Read valid
   ============================================== ========== =========
   read deck (R021, the view of release 1.5)      7.0 / 7.0  8.736 ns
   read deck's sequence at an allowed clock       7.0 / 9.5  8.674 ns
   the same, inputs 2.0 to 9.0 ns into the read   7.0 / 9.5  8.672 to
   (six decks)                                               8.673 ns
   phase sequence, first read in the other column 7.0 / 9.5  9.307 ns
   phase sequence (history deck)                  7.0 / 9.5  9.307 ns
   phase sequence (history deck)                  14.0 / 9.5 9.301 ns
   phase sequence, first read of ones in the      7.0 / 9.5  8.710 ns
   other column
   ============================================== ========== =========

Neither the data on the bitlines, the high phase, the low phase nor the
instant at which the other inputs change moves the read by more than
0.07 ns. The decks differ in the data of the port's previous read: the
read deck's read of ones follows a read of ones, the phase decks' a read of
zeros, and a phase deck whose first read gives ones reads within 0.04 ns of
the read deck. A read of ones after a read of zeros on the same port, from
either column, takes 0.6 to 1.2 ns longer than after a read of ones, so the
delay lies in the part of the read path that both columns of a bit share;
the netlist was not inspected to name the node (runs of 2,719 to 5,383 s
each). The history decks run the phase decks' sequence on the views' grid at clocks that the views allow, and the views now take, at
each point, the later read valid and the earlier read lost of both decks
(commit 179c852).

.. table:: Read valid of the views at the largest load and clock slew

   ============== ======= =========== =========== ======
   Corner         Load    Release 1.5 Release 1.6 Change
   ============== ======= =========== =========== ======
   ss_100C_1v60   0.03 pF 8.736 ns    9.307 ns    +6.5%
   tt_025C_1v80   0.06 pF 5.498 ns    5.568 ns    +1.3%
   ff_n40C_1v95   0.06 pF 3.851 ns    3.869 ns    +0.5%
   ============== ======= =========== =========== ======

At the smallest load the change is largest: +1.10 ns at the slow corner and
+0.81 ns at the typical one. The read-lost arcs, setup and hold, pin
capacitance and energy are unchanged. The stand-in check now also runs the
history read (``make sram-resim-check``):

::

   PASS ss_100C_1v60 dout1 read data valid: view 9.176 ns, ngspice 9.192 ns (-0.2%)
   PASS tt_025C_1v80 dout1 read data valid: view 5.368 ns, ngspice 5.370 ns (-0.0%)
   PASS ff_n40C_1v95 dout1 read data valid: view 3.748 ns, ngspice 3.755 ns (-0.2%)

Its lost-delay and address items pass as before, ``make
sram-resim-check-fail`` fails at every corner (-20.1%, -20.0%, -20.2%), and
on the views of release 1.5 the check fails at the slow (-10.1%) and
typical (-5.5%) corners. ``signoff run signoff/sram256x32.toml --only
lock,liberty,rebuilt`` ends SIGNOFF PARTIAL with lock, rebuilt and liberty
passed.

The fast corner's period deck at its least phases (1.55 and 3.50 ns) had
failed in R022. The search now looks for the low phase again at the least
high phase, between 3.50 ns and the 4.00 ns at which the high series passed,
less than its 0.6 ns step apart, so the high series' deck at 1.55 and
4.00 ns sets the fast view's phases and its 5.55 ns period (7.85 ns
derived before). No new deck was run.

3. Reach on the new views
=========================

``make read-reach`` timed all eleven databases again on the new views and
the sign-off parasitics (eleven runs, 362 to 631 s each, beside the
characterisation and the release run). Every read slack is 1.1 to 1.3 ns
worse at the slow corner and 0.4 to 0.6 ns worse at the typical one. No
product's read closes at its period at either corner, and ``dfp4_sram``,
which met the read at the typical corner on the old views (+0.081 ns),
misses it by 0.353 ns. Each period below was checked by a run at that
period (read setup slack +0.001 to +0.005 ns).

.. table:: Read-limited period at 50% duty with the SRAM at 5%, ns (release 1.5 / release 1.6)

   ============= ============= =============
   Database      ss_100C_1v60  tt_025C_1v80
   ============= ============= =============
   dfp           22.88 / 25.14 13.64 / 14.49
   dfp4          21.96 / 24.49 13.01 / 14.04
   dfp100        23.55 / 25.97 13.94 / 15.09
   dfp_sram      22.87 / 25.13 13.64 / 14.48
   dfp4_sram     21.46 / 23.77 12.84 / 13.71
   dfp100_sram   23.54 / 25.97 13.94 / 15.09
   ============= ============= =============

The levers' bound of ``dfp4``, the nearest product, is now -3.69 ns
(-2.54 ns before). The other tables are in ``doc/sram_views.rst`` section
10 and ``doc/integration.rst`` section 8.

4. The ``rtl`` check of ``dfp100_sram``
=======================================

The stage's DEF passes every item of sign-off's ``rtl`` check. A run of
``rtl`` alone on the development build passed (14 min 6 s, 8,189 of 8,331
registers proved, no difference in 64 random runs), and so had the
``rtl`` items of R022's release bar, which failed only on the two stale
pending rows (that record read it as a failure of ``rtl``). The run of R022
that failed had read the RTL in a reduced form, in 402 s against 49 to
164 s in every other run, while another sign-off and the phase search's
ngspice runs shared the machine. That form split three arrays
(``u_line_buffer.pixel_valid``, ``u_regs.drop_count`` and
``u_depth.difference3``), which left 1,513 RTL and 1,508 netlist registers
without partner, and it ran no random simulation, so the 85 registers of
the depth output stage and three SRAM clock pins behind them were reported
as different. The two rows are removed. That the check can take such a
route under load, without a note, is listed as a weakness (section 9).

5. Skew figures
===============

Timing runs on the stage's DEF with the sign-off's SPEF reproduce both
figures of ``dfp_sram`` (``doc/integration.rst`` section 3.3). The sign-off
times each register at its own active edge at nominal delays, with the SRAM
clock pins left out, so the three scan lockup latches count at the falling
edge, which the tree passes 0.17 to 0.35 ns sooner than a rising one. Its
0.611 ns runs from ``scan_lockup_5_2`` (2.622 ns) to the moved read-data
register ``u_bank[0].u_accum.u_sram_period1.read_data[21]`` (3.233 ns). By
the rising edge at every register and SRAM clock pin the skew is 0.454 ns
nominal and 0.490 ns with the derates, the project's figure. R022 called
the sign-off's figure "with its derates"; it is at nominal delays, and
with the derates the same definition gives 0.641 ns. The figure over
0.6 ns is listed in ``signoff/pending`` (``dfp_sram-clock-skew``).

6. Pending rows and README
==========================

The phase search's open items, which stood as a comment, are now rows with
their figures under keys without a colon, and two new ones join them: the
read deck's clock at the slow corner and the skew figure. The README is
rewritten for the hand-off at about 4 KB, and the release narratives and
the command table move to ``doc/releases.rst`` and ``doc/commands.rst``.

7. Release run
==============

The release run used three clean checkouts, each with an empty build
folder, so that the whole targets could start while the views were being
made: ``make signoff-databases`` at commit 8073455 (release 1.5's inputs),
``make signoff-dfp4`` at 431b0dd and ``make signoff-dfp100`` at 179c852
(the new views). No flow input changed between these commits. Each
checkout was then moved to commit 791f8f7 (the renewed record) for the
release bars and the hand-off. In every checkout all eleven final DEFs came
out byte for byte as in the development build and in R022, the three
``dfp4`` and ``dfp100`` stage DEFs included, which read the views of
release 1.5 from ``views/sram/stage``.

.. table:: Whole targets of the release run

   ================================ ======= ======== ======= ===================================================
   Target                           Commit  Run time Peak    Result
   ================================ ======= ======== ======= ===================================================
   ``make signoff-databases``       8073455 12,404 s 20.4 GB  exit 0; ``dfp`` 28 passed, ``dfp_eco``,
                                                              ``dfp_sram``, ``dfp_eco_sram``, ``dfp_rev11`` 29
                                                              passed, each SIGNOFF OPEN on the views of release
                                                              1.5
   ``make signoff-dfp4``            431b0dd 11,759 s 21.6 GB  exit 0; ``dfp4`` 28 passed, ``dfp4_eco``,
                                                              ``dfp4_sram``, ``dfp4_eco_sram`` 29 passed, each
                                                              SIGNOFF OPEN on the views of release 1.5
   ``make signoff-dfp100``          179c852 1,867 s  15.5 GB  stopped: the out-of-memory killer ended the
                                                              sign-off run of ``dfp100``, beside two other
                                                              sign-off runs and a retried models check
   ``make signoff-dfp100``, again   179c852 1,829 s  17.4 GB  stopped: ``dfp100`` SIGNOFF FAIL on ``record``
                                                              alone (28 passed), whose figures were release
                                                              1.5's (setup -8.4363 against -7.1763 ns)
   the rest of the target, step by  791f8f7 1,847 s  --      exit 0; spares, their failing case and the moved
   step                                                       SRAM's floorplan check pass; ``dfp100_sram``
                                                              stage checks pass and its sign-off is SIGNOFF
                                                              OPEN, 29 passed, on the new views
   ================================ ======= ======== ======= ===================================================

The first two targets timed their databases on the views of release 1.5,
since their checkouts predate the new views; sign-off's slack check then
timed every database on the new views in the development build, whose
DEFs are the same byte for byte, and renewed the record (``--only
slack,electrical --record``, 163 to 249 s and 6.8 to 9.5 GB each, commit
a16877d). Every one of these runs ends SIGNOFF PARTIAL with slack and
electrical open on the pending rows only. The slow corner's setup from
those runs:

::

   dfp        setup_slack_ns=-6.5208  hold_slack_ns=0.051551
   dfp4       setup_slack_ns=-6.1998  hold_slack_ns=-0.058337
   dfp100     setup_slack_ns=-8.4363  hold_slack_ns=-0.001648
   dfp4_sram  setup_slack_ns=-5.3818  hold_slack_ns=0.026391

The release bars of ``dfp``, ``dfp4`` and ``dfp100`` ran at commit 791f8f7
on the new views. While the first bar of ``dfp`` and the first run of the
stage's sign-off were going, the disk filled (21:03), and both ended with
checks that could not write their files (ERROR on sdc, exceptions, power,
ir and others); both were run again once space was freed.

.. table:: Release bars of release 1.6, commit 791f8f7

   ============ =========== ======================================= ======== =======
   Database     Period (ns) Release bar                             Run time Peak
   ============ =========== ======================================= ======== =======
   ``dfp``      13.0        SIGNOFF FAIL, 28 passed; failed: slack, 1,455 s  17.2 GB
                            electrical (pending rows only)
   ``dfp4``     13.0        SIGNOFF FAIL, 28 passed; failed: slack, 2,100 s  20.7 GB
                            electrical (pending rows only)
   ``dfp100``   10.0        SIGNOFF FAIL, 29 passed; failed: slack, 2,011 s  16.8 GB
                            electrical (pending rows only)
   ============ =========== ======================================= ======== =======

Each bar fails only on items under rows of ``signoff/pending``, which a
release bar does not accept; ``record`` passes in each. The bars of the
other eight databases stand from R022, on the views of release 1.5; their
slack and electrical items were timed again on the new views as above, and
their other checks are independent of the SRAM's timing views.

``make handoff``, ``make handoff-dfp4`` and ``make handoff-dfp100`` wrote
the hand-off views of all eleven databases on the new SRAM views (``make handoff`` 984 s and ``make handoff-dfp4`` 284 s, exit 0; in the third checkout ``make handoff`` 1,232 s and ``make
handoff-dfp100`` 95 s, exit 0, its abstracts matching those of ``dfp``). The read-back times each netlist on the new slow view: -6.416 ns on ``dfp``, -5.957 ns on ``dfp_sram`` and -8.451 ns on
``dfp100`` (-5.275 and -4.853 ns on the first two in R022).
The local CI run (``.ci/run`` in a clean clone of commit 48e66e0 with an
empty HOME) passed 35 steps in 1,462 s; a first attempt was stopped and
its clone deleted to free the full disk.


8. Not run, and weaknesses
==========================

Not run in this release:

* The characterisation's capture and static decks and the phase search were
  not run again; their results are those of R021 and R022. The read decks
  were run again from ngspice on the same netlists and gave R021's results
  within 1e-8 (ns, pC), and views written from them equal the committed
  views byte for byte. The extraction of the macro was not run again.
* ``make signoff-views`` and ``make release`` were not run whole: the first
  re-runs the phase search, which takes most of a day.
* The phase decks were not judged again on the new views (pending row
  ``sram-phases-window``).
* No layout was changed, so no flow stage was tuned; the layout pictures of
  R022 (``runs/images/r022_*.png``) show the same DEFs.

Weaknesses:

* The views take two read sequences, a read of ones after ones and after
  zeros on the same port. The instant at which the other inputs change was
  swept at the slow corner alone, and longer data histories, other words
  and the controls at the typical and fast corners were not run (pending
  row ``sram-history-patterns``).
* The read deck runs the slow corner at 7.0 ns low, which its own view does
  not allow, and loses the read at 0.06 pF there, so the slow view stops at
  0.03 pF (pending row ``sram-read-deck-clock``).
* The sign-off's ``rtl`` check took a reduced route once under load (R022)
  and reported registers as different without a note; it was not seen
  again and was not reproduced.
* ``make signoff-dfp100`` did not run in one piece (section 7). Its first
  run lost its sign-off to the out-of-memory killer while three sign-off
  runs and a retried models check shared the machine, and its second
  stopped at ``record``, whose figures were release 1.5's.
* ``dfp_sram``'s sign-off skew figure is 0.611 ns by each register's active
  edge, over 0.6 ns, set by one scan lockup latch (pending row).
* The models check's transients still cannot finish here (retried with
  signoff 1.6d, stopped after 28 minutes still reading the netlist).
* Read setup at the read nets' 1.3 to 2.9 ns slew is extrapolated from the
  cells' tables, as in R022.
