==========================
R016 Release 1.1
==========================

1. Run
======

Commit c83bf58 was cloned into an empty folder, with ``build/`` a link to an
empty cache folder, and run in three steps: ``make signoff``, ``make
handoff``, then ``signoff run ... --release`` on each of the three
configurations, each with its own ``--out``. ``runs/signoff.csv`` had been
renewed before, by ``--record`` runs of their own (R013 for the base and
timing ECO, R015 for revision 1.1). The release runs went side by side with the
later parts of ``make signoff``, each started once the database it reads was
final: the base's at 11:47, the timing ECO's at 12:07 and revision 1.1's at
12:11, with 6, 6 and 4 threads. ``make handoff`` ran last.

.. table:: Steps of the release run

   ============================================== ========= ================================
   Step                                           Wall time Result
   ============================================== ========= ================================
   ``make signoff``, whole                        4,555 s   exit 0
     SRAM views, synthesis, layout to GDS         161 s     --
     ``clock-final``, ``scan-sim``, ``xprop-sim`` 6 s       pass
     ``synth-equiv``                              11 s      equivalent
     ``final-equiv``                              133 s     equivalent
     ``final-equiv-fail-check``                   29 s      not equivalent, as it must be
     ``shift-hold``, ``shift-hold-fail-check``    10 s      pass, and fails as it must
     sign-off, ``signoff/dfp.toml``               1,195 s   SIGNOFF PASS
     ``eco`` (round 1 and its GDS)                25 s      0 cells changed
     ``eco-equiv``                                119 s     equivalent
     ``eco-shift-hold``                           8 s       pass
     sign-off, ``signoff/dfp_eco.toml``           1,257 s   SIGNOFF PASS
     ``spares``, ``spares-fail-check``            7 s       51 clusters, none used; fails
                                                            on the floorplan, as it must
     ``rev-synth``, ``rev11``                     49 s      21 spares used; route diff PASS
     ``rev11-masks-fail-check``                   5 s       fails on a moved met4 wire
     ``rev11-equiv``                              125 s     equivalent to revision 1.1
     ``rev11-equiv-old-rtl``                      30 s      not equivalent to release 1.0
     ``rev11-shift-hold``                         8 s       pass
     sign-off, ``signoff/dfp_rev11.toml``         1,350 s   SIGNOFF PASS
   ``make handoff``                               102 s     three databases read back, pass
   ``signoff/dfp.toml --release``                 1,164 s   SIGNOFF PASS
   ``signoff/dfp_eco.toml --release``             1,378 s   SIGNOFF PASS
   ``signoff/dfp_rev11.toml --release``           1,468 s   SIGNOFF PASS
   ============================================== ========= ================================

The times of ``make signoff``'s parts come from time stamps on its output
lines. CI (``.ci/run``, clean clone, empty ``HOME``) ran on the same commit
while ``make signoff`` built the base, and passed: ``ci: 18 passed, 0
failed`` in 11 min 56 s. CI on the commit before, ed41b15, had failed its
flow step, because the floorplan check took the spare flops for flops
without scan; commit c83bf58 mends the check, and the release run was
started again on it.

2. Verdicts
===========

::

   SIGNOFF PASS dfp: 30 passed; not applicable: frozen, rebuilt, levels, faults       (make signoff)
   SIGNOFF PASS dfp_eco: 31 passed; not applicable: rebuilt, levels, faults           (make signoff)
   SIGNOFF PASS dfp_rev11: 31 passed; not applicable: rebuilt, levels, faults         (make signoff)
   SIGNOFF PASS dfp: 30 passed; not applicable: frozen, rebuilt, levels, faults       (--release)
   SIGNOFF PASS dfp_eco: 31 passed; not applicable: rebuilt, levels, faults           (--release)
   SIGNOFF PASS dfp_rev11: 31 passed; not applicable: rebuilt, levels, faults         (--release)

The release bars passed on all three configurations with nothing open, and
``signoff/pending`` does not exist. The ``record`` check passed in all six
runs: every figure equals the one that R013 and R015 recorded, so the
release run rebuilt the same layouts from the committed files. The
``frozen`` check of revision 1.1 found 0 changes on the base layers, ports,
pins, outline, clock tree, met4, via4 and met5 of the timing ECO database.

3. Figures against R012
=======================

The table compares the release figures with release 1.0's. The base and the
timing ECO hold release 1.0's logic on the new placement; revision 1.1 is the
timing ECO with the patch.

.. table:: Release figures, R012 against R016

   ================================== =========== =========== =========== ===========
   Figure                             R012 base   R016 base   R016 ECO    R016 rev 1.1
   ================================== =========== =========== =========== ===========
   period (ns)                        13.0        13.0        12.5        12.5
   setup slack (ss)                   +0.841      +0.974      +0.474      +0.474
   setup slack (ff)                   +5.024      +5.022      +4.772      +4.435
   hold slack (ss)                    +0.384      +0.393      +0.393      +0.393
   hold slack (ff)                    +0.123      +0.121      +0.121      +0.121
   shift bound from ``rst_n`` (ss)    +0.888      +6.593      +6.593      +6.593
   placed cells                       46,334      47,824      47,824      47,824
   cell area (um2)                    502,962     515,707     515,707     515,707
   utilization                        47.9%       48.2%       48.2%       48.2%
   wire length (um)                   2,544,191   2,577,030   2,577,030   2,583,107
   power (mW)                         95.5        97.7        98.9        98.9
   clock latency, mean (ns)           2.641       2.988       2.988       2.988
   clock skew (ns, limit 0.6)         0.447       0.572       0.572       0.572
   port skew (ns, limit 0.5)          0.106       0.204       0.204       0.205
   IR drop                            0.41%       0.41%       0.42%       0.42%
   ================================== =========== =========== =========== ===========

R012's ECO had +0.341 ns of setup at 12.5 ns and the same hold as its base.
The shift bound is the same in all three databases, since the reset trees
are the base's. Revision 1.1's worst setup path at the fast corner is its
own, from ``depth_ready`` through a gated select; at the slow corner it is
the timing ECO's.

4. Differences from release 1.0
===============================

* The base holds 51 spare clusters (931 cells) and builds its 17 reset nets
  as trees; short nets stay off met4, and the set flops' hidden mcon port is
  blocked for the router (R013). The spares cost 2.5% of cell area and
  2.2 mW, and clock skew rose to 0.572 ns of its 0.6 ns limit; setup rose by
  0.13 ns at both periods.
* The shift-mode bound from ``rst_n`` has +6.593 ns of slack at the slow
  corner, against +0.888 ns in R012 and +5.774 ns in R009; recovery at
  12.5 ns has +8.227 ns against +6.835 ns.
* Revision 1.1 changes only mcon, met1 to met3, via and via2 of the timing
  ECO database, on 21 spares (R015), and is the database that release 1.1
  delivers. Its Liberty views differ from the timing ECO's in the
  ``depth_ready`` setup time (+0.53 ns at the slow corner).
* ``make signoff`` now signs off three configurations and adds ``spares``,
  ``rev-synth``, ``rev11``, the mask comparison and its failure check, the
  proofs of revision 1.1 against both RTLs, and its shift hold.

5. Not checked
==============

Metal fill and density are not drawn or checked. The proofs of the routed
netlists do not compare the reset rounds; the gate-level simulations of
sign-off run through them. Two control mutants survive, as in R012, and no
sign-off mutant lands on the gate of revision 1.1, which hand trials cover
(R014). Of the metal-only change: the spare flops sit on no scan chain, and
no spare diode was needed, so the diodes' use in a fix is untried.
