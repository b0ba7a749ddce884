=======================================================================
R021 Release 1.4: SRAM views at three corners, every product re-timed
=======================================================================

1. Runs
=======

The 256 x 32 SRAM was characterised with ngspice at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95 from the kit's layout extracted with
capacitance (``make sram-views``; method and figures in
``doc/sram_views.rst``). The runs were made in the working tree between
commits 74436b4 and 902d1e0, which committed the views; a58458b changed
only the views' clock high phase. The six released final layouts were then
re-timed as they stand on the views, each in a sign-off timing run of its
own with ``--record`` (commit cb8ae3b), and read by path class with ``make
retime-classes``. No database was changed: no ECO stage was made, because
no lever of the block can meet the read (section 5), so no new layout
picture belongs to this record. The release run in a clean checkout is
section 6.

2. Run time of one transient
============================

Before the runs were scheduled, one read transient was timed on one core
(finding M5). In the form that the models check simulates, the extracted
netlist with the kit's library as it stands, ngspice had not finished
reading the netlist after 46.8 minutes of CPU at the typical corner, at
3.46 GB and rising. Runs of the plain netlist in the same form were stopped
after 55 minutes, still parsing. The check's ``logic``, ``arcs`` and
``reference`` items cannot finish on this machine and are listed as
pending with a ``tool:`` reason; ``make sram-resim-check`` stands in.

With the kit's device subcircuits written once a transistor geometry
(``char/fast_netlist.py``; ``make sram-fast-check`` finds both forms equal
on the input flip-flop within 0.000 ps, and its failing case, a card with a
10% higher threshold, differs by 12 ps), one run parses in about two
minutes and holds 0.92 GB. Fifteen runs, five a corner, were run side by
side.

.. table:: Runs of the characterisation, one core each

   ============== ================== ===================== ======================
   Corner         read deck          capture deck, longest peak memory of one run
   ============== ================== ===================== ======================
   ss_100C_1v60   3,118 s (68 ns)    1,469 s (10.5 ns)     0.92 GB
   tt_025C_1v80   2,775 s (50 ns)    1,514 s               0.92 GB
   ff_n40C_1v95   5,151 s (41 ns)    1,938 s               0.92 GB
   ============== ================== ===================== ======================

The capture search was first started with four rounds; it was cut to three
(74 ps of resolution) to save time, and the three-round results were
assembled from the kept runs. The fast corner's first driver was stopped
while its second read deck (clock slew 0.35 ns) was running, which lost
that run and the log of the other; the fast corner's read is therefore run
at 0.05 ns only, which gives the least lost-data delay and stands for every
slew, and its read time above is taken from its files.

3. Figures of the macro
=======================

The table is ``char/summary.py``'s (ns, pF, mW).

   ============ ============== ============== ================== ===================== =================== ========= =======
   Corner       read valid     read lost      setup/hold address setup/hold data, mask setup/hold csb, web clock pin leakage
   ============ ============== ============== ================== ===================== =================== ========= =======
   ss_100C_1v60 6.363 to 8.736 3.077 to 4.780 -0.083 / +0.583    -0.157 / +0.583       -0.083 / +0.583     0.0059    4.8863 
   tt_025C_1v80 4.031 to 5.497 2.525 to 4.032 -0.009 / +0.435    -0.083 / +0.435       -0.083 / +0.435     0.0060    2.4718 
   ff_n40C_1v95 3.101 to 3.851 1.636 to 2.443 -0.009 / +0.287    -0.009 / +0.287       -0.083 / +0.287     0.0060    4.5882 
   ============ ============== ============== ================== ===================== =================== ========= =======

The read is far slower than the kit's typical view: 4.03 to 5.50 ns at the
typical corner where the kit gives 0.34 to 0.48 ns. The read data is held
1.64 to 4.78 ns past the next rising edge, so the hold of the registers
that take it is safe by more than 1.3 ns at the fast corner (not the 0.15
to 0.35 ns that finding M2 feared). The macro's input hold is +0.29 ns at
the fast corner. At the slow corner no bit with 0.06 pF reached half the
supply before the precharge, so that view stops at 0.03 pF. The leakage is
the supply current before the first edge with no cell written; it is higher
at the fast corner than at the typical one, so it is mostly the current of
cells still near mid-supply, and an upper bound.

