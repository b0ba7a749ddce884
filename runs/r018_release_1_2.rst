==========================
R018 Release 1.2
==========================

1. Run
======

Commit 159f4d7 was cloned into an empty folder, with ``build/`` a link to an
empty cache folder. ``make signoff`` and ``make signoff-dfp4`` ran side by
side from 14:50, then ``make handoff``, and ``signoff run ... --release`` on
each of the five configurations, each with its own ``--out`` and 4 threads,
each started once the database it reads was final and memory allowed.
``runs/signoff.csv`` had been renewed before, by ``--record`` runs of their
own: R013 for ``dfp`` and ``dfp_eco``, R015 for ``dfp_rev11``, and R017 for
``dfp4`` and ``dfp4_eco``. CI (``.ci/run``, clean clone, empty ``HOME``,
4 threads) ran on the same commit beside them and passed: ``ci: 22 passed,
0 failed`` in 1,039 s, of which the new ``dfp4`` steps took 362 s
(source sign-off 206 s, flow through placement 55 s, proof 13 s, early
sign-off 88 s).

.. table:: Steps of the release run

   ================================================ ========= ====================================
   Step                                             Wall time Result
   ================================================ ========= ====================================
   ``make signoff``, whole                          4,108 s   exit 0
     SRAM views, synthesis, layout to GDS           134 s     final DEFs byte for byte release 1.1's
     own checks of the base                         184 s     pass, and each failure check fails
     sign-off, ``signoff/dfp.toml``                 1,297 s   SIGNOFF PASS
     ``eco``, ``eco-clock-final``, figures, proof   143 s     0 cells changed; pass
     sign-off, ``signoff/dfp_eco.toml``             1,067 s   SIGNOFF PASS
     spares, revision 1.1, masks, proofs, hold      203 s     21 spares used; pass
     sign-off, ``signoff/dfp_rev11.toml``           1,067 s   SIGNOFF PASS
   ``make signoff-dfp4``, whole                     3,843 s   exit 0
     SRAM views, synthesis, layout to GDS           156 s     final DEF byte for byte R017's
     own checks of the base                         200 s     pass, and each failure check fails
     sign-off, ``signoff/dfp4.toml``                1,749 s   SIGNOFF PASS
     ``eco``, ``eco-clock-final``, figures, proof   171 s     0 cells changed; pass
     sign-off, ``signoff/dfp4_eco.toml``            1,551 s   SIGNOFF PASS
     ``spares``, ``spares-fail-check``              16 s      95 clusters, none used; fails on the
                                                              floorplan, as it must
   ``make handoff``                                 230 s     five databases read back, pass
   ``signoff/dfp.toml --release``                   1,142 s   SIGNOFF PASS
   ``signoff/dfp_eco.toml --release``               1,107 s   SIGNOFF PASS
   ``signoff/dfp_rev11.toml --release``             1,067 s   SIGNOFF PASS
   ``signoff/dfp4.toml --release``                  1,401 s   SIGNOFF PASS
   ``signoff/dfp4_eco.toml --release``              1,410 s   SIGNOFF PASS
   ================================================ ========= ====================================

The times of the parts come from time stamps on the output lines. The runs
overlapped, with up to three sign-off runs at once, so each took longer
than alone.

2. Verdicts
===========

::

   SIGNOFF PASS dfp: 30 passed; not applicable: frozen, rebuilt, levels, faults        (make signoff)
   SIGNOFF PASS dfp_eco: 31 passed; not applicable: rebuilt, levels, faults            (make signoff)
   SIGNOFF PASS dfp_rev11: 31 passed; not applicable: rebuilt, levels, faults          (make signoff)
   SIGNOFF PASS dfp4: 30 passed; not applicable: frozen, rebuilt, levels, faults       (make signoff-dfp4)
   SIGNOFF PASS dfp4_eco: 31 passed; not applicable: rebuilt, levels, faults           (make signoff-dfp4)
   SIGNOFF PASS dfp: 30 passed; not applicable: frozen, rebuilt, levels, faults        (--release)
   SIGNOFF PASS dfp_eco: 31 passed; not applicable: rebuilt, levels, faults            (--release)
   SIGNOFF PASS dfp_rev11: 31 passed; not applicable: rebuilt, levels, faults          (--release)
   SIGNOFF PASS dfp4: 30 passed; not applicable: frozen, rebuilt, levels, faults       (--release)
   SIGNOFF PASS dfp4_eco: 31 passed; not applicable: rebuilt, levels, faults           (--release)

The release bars passed on all five configurations with nothing open, and
``signoff/pending`` does not exist. The ``record`` check passed in all ten
runs: every figure equals the one recorded, so the release run rebuilt the
same layouts from the committed files. The final DEFs of the three ``dfp``
databases are byte for byte those of release 1.1 (R016), and ``dfp4``'s
that of R017.

