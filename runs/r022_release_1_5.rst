=====================================================================
R022 Release 1.5: the block's side of the SRAM timing
=====================================================================

1. Runs
=======

Release 1.4 timed every product on the project's SRAM views and found the
read unreachable with this macro (R021). This run closes what the block can
close of the SRAM's timing and states the rest with figures: SRAM input hold
at the fast corner, the read-data registers beside their pins, the macro's
least clock phases, the stand-in check of the views, each product's reach,
and hand-off views on the project's SRAM views. The released databases are
not changed. A scripted stage at the end of each chain (``eco/sram_stage.tcl``,
``doc/implementation.rst`` section 11) makes a new database of ``dfp``,
``dfp_eco``, ``dfp4``, ``dfp4_eco`` and ``dfp100``; ``dfp_rev11`` stays
metal-only. The stages were developed in the working tree between commits
9f1908a and d00269e, on the released final databases, and the release run
(section 7) rebuilt them in a clean checkout.

2. SRAM stage
=============

2.1 Clock of the moved registers
--------------------------------

The read-data registers sit 400 to 600 um from their SRAM's read pins on
every product, near the logic that reads them and near their clock buffers.
A register moved beside its pin needs a clock there, and the tree's limits
decided how. Each trial below was laid out, routed and measured; the
insertion delay and skew are those of ``make sram-stage-clock`` at the slow
corner, the clock-pin slew that of a timing run at the typical corner on
the stage's own extraction.

.. table:: Trials of the moved registers' clock

   ===================================================== ========= ============================================================
   Clock of the moved registers                          Product   Result
   ===================================================== ========= ============================================================
   their own clock buffers, 400 to 600 um away           dfp       clock-pin slew 0.99 ns at the typical corner (limit 150 ps)
   a clock buffer on the SRAM's own clock net            dfp100    insertion 4.232 ns, skew 1.338 ns (limits 3.5 and 0.6 ns)
   a copy of the SRAM's clock driver or a clock gate     dfp100    insertion 4.198 ns, skew 1.308 ns; the copies of delay
   copy beside the registers                                       cells and gates with 16 loads were 0.8 to 1.0 ns slower
                                                                   than the originals
   a clock buffer on a weak net of the SRAM's path       dfp100    the SRAM's own clock moved to 3.714 ns behind a clkbuf_1
   a copy of each register's own clock driver            dfp100    insertion 4.529 ns, skew 1.634 ns, 12 clock nets over the
                                                                   slew limit
   a delay cell and buffer on a strong net, among the    dfp4,     the tree's other leaves slowed by the stub: insertion 3.69
   registers                                             dfp100    to 3.72 ns, skew 0.63 to 0.80 ns
   a delay cell and buffer beside the tree's driver      dfp,      insertion and skew within limits, clock-pin slew 235 to
                                                         dfp4,     452 ps at the typical corner
                                                         dfp100
   a trunk buffer beside the tree's driver and leaf      dfp,      insertion 3.278, 3.422 and 3.388 ns, skew 0.490, 0.458 and
   buffers among the registers (the stage)               dfp4,     0.498 ns; clock-pin slew at the typical corner as released
                                                         dfp100
   ===================================================== ========= ============================================================

A branch of the stage starts on a net of the SRAM's own clock path that a
cell of strength 4 or more drives, behind a clock delay cell where the
arrival needs it. Its arrival is held between the tree's latest sink less
0.5 ns and the SRAM's own latest clock less 0.1 ns, so that the tree keeps
its spread. Clock-gate copies were tried for the line buffers, whose
registers and SRAMs are clocked through the stall gate: beside the tree's
driver they left the registers' clock pins at 0.98 to 1.22 ns of slew at
the slow corner (368 ps at the typical corner in a sign-off run of a trial
of ``dfp_sram``, which also failed the port-register skew by 0.26 ns), and
among the registers they slowed the tree. The stage therefore leaves the
line buffers' read-data registers where they are. On ``dfp100`` the 42 um
between line buffer row 1's read edge and the die edge could not route the
moved registers' outputs: one net was routed 2,082 um round the SRAM and
kept 1.36 ns of slew after eight rounds of repair. That row's registers are
listed in ``eco/sram_keep_dfp100_base.txt``.

