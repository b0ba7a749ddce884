==========================
R020 Release 1.3
==========================

1. Run
======

Commit abff942 was cloned into an empty folder under the cache, so that
``build/`` started empty. ``make signoff`` and ``make signoff-dfp4`` started
side by side at 23:14, ``make signoff-dfp100`` once the ``dfp`` base was
final (its frozen check starts from that DEF), then ``make handoff``, and
``signoff run ... --release`` on each of the six configurations, each with
its own ``--out``, up to three at once. ``runs/signoff.csv`` had been renewed
for ``dfp100`` before, by a ``--record`` run of its own (R019, commit
61405fc); the other rows are those of R013, R015 and R017. The ``lock``
check needs the shared lock folder beside the checkout: it was not there for
the first runs of ``make signoff`` and ``make signoff-dfp100``, which report
it as not applicable, and it was for every later run, the release bars
included.

``make signoff-dfp4`` was stopped twice by the kernel's out-of-memory
killer, which took the sign-off process while three or four sign-off runs
shared the 47 GB: the first time in its ``dfp4`` run, the second time in its
``dfp4_eco`` run, after the ``dfp4`` run had passed. Its remaining steps, the
``dfp4_eco`` sign-off and the spare report with its failing case, were then
run on their own with fewer jobs. Every other step ran once.

.. table:: Steps of the release run

   ================================================ ========= ====================================
   Step                                             Wall time Result
   ================================================ ========= ====================================
   ``make signoff``, whole                          4,787 s   exit 0
     sign-off, ``signoff/dfp.toml``                 1,579 s   SIGNOFF PASS (lock not applicable)
     sign-off, ``signoff/dfp_eco.toml``             1,216 s   SIGNOFF PASS
     sign-off, ``signoff/dfp_rev11.toml``           1,196 s   SIGNOFF PASS
   ``make signoff-dfp100``, whole                   2,054 s   exit 0
     sign-off, ``signoff/dfp100.toml``              1,423 s   SIGNOFF PASS (lock not applicable)
   ``make signoff-dfp4``, first                     1,252 s   killed in the ``dfp4`` sign-off
   ``make signoff-dfp4``, second                    3,037 s   killed in the ``dfp4_eco`` sign-off
     sign-off, ``signoff/dfp4.toml``                1,684 s   SIGNOFF PASS
   ``dfp4_eco`` sign-off and spares, on their own   1,924 s   SIGNOFF PASS; 95 clusters, none
                                                              used; fails on the floorplan
   ``make handoff``                                 309 s     six databases read back, pass
   ``signoff/dfp.toml --release``                   1,377 s   SIGNOFF PASS
   ``signoff/dfp_eco.toml --release``               1,220 s   SIGNOFF PASS
   ``signoff/dfp_rev11.toml --release``             1,230 s   SIGNOFF PASS
   ``signoff/dfp4.toml --release``                  1,706 s   SIGNOFF PASS
   ``signoff/dfp4_eco.toml --release``              1,934 s   SIGNOFF PASS
   ``signoff/dfp100.toml --release``                1,661 s   SIGNOFF PASS
   ================================================ ========= ====================================

The sign-off times are those of the runs' last items. The runs overlapped,
so each took longer than alone.

2. Verdicts
===========

The release bars::

   SIGNOFF PASS dfp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dfp_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dfp_rev11: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dfp4: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dfp4_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dfp100: 31 passed; not applicable: rebuilt, levels, faults

Each includes the ``record`` check, which held every main figure within 2%
of ``runs/signoff.csv``.

3. Rebuilt databases
====================

The final DEFs of the five released databases came out byte for byte as
released: ``dfp`` base ``cf91c60c``, timing ECO ``7190d196`` and revision
1.1 ``7b4f838b``, as in release 1.1, and ``dfp4`` base ``756c6102`` and
timing ECO ``62050c20``, equal to a rebuild of release 1.2 (commit 159f4d7)
made beside this run. The ``dfp100`` DEF (``a6f3f5ae``) equals that of the
R019 record run and of a second build from scratch.

The own checks in the ``make`` targets passed: clock reports, utilization
and IR drop, scan shift and four-state simulations, proofs of the
synthesized and routed netlists, shift-mode hold, the revision's masks and
proof, and the spare reports. Their failing cases failed as they must: IR
drop with one feed point, the routed proof with one gate changed, shift-mode
hold with a bypassed lockup latch, the masks with a moved met4 wire, the
revision against the release 1.0 RTL, the spare report on the floorplan,
the hand-off read-back without one pin, and, for ``dfp100``, the floorplan
check against a reference with one SRAM moved and the abstract comparison
with a moved pin.

4. CI
=====

CI (``.ci/run`` on a clean clone, empty ``HOME``) passed on commit 475a903,
which adds to the release commit only documents, unit benches, the
mutant-proof targets and the CI step that runs the mutant kills: ``ci: 32
passed, 0 failed`` in 1,240 s, its four lanes side by side beside two
sign-off runs of this release. The release commit itself passed the same CI
without the mutant step (31 steps, 956 s, on commit 2fa65cf, whose later
commits up to abff942 change documents, records and the ``dfp100``
sign-off row only).

5. Not checked
==============

The SRAM read of ``dfp100`` is timed only on the kit's typical view; under
the Verilog model's read delay it would miss by about 1.3 ns (R019, an
estimate). Metal fill and density are not drawn or checked.
