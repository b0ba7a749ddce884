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

One bench serves both revisions of the interface. Without a plusarg it
expects revision 1.1, and with ``+rev=1.0`` it expects release 1.0: ID
``0x0DF00001`` and the computed depth sent with confidence 0. The base and
ECO configurations (``design.json``, ``designs/dfp_eco.json``) run the
release 1.0 RTL with ``+rev=1.0`` on every run, and ``designs/dfp_rev11.json``
runs the revision 1.1 RTL without it.

The bench takes only the bank count from the design's package.
``designs/dfp4.json`` runs the same twelve runs, without plusargs, on the
four-bank ``dfp4``, which is the revision 1.1 RTL with the package of
``rtl/dfp4``. At four banks the bench expects the ID of ``dfp4`` and fails on
``+rev=1.0``, since ``dfp4`` has no release 1.0. The full loads then put an
event on every lane in every cycle, one for each bank.

``designs/dfp100.json`` runs the same twelve runs on the speed grade
``dfp100`` at ``clk`` = 10.0 ns. At that period ``pclk`` would lock to
``clk`` at a ratio of four and the crossings would be simulated at one phase
only, so every run takes ``pclk`` at 40.37 or 39.71 ns, with the phases of
the base's runs where they set one. The bench is unchanged and checks
pixels by order, not by cycle, so the two cycles of added latency need no
change in it.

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
   ``+test=overrun``                        ``depth_ready`` low across one and two row ends (R6), then
                                            three rows with ``depth_ready`` high 40% of cycles
   ``+test=saturate``                       saturation of each component (R7), then each wrap count
                                            winning with an error of ``WRAP_TOL`` and ``WRAP_TOL`` + 1,
                                            then confidences 1, 2, 4 to 128, each with its depth
   ``+test=regs``                           register map, reserved bits, writes during rows and passes,
                                            ``CONF_MIN`` and ``WRAP_TOL`` written during a pass, then a
                                            different number of drops on each bank, each read from its
                                            own counter, which must not read 0
   ======================================== ===============================================================

The ``workload`` and ``fullload`` runs give the throughput figures below,
measured by ``signoff run`` on ``signoff/dfp.toml``, ``signoff/dfp_rev11.toml``
and ``signoff/dfp4.toml``, each with ``--only
lock,design,bench,coverage,mutants``. The two configurations of ``dfp`` gave
the same figures. Each bank was offered one event in every cycle of each
load.

.. table:: Throughput figures

   ======================= ============ ====================== ======================
   Figure                  Run          ``dfp``, two banks     ``dfp4``, four banks
   ======================= ============ ====================== ======================
   ``accept_pct``          workload     100 of 17,680 events   100 of 35,360 events
   ``accept_pct_single``   fullload     100 of 5,040 events    100 of 10,080 events
   ``accept_pct_steal``    fullload     100 of 5,040 events    100 of 10,080 events
   ``row_cycles``          workload     255                    255
   ======================= ============ ====================== ======================

1.1 Confidence-0 pixels
-----------------------

Every run compares each pixel with the model, so every run checks the
revision 1.1 rule that a pixel with confidence 0 carries depth 0. In
revision 1.1 each transferred word with confidence 0 and a depth other than
0 also fails at once. Each run prints how many pixels it checked with
confidence 0 and a computed depth other than 0, which are the pixels that
the two revisions send apart, and how many of them came from each cause. A
pixel is counted only where every allowed outcome of the overruns agrees.
The run fails when a count that the table below names stays at 0.

.. table:: Counts each run must reach

   ==================== ==================================================================
   Run                  Counts above 0
   ==================== ==================================================================
   ``random`` (both)    confidence 0 with a computed depth
   ``forward``          the same, and level 0 at ``CONF_MIN`` 0
   ``rowend``           confidence 0 with a computed depth
   ``reset``            confidence 0 with a computed depth
   ``frame``            the same, and level 0 at ``CONF_MIN`` 0
   ``overrun``          the same, held by ``depth_ready``, and absent centres
   ``saturate``         the same, below ``CONF_MIN``, level 0 at ``CONF_MIN`` 0, over
                        ``WRAP_TOL``, over it by exactly 1, error of exactly ``WRAP_TOL``
                        with the depth kept, and absent centres
   ``regs``             the same, in a pass during which ``CONF_MIN`` and ``WRAP_TOL``
                        were written
   ==================== ==================================================================

The ``saturate`` run also checks by name that each of the 32 test pixels
with an error of exactly ``WRAP_TOL`` keeps its depth, that each of the 32
with ``WRAP_TOL`` + 1 is sent with depth 0 in revision 1.1, and that the
confidences 1, 2, 4 to 128 keep their depth, so that every bit of the
confidence takes part in the depth's gate. The run records give the counts.