The ECO databases keep their tree. A register there moves only where its
clock buffer is within 80 um of its new place, which gave 135 ps of
clock-pin slew at the typical corner on a trial of ``dfp4_eco``.

2.2 Results of the stages
-------------------------

The table gives, for each stage, the read-data registers moved and left
(with those beside their pins that only took the new clock), the cells
added, moved, removed and resized against the released DEF as sign-off's
``frozen`` check counts them, and the clock tree's insertion delay and skew
of ``make sram-stage-clock`` against the released database's.

.. table:: SRAM stage of each product (release run, sign-off runs of R022)

   ============= ============================= ==================== ====== =================== ===================
   Database      Registers: moved, left,       Added, moved,        Budget Insertion and skew, Insertion and skew,
                 clock only                    removed, resized                released (ns)       stage (ns)
   ============= ============================= ==================== ====== =================== ===================
   dfp_sram      117, 64, 11                   183, 117, 234, 9     1,434  3.206, 0.402        3.278, 0.490
   dfp_eco_sram  19, 173, 0                    0, 19, 15, 0         1,434  3.206, 0.402        3.205, 0.399
   dfp4_sram     190, 64, 66                   296, 193, 322, 23    1,727  3.398, 0.374        3.422, 0.458
   dfp4_eco_sram 32, 288, 0                    16, 32, 10, 1        1,727  3.398, 0.374        3.397, 0.374
   dfp100_sram   82, 96, 14                    130, 84, 172, 14     1,546  3.312, 0.430        3.388, 0.498
   ============= ============================= ==================== ====== =================== ===================

The ECO stages add to the earlier rounds' count, which is zero on both
(R010, R017), so the totals stay at 19 and 48 cells, under 3%. Sign-off's
``frozen`` check passes on every stage: logic, ports, pins and outline
unchanged, and the clock tree too on the two ECO stages. The registers left
on the base stages are the line buffers' (64 a product; on ``dfp100`` one
row by its list, the other for its gated clock) and, on ``dfp100``, those of
one bank SRAM whose clock path offered no branch within the tree's spread.

.. table:: Sign-off runs of the stages with ``--record`` (development build, commits 3debb80 to 4043400)

   ============= =========================================================== ========== ========== ========== =========
   Database      Verdict                                                     Setup, ss  Setup, tt  Hold       Run, peak
   ============= =========================================================== ========== ========== ========== =========
   dfp_sram      OPEN, 28 passed; open: slack, electrical                    -4.933     -0.315     +0.053     1,697 s,
                                                                                                              18.9 GB
   dfp_eco_sram  OPEN, 28 passed; open: slack, electrical                    -5.187     -0.569     +0.052     1,432 s,
                                                                                                              17.1 GB
   dfp4_sram     OPEN, 28 passed; open: slack, electrical                    -4.226     +0.081     +0.026     1,993 s,
                                                                                                              21.8 GB
   dfp4_eco_sram OPEN, 28 passed; open: slack, electrical                    -4.725     -0.263     +0.050     1,967 s,
                                                                                                              21.8 GB
   dfp100_sram   FAIL, 27 passed; failed: rtl; open: slack, electrical       -6.767     -1.966     +0.040     2,066 s,
                                                                                                              15.9 GB
   ============= =========================================================== ========== ========== ========== =========

Slack is in ns, with the SRAM at 5%; hold is the least over every corner
and class. Each stage's electrical check counts exactly the read nets' pins
over the slew limit (384 on the two-bank products, 640 on ``dfp4``), so no
other net broke a limit. ``dfp4_sram`` meets the read at the typical
corner. ``dfp100_sram`` fails ``rtl``: the check leaves 85 registers of the
depth output stage and three clock pins of the line buffer SRAMs unproved,
behind registers with no partner between the RTL and the netlist (1,513
and 1,508), while ``equiv`` passes on the same run and the project's proof
of the same netlist against the RTL (``make dfp100-sram-stage-equiv``) is
EQUIVALENT, and an earlier trial of the stage passed ``rtl``. Its cause was
not found; it is a row of ``signoff/pending``.

