======================================
R009 Whole sign-off of the base layout
======================================

The base revision was built by ``make final`` at 13.0 ns (layout from commit
a84ab52, sign-off configuration from commit 571c3e1) and judged by the whole
sign-off run, ``signoff run signoff/dfp.toml --record``, in 20 minutes on 12
cores. The verdict line:

::

   SIGNOFF PASS dfp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A first whole run on the same layout failed three checks, all on missing
entries rather than on the design:

::

   FAIL  structure  fail latch: 3 latches not listed under [[allow]] what = "latch":
                    scan_lockup_4_0, scan_lockup_5_1, scan_lockup_6_2
                    fail unread_input: apb_paddr[0], apb_paddr[1], apb_penable
   FAIL  crossings  fail unlisted/func: 2927 crossings with no [[crossing]] entry
   FAIL  rtl        fail registers: 127 of 7987 registers' next states differ from the RTL:
                    u_depth.valid_q[1], ...

The lockup latches and the ignored APB inputs are by design and are now
listed with their reasons. The crossings are the handshake synchronizers,
both reset pins and the held data on each side, now listed by scheme. The
``rtl`` failure lies in the depth stage, whose pipeline registers synthesis
merges and renames; the project's own equivalence proof of the placed
netlist against the RTL covers them, so the module is listed as retimed.
With these entries a partial run passed structure, crossings and rtl, and
the whole run above passed.

.. table:: Figures of the base sign-off (13.0 ns)

   ======================================= ================= ==============
   Figure                                  Value             Limit
   ======================================= ================= ==============
   Setup slack, func, ss_100C_1v60          +0.898 ns         >= 0
   Hold slack, func, ff_n40C_1v95           +0.119 ns         >= 0
   Setup slack, shift, ss_100C_1v60         +5.774 ns         >= 0
   Hold slack, shift, ff_n40C_1v95          +0.119 ns         >= 0
   Clock latency (mean, slow)               2.668 ns          --
   Clock skew                               0.336 ns          --
   Clock-pin slew (typical)                 127 ps            150 ps
   Static IR drop                           0.41% (6.6 mV)    3%
   Power (workload)                         96.0 mW           --
   DRC and router violations                0                 0
   Utilization                              48.0%             --
   Die                                      2,400.28 x 1,501.44 um   1.6:1
   ======================================= ================= ==============

The project's own clock check on the final layout with the routed
parasitics (``make clock-final``) reads 2.830 ns of insertion at the latest
sink, an SRAM clock pin of the line buffer, and 0.332 ns of skew, against
3.5 ns and 0.6 ns. The scan shift simulation of the final netlist flushes
all eight chains (988 to 990 flops), and the four-state simulation finds no
unknown control output after reset.

Estimates: every path through an SRAM uses its typical view with a 10%
derate, and the SRAM power is the 8 mW per SRAM that the limits state, so
the slacks through the SRAMs, the power and the IR drop are estimates. Not
checked: metal density (no fill is drawn), the insides of the SRAM macros.

.. image:: images/r009_final_13ns.png
   :width: 640