``make revision-bench-check`` runs the revision 1.1 bench on the release 1.0
RTL and requires it to fail, in ``forward`` on the depth of a confidence-0
pixel (that run reads no register) and in ``regs`` on the ID, which it reads
before any row. It then requires both runs to pass on the revision 1.1 RTL.

2. Unit benches and model
=========================

The Python model in ``model/`` is the reference for the specification, with
its own tests (102). Those that depend on the bank count, among them the
queues, the drop counters, the ID and whole frames, run at two and at four
banks. Unit benches in ``tests/unit/`` cover the event side
(lanes, queues, banks, row control) with a cycle-exact queue model, the
pixel path with fusion sums computed in the bench, the depth stage against
vectors from the specification's formulas, and the register handshake with
both clocks asynchronous. The event side and the registers run for 2, 3 and
4 banks, and the pixel path for 4 banks (``--banks`` selects another count).
At four banks the benches build the package of ``dfp4``, and the register
bench expects its ID.

With ``--level dfp100`` the runners take each RTL file from ``rtl/dfp100``
where one of that name exists, at two banks and the depth latency of that
package, which they check against the depth unit. The pixel path passes all
seven scenarios (the frame run checks 12,672 fused sums and 12,672 output
pixels, with a first-pixel latency of 30 cycles against 28 for ``dfp``), and
the depth bench passes its three seeds. The pixel path also fails if the
pipeline reports itself empty while a pixel is still inside, which a flush
two cycles short (``PIXEL_LATENCY`` 7) was seen to trip. A flush one or two
cycles short passes every run and only lowers the printed ``flush_margin``
from 2, so that figure, not a check, shows the flush length. The dfp100 runs
fail with the base's depth unit in place (latency 13 against 14).

3. Coverage and mutants
=======================

The sources are signed off in four configurations: ``signoff/dfp.toml`` with
the release 1.0 RTL and ``+rev=1.0``, ``signoff/dfp_rev11.toml`` with the
revision 1.1 RTL, ``signoff/dfp4.toml`` with the revision 1.1 RTL at four
banks, and ``signoff/dfp100.toml`` with the speed grade's RTL at 10.0 ns. The figures below were measured by ``signoff run`` on each
configuration with ``--only lock,design,bench,coverage,mutants``.

.. table:: Coverage and mutants of the sources

   ========================= =================== =================== =================== ===================
   Figure                    Release 1.0 (base)  Revision 1.1        ``dfp4``            ``dfp100``
   ========================= =================== =================== =================== ===================
   lines                     100% (1,155)        100% (1,155)        100% (1,155)        100%
   branches                  99.83% (581 of 582) 99.83% (581 of 582) 99.83% (581 of 582) 99.83%
   mutants, general set      30 of 30 caught     30 of 30 caught     30 of 30 caught     30 of 30 caught
   mutants, control logic    18 of 20 caught     18 of 20 caught     17 of 20 caught     18 of 20 caught
   ========================= =================== =================== =================== ===================

The branch not reached is the scan-mode arm of ``dfp_reset_sync``. The
control mutants that survive the locked testbench are listed below. The two
of ``dfp`` are the same in both of its configurations, the draw of
``dfp100`` left the same two, and the draw of ``dfp4``, from a design with
more instances, left three.

.. table:: Surviving control mutants and what kills them

   ============================================ ============== ======================= ==================================
   Mutant                                       Survives in    Proof against the RTL   Killed by
   ============================================ ============== ======================= ==================================
   ``dfp_event_lane`` of lane 2,                ``dfp``,       undecided in all three  ``tb_dfp_resets``: the flag must
   ``phase_valid`` never reset                  ``dfp100``,    configurations (about   fall with ``rst_n``
                                                ``dfp4``       1,230 s each)
   ``dfp_regs``, ``access`` stuck at 1 in the   ``dfp``,       not equivalent at       ``tb_dfp_registers``: read data
   error term                                   ``dfp100``     ``apb_pslverr`` (190 s) and error hold from one access
                                                                                       to the next
   ``dfp_reset_sync`` of the accumulator of     ``dfp4``       undecided (1,233 s)     ``tb_dfp_resets`` at four banks:
   bank 2, ``first_stage`` never reset                                                 the units leave reset together
   ``dfp_accum_bank`` of bank 2,                ``dfp4``       undecided (1,281 s)     ``tb_accum_bank`` on bank 2 of
   ``drain_valid`` stuck at 1                                                          four: the flag must be low after
                                                                                       reset and after a drain
   ============================================ ============== ======================= ==================================

