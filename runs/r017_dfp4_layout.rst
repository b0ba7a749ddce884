==========================================
R017 dfp4: base and timing ECO sign-off
==========================================

1. Run
======

The four-bank derivative was synthesized, placed, routed and signed off
from the plan of ``doc/dfp4.rst`` in a series of runs on the working tree
between commits b0cb9d5 and 4ffd92f, each on the whole design, with
``make dfp4-final`` (synthesis to GDS in 1.6 to 3.7 minutes on 8 threads)
and ``signoff run signoff/dfp4.toml`` with ``--only`` or whole. The
delivered layout is that of commit 992d6e2, whose ``--record`` runs wrote
the dfp4 rows of ``runs/signoff.csv`` (commit 4ffd92f).

.. table:: Runs of R017

   ======== ==================================== =========================================================
   Run      Layout                               Result
   ======== ==================================== =========================================================
   trial 1  two-bank tree settings, placement    insertion 3.600 ns, over the 3.5 ns limit
   trial 2  tree changes 1 to 5 of the plan      insertion 3.303 ns, skew 0.280 ns at placement
   t1       first layout                         slack 45 of 45; electrical fails: reset-tree slew, scan
                                                 outputs without a buffer
   t2       wider reset-tree tops, scan buffers  electrical fails: ``presetn`` without a buffer
   t3       ``presetn`` buffer                   placement to IR pass; clocks fails: 239.62 ps edge
   full 1   split leaves, spare leaves           SIGNOFF FAIL on ``record`` alone (no dfp4 row yet);
                                                 sign-off skew 0.539 ns
   record   leaves trimmed at global route       SIGNOFF PASS dfp4 (29 passed) and dfp4_eco (30 passed)
   ======== ==================================== =========================================================

2. Clock tree
=============

The first trial tree, built by the two-bank settings on the first
placement, read 3.600 ns of insertion at the slow corner against the
3.5 ns limit. Its latest leaves hung on one tap whose net spanned
1,982 um with a 0.779 ns edge::

   clk_trunk_2   clkbuf_16  ( 955,  19)  1.096  0.608  0.479  18   936
   clk_bar_10    clkbuf_16  (1351, 547)  1.800  0.606  0.294   4   899
   clk_tap_34    clkbuf_16  (2219, 579)  2.572  0.727  0.779  11  1982
   clk_leaf_368  clkbuf_8   (2779,1548)  3.521  0.666  0.178   2   301
   spare_39_dfxtp_2_12/CLK                3.524         0.178

Spare flops in the empty corners of the north band, up to 921 um from any
register, each formed a group too small to stand alone and were merged into
the nearest tap however far. The plan's changes followed from this path and
the next ones: bank-loop hubs, own leaves for SRAM clock pins, no far
merging of small groups, spare flops on the nearest register leaf, and spare
flops only in clusters within 150 um of a register. They brought the trial
to 3.303 ns and 0.280 ns.

3. Layout faults and their fixes
================================

The first layout met setup and hold in every mode and corner, and failed
three electrical items::

   fail slew/func/ss_100C_1v60: 13 pins over; worst reset_tree_port_upper2_4/A 1.283 ns (at most 1)
   fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[2], scan_out[3], scan_out[4]

The top net of the ``rst_n`` tree drove five buffers spread over 2,615 um,
because they could not be grouped within the 700 um reach and the tree stopped
there. Such tops are now grouped within up to four times the reach
(``RESET_TREE_WIDE_TOP``). Three scan outputs were driven by their chain's
last flop, which also drove logic; in the two-bank block repair had happened
to buffer every scan output. The stitch now gives each scan output its own
buffer (``SCAN_OUT_BUFFERS``). The next layout showed the same fault on
``presetn``, which timing-driven placement had rebuffered so that the port
drove a synchronizer flop and a buffer at once; it now gets a kept buffer
after global placement (``flow/port_buffers.tcl``).

The third layout failed the clock edge at the typical corner::

   fail slew/func/tt_025C_1v80: 239.62 ps (at most 150), spare_62_dfxtp_2_12/CLK; 105 of 10081 pins over

The 85 pins over 0.24 ns at the slow corner hung on five drivers: four
register leaves stretched to 578 to 829 um by spare flops hung on them, and
a clock gate copy that also drove a line-buffer SRAM clock pin. A spare flop
now joins a register leaf only within 100 um and gets a leaf of its own
otherwise, leaf groups wider than 200 um are split, SRAM clock pins behind
the clock gate get gate copies of their own, and a gate copy drives at most
8 registers. No clock pin then read over 0.20 ns at the slow corner, and
sign-off's worst clock edge fell to 122.96 ps.

That layout passed every check but ``record`` (no dfp4 row yet), with
0.539 ns of sign-off skew against the 0.5 ns aim. Its own report read
0.442 ns of spread, with tails of 16 sinks at 2.90 to 2.95 ns and 92 at 3.30
to 3.35 ns: the balance at placement reads every clock wire at met3's
capacitance. The leaves are now resized once more at global route
(``flow/clock_trim.tcl``). The spread fell to 0.374 ns and the loop skews to
0.126 to 0.169 ns, but sign-off's skew rose to 0.550 ns and the latest sink
moved 0.05 ns later: one bank-0 queue leaf that global route read as early
came out late once extracted.

