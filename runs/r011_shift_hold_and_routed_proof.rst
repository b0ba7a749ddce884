================================================================
R011 Shift-mode hold between the clocks, and the routed proofs
================================================================

1. Shift-mode hold
==================

The ``shift`` mode cut hold both ways between ``clk`` and ``pclk``, so a
chain hop from a ``pclk`` flop into a ``clk`` flop was never timed, and the
zero-delay scan simulation cannot show a hold miss. With the two cuts taken
out, the R009 layout was timed in shift with the sign-off's parasitics
(OpenROAD, one corner a session). Hold failed at 40 endpoints from ``pclk``
to ``clk`` at each of the fast and slow corners:

::

   pclk -> clk, ff_n40C_1v95
   u_bank[0].u_accum.u_sram_period0.read_data[18]$_DFF_P_/SCD   1.03   0.47  -0.56 (VIOLATED)   from scan_in[0]
   u_fusion.re_rows[78]$_DFF_P_/SCD                             1.02   0.48  -0.55 (VIOLATED)   from scan_in[7]
   u_regs.u_request_sync.first_stage$_DFF_PP1_/D                1.04   0.50  -0.54 (VIOLATED)
   u_regs.cfg_weights[63]$_DFFE_PP0P_/D                         1.07   0.74  -0.33 (VIOLATED)
   pclk -> clk, ss_100C_1v60
   u_bank[0].u_accum.u_sram_period0.read_data[18]$_DFF_P_/SCD   2.53   1.24  -1.29 (VIOLATED)   from scan_in[0]
   u_regs.u_request_sync.first_stage$_DFF_PP1_/D                2.57   1.40  -1.16 (VIOLATED)
   u_regs.cfg_wrap_tol[4]$_DFFE_PP1P_/D                         2.68   2.05  -0.62 (VIOLATED)

The lockup latches themselves were sound: each ``pclk``-to-``clk`` hop out
of a latch had +19.5 ns or more. Two causes remained. The scan inputs were
timed against ``pclk`` as well as ``clk`` (an ``-add_delay`` for chains
that might start on ``pclk`` flops), while five chains start on ``clk``
flops, whose tree is about 2.5 ns deeper at the slow corner than ``pclk``'s;
and the functional crossings (held APB address, data and direction, read
data and error, and the request and acknowledge levels into their
synchronizers) were timed in shift although their D pins load nothing while
``scan_en`` is high.

Fixes. ``flow/scan_stitch.tcl`` starts and ends every chain on a ``clk``
flop: the ``pclk`` flops of a band run between the last eight ``clk`` flops
of its westward return, entered and left through a lockup latch each, and
the stitch stops with an error on any other order. The scan ports are timed
against ``clk`` alone. In ``shift`` the functional crossings are excluded
from hold, each from its held registers to its readers' D pins, with the
reason in ``constraints/dfp_interfaces.sdc``. Three chains now hold ``pclk``
flops, with six latches. ``make shift-hold`` gives the hold slack of every
latch hop on the new layout, with extraction by the kit's max and min RC
rules:

.. table:: Shift-mode hold through each lockup latch (ns)

   =================== ========= ========== ========= ========== =========
   Latch               Opened by Into, slow Out, slow Into, fast Out, fast
   =================== ========= ========== ========= ========== =========
   ``scan_lockup_4_0`` ``clk``   +0.733     +21.568   +0.202     +20.531
   ``scan_lockup_4_1`` ``pclk``  +0.864     +19.581   +0.244     +19.792
   ``scan_lockup_5_2`` ``clk``   +0.756     +21.929   +0.211     +20.667
   ``scan_lockup_5_3`` ``pclk``  +0.875     +19.512   +0.245     +19.742
   ``scan_lockup_6_4`` ``clk``   +0.808     +21.845   +0.230     +20.633
   ``scan_lockup_6_5`` ``pclk``  +0.797     +19.628   +0.231     +19.808
   =================== ========= ========== ========= ========== =========

"Into" is the hop from the last flop of the launching clock into the latch,
timed against the latch's own clock; "out" is the hop into the first flop
of the other clock. The three hops each way out of the latches are the only
paths left between the clocks in shift, and none is below 0. With one
``pclk``-to-``clk`` latch taken out of its chain after extraction
(``make shift-hold-fail-check``), the report fails at the slow corner:

