==========================
R012 Release 1.0
==========================

1. Run
======

Commit 67f382b was cloned into an empty folder, with ``build/`` a link to an
empty cache folder, and run in four steps: ``make signoff``, ``make
handoff``, then ``signoff run signoff/dfp.toml --release`` and ``signoff run
signoff/dfp_eco.toml --release``, each with its own ``--out``. The two
release runs went side by side with 7 cores each, the ECO one started two
minutes after the base. Every step ended with exit 0, after a first start of
the release runs that the sign-off command refused (section 2).

.. table:: Steps of the release run

   ============================================= ========= =============================
   Step                                          Wall time Result
   ============================================= ========= =============================
   ``make signoff``, whole                       2,458 s   exit 0
     SRAM views, synthesis, layout to GDS        126 s     --
     ``clock-final``                             3 s       clock report: pass
     ``scan-sim``, ``xprop-sim`` (final netlist) 4 s       pass
     ``synth-equiv``                             11 s      equivalent
     ``final-equiv``                             112 s     equivalent
     ``final-equiv-fail-check``                  27 s      not equivalent, as it must be
     ``shift-hold``, ``shift-hold-fail-check``   17 s      pass, and fails as it must
     sign-off, ``signoff/dfp.toml``              1,052 s   SIGNOFF PASS
     ``eco`` (round 1 and its GDS)               29 s      0 cells changed
     ``eco-equiv``                               96 s      equivalent
     ``eco-shift-hold``                          6 s       pass
     sign-off, ``signoff/dfp_eco.toml``          967 s     SIGNOFF PASS
   ``make handoff``                              58 s      views read back, pass
   ``signoff/dfp.toml --release``                1,004 s   SIGNOFF PASS
   ``signoff/dfp_eco.toml --release``            1,042 s   SIGNOFF PASS
   ============================================= ========= =============================

The times of ``make signoff``'s parts come from time stamps on its output
lines. For its first nine minutes ``make signoff`` shared the machine with a
CI run (``.ci/run``, clean clone, empty ``HOME``) of the same commit, which
passed: ``ci: 15 passed, 0 failed`` in 8 min 50 s. The two release runs
shared the machine with each other.

2. Verdicts
===========

::

   SIGNOFF PASS dfp: 30 passed; not applicable: frozen, rebuilt, levels, faults       (make signoff)
   SIGNOFF PASS dfp_eco: 31 passed; not applicable: rebuilt, levels, faults           (make signoff)
   SIGNOFF PASS dfp: 30 passed; not applicable: frozen, rebuilt, levels, faults       (--release)
   SIGNOFF PASS dfp_eco: 31 passed; not applicable: rebuilt, levels, faults           (--release)

The release bars passed on both configurations with nothing open, and
``signoff/pending`` does not exist. The ``record`` check passed in all four
runs, against R011's record. A first start of the release runs with
``--record`` was refused at once (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``), so
``runs/signoff.csv`` stays as run R011 wrote it. Every figure
that it holds was compared by the two ``make signoff`` runs and the two
release runs, and each equals the R011 value to the digits recorded.

The project's own checks in ``make signoff`` printed:

::

   clock report: pass                       (base, flow SPEF: latest sink 2.817 ns, mean 2.663, skew 0.343)
   SCAN SIM PASS: 8 chains flushed in 2044 cycles
   XPROP SIM PASS
   SHIFT-HOLD PASS: slow, 6 lockup latches  (base and ECO)
   SHIFT-HOLD PASS: fast, 6 lockup latches  (base and ECO)
   shift-hold-fail-check: the bypassed lockup latch was found
   final-equiv-fail-check: the routed proof fails on the changed gate

The proofs of the synthesized, routed base and routed ECO netlists against
the RTL each ended equivalent (section 5.1 of the tools README gives the
verdict line). ``make handoff`` read every view back:

::

   READBACK PASS: .../handoff/base          (worst setup slack +0.733 ns with the hand-off SPEF and SDC)
   GDS READBACK PASS: .../handoff/base/dfp.gds
   READBACK PASS: .../handoff/eco           (worst setup slack +0.233 ns)
   GDS READBACK PASS: .../handoff/eco/dfp.gds
   handoff-readback-fail-check: the missing pin was found

The read-back's setup slack rests on the project's own extraction of the
hand-off SPEF and is not a sign-off figure; the sign-off reads +0.841 ns and
+0.341 ns on the same layouts.

