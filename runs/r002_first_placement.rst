========================================
R002 to R007 First placement and tree
========================================

The full design was taken through floorplan, placement with scan stitching,
a trial clock tree and global route at 13.0 ns and at 12.5 ns. At 13.0 ns
the first run met setup at global route. At 12.5 ns the detailed placement
missed by 2.20 ns on one path group, recovery:

::

   Startpoint: scan_mode (input port clocked by clk)
   Endpoint: u_lane[0].u_event_lane.accept_valid$_DFF_PP0_
             (recovery check against rising-edge clock clk)
        ... 20 buffers of the reset net across the die ...
                                    14.52   data arrival time
                                    -2.20   slack (VIOLATED)

Cause: one reset synchronizer drove the asynchronous reset of 2,037 flops
spread over the whole die. The repair built the net as a chain of 20
buffers, so the release of reset arrived 11 ns after the synchronizer.
The same tree is timed in functional mode from the synchronizer's output,
so this was a real miss and not only the test-mode path. A second cause made
it worse: the flow left ``scan_mode`` free, so the test-mode bypass was timed
at the functional period.

Fix: each unit got its own reset stage (a reset synchronizer fed from the
synchronized reset, so all stages release in the same cycle), which keeps
every reset tree local (commit 354493d). The flow constraints now hold
``scan_mode`` at 0 with a written reason, since it only selects the 40 ns
test mode, which the shift mode times at sign-off.

.. table:: Before and after, detailed placement

   ============ ========= ========= ========= =========
   Period       R003      R005      R007 (dp) R007 (grt)
   ============ ========= ========= ========= =========
   12.5 ns WNS  -2.20     -0.57     +0.31     +0.79
   12.5 ns TNS  -382.32   -1.33     0.00      0.00
   ============ ========= ========= ========= =========

At 13.0 ns the same steps gave -0.29 ns (R004) and then +0.55 ns at
detailed placement and +1.02 ns at global route (R006). Hold at global
route is +0.317 ns slow and +0.069 ns fast at 13.0 ns, and +0.152 ns fast at
12.5 ns. Global route has no hard overflow: 533 gcell edges exceed the
reduced capacity by 900 tracks, all with free tracks left.

The trial clock tree was measured at the slow corner with 5% derate over
every sink, the 12 SRAM clock pins included, by ``scripts/clock_report.tcl``:

.. table:: Trial clock tree

   ======== ========== =========== ======= ========
   Run      Period     Insertion   Skew    Verdict
   ======== ========== =========== ======= ========
   R006     13.0 ns    3.091 ns    0.529   pass
   R007     12.5 ns    3.148 ns    0.689   skew over 0.6 ns
   ======== ========== =========== ======= ========

The tree is still the tool's stock tree. It meets the 3.5 ns insertion cap
but not the skew limit at 12.5 ns, where repair moved the sinks, and it has
too little margin for routing. A designed tree (trunk and H-tree in the
channels, gates as the last stage) is the next step, before RTL freeze.

The early sign-off run on the placed DEF (R006) passes lock, constrained,
exceptions, sdc and the tap rule. Not run: detailed routing, extraction and
the full sign-off.

.. image:: images/r006_global_route_13ns.png
   :width: 640