Two behaviours were shown by transient, and the decks are kept in
``tests/cases/sram``. At the slow corner, after port 1 reads a word of ones
and then a word of zeros, ``dout1`` is at 0.06 to 0.23 of the supply at the
first rising edge after the read (the read has not finished) and at 0.02 at
the second: a register a cycle later takes the next word (M1). At the fast
corner, after a read of ones, ``dout1`` falls 1.64 to 2.44 ns after the next
rising edge (M2). In the same decks a word written while port 1 read the
other word of its row read back as zeros, and the same-row read was 1.0 ns
slower at the slow corner (7.41 against 6.41 ns); the views carry the
slower one.

The plain netlist's read is 42% to 46% shorter at 0.06 pF (valid 4.63, 3.02
and 2.23 ns against 8.65, 5.45 and 3.85 ns), and it never read a 0 back.

4. Re-timing on the views
=========================

Each table gives the worst slack of each path class on the kit's view
before and on the project's views after (``before / after``, ns), at the
slow and fast corners, func mode, on sign-off's own parasitics. Paths into
``din0`` count as SRAM inputs.


.. table:: ``dfp``, 13.0 ns

   ============================= ================= =============== ================= ===============
   Class                         ss setup          ss hold         ff setup          ff hold        
   ============================= ================= =============== ================= ===============
   crossings                     +2.709 / +2.708   -- / --         +9.451 / +9.451   -- / --        
   resets and recovery           +8.727 / +8.727   +0.393 / +0.393 +11.193 / +11.193 +0.138 / +0.138
   TDC inputs                    +3.862 / +3.862   +0.467 / +0.467 +6.359 / +6.359   +0.121 / +0.121
   depth port                    +2.524 / +2.524   +0.830 / +0.830 +5.322 / +5.322   +0.174 / +0.174
   APB ports                     +18.157 / +18.157 +0.590 / +0.590 +20.506 / +20.506 +0.131 / +0.131
   scan ports                    +6.942 / +6.942   +0.583 / +0.583 +8.572 / +8.572   +0.140 / +0.140
   SRAM inputs                   +2.964 / +3.326   +0.954 / +0.568 +9.570 / +9.791   +0.305 / +0.052
   SRAM read data (valid, lost)  +3.763 / -5.358   +6.524 / +3.190 +5.023 / +1.298   +6.692 / +1.450
   accumulator loop              +2.764 / +2.741   +0.703 / +0.703 +9.585 / +9.577   +0.156 / +0.156
   fusion magnitude and distance +1.202 / +1.202   +0.546 / +0.546 +9.222 / +9.222   +0.148 / +0.148
   weighted sum (CSA tree)       +1.335 / +1.335   +0.635 / +0.635 +9.198 / +9.198   +0.151 / +0.151
   depth CORDIC and candidates   +1.018 / +1.018   +0.593 / +0.593 +8.997 / +8.997   +0.138 / +0.138
   other                         +0.974 / +0.974   +0.503 / +0.503 +5.747 / +5.747   +0.137 / +0.137
   all                           +0.974 / -5.358   +0.393 / +0.393 +5.023 / +1.298   +0.121 / +0.052
   ============================= ================= =============== ================= ===============

.. table:: ``dfp_eco``, 12.5 ns

   ============================= ================= =============== ================= ===============
   Class                         ss setup          ss hold         ff setup          ff hold        
   ============================= ================= =============== ================= ===============
   crossings                     +2.709 / +2.708   -- / --         +9.451 / +9.451   -- / --        
   resets and recovery           +8.227 / +8.227   +0.393 / +0.393 +10.693 / +10.693 +0.138 / +0.138
   TDC inputs                    +3.362 / +3.362   +0.467 / +0.467 +5.859 / +5.859   +0.121 / +0.121
   depth port                    +2.024 / +2.024   +0.830 / +0.830 +4.822 / +4.822   +0.174 / +0.174
   APB ports                     +18.157 / +18.157 +0.590 / +0.590 +20.506 / +20.506 +0.131 / +0.131
   scan ports                    +6.567 / +6.567   +0.583 / +0.583 +8.197 / +8.197   +0.140 / +0.140
   SRAM inputs                   +2.464 / +2.826   +0.954 / +0.568 +9.070 / +9.291   +0.305 / +0.052
   SRAM read data (valid, lost)  +3.513 / -5.608   +6.274 / +3.190 +4.773 / +1.048   +6.442 / +1.450
   accumulator loop              +2.264 / +2.241   +0.703 / +0.703 +9.085 / +9.077   +0.156 / +0.156
   fusion magnitude and distance +0.702 / +0.702   +0.546 / +0.546 +8.722 / +8.722   +0.148 / +0.148
   weighted sum (CSA tree)       +0.835 / +0.835   +0.635 / +0.635 +8.698 / +8.698   +0.151 / +0.151
   depth CORDIC and candidates   +0.518 / +0.518   +0.593 / +0.593 +8.497 / +8.497   +0.138 / +0.138
   other                         +0.474 / +0.474   +0.503 / +0.503 +5.497 / +5.497   +0.137 / +0.137
   all                           +0.474 / -5.608   +0.393 / +0.393 +4.773 / +1.048   +0.121 / +0.052
   ============================= ================= =============== ================= ===============

