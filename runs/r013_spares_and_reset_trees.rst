==========================================
R013 Spare cells and reset trees
==========================================

1. Run
======

The base was rebuilt from synthesis with the flow of commit 9869223: reset
trees and 51 spare clusters after global placement, short nets held to met1
to met3 in global routing, and the hidden mcon port of the set flops blocked
for the router. The timing ECO round ran on it unchanged. Both databases
were signed off in full (``signoff run``, 6 threads each, side by side), and
then again with ``--record``, which wrote ``runs/signoff.csv``. The RTL is
release 1.0's, as in R012.

For the reset figures against R012, commit 67f382b was rebuilt in a clone of
its own and timed by ``signoff run --only slack`` on both configurations. Its
figures equal R012's (shift +0.888 ns at the slow corner, recovery +6.835 ns at
12.5 ns), so both sides of the table come from the same sign-off.

2. Verdicts
===========

The first full runs ended ``SIGNOFF FAIL`` on ``record`` alone (cell area
and power past 2% of R012's record). An earlier build without the set-flop
blockage also failed ``drc`` on ct.1_b (maximum mcon length) twice, each time
inside an ``sdfstp_1`` (section 4). The record runs, on the same databases,
gave::

   SIGNOFF PASS dfp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dfp_eco: 30 passed; not applicable: rebuilt, levels, faults, record

In a ``--record`` run the record check writes the figures instead of
comparing them, so it counts as not applicable; every other check passed.

3. Reset nets
=============

In R012 the reset nets were whatever slew repair had made of them. Placement
and repair strung the 12 to 672 loads of each unit reset into chains of
``load_slew`` and ``rebuffer`` cells, and the ``rst_n`` net into the bypass
multiplexers had its own 10 buffers and, after the scan-mode repair, up to 63
on its worst path, because the flow holds ``scan_mode`` at 0 and never timed
that path. ``flow/reset_trees.tcl`` now takes the 147 buffers that global
placement left on the 17 nets and builds 155 in trees (section 5 of the
implementation notes), kept from later repair with ``dont_touch``. The worst
shift path runs from ``rst_n`` through four ``buf_16`` repeaters across the
die, a 3-level port tree, the bypass multiplexer, two more repeaters and a
4-level unit tree: 6.19 ns through 15 cells, where R012's took 12.01 ns.

The table gives the worst slack of each reset check in sign-off, at the slow
and fast corners.

.. table:: Reset slack (ns), R012 against R013

   ================================= ============= ======= ======= =======
   Check                             Corner        R009    R012    R013
   ================================= ============= ======= ======= =======
   shift, ``rst_n`` to reset pins    ss_100C_1v60  +5.774  +0.888  +6.593
   shift, ``rst_n`` to reset pins    ff_n40C_1v95  --      +8.177  +10.307
   recovery, func, 12.5 ns           ss_100C_1v60  --      +6.835  +8.227
   recovery, func, 12.5 ns           ff_n40C_1v95  --      +10.162 +10.693
   recovery, func, 13.0 ns           ss_100C_1v60  --      +7.335  +8.727
   removal, func                     ss_100C_1v60  --      +0.384  +0.393
   removal, func                     ff_n40C_1v95  --      +0.144  +0.138
   ================================= ============= ======= ======= =======

R009's shift margin is won back with 0.8 ns to spare. The path that limits
it is the distance: the ``rst_n`` pin sits at the southwest corner, the
bypass multiplexers near the middle of the east half, and the bank loads
across the die, so a third of the path is repeater wire. Removal is set by
the short local paths of the small units, which the trees do not change
(within 6 ps). R012's worst recovery path, from
``u_unit_reset[10]`` through 19 buffers to ``u_regs.u_request_sync``, took
4.2 ns from the bypass multiplexer to the pin. The worst now ends on
``u_regs.cfg_conf_min[0]`` through 3 repeaters and 2 tree levels, 2.2 ns
from the multiplexer.

4. Spare cells and routing
==========================

The clusters are those of section 6 of the implementation notes: 51 clusters,
931 cells. ``make spares`` reads them back from the layout: every cluster has
its tie cell, none is used, and the farthest free point of the core lies
200 um from a cluster. Spare flops took ``clk`` from the tree, and repair
resized them from ``dfxtp_2`` to ``dfxtp_1``.

Holding the 46,394 nets that span under 150 um to met1 to met3 was tried on
the ECO database: setup at 12.5 ns fell from +0.598 to +0.454 ns in the
flow's extraction, and routing closed without violations.

Two ct.1_b violations appeared in the first sign-off of the new base, at
(2005.49, 276.00) and, after the spares moved, at (473.91, 1073.30). Both lie
in an ``sdfstp_1`` at the li1 port of ``SET_B`` whose mcon to the pin's met1
the cell draws but its abstract leaves out. A reset tree net had its via
dropped on that port. The port is now blocked for mcon during detailed
routing, and none of the 24 set flops has a via there.

5. Cost against R012
====================

The table compares the sign-off figures of the record runs with R012's, the
slacks at both corners taken over both modes from the sign-off's timing
reports (R012's from the rebuild of section 1).

.. table:: Sign-off figures, R012 against R013

   ================================== =========== ===========
   Figure                             R012        R013
   ================================== =========== ===========
   setup slack, 13.0 ns (ss)          +0.841      +0.974
   setup slack, 13.0 ns (ff)          +5.024      +5.022
   setup slack, 12.5 ns (ss)          +0.341      +0.474
   setup slack, 12.5 ns (ff)          +4.767      +4.772
   hold slack (ss)                    +0.384      +0.393
   hold slack (ff)                    +0.123      +0.121
   placed cells                       46,334      47,824
   cell area (um2)                    502,962     515,707
   utilization                        47.9%       48.2%
   wire length (um)                   2,544,191   2,577,030
   power, 13.0 ns / 12.5 ns (mW)      95.5 / 96.6 97.7 / 98.9
   clock latency, mean (ns)           2.641       2.988
   clock skew (ns, limit 0.6)         0.447       0.572
   port skew (ns, limit 0.5)          0.106       0.204
   IR drop                            0.41%       0.41%
   ================================== =========== ===========

The spares cost 2.5% of cell area and 2.2 mW, most of it the 51 spare flops
on the clock tree and their tie cells. The tree grew to reach them: the
latest sink of ``clk`` at the slow corner is now ``spare_48_dfxtp_2_12``, in
the cluster between the line-buffer SRAMs, at 3.206 ns against a mean of
3.035 ns in ``make clock-final``, and the sign-off skew rose to 0.572 ns, 28
ps under its limit. Setup improved, because the reset paths no longer carry
the chains that repair had strung through the logic.

.. figure:: images/r013_base_13ns.png

   Base layout at 13.0 ns, run R013.

6. Not checked
==============

The own checks of ``make signoff`` (proofs, gate-level simulations, shift
hold) were not run on these databases in this run; the release run repeats
them. The spare flops sit on no scan chain, so a fix that uses one adds a
register that scan does not reach. Metal fill and density are still not
drawn or checked.