2.3 Path classes before and after
---------------------------------

The tables give the worst slack of each path class of the released
database and of its stage, setup at ss_100C_1v60 and hold at ff_n40C_1v95,
with the SRAM at 5%, from the timing runs of ``make read-reach`` on each
database's sign-off parasitics, and the worst read of each SRAM at the slow
corner (``scripts/stage_compare.py``). The read-data output slew is that of
the macro, 2.5 to 2.9 ns at the slow corner and 1.35 ns at the fast one on
every stage.

.. table:: Path classes of ``dfp`` and ``dfp_sram``, ns (run R022)

   ============================= =============== ============== ============== =============
   Class                         ss setup before ss setup after ff hold before ff hold after
   ============================= =============== ============== ============== =============
   crossings                     +2.708          +2.737         --             --
   resets and recovery           +8.727          +8.675         +0.138         +0.137
   TDC inputs                    +3.862          +3.796         +0.121         +0.123
   depth port                    +2.524          +2.523         +0.174         +0.172
   APB ports                     +18.157         +18.151        +0.131         +0.132
   scan ports                    +6.942          +6.811         +0.140         +0.153
   SRAM inputs                   +3.326          +2.696         +0.052         +0.053
   SRAM read data (valid, lost)  -4.937          -4.933         +1.535         +1.439
   accumulator loop              +2.741          +2.096         +0.156         +0.150
   fusion magnitude and distance +1.202          +1.189         +0.148         +0.153
   weighted sum (CSA tree)       +1.335          +1.340         +0.151         +0.151
   depth CORDIC and candidates   +1.018          +1.033         +0.138         +0.136
   other                         +0.974          +0.912         +0.137         +0.063
   all                           -4.937          -4.933         +0.052         +0.053
   ============================= =============== ============== ============== =============

.. table:: Worst read of each SRAM of ``dfp`` and ``dfp_sram`` at ss_100C_1v60, ns (run R022)

   ======================================== ================= ================
   SRAM                                     read setup before read setup after
   ======================================== ================= ================
   u_bank[0].u_accum.u_sram_period0.u_macro -3.858            -2.815
   u_bank[0].u_accum.u_sram_period1.u_macro -3.646            -2.339
   u_bank[1].u_accum.u_sram_period0.u_macro -3.859            -2.570
   u_bank[1].u_accum.u_sram_period1.u_macro -4.812            -3.095
   u_line_buffer.u_sram_row0.u_macro        -3.740            -3.732
   u_line_buffer.u_sram_row1.u_macro        -4.937            -4.933
   ======================================== ================= ================

.. table:: Path classes of ``dfp_eco`` and ``dfp_eco_sram``, ns (run R022)

   ============================= =============== ============== ============== =============
   Class                         ss setup before ss setup after ff hold before ff hold after
   ============================= =============== ============== ============== =============
   crossings                     +2.708          +2.708         --             --
   resets and recovery           +8.227          +8.228         +0.138         +0.138
   TDC inputs                    +3.362          +3.364         +0.121         +0.121
   depth port                    +2.024          +2.024         +0.174         +0.174
   APB ports                     +18.157         +18.151        +0.131         +0.132
   scan ports                    +6.567          +6.567         +0.140         +0.145
   SRAM inputs                   +2.826          +2.825         +0.052         +0.052
   SRAM read data (valid, lost)  -5.187          -5.187         +1.535         +1.535
   accumulator loop              +2.241          +2.241         +0.156         +0.156
   fusion magnitude and distance +0.702          +0.702         +0.148         +0.148
   weighted sum (CSA tree)       +0.835          +0.835         +0.151         +0.151
   depth CORDIC and candidates   +0.518          +0.518         +0.138         +0.138
   other                         +0.474          +0.474         +0.137         +0.137
   all                           -5.187          -5.187         +0.052         +0.052
   ============================= =============== ============== ============== =============