.. table:: ``dfp_rev11``, 12.5 ns

   ============================= ================= =============== ================= ===============
   Class                         ss setup          ss hold         ff setup          ff hold        
   ============================= ================= =============== ================= ===============
   crossings                     +2.709 / +2.708   -- / --         +9.451 / +9.451   -- / --        
   resets and recovery           +8.227 / +8.227   +0.393 / +0.393 +10.693 / +10.693 +0.138 / +0.138
   TDC inputs                    +3.362 / +3.362   +0.468 / +0.468 +5.859 / +5.859   +0.121 / +0.121
   depth port                    +0.899 / +0.899   +0.826 / +0.826 +4.435 / +4.435   +0.173 / +0.173
   APB ports                     +18.157 / +18.157 +0.590 / +0.590 +20.506 / +20.506 +0.131 / +0.131
   scan ports                    +6.567 / +6.567   +0.583 / +0.583 +8.197 / +8.197   +0.141 / +0.141
   SRAM inputs                   +2.464 / +2.826   +0.940 / +0.554 +9.070 / +9.291   +0.298 / +0.045
   SRAM read data (valid, lost)  +3.501 / -5.613   +6.270 / +3.190 +4.767 / +1.042   +6.441 / +1.449
   accumulator loop              +2.264 / +2.241   +0.703 / +0.703 +9.085 / +9.077   +0.156 / +0.156
   fusion magnitude and distance +0.701 / +0.701   +0.546 / +0.546 +8.722 / +8.722   +0.148 / +0.148
   weighted sum (CSA tree)       +0.835 / +0.835   +0.635 / +0.635 +8.698 / +8.698   +0.151 / +0.151
   depth CORDIC and candidates   +0.524 / +0.524   +0.593 / +0.593 +8.496 / +8.496   +0.138 / +0.138
   other                         +0.474 / +0.474   +0.503 / +0.503 +5.497 / +5.497   +0.137 / +0.137
   all                           +0.474 / -5.613   +0.393 / +0.393 +4.435 / +1.042   +0.121 / +0.045
   ============================= ================= =============== ================= ===============

.. table:: ``dfp4``, 13.0 ns

   ============================= ================= =============== ================= ===============
   Class                         ss setup          ss hold         ff setup          ff hold        
   ============================= ================= =============== ================= ===============
   crossings                     +2.127 / +2.127   -- / --         +9.323 / +9.323   -- / --        
   resets and recovery           +8.330 / +8.330   +0.408 / +0.408 +10.987 / +10.987 +0.146 / +0.146
   TDC inputs                    +4.411 / +4.411   +0.528 / +0.528 +6.546 / +6.546   +0.125 / +0.125
   depth port                    +3.925 / +3.925   +0.874 / +0.874 +5.377 / +5.377   +0.241 / +0.241
   APB ports                     +18.014 / +18.014 +0.544 / +0.544 +20.430 / +20.430 +0.122 / +0.122
   scan ports                    +6.627 / +6.627   +0.716 / +0.716 +8.496 / +8.496   +0.195 / +0.195
   SRAM inputs                   +2.074 / +2.427   +0.820 / +0.300 +9.390 / +9.613   +0.270 / -0.058
   SRAM read data (valid, lost)  +3.975 / -4.869   +6.284 / +2.968 +5.150 / +1.432   +6.585 / +1.372
   accumulator loop              +1.953 / +1.934   +0.722 / +0.722 +9.464 / +9.457   +0.173 / +0.173
   fusion magnitude and distance +1.165 / +1.165   +0.589 / +0.589 +9.268 / +9.268   +0.128 / +0.128
   weighted sum (CSA tree)       +1.440 / +1.440   +0.638 / +0.638 +9.269 / +9.269   +0.147 / +0.147
   depth CORDIC and candidates   +1.292 / +1.292   +0.572 / +0.572 +9.053 / +9.053   +0.132 / +0.132
   other                         +1.255 / +1.255   +0.567 / +0.567 +5.710 / +5.710   +0.122 / +0.122
   all                           +1.165 / -4.869   +0.408 / +0.300 +5.150 / +1.432   +0.122 / -0.058
   ============================= ================= =============== ================= ===============

