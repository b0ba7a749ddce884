====================================
R015 Revision 1.1 in metal only
====================================

1. Run
======

At commit d5f0129, ``make rev-synth rev11 rev11-masks-fail-check`` built
revision 1.1 on the timing ECO database of R013: the revision's RTL
synthesized on its own, the patch of ``eco/revision_1_1.tcl``, its GDS and
the mask comparison. ``make rev11-equiv``, ``make rev11-equiv-old-rtl``,
``make rev11-shift-hold`` and ``make handoff`` followed, and
``signoff/dfp_rev11.toml`` was signed off in full with 6 threads, then again
with ``--record``.

.. table:: Steps

   ================================================ ========= ===================================
   Step                                             Wall time Result
   ================================================ ========= ===================================
   synthesis, patch, GDS, masks, masks fail check   60 s      route diff PASS; fails on a moved
                                                              met4 wire, as it must
   ``rev11-equiv`` (revision 1.1 RTL)               149 s     EQUIVALENT
   ``rev11-equiv-old-rtl`` (release 1.0 RTL)        29 s      NOT-EQUIVALENT, as it must be
   ``rev11-shift-hold``                             8 s       pass, 6 lockup latches
   ``make handoff`` (three databases)               204 s     all views read back
   sign-off, ``signoff/dfp_rev11.toml``             1,313 s   30 checks pass, ``record`` fails
                                                              (no figures recorded yet)
   ================================================ ========= ===================================

2. The patch
============

The patch uses 21 spares and adds, removes, moves or resizes no cell.

* Depth: an OR of the eight confidence register bits, built in cluster 45
  from two ``nor2``, an ``or2`` and an ``inv`` (bits 4 and 5), an ``a21oi``
  with both AND inputs on bit 6 (a NOR of bits 6 and 7), two ``and2``, a
  ``nand2`` and a ``buf_8``, gates the select of the depth bits of the output
  and spare word muxes. Those bits' selects run on four nets, each gated by an
  ``and2``, two of them buffered by a ``buf_8`` (clusters 46, 37, 38, 50).
* ID: a ``nor2`` of the inverted access term and the inverted address-0
  decode gives the load of ID (cluster 25); an ``or2`` sets read data bit 1
  with it, and an ``and2`` clears bit 0 with its inverse, driven to bit 0 by a
  ``buf_8`` (clusters 25 and 32). The decode's copy without met4 wires is an
  ``inv_1``, so it gets a ``buf_2`` by its driver (cluster 34).

The taps were chosen for the layout, not the logic alone. The confidence
register's outputs are weak flops about 190 um from the nearest cluster, so
the OR takes all its gates from one cluster beside them. The first tries,
which spread the OR over three clusters and put a gate after each depth
register, broke the 1.0 ns slew limit at up to 2.1 ns. On a base routed
without the short-net rule, the decode net ``_01379_`` and four of the
confidence nets carried met4 wires, which a layer bound would have had the
router take up again, and the router gave their new branches met4 of their
own when left unbound. The base now keeps short nets off met4 (R013), so the
confidence nets have none; the decode, a long net, is tapped at a copy.

The flow's timing at 12.5 ns did not move: setup +0.454 ns at the slow
corner and hold +0.125 ns at the fast one, before and after, with no slew,
capacitance or fanout violation.

3. Masks
========

``build/rev11/masks.txt`` compares the revision's DEF with the timing ECO's.
Cells, pins and special nets are unchanged, 45 nets with changed pins were
routed, and the other 49,794 nets keep their wires exactly.

.. table:: Wire segments and vias changed, by layer

   ======= ====== ========
   Layer   Added  Removed
   ======= ====== ========
   mcon    110    89
   met1    231    155
   met2    290    69
   met3    107    1
   via     252    118
   via2    157    2
   ======= ====== ========

The masks that changed are mcon, met1, met2, met3, via and via2. Diffusion,
poly, li1, via3, met4, via4 and met5 are unchanged; sign-off's ``frozen``
check held the base layers, ports, pins, outline and clock tree of the timing
ECO database, and met4, via4 and met5, and passed (8 of 8 items). The
antenna check found no violation on the new wires, so no spare diode was
used.

4. Proofs
=========

The patched routed netlist was proved equal to the revision 1.1 RTL by the
recipe of release 1.0 (after a reset of four rounds of both clocks, clock
gates as enables)::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset, ...
   cells of the candidate that only load a net let off: 128

The same proof against the release 1.0 RTL fails at once and names the
patch::

   Found difference for PO: apb_prdata[0] (index 0)
   diagnosis: points that differ, with registers paired by name or behaviour (32): _17272_[0]:data, ...
   diagnosis: suspect: spare_45_a21oi_2_5 (sky130_fd_sc_hd__a21oi_2) net rev11_conf_none67, should be 0; a change here can mend all
   diagnosis: suspect: spare_45_or2_2_4 (sky130_fd_sc_hd__or2_2) net rev11_conf_any45, should be 1; a change here can mend all
   Verdict: NOT-EQUIVALENT (exit 1)

The 128 cells let off are the spare cells that load only their tie nets.

5. Sign-off
===========

The full run, with no figures of this configuration yet in
``runs/signoff.csv``, gave::

   SIGNOFF FAIL dfp_rev11 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every check but ``record`` passed, among them ``frozen`` (8 of 8 items, 0
changes on base layers, ports, pins, outline, clock tree, met4, via4 and
met5), ``equiv`` against the revision's own synthesis, ``rtl``, ``gatesim``
on the patched netlist, ``drc`` and ``lvs``. The run with ``--record`` that
wrote the figures gave::

   SIGNOFF PASS dfp_rev11: 30 passed; not applicable: rebuilt, levels, faults, record

.. table:: Sign-off figures of revision 1.1 against the timing ECO (R013)

   ============================ ============= =============
   Figure                       Timing ECO    Revision 1.1
   ============================ ============= =============
   setup slack, 12.5 ns (ss)    +0.474        +0.474
   setup slack, 12.5 ns (ff)    +4.772        +4.435
   hold slack (ss)              +0.393        +0.393
   hold slack (ff)              +0.121        +0.121
   synthesized cells            39,146        39,286
   placed cells                 47,824        47,824
   cell area (um2)              515,707       515,707
   wire length (um)             2,577,030     2,583,107
   power (mW)                   98.90         98.91
   clock skew (ns)              0.572         0.572
   IR drop                      0.41%         0.42%
   ============================ ============= =============

At the fast corner the worst setup path is now the patch's: from
``depth_ready`` through a gated select to ``u_depth_out.spare_data[12]``
(+4.435 ns), the same path that lengthens the ``depth_ready`` setup time of
the revision's Liberty views by 0.53 ns.

The ``rtl`` check compares the layout with the RTL register by register and
leaves 432 of 24,262 compare points (the fusion's distance registers, which
synthesis restructures) to 20,000 random cycles, as it leaves 436 for the
timing ECO; the direct proof of section 4 covers them.

.. figure:: images/r015_revision_1_1.png

   Revision 1.1 at 12.5 ns, run R015. It shows the same as the timing ECO at
   this scale.

6. Not checked
==============

The reset rounds themselves are not compared by the proof; the gate-level
simulations of sign-off run through them. The spare flops sit on no scan
chain. Metal fill and density are not drawn or checked.