.. table:: Worst read of each SRAM of ``dfp_eco`` and ``dfp_eco_sram`` at ss_100C_1v60, ns (run R022)

   ======================================== ================= ================
   SRAM                                     read setup before read setup after
   ======================================== ================= ================
   u_bank[0].u_accum.u_sram_period0.u_macro -4.108            -4.118
   u_bank[0].u_accum.u_sram_period1.u_macro -3.896            -3.897
   u_bank[1].u_accum.u_sram_period0.u_macro -4.109            -4.109
   u_bank[1].u_accum.u_sram_period1.u_macro -5.062            -5.062
   u_line_buffer.u_sram_row0.u_macro        -3.990            -3.990
   u_line_buffer.u_sram_row1.u_macro        -5.187            -5.187
   ======================================== ================= ================

.. table:: Path classes of ``dfp4`` and ``dfp4_sram``, ns (run R022)

   ============================= =============== ============== ============== =============
   Class                         ss setup before ss setup after ff hold before ff hold after
   ============================= =============== ============== ============== =============
   crossings                     +2.127          +2.127         --             --
   resets and recovery           +8.330          +8.157         +0.146         +0.145
   TDC inputs                    +4.411          +4.327         +0.125         +0.130
   depth port                    +3.925          +5.164         +0.241         +0.244
   APB ports                     +18.014         +18.014        +0.122         +0.122
   scan ports                    +6.627          +6.623         +0.195         +0.191
   SRAM inputs                   +2.427          +2.013         -0.058         +0.026
   SRAM read data (valid, lost)  -4.475          -4.226         +1.455         +1.452
   accumulator loop              +1.934          +1.297         +0.173         +0.159
   fusion magnitude and distance +1.165          +1.165         +0.128         +0.128
   weighted sum (CSA tree)       +1.440          +1.446         +0.147         +0.143
   depth CORDIC and candidates   +1.292          +1.265         +0.132         +0.132
   other                         +1.255          +1.016         +0.122         +0.092
   all                           -4.475          -4.226         -0.058         +0.026
   ============================= =============== ============== ============== =============

.. table:: Worst read of each SRAM of ``dfp4`` and ``dfp4_sram`` at ss_100C_1v60, ns (run R022)

   ======================================== ================= ================
   SRAM                                     read setup before read setup after
   ======================================== ================= ================
   u_bank[0].u_accum.u_sram_period0.u_macro -4.160            -2.614
   u_bank[0].u_accum.u_sram_period1.u_macro -3.233            -2.768
   u_bank[1].u_accum.u_sram_period0.u_macro -4.443            -2.734
   u_bank[1].u_accum.u_sram_period1.u_macro -3.779            -2.853
   u_bank[2].u_accum.u_sram_period0.u_macro -4.126            -2.899
   u_bank[2].u_accum.u_sram_period1.u_macro -3.812            -2.784
   u_bank[3].u_accum.u_sram_period0.u_macro -4.475            -2.643
   u_bank[3].u_accum.u_sram_period1.u_macro -3.901            -2.538
   u_line_buffer.u_sram_row0.u_macro        -3.150            -3.083
   u_line_buffer.u_sram_row1.u_macro        -4.227            -4.226
   ======================================== ================= ================

.. table:: Path classes of ``dfp4_eco`` and ``dfp4_eco_sram``, ns (run R022)

   ============================= =============== ============== ============== =============
   Class                         ss setup before ss setup after ff hold before ff hold after
   ============================= =============== ============== ============== =============
   crossings                     +2.127          +2.127         --             --
   resets and recovery           +8.088          +8.088         +0.146         +0.147
   TDC inputs                    +3.911          +3.911         +0.125         +0.123
   depth port                    +3.425          +3.424         +0.241         +0.241
   APB ports                     +18.014         +18.014        +0.122         +0.122
   scan ports                    +6.252          +6.252         +0.195         +0.195
   SRAM inputs                   +1.927          +1.927         -0.058         +0.050
   SRAM read data (valid, lost)  -4.725          -4.725         +1.455         +1.443
   accumulator loop              +1.434          +1.434         +0.173         +0.173
   fusion magnitude and distance +0.665          +0.665         +0.128         +0.128
   weighted sum (CSA tree)       +0.940          +0.940         +0.147         +0.146
   depth CORDIC and candidates   +0.792          +0.790         +0.132         +0.132
   other                         +0.755          +0.755         +0.122         +0.122
   all                           -4.725          -4.725         -0.058         +0.050
   ============================= =============== ============== ============== =============