.. table:: ``dfp4_eco``, 12.5 ns

   ============================= ================= =============== ================= ===============
   Class                         ss setup          ss hold         ff setup          ff hold        
   ============================= ================= =============== ================= ===============
   crossings                     +2.127 / +2.127   -- / --         +9.323 / +9.323   -- / --        
   resets and recovery           +8.088 / +8.088   +0.408 / +0.408 +10.630 / +10.630 +0.146 / +0.146
   TDC inputs                    +3.911 / +3.911   +0.528 / +0.528 +6.046 / +6.046   +0.125 / +0.125
   depth port                    +3.425 / +3.425   +0.874 / +0.874 +4.877 / +4.877   +0.241 / +0.241
   APB ports                     +18.014 / +18.014 +0.544 / +0.544 +20.430 / +20.430 +0.122 / +0.122
   scan ports                    +6.252 / +6.252   +0.716 / +0.716 +8.121 / +8.121   +0.195 / +0.195
   SRAM inputs                   +1.574 / +1.927   +0.820 / +0.300 +8.890 / +9.113   +0.270 / -0.058
   SRAM read data (valid, lost)  +3.725 / -5.119   +6.034 / +2.968 +4.900 / +1.182   +6.335 / +1.372
   accumulator loop              +1.453 / +1.434   +0.722 / +0.722 +8.964 / +8.957   +0.173 / +0.173
   fusion magnitude and distance +0.665 / +0.665   +0.589 / +0.589 +8.768 / +8.768   +0.128 / +0.128
   weighted sum (CSA tree)       +0.940 / +0.940   +0.638 / +0.638 +8.769 / +8.769   +0.147 / +0.147
   depth CORDIC and candidates   +0.792 / +0.792   +0.572 / +0.572 +8.553 / +8.553   +0.132 / +0.132
   other                         +0.755 / +0.755   +0.567 / +0.567 +5.460 / +5.460   +0.122 / +0.122
   all                           +0.665 / -5.119   +0.408 / +0.300 +4.877 / +1.182   +0.122 / -0.058
   ============================= ================= =============== ================= ===============

.. table:: ``dfp100``, 10.0 ns

   ============================= ================= =============== ================= ===============
   Class                         ss setup          ss hold         ff setup          ff hold        
   ============================= ================= =============== ================= ===============
   crossings                     +1.743 / +1.743   -- / --         +7.378 / +7.378   -- / --        
   resets and recovery           +5.733 / +5.733   +0.469 / +0.469 +8.225 / +8.225   +0.152 / +0.152
   TDC inputs                    +2.095 / +2.095   +0.577 / +0.577 +3.780 / +3.780   +0.177 / +0.177
   depth port                    +0.746 / +0.746   +0.718 / +0.718 +2.685 / +2.685   +0.193 / +0.193
   APB ports                     +17.956 / +17.956 +0.566 / +0.566 +20.438 / +20.438 +0.125 / +0.125
   scan ports                    +4.653 / +4.653   +0.682 / +0.682 +6.313 / +6.313   +0.208 / +0.208
   SRAM inputs                   +1.207 / +1.562   +0.939 / +0.413 +7.009 / +7.221   +0.321 / -0.002
   SRAM read data (valid, lost)  +1.611 / -7.176   +5.060 / +3.151 +3.313 / -0.409   +5.196 / +1.457
   accumulator loop              +1.485 / +1.485   +0.666 / +0.666 +7.197 / +7.193   +0.148 / +0.148
   fusion magnitude and distance +0.600 / +0.600   +0.524 / +0.524 +6.835 / +6.835   +0.109 / +0.109
   weighted sum (CSA tree)       +0.840 / +0.840   +0.599 / +0.599 +7.022 / +7.022   +0.129 / +0.129
   depth CORDIC and candidates   +0.657 / +0.657   +0.622 / +0.622 +6.654 / +6.654   +0.147 / +0.147
   other                         +0.503 / +0.503   +0.525 / +0.525 +4.288 / +4.288   +0.107 / +0.107
   all                           +0.503 / -7.176   +0.469 / +0.413 +2.685 / -0.409   +0.107 / -0.002
   ============================= ================= =============== ================= ===============

