=============================================
R019 dfp100: RTL for 10.0 ns and sign-off
=============================================

1. Run
======

The speed grade was synthesized and placed at 10.0 ns from the revision 1.1
RTL, its RTL split where the placed paths were tight, and then laid out in
six runs on the whole design, each with ``make dfp100-final`` (synthesis to
GDS in about five minutes on 8 threads) and the clock report, and four of
them signed off whole with ``signoff run signoff/dfp100.toml``. The runs
were made on the working tree between commits 149c87b and b548f6d; L2 to
L4 were built in scratch folders with the settings named. The delivered
layout is that of commit 2fa65cf, whose ``--record`` run wrote the dfp100
rows of ``runs/signoff.csv`` (commit 61405fc).

.. table:: Runs of R019

   ====== ============================================ ==========================================================
   Run    Layout                                       Result
   ====== ============================================ ==========================================================
   P0     revision 1.1 at 10.0 ns, placed              every class met; CORDIC +0.084, weighted sum +0.156 ns
   P1     weighted sum split (37 to 6, 6 to 2, add)    weighted sum +0.717; CORDIC stage 1 +0.185 ns
   P2     CORDIC fold in a stage of its own            worst +0.333 ns (event lane), CORDIC +0.351 ns
   L1     dfp4's tree rules, density 0.50              tree 4.631 ns, skew 1.847 ns; sign-off fails electrical
                                                       (clock slew 2.44 ns at 43 pins); setup +0.279 ns
   L2     density 0.42                                 tree 3.704 ns, skew 0.900 ns
   L3     L2 with hubs of four taps                    tree 4.260 ns, skew 1.333 ns (more hubs in the channel)
   L4     L2 with hubs out of narrow channels          tree 3.247 ns, skew 0.401 ns; after a new synthesis
                                                       4.325 ns and 1.561 ns
   L5     L4 with hubs within 300 um of their taps     tree 3.213 ns, skew 0.447 ns; sign-off fails antenna
                                                       (one net); setup +0.540 ns, sign-off skew 0.585 ns
   L6     L5 with nets into SRAM inputs on met1-met3   SIGNOFF PASS dfp100, 30 passed; setup +0.503 ns
   ====== ============================================ ==========================================================

P0 to P2 are placed databases timed with ideal clocks and estimated wires
(``make dfp100-path-classes``). The tree figures are the project's clock
report on the final layout with the 5% derates, latest sink and skew.

2. RTL
======

The table gives the worst setup slack of each path class at the slow corner
after placement, and on the final layout L6 with propagated clocks and the
flow's extraction. ``doc/dfp100.rst`` section 3 gives the reasons for each
split.

.. table:: Worst setup slack by class (ns), slow corner, 10.0 ns

   ================================ ======== ======== ======== ============
   Class                            P0       P1       P2       L6, routed
   ================================ ======== ======== ======== ============
   fusion magnitude and distance    +0.462   +0.576   +0.447   +0.516
   weighted sum (CSA tree)          +0.156   +0.717   +0.642   +0.895
   depth CORDIC and candidates      +0.084   +0.185   +0.351   +0.562
   accumulator loop                 +1.581   +2.134   +1.345   +1.185
   SRAM read data                   --       --       --       +1.599
   SRAM address and control         +1.843   +2.216   +2.296   +1.889
   TDC inputs (5.0 ns outside)      +2.159   +1.397   +2.378   +2.098
   depth port (6.0 ns outside)      +0.607   +0.593   +0.663   +0.628
   resets and recovery              +6.126   +6.241   +5.642   +5.823
   crossings (10.0 ns bound)        +1.561   +1.516   +1.297   +1.637
   event lanes and other            +0.212   +0.530   +0.333   +0.595
   ================================ ======== ======== ======== ============

The class of the SRAM read data was added after the review (finding E1).
Its figure is under the typical-only Liberty view; ``doc/dfp100.rst``
section 6 gives the margin under the kit's Verilog model, about -1.3 ns.

3. Clock tree
=============