.. table:: Worst read of each SRAM of ``dfp4_eco`` and ``dfp4_eco_sram`` at ss_100C_1v60, ns (run R022)

   ======================================== ================= ================
   SRAM                                     read setup before read setup after
   ======================================== ================= ================
   u_bank[0].u_accum.u_sram_period0.u_macro -4.410            -4.411
   u_bank[0].u_accum.u_sram_period1.u_macro -3.483            -3.447
   u_bank[1].u_accum.u_sram_period0.u_macro -4.693            -4.692
   u_bank[1].u_accum.u_sram_period1.u_macro -4.029            -4.034
   u_bank[2].u_accum.u_sram_period0.u_macro -4.376            -4.377
   u_bank[2].u_accum.u_sram_period1.u_macro -4.062            -4.062
   u_bank[3].u_accum.u_sram_period0.u_macro -4.725            -4.725
   u_bank[3].u_accum.u_sram_period1.u_macro -4.151            -4.152
   u_line_buffer.u_sram_row0.u_macro        -3.400            -3.058
   u_line_buffer.u_sram_row1.u_macro        -4.477            -4.511
   ======================================== ================= ================

.. table:: Path classes of ``dfp100`` and ``dfp100_sram``, ns (run R022)

   ============================= =============== ============== ============== =============
   Class                         ss setup before ss setup after ff hold before ff hold after
   ============================= =============== ============== ============== =============
   crossings                     +1.743          +1.742         --             --
   resets and recovery           +5.733          +5.747         +0.152         +0.152
   TDC inputs                    +2.095          +2.089         +0.177         +0.163
   depth port                    +0.746          +0.739         +0.193         +0.194
   APB ports                     +17.956         +17.956        +0.125         +0.125
   scan ports                    +4.653          +4.652         +0.208         +0.206
   SRAM inputs                   +1.562          +0.682         -0.002         +0.040
   SRAM read data (valid, lost)  -6.770          -6.767         +1.540         +1.491
   accumulator loop              +1.485          +0.605         +0.148         +0.157
   fusion magnitude and distance +0.600          +0.599         +0.109         +0.109
   weighted sum (CSA tree)       +0.840          +0.837         +0.129         +0.128
   depth CORDIC and candidates   +0.657          +0.656         +0.147         +0.146
   other                         +0.503          +0.395         +0.107         +0.108
   all                           -6.770          -6.767         -0.002         +0.040
   ============================= =============== ============== ============== =============

.. table:: Worst read of each SRAM of ``dfp100`` and ``dfp100_sram`` at ss_100C_1v60, ns (run R022)

   ======================================== ================= ================
   SRAM                                     read setup before read setup after
   ======================================== ================= ================
   u_bank[0].u_accum.u_sram_period0.u_macro -5.471            -4.275
   u_bank[0].u_accum.u_sram_period1.u_macro -5.044            -4.311
   u_bank[1].u_accum.u_sram_period0.u_macro -5.478            -4.066
   u_bank[1].u_accum.u_sram_period1.u_macro -5.674            -5.674
   u_line_buffer.u_sram_row0.u_macro        -6.770            -6.767
   u_line_buffer.u_sram_row1.u_macro        -5.777            -5.779
   ======================================== ================= ================

2.4 Layout pictures
-------------------

The stages' layouts: ``runs/images/r022_dfp_sram.png``,
``r022_dfp_eco_sram.png``, ``r022_dfp4_sram.png``, ``r022_dfp4_eco_sram.png``
and ``r022_dfp100_sram.png``. The moved registers stand in the rows beside
each bank SRAM's read edge, south of row A and north of row B.

.. image:: images/r022_dfp4_sram.png
   :width: 640

3. Clock phases and the stand-in check
======================================

