==================================
R010 Timing ECO round 1 at 12.5 ns
==================================

After netlist freeze ``clk`` rises from 13.0 ns to 12.5 ns. Round 1
(``eco/round1.tcl``, run by ``make eco``) reads the routed base database,
extracts both corners with the kit's OpenRCX rules (max RC for
ss_100C_1v60, min RC for ff_n40C_1v95), and applies the flow constraints at
``CLK_PERIOD`` 12.5 with the built tree. It repairs only what misses: setup
at the slow corner below 0.05 ns, hold at the fast corner below 0.03 ns, and
any slew, capacitance or fanout violation. The clock nets, their drivers and
their sinks are held while it repairs, and every unchanged cell is locked
while the changed ones are legalized.

The base already meets 12.5 ns, so the round changed nothing:

::

   ECO before setup slow WNS   0.283 TNS    0.000 ends 0 | hold fast WNS   0.107 TNS    0.000 ends 0 | slew 0 cap 0 fanout 0
   ECO budget: 1394 cells added or moved, 3.0% of 46489 logic cells
   ECO repairs: electrical 0, setup 0, hold 0
   ECO no cell changed: placement and wires are kept as in the base
   ECO changes: 0 added, 0 resized, 0 moved; 0 of 1394 cells in the budget

The ECO database is the base's, written again with its placement, wires and
fill untouched, and its DEF differs from the base's only in the header line.
The margin comes from the pipeline, which was cut for 12.5 ns at the first
synthesis (specification, section 10). The base lost 0.5 ns of its 0.898 ns
at 13.0 ns, and its worst path, ``u_window.centre_line[2][17]`` to
``u_fusion.im_magnitude[6][9]``, keeps 0.398 ns at sign-off. Hold does not
depend on the period. The round's own extraction reads setup 0.115 ns and
hold 0.012 ns worse than sign-off, and its margins guard the paths where the
two differ the other way.

The sign-off of the ECO database (``signoff/dfp_eco.toml``, checks slack,
electrical, clocks, parasitics, corners, frozen and goals) is compared
below with the base at 13.0 ns (R009).

.. table:: Base at 13.0 ns against the ECO database at 12.5 ns, sign-off

   ===================================== ============= =============
   Figure                                R009, 13.0 ns ECO, 12.5 ns
   ===================================== ============= =============
   Setup, func, ss_100C_1v60 (ns)        +0.898        +0.398
   Setup, func, tt_025C_1v80 (ns)        +4.513        +4.013
   Setup, shift, ss_100C_1v60 (ns)       +5.774        +5.774
   Hold, func and shift, ff_n40C_1v95    +0.119        +0.119
   Clock latency, skew (ns)              2.668, 0.336  2.668, 0.336
   Clock-pin slew, typical (ps)          127           127
   Electrical violations                 0             0
   Cells added, resized, moved           --            0, 0, 0
   Budget spent (cells, of 1,394)        --            0
   ===================================== ============= =============

Frozen against the base DEF: logic, ports, pins, outline and clock tree
show 0 changes each, and nets_rerouted is 0.

Fix path. Because round 1 had nothing to repair, the same script was run on
a scratch copy at 12.0 ns with a 0.15 ns hold margin, to see its repair,
legalization and routing work. Setup was -0.217 ns on 8 endpoints before.
Setup repair resized 9 cells, and hold repair added 29 buffers and resized
7 cells. The detailed route ended with 0 violations and 0 antenna faults,
and the fill went back in. The round's extraction then read setup +0.009 ns
and hold +0.150 ns. The sign-off frozen check of that layout counted 29
added, 16 resized and 3 moved cells, exactly as the script did, with no
change to logic, pins, outline or clock tree. It counts no filler cells.
That layout is not delivered, and its timing was not signed off. A second
scratch run at 11.0 ns with a 0.35 ns hold margin asked for 10,966 new
cells, and the round stopped before legalization with FLW-0941 (over the
budget of 1,394) and wrote no database.

The round takes about 20 s on 8 threads when it changes nothing, and 14 s
for the 45 changed cells of the 12.0 ns run, GDS merge aside (about 10 s).

Not checked in this run: the bench figures of the goals (the run left out
the bench, so ``goals`` reports them as unmeasured while the ECO budget goal
passes), and every check outside the list above (DRC, LVS, routing,
antennas, bench and the rest), which a whole run of
``signoff/dfp_eco.toml`` still has to cover.

Equivalence. ``make eco-equiv`` runs the project's proof of the placed
netlist on the ECO database, and it fails: the equivalence checker ends
INCONCLUSIVE (exit 2). The routed netlist holds 220 copies of clock gates
that the clock tree adds after placement, and the checker finds no partner
for them in the RTL (524 registers without a partner in all). Naming both
resets with 4 reset cycles, and taking the clock gates as enables, gave the
same verdict after the 900 s budget. The base's routed netlist is the same
netlist, so this is not a fault of the round. The sign-off command's own
checks pass on the ECO database: ``equiv`` proves it equal to the base's
synthesized netlist, and ``rtl`` matches it to the RTL (436 of 24,262
compare points rest on 20,000 random cycles rather than a proof).

::

   PASS  equiv        6 of 6 items passed, 31 s
   PASS  rtl          7 of 7 items passed, 306 s
           note: not a full proof: 436 of 24262 compare points rest on 20000 random cycles

The chain from the RTL to the ECO database is closed by two proofs instead:
``make synth-equiv`` proves the synthesized netlist equal to the RTL with the
project's checker (exit 0, 10 s), and the sign-off's ``equiv`` check above
proves the ECO netlist equal to that synthesized netlist register by
register, clock gates as enables. The direct proof ``make eco-equiv`` stays
as a listed miss in ``signoff/pending``.

Whole sign-off of the ECO database
==================================

The whole run of ``signoff/dfp_eco.toml`` at 12.5 ns (commit after
``Add the 12.5 ns timing ECO round``, 18 minutes on 12 cores, with
``--record``) passed every check, the bench at 12.5 ns, DRC, LVS and the
frozen table included:

::

   PASS  frozen       5 of 5 items passed, 241 s
   PASS  slack        45 of 45 items passed, 121 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS dfp_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Figures: setup +0.398 ns at ss_100C_1v60, hold +0.119 ns at ff_n40C_1v95,
static IR drop 0.41%, power 97.1 mW at the 12.5 ns workload, 0 DRC markers,
0 cells added, resized or moved, 0 nets rerouted.