3. Own measurements
===================

``make signoff`` and ``make signoff-dfp4`` now measure the base and timing
ECO databases of both products with the project's own scripts, against the
limits (revision 1.1's database is left to sign-off)::

   dfp4 base   clock report: insertion 3.398 ns (limit 3.5), mean 3.168 ns, skew 0.374 ns (limit 0.6)
   dfp4 base   utilization 46.86%, at the floorplan 44.98% (target 45% +-1)
   dfp4 base   IR drop VDD: 26.18 mV, 1.636% of 1.60 V (limit 3%), 134 feed points
   dfp4 ECO    IR drop VDD: 27.12 mV, 1.695% of 1.60 V (limit 3%), 134 feed points
   dfp base    clock report: insertion 3.206 ns (limit 3.5), mean 3.035 ns, skew 0.402 ns (limit 0.6)
   dfp base    utilization 47.14%, at the floorplan 44.97% (target 45% +-1)
   dfp ECO     IR drop VSS: 16.19 mV, 1.012% of 1.60 V (limit 3%), 108 feed points

The clock report takes the 5% derates and the flow's extraction; the ECO's
clock figures equal the base's, as the ECO changed no cell. The drop takes
each SRAM at 8 mW and the cells at the tool's default activity, which gives
248 mW for ``dfp4`` against sign-off's 158 mW at the workload's, so it reads
higher than sign-off's 0.71%. ``make layout-figures-fail-check`` shows it
failing with one feed point for each rail (36% on ``dfp4``).

4. Figures
==========

The table gives the figures of the five databases from the sign-off runs
of ``make signoff`` and ``make signoff-dfp4``.

.. table:: Release 1.2 figures

   ================================== =========== =========== =========== =========== ===========
   Figure                             dfp base    dfp ECO     dfp rev 1.1 dfp4 base   dfp4 ECO
   ================================== =========== =========== =========== =========== ===========
   period (ns)                        13.0        12.5        12.5        13.0        12.5
   setup slack (ss)                   +0.974      +0.474      +0.474      +1.165      +0.665
   setup slack (ff)                   +5.022      +4.772      +4.435      +5.150      +4.877
   hold slack (ss)                    +0.393      +0.393      +0.393      +0.408      +0.408
   hold slack (ff)                    +0.121      +0.121      +0.121      +0.122      +0.122
   shift bound from ``rst_n`` (ss)    +6.593      +6.593      +6.593      +5.638      +5.638
   placed cells                       47,824      47,824      47,824      57,588      57,588
   cell area (um2)                    515,707     515,707     515,707     631,678     631,678
   utilization (sign-off)             48.2%       48.2%       48.2%       47.9%       47.9%
   wire length (um)                   2,577,030   2,577,030   2,583,107   3,421,306   3,421,306
   power (mW)                         97.7        98.9        98.9        157.9       159.6
   clock latency, mean (ns)           2.988       2.988       2.988       3.153       3.153
   clock skew (ns, limit 0.6)         0.572       0.572       0.572       0.550       0.550
   port skew (ns, limit 0.5)          0.204       0.204       0.205       0.165       0.165
   IR drop                            0.41%       0.42%       0.42%       0.71%       0.71%
   ================================== =========== =========== =========== =========== ===========

At nominal delays the hand-off's clock figures of ``dfp4`` are 3.382 ns
latest and 3.177 ns mean at the slow corner, with 0.361 ns of skew, and
1.272 ns, 1.169 ns and 0.163 ns at the fast corner (``doc/integration.rst``
section 6.2). The same tree measured with the kit's max RC rules and the 5%
derates, on R017's identical layout, gives 3.551 ns at its latest sink.

.. image:: images/r017_dfp4_base.png
   :alt: dfp4 base layout at 13.0 ns

5. Differences from release 1.1
===============================

* ``dfp4``, the four-bank derivative, with its two databases (R017), its
  targets ``make dfp4-TARGET`` and ``make signoff-dfp4``, and its views in
  ``make handoff``.
* The shared scripts take ``dfp4``'s settings only where ``flow/config.mk``
  sets them, and ``dfp``'s three databases are byte for byte release 1.1's.
* ``make signoff`` adds ``layout-figures`` and its failure check,
  ``eco-clock-final`` and ``eco-layout-figures``; CI adds ``dfp4``'s source
  sign-off, flow through placement, proof and early sign-off.

6. Not checked or not met
=========================

``dfp4``'s aims of 3.3 ns of insertion and 0.5 ns of sign-off skew are missed
(R017). Metal fill and density are not drawn or checked. The proofs of the
routed netlists do not compare the reset rounds. Two control mutants survive
at two banks and three at four, reasoned to change no output. The spare
flops sit on no scan chain, and no spare diode has yet been used.