The stand-in check of the views, ``make sram-resim-check``, now runs the
views' worst case: port 1 reads while port 0 writes the other word of the
same row, and both ports access the macro at the next edge, so that the
read data is lost. It passes at every corner within its 5%, and
``make sram-resim-check-fail`` fails at every corner on a view whose read
arc is 20% short (``doc/sram_views.rst`` section 8).

.. table:: Stand-in check of the views, the view's figure against ngspice (clock slew 0.10 ns, 0.02 pF)

   ============ =========== ========= =============== ================
   Corner       Read valid  Read lost 20%-short view  Short read run
   ============ =========== ========= =============== ================
   ss_100C_1v60 +0.2%       -3.4%     -19.8%, fails   1,576 s, 918 MB
   tt_025C_1v80 -3.9%       +1.8%     -23.1%, fails   1,352 s, 918 MB
   ff_n40C_1v95 -0.4%       +0.6%     -20.3%, fails   2,540 s, 918 MB
   ============ =========== ========= =============== ================

The clocks' least phases were searched with phase decks (``make
sram-phases``, ``char/phase_search.py``, ``doc/sram_views.rst`` section 11):
the worst read with opposite data on the bitlines, a same-row write and an
access after it. One deck a corner was timed first (2,084 s at ss, 1,924 s
at tt and 3,727 s at ff, 918 MB each), which set the steps. Every address
bit was taken at the views' setup and hold at all three corners.

.. table:: Least clock phases of the macro

   ============ ========== ========= ============ ========================
   Corner       Least high Least low Least period Period deck
   ============ ========== ========= ============ ========================
   ss_100C_1v60 5.35 ns    9.50 ns   14.85 ns     5.35 / 9.50 ns, passes
   tt_025C_1v80 2.25 ns    4.65 ns   6.90 ns      2.25 / 4.65 ns, passes
   ff_n40C_1v95 1.55 ns    3.50 ns   open         1.55 / 3.50 ns, fails;
                                                  1.55 / 4.00 ns passes
   ============ ========== ========= ============ ========================

The steps were 1.65 ns at ss, 0.2 ns at tt and 0.6 ns at ff (the failing
ends: 3.70 and 8.00 ns at ss, 2.10 and 4.45 ns at tt, 1.05 and 2.95 ns at
ff). At the slow corner no deck passed on the view's own read-valid arc:
after a read of zeros on the same bitlines, the read at 0.03 pF crosses
half the supply 9.29 to 9.48 ns after the falling edge, 6% to 9% later
than the view's 8.74 ns, so that corner was judged on the deck's own read,
and the slow view's read arc is short for that pattern (listed as open in
``signoff/pending`` and ``doc/sram_views.rst`` section 11). The slow and
typical views carry the searched phases and periods (commit 8391a9c); the
fast view keeps its derived 4.00, 3.85 and 7.85 ns. ``signoff run
signoff/sram256x32.toml --only lock,liberty,rebuilt`` ends SIGNOFF PARTIAL
with lock, liberty and rebuilt passed: the committed views equal those
rebuilt from the characterisation's results and the search by
``char/write_liberty.py``.

With these figures the read sets every product's read-limited period at
both corners (section 4), and no high phase of ``clk`` lets a product's
read close at the slow corner, where the macro needs 5.35 ns of it.

4. Reach of each product
========================

The lever table, the read-limited periods and the longest high phases of
the released databases are in ``doc/sram_views.rst`` section 10 and
``doc/integration.rst`` section 8, from ``make read-reach`` (84 timing runs
on the sign-off parasitics of R021, two at a time with four threads, about
40 s and 1.35 GB each). The trees' stages are 3.1 times slower at the slow
corner than at the fast one (1,556 to 2,124 stages a tree, with the 5%
OCV), so the fast corner's hold would allow 4.5 to 4.7 ns of lead at the
slow corner; the 0.6 ns skew limit binds instead, and every product's bound
stays negative (-2.54 ns on ``dfp4`` to -4.10 ns on ``dfp100`` with the
SRAM at 5%). The same runs on the stages give the periods after the stage.
Each period was checked by a run at that period, whose read setup slack
was +0.001 to +0.005 ns.