L1 applied the tree of ``dfp4`` to the two-bank outline. Global routing ran
2,684 tracks over the adjusted capacity, two thirds of it on met1, with the
tightest gcells in the 56 um channel between bank row B and the line buffer
SRAMs (129% at 1,684, 1,035 um). The tree had put the hubs of the gated
pixel pipeline's taps in that channel, and their nets detoured::

   clk_bar_3     clkbuf_16       (1240, 715)  1.604  0.528  0.194   7  589
   clk_tap_54    clkbuf_8        (1541,1004)  2.891  1.281  1.620   6  566
   clk_delay_312 clkdlybuf4s25_2 (1817,1210)  4.253  1.000  0.064   1    3
   u_depth_out.u_clock_gate.u_cell_copy360   4.630  0.377  0.142   7   47

Sign-off failed the clock-pin slew of 43 pins (2.44 ns at
``clk_delay_315/A``) and the capacitance of ``clk_tap_54``. The layout
picture showed the pipeline packed into a block east of the north SRAMs
with an empty strip at the east edge. L2 placed at 0.42, which cut the
overflow to 2,006 tracks, but a tap at the channel's mouth still drove 737
um. L3 halved the taps of a hub and only put more hubs into the channel.
L4 kept hubs out of soft-blocked channels under 100 um, and met the limits,
but the same settings after a new synthesis (a changed parameter default in
``rtl/dfp100/dfp_depth_out.sv``) put hubs at the channel's open ends and
reached 4.325 ns. L5 kept each hub within 300 um of its taps, so that the
long wire is the bar, and the tree has met since: 3.213 ns in L5 and
3.312 ns in L6 with derates, 3.287 ns at nominal delays.

4. Antenna and scan
===================

L5 failed sign-off's antenna check on one net::

   fail nets: 1 nets break an antenna rule: _01001_ on met4 at
   u_bank[0].u_accum.u_sram_period0.u_macro/din0[29] (ratio 2736.13, at most 400.00)

The write-data net joins the din0 pins of both SRAMs of bank 0 with 96 um
of met4. The router's own check credits the driver's diffusion and passed
it. In L6 the nets into SRAM inputs keep to met1 to met3 (139 nets), and
sign-off's check passed.

The scan shift simulation of L6 first failed on chain 6, all 1,092 cycles.
The chain passes an ``inv_4`` and a ``bufinv_8``, and the trace counted
the ``bufinv_8`` as a plain buffer, so it called the chain inverted and the
flush expected inverted data. With the trace corrected (commit 2fa65cf) all
eight chains flush, and the failing case still fails.

An attempt to place the SRAM read registers beside their pins after global
placement moved only 30 of 192, because timing-driven placement had already
buffered the other read-data nets, and the worst read slack fell from
+2.157 to +1.880 ns. It was not kept.

5. Sign-off of L6
=================

The record run gave::

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  frozen       3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS dfp100: 30 passed; not applicable: rebuilt, levels, faults, record

.. table:: dfp100 beside dfp (R016)

   =============================================== ================ ================
   Figure                                          ``dfp`` (R016)   ``dfp100`` (L6)
   =============================================== ================ ================
   period                                          13.0 ns          10.0 ns
   setup, ss_100C_1v60                             +0.974 ns        +0.503 ns
   hold, ff_n40C_1v95                              +0.121 ns        +0.107 ns
   sign-off clock latency (mean) and skew          2.988, 0.572 ns  3.070, 0.430 ns
   latest sink, nominal delays, slow corner        3.190 ns         3.287 ns
   placed cells, cell area                         47,824, 515,707  51,561, 545,239
   utilization, floorplan and final (own script)   44.97%, 47.14%   45.48%, 47.97%
   static IR drop, sign-off and own script         0.42%, 1.01%     0.53%, 1.06%
   power, workload                                 97.7 mW          128.3 mW
   =============================================== ================ ================

The IR drop and power take each SRAM at 10.4 mW for ``dfp100`` and at
8 mW for ``dfp``, and are estimates, as are all paths through the SRAMs.
The own checks on L6 passed: clock report, utilization and IR drop with its
failing case, scan shift simulation, four-state simulation, proofs of the
synthesized and routed netlists with the failing case, shift-mode hold at
both corners with the failing case, and the spare report. The project's
layout picture is ``runs/images/r019_dfp100_base.png``.

Not met or open: the latest sink is 3.312 ns with the 5% derates against
the aim of 3.3 ns (3.287 ns at nominal delays, 3.070 ns mean at sign-off),
the SRAM read margin under the Verilog model (about -1.3 ns, an estimate),
and the accumulator loops' skew of 0.155 to 0.238 ns at nominal delays.