.. table:: dfp4 clock tree at the slow corner with derates, routed

   ================================ ============ ============ ============
   Figure                           t3           full 1       delivered
   ================================ ============ ============ ============
   latest sink (ns, limit 3.5)      --           3.349        3.398
   mean arrival (ns)                --           3.166        3.168
   spread (ns)                      --           0.442        0.374
   loop skew, worst bank (ns)       --           0.264        0.169
   sign-off skew (ns, limit 0.6)    0.504        0.539        0.550
   sign-off latency, mean (ns)      2.983        3.155        3.153
   sign-off clock edge (ps, 150)    239.62       122.96       122.40
   ================================ ============ ============ ============

The own report was not run on t3; on t1, built with the same tree settings, it read
3.094 ns of latest sink and 0.373 ns of spread. That tree was shorter
because its spare flops and remote registers rode on stretched leaves, whose
edges broke the limit.

4. Sign-off
===========

The ``--record`` runs, each on its own, gave::

   SIGNOFF PASS dfp4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dfp4_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Timing ECO round 1 (``eco/round1.tcl``, unchanged) read +0.539 ns of setup
at 12.5 ns on the routed base with its own extraction, found nothing to
repair and changed no cell (0 of the 1,727 cells of its budget). The worst
paths at the slow corner are the same in both databases::

   func  ss_100C_1v60  setup clk   +1.165  u_fusion.im_magnitude[7][0]$_DFF_P_ -> u_fusion.distance[7][17]$_DFF_P_   (13.0 ns)
   func  ss_100C_1v60  setup clk   +0.665  u_fusion.im_magnitude[7][0]$_DFF_P_ -> u_fusion.distance[7][17]$_DFF_P_   (12.5 ns)
   func  ff_n40C_1v95  hold  clk   +0.122  u_window.bottom_line[3][15]$_DFF_P_ -> u_window.bottom_line[4][15]$_DFF_P_
   shift ss_100C_1v60  setup path delay  +5.638  rst_n -> u_bank[3].u_accum.pixel_overflow[12]$_DFFE_PP0P_

.. table:: dfp4 against the two-bank release 1.1 (R016)

   ================================== =========== =========== =========== ===========
   Figure                             R016 base   R016 ECO    dfp4 base   dfp4 ECO
   ================================== =========== =========== =========== ===========
   period (ns)                        13.0        12.5        13.0        12.5
   setup slack (ss)                   +0.974      +0.474      +1.165      +0.665
   setup slack (ff)                   +5.022      +4.772      +5.150      +4.877
   hold slack (ss)                    +0.393      +0.393      +0.408      +0.408
   hold slack (ff)                    +0.121      +0.121      +0.122      +0.122
   shift bound from ``rst_n`` (ss)    +6.593      +6.593      +5.638      +5.638
   cells at synthesis                 39,146      39,146      45,179      45,179
   placed cells                       47,824      47,824      57,588      57,588
   cell area (um2)                    515,707     515,707     631,678     631,678
   utilization                        48.2%       48.2%       47.9%       47.9%
   wire length (um)                   2,577,030   2,577,030   3,421,306   3,421,306
   power (mW)                         97.7        98.9        157.9       159.6
   clock latency, mean (ns)           2.988       2.988       3.153       3.153
   clock skew (ns, limit 0.6)         0.572       0.572       0.550       0.550
   port skew (ns, limit 0.5)          0.204       0.204       0.165       0.165
   IR drop                            0.41%       0.42%       0.71%       0.71%
   ================================== =========== =========== =========== ===========

Power includes 104.5 mW in the ten SRAMs, from their typical Liberty view at
the workload's activity, and the IR drop takes each SRAM at 8 mW, as the
specification says; both are estimates. The project's own checks passed on the delivered base:
``dfp4-clock-final``, ``dfp4-scan-sim`` (8 chains of 1,250 and 1,251
flops), ``dfp4-xprop-sim``, ``dfp4-synth-equiv``, ``dfp4-final-equiv`` and
its failure check, ``dfp4-shift-hold`` (4 lockup latches, +0.729 ns worst
into a latch at the slow corner) and its failure check, ``dfp4-eco-equiv``,
``dfp4-eco-shift-hold``, ``dfp4-spares`` and its failure check.

.. image:: images/r017_dfp4_base.png
   :alt: dfp4 base layout at 13.0 ns

5. Not checked or not met
=========================

The aims of 3.3 ns of insertion and 0.5 ns of sign-off skew are missed: the
latest sink is at 3.398 ns with derates (3.382 ns at nominal delays) and
sign-off's skew is 0.550 ns. The mean arrival, 3.153 ns at sign-off, is
under 3.3 ns. What limits both is the gated pixel pipeline in the north
band, 1.3 to 1.5 mm from the root, reached by a bar and a tap of about
1 mm each at about 0.65 ns a stage, and the balance's error between
estimated and extracted clock wires. The accumulator loop skew, 0.122 to
0.174 ns at nominal delays, does not hold the two-bank specification's
0.1 ns (review finding D1); the loop's paths are timed with it. Metal fill
and density are not drawn or checked, the spare flops sit on no scan chain,
and three control mutants survive at four banks (``doc/verification.rst``).