.. table:: Read-limited period at 50% duty before and after the stage, SRAM at 5% (T - 2 x slack, ns, and MHz)

   ========= ============== ============== ============== ==============
   Product   ss, released   ss, stage      tt, released   tt, stage
   ========= ============== ============== ============== ==============
   dfp       22.88, 43.7    22.87, 43.7    13.64, 73.3    13.64, 73.3
   dfp_eco   22.88, 43.7    22.88, 43.7    13.64, 73.3    13.64, 73.3
   dfp4      21.96, 45.5    21.46, 46.6    13.01, 76.9    12.84, 77.9
   dfp4_eco  21.96, 45.5    21.96, 45.5    13.01, 76.9    13.03, 76.7
   dfp100    23.55, 42.5    23.54, 42.5    13.94, 71.7    13.94, 71.7
   ========= ============== ============== ============== ==============

The stages move each product's period little, since each product's worst
read stays with registers that could not move. The macro's least period
and twice its least low phase are the other terms of the read-limited
period (section 3).

5. Hand-off
===========

``make handoff`` builds the timing views, clock figures and read-back of
every block on the project's SRAM views by corner, in the hand-off step
(``doc/integration.rst`` section 8 lists what each file rests on). The
constraints are written on the project's view and name the SRAM cell in
any library, so its derate holds on each corner's view: 10% on the
released databases, 5% on the stages. In the release run all eleven
databases were read back; the read-back's slow-corner timing gives the
SRAM read's miss (-5.275 ns on ``dfp``, -4.853 ns on ``dfp_sram``), where
release 1.4's hand-off, on the kit's view, missed it. ``make
handoff-views-fail-check`` refuses a hand-off whose slow corner takes the
kit's view.

6. Review
=========

Findings V1 to V9 came with section 14.1 of the plan. The changed plan (the
stage) was reviewed by a fresh reader with only the requirements and the
plan; its findings B1 to B5 are in ``doc/design_review.rst`` section 9, each
with the run or check that covers it.

7. Release run
==============

The release run was made in a clean clone of the repository with an empty
``build/`` (a link to a new cache folder) and the shared lock beside it.
The flows of all six released databases were built first, at commit
d492d63, and came out byte for byte as in the development build (DEF
SHA-256 0765786b, 8e5599f3, 14cc1e47, 9f0e6e25, e50a235f and bc22d982 for
``dfp``, ``dfp_eco``, ``dfp_rev11``, ``dfp4``, ``dfp4_eco`` and ``dfp100``),
no flow input having changed since release 1.4. The clone was then brought
to later commits with ``git pull`` between steps: the stages and their own
checks ran at d00269e, the hand-off at 981883c, and the release bars of the
stages at 4043400, once their records were committed. The five stage DEFs
came out byte for byte as in the development build, where their sign-off
runs with ``--record`` were made (55cd2da2, d571be03, f99f6a36, bcd134c5
and 1b9c6aee). Wall time and peak memory are those of
``scripts/peak_memory.py`` around each step. At most two sign-off runs ran
side by side, beside the phase search (four to six ngspice runs).