Each mutant is kept as a patch in ``tests/cases`` and applied to a copy of
the RTL. The proofs (``make mutant-proofs``) compare the patched RTL with a
netlist of the unpatched RTL that is first proved equal to it, from a reset
of both resets for four rounds of both clocks, in functional mode, with a
budget of 1,800 s. Three ended without an answer, because the mutated
register may differ only while its unit is held in reset and the checker
found no relation between the two designs. The fourth found a difference,
but after a ``presetn`` pulse of one step, far shorter than the four
``pclk`` cycles that the specification requires, so whether it changes an
output under the specified reset was not decided. The earlier reasoning
that these mutants change no output is therefore not proved. Each is now
killed by a unit test instead (``tests/unit/run_mutant_kills.sh``, in CI),
which counts a kill only on the bench's expected message. The proof's
failing case (``make mutant-proofs-fail-check``) holds ``phase_valid`` at 1
and ends not equivalent in 24 s, naming that register.

The sign-off's mutants did not land on the revision 1.1 gate of the depth
field in ``dfp_depth_out`` in the runs of R014. Changes to that gate were
therefore tried by hand, each in a build of its own, and each failed some
run of the revision 1.1 bench: the gate taken out, its condition inverted,
and each of the eight confidence bits left out of its zero test. These
trials are not repeated by CI.

4. Netlist checks
=================

The synthesized netlist and the routed netlists of the base and timing ECO
databases are each proved equal to the release 1.0 RTL by the equivalence
checker (``make synth-equiv``, ``make final-equiv``, ``make eco-equiv``), and
the routed netlist of revision 1.1 to the revision 1.1 RTL (``make
rev11-equiv``), with the scan inputs held in functional mode and the SRAMs
compared at their pins. The same proof of revision 1.1 against the release
1.0 RTL must fail (``make rev11-equiv-old-rtl``), and names the ID bit and
the patch's gates. The routed netlists
are compared after a reset of four rounds of both clocks, because the clock
tree copies the depth-output clock gate 220 times and the copies power up
apart; the reset rounds themselves are not compared. The final netlist of
the base also runs the scan shift simulation through all eight chains and a
four-state simulation in which no control output is unknown after reset.
Each of these checks has a target that shows it failing on a bad input: a
netlist with one gate changed for the proofs, two swapped scan inputs for
the shift simulation, and a register of ``depth_valid`` without its reset
for the four-state simulation. That revision 1.1 changed metal alone is
shown twice: by the sign-off's ``frozen`` check, and by
``scripts/route_diff.py`` in ``make rev11``, which fails on a copy with one
met4 wire moved (``make rev11-masks-fail-check``).

The speed grade's final netlist passes the same checks: the proofs of the
synthesized and routed netlists against the dfp100 RTL (``make
dfp100-synth-equiv``, ``make dfp100-final-equiv``), the scan shift simulation
through all eight chains and the four-state simulation. The shift
simulation's chain trace counted the resizer's ``bufinv`` cells as plain
buffers until commit 2fa65cf, which made one chain of the dfp100 layout look
inverted and failed the flush; it now counts them as inverters.

5. Not covered
==============

The bench does not check the exact cycle of a counter clear that coincides
with counts (only a range is visible at the pins), ``OVERRUN`` saturation,
rows shorter than about 400 cycles, the next frame's row 0 ending while the
flush pass runs, and sums that land exactly on the saturation limits. Scan
is checked by the shift simulation of the netlist, not by the bench. The
scan shift and four-state simulations of section 4 run on the base; the
sign-off's gate-level simulation runs the bench on all three databases.
At four banks, ``make signoff-dfp4`` proves the synthesized netlist and the
routed netlists of ``dfp4``, ``dfp4_eco`` and their two SRAM stages equal to
the ``dfp4`` RTL, with the routed proof's failing case, and runs the scan
shift simulation through all eight chains and the four-state simulation on
the final netlist of ``dfp4``; its last whole run (R023, commit 431b0dd)
passed each. In the same run the sign-off's gate-level simulation passed all
twelve bench runs of ``designs/dfp4.json``, with cells at zero delay, on the
synthesized netlist and on the final netlists of ``dfp4``, ``dfp4_eco``,
``dfp4_sram`` and ``dfp4_eco_sram``. Not run at four banks: the failing
cases of the shift and four-state simulations, and both simulations on the
netlists of ``dfp4_eco`` and the stages. The revision checks of section 4
do not apply, since ``dfp4`` has no release 1.0 and no metal revision.

The bench's reference and the Python model take the lost pixels of a cut
pass as the columns from one column K to 127. Section 4.2 of the interface
specification allows more: each bank loses the columns from the first one it
had not read, so a column less than ``4 * NUM_BANKS`` past the first lost
column may still be present. A run that reaches such a cut is reported as a
mismatch by both references although the block meets the specification.
Neither reference was changed for it, and the bench's stimuli were not
extended to reach such a cut.