3. Figures against R009 and R010
================================

The layout is the one of run R011, rebuilt from the clean checkout: its
final DEF and synthesized netlist are identical to R011's apart from the
DEF header. The table compares the release with the first sign-off of each
database.

.. table:: Release 1.0 against R009 (base) and R010 (ECO), sign-off figures

   ================================= ========== ========== ========== ==========
   Figure                            R009       R012 base  R010       R012 ECO
   ================================= ========== ========== ========== ==========
   Setup, func, ss_100C_1v60 (ns)    +0.898     +0.841     +0.398     +0.341
   Setup, func, tt_025C_1v80 (ns)    +4.513     +4.469     +4.013     +3.969
   Hold, func, ff_n40C_1v95 (ns)     +0.119     +0.123     +0.119     +0.123
   Hold, func, ss_100C_1v60 (ns)     +0.455     +0.384     +0.455     +0.384
   Hold, shift, ss_100C_1v60 (ns)    +0.488     +0.500     +0.488     +0.500
   Setup or recovery, shift, ss (ns) +5.774     +0.888     +5.774     +0.888
   Clock latency, mean at ss (ns)    2.668      2.641      2.668      2.641
   Clock skew at ss (ns)             0.336      0.447      0.336      0.447
   Port skew at ss (ns)              0.077      0.106      0.077      0.106
   Clock-pin slew, typical (ps)      127        132        127        132
   Static IR drop (%, mV)            0.41, 6.57 0.41, 6.56 0.41, 6.64 0.41, 6.63
   Power (mW)                        96.0       95.5       97.1       96.6
   Placed cells                      46,489     46,334     46,489     46,334
   Cell area (um2)                   507,233    502,962    507,233    502,962
   Wire length (um)                  2,551,322  2,544,191  2,551,322  2,544,191
   Vias                              388,483    387,817    388,483    387,817
   DRC markers, router violations    0, 0       0, 0       0, 0       0, 0
   Exceptions, excepted endpoints    12, 5,066  14, 5,047  12, 5,066  14, 5,047
   Timed endpoints                   37,367     37,397     37,367     37,397
   ECO cells spent (of 1,394)        --         --         0          0
   ================================= ========== ========== ========== ==========

4. Differences from R009 and R010
=================================

* The scan chains start and end on ``clk`` flops, with six lockup latches in
  place of three (R011). Placement, tree and routing after global placement
  were redone, so every layout figure moved a little.
* Hold between ``clk`` and ``pclk`` is timed in shift, with four named
  exceptions for the idle functional crossings; the sign-off counts 14
  exceptions on 5,047 endpoints, against 12 on 5,066.
* The routed netlists of both databases are proved equal to the RTL; in
  R009 and R010 the direct proof was inconclusive and listed as open.
* The sign-off's clock skew rose from 0.336 to 0.447 ns (limit 0.6). Its
  earliest sink is now the gate pin of ``scan_lockup_4_0``, one of the three
  lockup latches opened by ``clk`` that R011 added, at 2.363 ns on the
  falling edge that opens it; among the flops the spread is 0.363 ns (2.446
  to 2.810 ns at ss_100C_1v60). Port skew rose from 0.077 to 0.106 ns (limit
  0.5).
* Recovery from ``rst_n`` in shift fell from +5.774 to +0.888 ns. With
  ``scan_mode`` high the port reaches the reset bypass of every unit, and on
  this placement its net is a chain of 63 buffers and a multiplexer that takes 12.0 ns
  of the 12.5 ns bound on the reset pins. The flow holds ``scan_mode`` at 0,
  so it does not shape this net; the margin is listed as a weakness.
* Setup at ss_100C_1v60 lost 0.057 ns in both databases and hold at
  ss_100C_1v60 0.071 ns; hold at the fast corner gained 0.004 ns.
* The die area is a limit (goal), met at 3,603,876 um2.
* The bench's saturate run catches low error bits of every wrap candidate,
  and a new mutant draw in the ECO configuration no longer survives. The
  two control survivors of R009 remain.
* ``make handoff`` measures the clock tree at both corners and reads the
  views back.

Not checked in this run: metal fill and density (not drawn), the SRAMs'
figures beyond their typical-only view (estimates), and the shift-mode SDC
of the hand-off and its fast SPEF beyond the clock figures, which are written
but not read back.

.. figure:: images/r011_final_13ns.png

   Final layout of the base revision at 13.0 ns, identical in R011 and R012.