.. table:: Steps of the release run

   ================================================== ========= ======== =================================================
   Step                                               Wall time Peak     Result
   ================================================== ========= ======== =================================================
   ``make final eco rev-synth rev11``                 306 s     1.2 GB   exit 0; three DEFs as released
   ``make dfp4-final dfp4-eco``                       331 s     1.6 GB   exit 0; two DEFs as released
   ``make dfp100-final``                              226 s     1.2 GB   exit 0; DEF as released
   ``make stage-checks``                              355 s     1.7 GB   exit 0; proof EQUIVALENT, clock within limits,
                                                                         shift-mode hold passes at both corners
   ``make stage-checks STAGE_FROM=eco``               363 s     2.0 GB   exit 0; the same
   ``make dfp4-stage-checks``                         314 s     2.3 GB   exit 0; the same
   ``make dfp4-stage-checks STAGE_FROM=eco``          290 s     2.0 GB   exit 0; the same
   ``make dfp100-stage-checks``                       296 s     1.6 GB   exit 0; the same
   ``make handoff``                                   610 s     1.3 GB   exit 0; eleven databases read back, both
                                                                         failing cases refused
   ``dfp_eco --release``                              1,597 s   18.4 GB  SIGNOFF FAIL, 29 passed; failed: slack, electrical
   ``dfp_rev11 --release``                            1,460 s   16.1 GB  SIGNOFF FAIL, 29 passed; failed: slack, electrical
   ``dfp4_eco --release``                             1,784 s   20.8 GB  SIGNOFF FAIL, 29 passed; failed: slack, electrical
   ``dfp_sram --release``                             1,438 s   17.4 GB  SIGNOFF FAIL, 29 passed; failed: slack, electrical
   ``dfp_eco_sram --release``                         1,397 s   16.5 GB  SIGNOFF FAIL, 29 passed; failed: slack, electrical
   ``dfp4_sram --release``                            1,745 s   19.9 GB  SIGNOFF FAIL, 29 passed; failed: slack, electrical
   ``dfp4_eco_sram --release``                        1,885 s   19.9 GB  SIGNOFF FAIL, 29 passed; failed: slack, electrical
   ``dfp100_sram --release``                          1,859 s   18.8 GB  SIGNOFF FAIL, 28 passed; failed: rtl, slack,
                                                                         electrical
   ================================================== ========= ======== =================================================

The release bars are ``signoff run signoff/NAME.toml --release`` of each
configuration, each with its own ``--out``; at most two ran side by side.
Every bar fails only on the open items of ``signoff/pending`` (the read,
the macro's pulse width and period, its read-output slew, and on
``dfp100_sram`` the ``rtl`` check), which the release bars do not accept;
``record`` passed on each. The bars of ``dfp``, ``dfp4`` and ``dfp100``
were run in R021 on the same DEFs and were not run again. The project's CI
(``.ci/run``) was run once in a clean clone at commit ab140ff with an empty
``HOME``: 35 steps passed, none failed, in 19 min 10 s.

A first ``make handoff`` at d00269e (673 s, exit 0) wrote constraints that
named the SRAM's cell in the kit's library; its commit 981883c names it in
any library and carries the stages' 5%, and the hand-off was made again.

8. Not run, and weaknesses
==========================

* The SRAM views were not characterised again from ngspice in the release
  run (2.8 hours on 15 cores in R021), and the phase search ran once, in
  the development build. The slow and typical views were rebuilt there by
  ``char/write_liberty.py`` from the characterisation's results and the
  search, and sign-off's ``rebuilt`` check found them equal to the
  committed ones. Every release bar ran on the views of
  commit 4043400 or earlier, before the search's phases were written into them;
  the views differ only in their pulse widths and periods.
* ``make signoff``, ``make signoff-dfp4`` and ``make signoff-dfp100`` were
  not run as whole targets in the release run: their flows, stages, own
  checks and hand-off ran (section 7), and the stages' sign-off runs were
  those of the development build; the released databases' sign-off runs
  are those of R021, on the same DEFs byte for byte.
* The release bars of ``dfp``, ``dfp4`` and ``dfp100`` were not run again
  (R021 ran them on the same DEFs: SIGNOFF FAIL on the open items).
* The read nets drive the read-data registers with 1.3 to 2.9 ns of slew at
  the slow corner, past the flops' characterised input range, so the
  read's setup is extrapolated before and after the stage (finding B4).
* The stage's delay estimates of its clock branches come from trials
  (0.55 ns for a trunk and leaf, 0.65 and 0.80 ns for the delay cells);
  the project's clock check on the routed stage is what holds the limits.
* ``dfp4_sram``'s hold margin is +0.026 ns in sign-off, against the
  stage's own +0.051 ns; the stage pads to 0.05 ns on its own extraction.
* Sign-off's clock skew figure of ``dfp_sram`` is 0.611 ns (released
  0.572 ns) with its derates; the project's check, which the limit of
  0.6 ns refers to, reads 0.490 ns.
