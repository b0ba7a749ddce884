==========================================
Depth fusion processor: verification plan
==========================================

1. Testbench
============

The top-level testbench ``tb/dfp_tb.sv`` is self-checking. It is written from
the interface specification and predicts every output word and counter value
from the pins with its own model: phase table, exact queue rules, sums with
saturation, passes, line buffer, fusion, CORDIC, wrap count and confidence.
Where the specification leaves an outcome free, the bench accepts each
allowed outcome and no other. Its runs are listed below; each ends with
``BENCH PASS`` only if every check passed and every expected row arrived.

.. table:: Bench runs

   ======================================== ===============================================================
   Plusargs                                 Checks
   ======================================== ===============================================================
   ``+test=workload``                       every bank offered one event a cycle for two 4,000-cycle dwells;
                                            prints ``row_cycles`` and ``accept_pct``; activity for power
   ``+test=fullload``                       single-period full load and the steal pattern, no drop allowed
   ``+test=random +seed=1``                 random traffic, settings, ``depth_ready`` and APB traffic
   ``+test=random +seed=2 ...``             the same with another ``pclk`` period and phase
   ``+test=collide``                        several lanes on one bank, queue overflow, exact drop counts
   ``+test=forward``                        both periods of one pixel 0 to 40 cycles apart (R1)
   ``+test=rowend``                         events in the last cycles of a row with full queues (R2)
   ``+test=reset ...``                      each reset alone and together in every cycle of a transfer (R4)
   ``+test=frame``                          rows 0 to 95 from reset, flush pass, reset in mid-frame (R5)
   ``+test=overrun``                        ``depth_ready`` low across one and two row ends (R6)
   ``+test=saturate``                       saturation of each component (R7), then each wrap count
                                            winning with an error of ``WRAP_TOL`` and ``WRAP_TOL`` + 1
   ``+test=regs``                           register map, reserved bits, writes during rows and passes
   ======================================== ===============================================================

2. Unit benches and model
=========================

The Python model in ``model/`` is the reference for the specification, with
its own tests (65). Unit benches in ``tests/unit/`` cover the event side
(lanes, queues, banks, row control) with a cycle-exact queue model, the
pixel path with fusion sums computed in the bench, the depth stage against
vectors from the specification's formulas, and the register handshake with
both clocks asynchronous. All run for 2, 3 and 4 banks.

3. Coverage and mutants
=======================

Line and branch coverage of all bench runs passes sign-off's 90% bars. Of
the mutants drawn by sign-off, all 30 of the general set and 18 of the 20 in
control logic are caught. The two survivors change no output in functional
mode:

* ``dfp_event_lane``, ``phase_valid`` never reset: its only readers are
  reset by the same unit reset, which holds them for at least four clock
  edges, so the first edge inside the reset clears the difference. Only the
  scan-mode bypass of the reset synchronizers could expose it.
* ``dfp_regs``, ``access`` stuck at 1 in the error term: the bridge samples
  the error only for the access it is waiting on, whose address is held from
  the start of that access, so both values agree whenever it is read.

The sign-off proof cannot show this, because it removes the synchronizer
instances, so both stay listed as survivors.

4. Netlist checks
=================

The synthesized netlist and the routed netlists of both databases are each
proved equal to the RTL by the equivalence checker (``make synth-equiv``,
``make final-equiv``, ``make eco-equiv``), with the scan inputs held in
functional mode and the SRAMs compared at their pins. The routed netlists
are compared after a reset of four rounds of both clocks, because the clock
tree copies the depth-output clock gate 220 times and the copies power up
apart; the reset rounds themselves are not compared. The final netlist of
the base also runs the scan shift simulation through all eight chains and a
four-state simulation in which no control output is unknown after reset.
Each of these checks has a target that shows it failing on a bad input: a
netlist with one gate changed for the proofs, two swapped scan inputs for
the shift simulation, and a register of ``depth_valid`` without its reset
for the four-state simulation.

5. Not covered
==============

The bench does not check the exact cycle of a counter clear that coincides
with counts (only a range is visible at the pins), ``OVERRUN`` saturation,
rows shorter than about 400 cycles, the next frame's row 0 ending while the
flush pass runs, and sums that land exactly on the saturation limits. Scan
is checked by the shift simulation of the netlist, not by the bench.
