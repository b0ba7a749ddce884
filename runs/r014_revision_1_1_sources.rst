=====================================
R014 Revision 1.1 sources sign-off
=====================================

1. Run
======

Revision 1.1 of the interface sends depth 0 with every confidence of 0 and
changes the ID to ``0x0DF00002``. In ``dfp_depth_out`` the depth field of the
stream word is now 0 when the confidence field beside it is 0, and
``ID_VALUE`` in ``dfp_pkg`` changed. A first version gated ``px_depth``'s
next value in ``dfp_depth``; the gate was moved after the pixel registers,
where the path has about 9 ns of slack at 12.5 ns against 0.5 ns at
``px_depth``'s input, so that the change can be made in metal. The release
1.0 copies of both changed files stay in ``rtl/release_1_0/`` for the base
and timing-ECO configurations. At commit d5f0129 the sources of both were
signed off side by side, each with ``--only design,bench,coverage,mutants``
and 4 threads, and ``make revision-bench-check`` was run.

.. table:: Steps

   ================================================== ========= ================
   Step                                               Wall time Result
   ================================================== ========= ================
   ``signoff/dfp.toml`` (release 1.0 RTL, +rev=1.0)   222 s     4 checks pass
   ``signoff/dfp_rev11.toml`` (revision 1.1 RTL)      213 s     4 checks pass
   ``make revision-bench-check``                      2.6 s     pass
   ================================================== ========= ================

Both sign-off runs end ``SIGNOFF PARTIAL``, as every run with ``--only``
does, with design, bench, coverage and mutants passed. The first version of
the change, at ``px_depth``, passed the same four checks on the same bench
at commit 7484f64.

2. Coverage and mutants
=======================

The two configurations give the same figures.

.. table:: Sign-off figures of the sources

   ========================= ========================= =========================
   Figure                    Release 1.0 (base)        Revision 1.1
   ========================= ========================= =========================
   lines                     100% (1,155 of 1,155)     100% (1,155 of 1,155)
   branches                  99.83% (581 of 582)       99.83% (581 of 582)
   mutants, general set      30 of 30 caught           30 of 30 caught
   mutants, control logic    18 of 20 caught           18 of 20 caught
   ========================= ========================= =========================

The two control survivors are those of R009 (``phase_valid`` without reset
in ``dfp_event_lane``, ``access`` stuck at 1 in ``dfp_regs``). The draw has
no mutant in the new gate (``dfp_depth_out.sv`` line 88), so it was probed
by hand (section 4).

3. Confidence-0 pixels
======================

Each revision 1.1 run printed the pixels that it checked with confidence 0
and a computed depth other than 0, all sent with depth 0. The table gives
them with their causes. A pixel may have more than one cause.

.. table:: Confidence-0 pixels with a computed depth, revision 1.1 runs

   ========== ====== ======== ======= ======== ====== ====== ======= ===== ======
   Run        Pixels CONF_MIN Level 0 WRAP_TOL By 1   Held   Written At    Absent
   ========== ====== ======== ======= ======== ====== ====== ======= ===== ======
   workload   135    2        0       134      0      0      0       0     0
   fullload   1,408  1,408    0       863      0      0      0       0     0
   random 1   285    146      0       142      0      21     235     0     0
   random 2   251    19       0       234      0      27     128     0     0
   collide    573    573      0       0        0      0      0       0     2
   forward    583    0        513     70       0      0      0       0     0
   rowend     272    0        0       272      0      0      0       0     0
   reset      358    0        2       358      2      0      0       1     0
   frame      3,690  0        46      3,657    1      0      0       6     0
   overrun    533    0        0       533      0      90     0       0     47
   saturate   992    527      266     207      32     0      0       32    20
   regs       925    123      0       924      0      0      39      1     0
   ========== ====== ======== ======= ======== ====== ====== ======= ===== ======

Columns: below ``CONF_MIN``; level 0 at ``CONF_MIN`` 0; error over
``WRAP_TOL``; over it by exactly 1; held by ``depth_ready``; in a pass during
which ``CONF_MIN`` or ``WRAP_TOL`` was written; and, outside the count,
pixels with an error of exactly ``WRAP_TOL`` that kept their depth, and
absent centres. The release 1.0 runs reached the same pixels and checked
that each kept its computed depth.

4. Failure of the revision 1.1 bench on release 1.0
===================================================

``make revision-bench-check`` ran the revision 1.1 bench on the release 1.0
RTL. The forward run, which reads no register, failed on the depth, and the
regs run failed on the ID first. The bench's messages, without the
simulator's prefix, were:

::

   row 0 column 4 sent with confidence 0 and depth 65528 (cycle 1070)        (forward)
   row 0 column 16 sent with confidence 0 and depth 65535 (cycle 1094)
   row 0 column 18 sent with confidence 0 and depth 65528 (cycle 1098)
   row 0 column 22 sent with confidence 0 and depth 65535 (cycle 1106)
   BENCH FAIL (591 errors)
   ID read 0df00001, expected 0df00002                                       (regs)
   BENCH FAIL (941 errors)

Both runs then passed on the revision 1.1 RTL. With the bench's default set
to release 1.0, the target failed at its first step, because the release 1.0
RTL passed.

Changes to the new gate were built by hand, each in a copy of
``dfp_depth_out.sv``, and run through the twelve runs of the revision 1.1
bench in the simulator. Each was caught, as the table shows.

.. table:: Changes to the gate of the depth field tried by hand

   ================================================ ======================================
   Change                                           Runs that fail
   ================================================ ======================================
   gate taken out (release 1.0)                     all twelve
   condition inverted                               all twelve
   confidence bit 0 left out of the zero test       saturate
   confidence bit 1 left out                        reset, frame, saturate
   confidence bit 2 left out                        reset, frame, saturate
   confidence bit 3 left out                        reset, frame, saturate
   confidence bit 4 left out                        rowend, reset, frame, overrun,
                                                    saturate, regs
   confidence bit 5 left out                        random (both), rowend, reset, frame,
                                                    saturate
   confidence bit 6 left out                        random (both), forward, rowend, frame,
                                                    overrun, saturate
   confidence bit 7 left out                        random (both), rowend, frame, overrun,
                                                    saturate, regs
   ================================================ ======================================

Bit 0 is caught by the saturate run alone, through the row of confidences 1,
2, 4 to 128 that was added for the first version, after bit 0 had survived
every run there.

5. Not checked
==============

This run covers the sources only. The layout of revision 1.1, its proofs
and its gate-level simulation are in R015. The hand trials are not repeated
by CI.