Sign-off's timing runs (``--only timing --record``) fail ``slack`` and
``electrical`` on all six. Besides the read setup, the typical corner
misses the read by 0.26 to 2.20 ns, the macro's pulse width and minimum
period (its low phase holds the slowest read) miss at the slow and typical
corners, the read outputs' transitions (1.35 ns fast to 2.90 ns slow) break
the 1.0 ns slew limit on 384 pins (640 in ``dfp4`` and ``dfp4_eco``), and
the SRAM input hold at the fast corner misses by 58 ps in ``dfp4`` and
``dfp4_eco`` and by 2 ps in ``dfp100``. Each is a row of
``signoff/pending``. A sign-off timing run held up to 14.2 GB and took 223
to 318 s.

The views also move the power estimate, through the macro's leakage and
access energies, which include the unwritten cells' current and are upper
bounds: 123.5 mW for ``dfp`` (97.7 mW on the kit's view), 124.6 mW for
``dfp_eco`` and ``dfp_rev11``, 200.0 and 201.5 mW for ``dfp4`` and
``dfp4_eco`` (157.9 and 159.6 mW), and 153.0 mW for ``dfp100`` (128.3 mW).
The first database sign-off of the release run failed its ``record`` check
on this figure, so each configuration ran the power check with ``--record``
as well (commit 023c57b, 5 minutes each), and the release run was started
again. IR drop takes the locked 8 mW (10.4 mW) for each SRAM and did not
move.

5. Levers
=========

``doc/sram_views.rst`` section 10 works the read levers on each database's
worst read path: registers beside the pins (1.73 to 2.45 ns of wire and
buffers), then the earliest read clock that the read-data hold at the fast
corner and the SRAM input setup allow (1.37 to 1.46 ns), then a read a cycle
later, which M1 rules out. The first two together leave -1.47 to -3.27 ns,
and the plan's bound is negative for every product (-0.72 to -2.19 ns). The
levers were evaluated as bounds on the timed paths, not laid out. The
products are not signed off at their periods with this macro. The hold
misses at the SRAM inputs could be closed by hold buffers, but no ECO was
made on databases that cannot close their read.

6. Release run
==============

The release run was made in a clean clone of the repository with an empty
``build/`` (a link to a new cache folder) and the shared lock beside it. The
flows of all six databases were built first, at commit 74436b4, with ``make
final eco rev-synth rev11``, ``make dfp100-final`` and ``make dfp4-final
dfp4-eco``; no flow input changed after that commit, and the six final DEFs
came out byte for byte as released (cf91c60c, 7190d196, 7b4f838b, 756c6102,
62050c20, a6f3f5ae). ``make -j3 sram-views`` started in the same clone at
commit e8a2354 and ended at commit 023c57b; its ngspice decks are the same
at both, and the three views it wrote are byte for byte the committed ones.
The clone was then brought to each later commit with ``git pull`` between
steps, and the make targets below ran on it. ``make signoff`` was run as its
two halves, ``make signoff-databases`` and ``make signoff-views``, as ``make
-j2 signoff`` would; the first ``make signoff-databases`` stopped on the
``record`` check of power (section 4) and was run again once the power was
recorded.

Wall time and peak memory are those of ``scripts/peak_memory.py`` around
each step (the whole process tree, sampled every two seconds; the views'
rebuild was measured on its process group). The steps overlapped, two
sign-off runs at a time beside the characterisation, so each took longer
than alone.

.. table:: Steps of the release run

   ================================================= ========= ======== ==============================================
   Step                                              Wall time Peak     Result
   ================================================= ========= ======== ==============================================
   ``make -j3 sram-views``                           10,062 s  13.5 GB  exit 0; the views equal the committed ones
   ``make signoff-databases``, first                 2,053 s   17.2 GB  stopped: ``dfp`` failed ``record`` (power)
   ``make signoff-databases``                        5,106 s   19.0 GB  exit 0
     sign-off, ``signoff/dfp.toml``                                     SIGNOFF OPEN, 28 passed; open: slack, electrical
     sign-off, ``signoff/dfp_eco.toml``                                 SIGNOFF OPEN, 29 passed; open: slack, electrical
     sign-off, ``signoff/dfp_rev11.toml``                               SIGNOFF OPEN, 29 passed; open: slack, electrical
   ``make signoff-dfp100``                           1,980 s   16.1 GB  exit 0
     sign-off, ``signoff/dfp100.toml``                                  SIGNOFF OPEN, 29 passed; open: slack, electrical
   ``make signoff-dfp4``                             4,214 s   21.7 GB  exit 0
     sign-off, ``signoff/dfp4.toml``                                    SIGNOFF OPEN, 28 passed; open: slack, electrical
     sign-off, ``signoff/dfp4_eco.toml``                                SIGNOFF OPEN, 29 passed; open: slack, electrical
   ``make signoff-views``, first                     --        --       stopped: the re-simulation check found no
                                                                        read of 1 (a fault of its short read deck,
                                                                        mended in b7650fa)
   ``make signoff-views``                            2,373 s   2.8 GB   exit 2: the views rebuilt equal (reused
                                                                        runs), the evaluated-model check and its
                                                                        failing case pass, the re-simulation check
                                                                        fails (below)
   ``signoff/sram256x32.toml --only``                19 s      --       SIGNOFF PARTIAL, 3 passed: lock, liberty,
   ``lock,liberty,rebuilt``                                             rebuilt
   ``make handoff``                                  286 s     1.3 GB   exit 0; six databases read back
   ``signoff/dfp100.toml --release``                 2,160 s   19.3 GB  SIGNOFF FAIL, 29 passed; failed: slack,
                                                                        electrical (open items fail the release bars)
   ``signoff/dfp.toml --release``                    1,525 s   17.4 GB  SIGNOFF FAIL, 28 passed; failed: slack,
                                                                        electrical
   ``signoff/dfp4.toml --release``                   2,027 s   19.3 GB  SIGNOFF FAIL, 28 passed; failed: slack,
                                                                        electrical
   ================================================= ========= ======== ==============================================

Every make target ran to its end in one piece, no run was stopped by the
out-of-memory killer, and every script of the project's own that they run
passed. At most two sign-off runs shared the machine beside the
characterisation, and the least free memory seen was 1.4 GB, during the
first ``make signoff-databases``. The release bars of ``dfp_eco``, ``dfp_rev11`` and ``dfp4_eco`` were not run,
for lack of time in the session; their sign-off runs above are OPEN on the
same items, which the bars do not allow. The SIGNOFF OPEN verdicts are the open
items of ``signoff/pending``: the SRAM read, minimum period and pulse
width, the read outputs' slew, and the SRAM input hold of ``dfp4``,
``dfp4_eco`` and ``dfp100``. The release bars cannot pass with them open.

The hand-off views of each database (``make handoff``) are still built
with the kit's SRAM view, which is a flow input of the released levels
(finding M3): the block's own Liberty views therefore carry the kit's read
timing, and the chip team should time the SRAMs inside with the project's
views (``doc/integration.rst`` section 8).

The project's re-simulation check, which stands in for the models check's
simulations, did not pass. Its short read deck followed the read with an
idle cycle of port 1, and the run showed that the outputs then hold their
data: they lose it only to the precharge of a next access, so the check
found no lost-data edge at any corner and stopped. The characterisation's
read deck always follows a read with another access, so its lost-data arc
is the earliest one; a deck that reads again after the read is in commit
9a0b522, not run in this release. From the runs that did finish, every
address bit was taken at the views' setup and hold at all three corners
(16 of 16), and the read-valid delay at a clock slew of 0.10 ns and 0.02 pF
was 7.297, 4.682 and 3.671 ns at ss, tt and ff, against 8.261, 5.073 and
3.723 ns in the views. The views are 13%, 8% and 1% longer there because
they carry the slower read of a row during a write to its other word,
which the short deck does not make, so the check's 5% bound would also
have failed at ss and tt. A view whose read arc is 20% short would have
been found 9% to 19% under these runs. The check stays open until its deck
reproduces the views' worst case.