::

   Fault check: scan_lockup_4_1 taken out of its chain
     pclk -> clk      3 endpoints, 1 below 0, worst -0.267 ns  pclk u_apb_bridge.u_preset_sync.second_stage$_DFF_PN0_/Q -> clk u_window.bottom_line[2][2]$_DFF_P_/SCD
   SHIFT-HOLD FAIL: 1 hold paths between the clocks below 0 at slow

The sign-off now times shift hold across the clocks at all three corners.
Its worst shift hold, over all paths, is +0.500 ns at ss_100C_1v60, +0.239
ns at tt_025C_1v80 and +0.123 ns at ff_n40C_1v95, none of them a latch hop.

2. Direct proof of the routed databases
=======================================

The proof of the routed netlist against the RTL had ended inconclusive in
R010 (mode in which any power-up of the netlist must act as one of the RTL),
because the clock tree copies the depth-output clock gate into 220 cells
whose latches power up apart. Six attempts were made on the routed netlist
of R010; the tools README (section 5.1) gives each one's settings, time and
verdict line.

.. table:: Attempts on the routed netlist

   === ================================================================ ================ ==============
   No. Claim and settings                                               Verdict          Time
   === ================================================================ ================ ==============
   1   any power-up, no reset named (R010)                              inconclusive     5 min
   2   any power-up, reset 4 cycles, clock gates as enables (R010)      inconclusive     900 s budget
   3   any power-up, reset 4 cycles, copies of clock gates allowed      inconclusive     3.6 min
   4   as 3, clock gates as enables                                     inconclusive     3.7 min
   5   settled registers, reset rounds of both clocks, gates as enables refused setting  at once
   6   after a reset of 4 rounds of both clocks, gates as enables       equivalent       3.2 min
   === ================================================================ ================ ==============

Attempt 6 is the recipe now used for both routed databases. On the layout of
this run, ``make final-equiv`` proves the routed base netlist equal to the
RTL in 1 min 51 s on 8 threads, and ``make eco-equiv`` the ECO netlist. The
proof does not compare the four reset rounds themselves, which the
four-state simulation of the final netlist covers. A copy of the routed
netlist with one gate changed fails it in 28 s, with that gate named
(``make final-equiv-fail-check``). ``eco_equiv`` leaves ``signoff/pending``.

3. Layout before and after
==========================

Only the stitch and the shift constraints changed, so synthesis and the
floorplan are as before, and everything after global placement was redone.
The ECO round at 12.5 ns again found nothing to repair (setup +0.232 ns,
hold +0.115 ns by its own extraction; 0 of 1,390 cells spent). Both whole
sign-off runs passed every check but ``record``, whose recorded exception
count (12) and excepted endpoints (5,066) no longer matched. The ECO run's
mutant draw also left a new survivor in the class of all mutants, bit 0 of
wrap candidate 6's error stuck at 0, which changes the output only when that
candidate wins with an error of exactly the tolerance plus one. The saturate
run of the bench now ends with pixels in which each wrap count wins with an
error of exactly the tolerance and the tolerance plus one, and catches it.
Both configurations were then run again with ``--record``:

::

   SIGNOFF PASS dfp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dfp_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 657 s     (dfp_eco; survivors 97 and 102, control)
   PASS  goals        5 of 5 items passed, 0 s       (dfp_eco; die area among them)

.. table:: Sign-off figures, R009 and R010 against this run

   ===================================== ============ ============
   Figure                                R009, R010   R011
   ===================================== ============ ============
   Setup, func, 13.0 ns, ss (ns)         +0.898       +0.841
   Setup, func, 12.5 ns, ss (ns)         +0.398       +0.341
   Hold, ff_n40C_1v95 (ns)               +0.119       +0.123
   Cell area (um2)                       507,233      502,962
   Wire length (um)                      2,551,320    2,544,190
   Power at 13.0 ns (mW)                 96.0         95.5
   Timed endpoints                       37,367       37,397
   Exceptions, excepted endpoints        12, 5,066    14, 5,047
   Lockup latches                        3            6
   ===================================== ============ ============

Not run here: the release bars, which run R012 applies from a clean
checkout.

.. figure:: images/r011_final_13ns.png

   Final layout of the base revision at 13.0 ns, run R011.
