======================================
Depth fusion processor: design review
======================================

1. Method
=========

The plan was reviewed three times by readers who had no part in it and who
had only the requirements and the plan. Each worked concrete cases through the
plan step by step and reported the faults that they could show. The first
review covered the original plan (R1 to R10), the second the plan as then
fixed (S1 to S3), and the third the plan with spill words and the corrected
reset rules (T1 to T5). Revision 1.1 of the specification and its RTL change
were reviewed the same way (V1 to V4). Every serious finding names the test or run that would
fail without its fix. Bench runs are named by their plusargs in
``design.json``.

2. First review
===============

The table lists the findings on the original plan.

.. table:: First review

   ==== ========================================================= ======== =================================================== ===============================
   No.  Failing case                                              Severity Fix                                                 Covered by
   ==== ========================================================= ======== =================================================== ===============================
   R1   event on period 1 forwarded the period 0 sum of the same  serious  compare target SRAM, half and word; forward valid    bench ``test=forward``, unit
        pixel issued one cycle earlier; stale forward registers            bits expire after two cycles                         test of the bank
        matched events far apart
   R2   an event in the last cycle of a row was written after the serious  events carry their half; a pass starts only when    bench ``test=rowend``
        drain had read its word                                            no stage holds an event of its row
   R3   single-period load: every drain read stole an event slot  serious  spill words (see S1)                                bench ``test=fullload``
   R4   ``rst_n`` alone repeated a finished register write        serious  return-to-zero handshake, held data without reset,  bench ``test=reset``, unit test
                                                                           the ``clk`` side arms only after seeing the request of the registers
                                                                           low
   R5   first pass after reset sent unwritten line-buffer rows;   serious  row tags and pixel valid flags, weight 0 outside    bench ``test=frame``
        row 95 sent late or never                                          the frame, flush pass after row 95
   R6   a discarded row left stale line-buffer pixels that were   serious  lost pixels marked invalid, absent as neighbours    bench ``test=overrun``
        sent as valid
   R7   259 in-phase events wrapped a 16-bit sum                  serious  saturating add and sticky overflow flag, overflowed bench ``test=saturate``
                                                                           centre sent with confidence 0
   R8   seven-stage clock tree over the 3.5 ns insertion limit    serious  six-stage budget, gates as the last stage, trial    runs R006 to R009
                                                                           tree before RTL freeze
   R9   SRAM pin map misstated; facing macros 35 um apart         minor    pin map from the kit's LEF, 60 um between facing    global route of the placement
                                                                           pin edges
   R10  IR limit taken at the typical supply                      minor    analysis at ss_100C_1v60, 48 mV limit               sign-off ir check
   ==== ========================================================= ======== =================================================== ===============================

3. Second review
================

The table lists the findings on the plan after the first fixes.

.. table:: Second review

   ==== ========================================================= ======== =================================================== ===============================
   No.  Failing case                                              Severity Fix                                                 Covered by
   ==== ========================================================= ======== =================================================== ===============================
   S1   lane 0 sends columns 0, 4, 8 repeatedly on period 0 while serious  an event that needs the read port of the SRAM that  bench ``test=fullload``, gated at
        the previous row drains: 29 drain reads steal slots and            the readout reads is summed into a spill word of    zero drops
        about 25 events are dropped                                        the other SRAM, added at readout
   S2   an overrun cut a row short without an end-of-row flag,    serious  every emitting pass sends 128 pixels, lost centres  bench ``test=overrun``
        and the stream carries no column number                            with confidence 0, end of row on column 127; only
                                                                           whole rows are skipped
   S3   ``presetn`` during a write crossing cleared the held      serious  held address and data without reset, return-to-zero bench ``test=reset``, unit test
        address and data, or a cleared toggle looked like a new            levels, far end cleared synchronously               of the registers
        request
   ==== ========================================================= ======== =================================================== ===============================

4. Third review
===============

The table lists the findings on the plan with spill words.

.. table:: Third review

   ==== ========================================================= ======== =================================================== ===============================
   No.  Failing case                                              Severity Fix                                                 Covered by
   ==== ========================================================= ======== =================================================== ===============================
   T1   seven 0.5 ns stages with a 5% derate give 3.68 ns         serious  six stages of at most 0.50 ns, gates as the last    runs R008 and R009
        against 3.5 ns                                                     stage, cloned where needed
   T2   ``rst_n`` cleared a synchronizer whose output reached     serious  the bridge sees the ``clk`` domain's reset state    bench ``test=reset``, sign-off
        ``presetn``-domain flops asynchronously, so an access              through a plain synchronizer reset by ``presetn``   crossings check
        could complete as a success and leave the request high             only
   T3   a write reached the ``clk`` domain before its APB         minor    the interface states the window in which the order  bench ``test=regs``
        transfer completed, so a row start in between used the             is free; a clear with k counts leaves k
        new value against the stated rule
   T4   overlapping resets: an access after ``presetn`` but       minor    outcome stated for each start cycle, with the       bench ``test=reset``
        during ``rst_n`` had two stated outcomes                           release-phase cycles free
   T5   a pass of row 0 was said both to emit nothing and to      minor    only emitting passes send 128 pixels; a pass that   bench ``test=frame``
        emit 128 pixels                                                    emits nothing still reads its row and can overrun
   ==== ========================================================= ======== =================================================== ===============================

5. Review of revision 1.1
=========================

Revision 1.1 was reviewed by a reader who had only the requirements, the
specification of revision 1.1 and the RTL change (the depth field of the
stream word gated on the confidence in ``dfp_depth_out.sv``, and
``ID_VALUE``). The cases examined were a pixel with no present centre,
``CONF_MIN = 0`` with a level of 0, an error of exactly ``WRAP_TOL`` and one
more, back-pressure on ``depth_ready`` with the spare word in use, a pass
during which the registers change, and the ID over APB, including a read in
reset and a write. The reviewer ran the revision 1.1 bench, the revision
check, and two scratch tests with a mutant each (a unit bench of
``dfp_depth_out`` under back-pressure, and register writes inside a pass);
every case passed on the RTL and each mutant was caught. The findings were
in the specification's text alone.

.. table:: Review of revision 1.1

   ==== ========================================================= ======== =================================================== ===============================
   No.  Failing case                                              Severity Fix                                                 Covered by
   ==== ========================================================= ======== =================================================== ===============================
   V1   ``DEPTH_SCALE`` at its reset value 0: every pixel with    minor    the text says that a nonzero depth is always a      specification section 4.5
        ``r >= 1`` is sent with depth 0 and a confidence above 0,          measurement, and names the case in which the
        against "depth 0 means no measurement"                             formula itself gives 0
   V2   the stated condition for depth 0 with a confidence above  minor    the condition reads ``n* * DEPTH_SCALE = 0``        specification section 4.5
        0 named ``n* = 0`` only, while ``DEPTH_SCALE = 0`` gives
        it for any ``n*``
   V3   "an error of exactly ``WRAP_TOL`` keeps its depth" read   minor    the sentence says that such an error leaves the     specification section 4.5
        as unconditional, while ``r < CONF_MIN`` still zeroes it           confidence, and with it the depth, to the level
   V4   the revision table called the release 1.0 depth "the      minor    it points at the formula of section 4.5             specification section 9
        depth of section 4.5", which now holds the zeroing rule
   ==== ========================================================= ======== =================================================== ===============================

No fault was found in the RTL for any of the cases. The reviewer also noted
that section 8.1 does not say which read data an access cut by ``rst_n``
after its acknowledge returns (the bridge returns ``pslverr`` with the held
read data); this predates revision 1.1 and is left open in the
specification.

6. Review of the four-bank derivative
=====================================

The plan of ``dfp4`` (``doc/dfp4.rst``) was reviewed by a reader who had
only the requirements, the specification, the interface specification, the
changed plan and the locked limits. The reader worked back-to-back events on
one pixel with four banks issuing every cycle, a drain that needs read slots
while all four lanes hit one bank, insertion and skew at the far corner and
in the farthest bank's loop, the TDC input budget from the south pins to the
farthest queue, the depth output budget at the north edge, and the static
drop with ten SRAMs at 8 mW each. Forwarding, the drain, both port budgets
and the drop (about 0.7% on a met5 strap over an SRAM row, 0.9% with the
resistance at 100 C) held. The findings are listed below.

.. table:: Review of the four-bank derivative

   ==== ========================================================= ======== =================================================== ===============================
   No.  Failing case                                              Severity Fix                                                 Covered by
   ==== ========================================================= ======== =================================================== ===============================
   D1   the trial's loop skew of 0.14 to 0.25 ns per bank, about  medium   none in the tree: the 0.1 ns of the specification,  ``make dfp4-clock-final`` (loop
        0.37 ns with sign-off's derates, breaks the 0.1 ns that            section 7, was a two-bank estimate. Each loop stays skew per bank), sign-off setup
        the specification, section 7, gives for a bank's SRAM              on one hub, its skew is reported per bank, and the  and hold at both corners
        clock pins against its loop registers                              loop's paths are timed with it at both corners
   D2   the trial's latest sink, an SRAM read clock, ends 65 ps   minor    none: the overshoot comes from legalization after   ``make dfp4-clock-final``
        after the natural latest arrival through delay cells, at           the balance; the routed tree measures 3.094 ns of
        3.303 ns against the 3.3 ns aim                                    insertion, under the aim
   D3   the 71 spare flops are plain ``dfxtp_2`` on live clock    minor    none: as in the two-bank release, spare flops serve listed open in the README
        leaves, outside the eight scan chains                              metal-only revisions and stay off the chains
   D4   the fixed outline is not in the locked limits, so the     minor    the outline is given in the README for the locked   ``make dfp4-floorplan``, goal
        floorplan check compares against a figure that nobody has          limits; until then ``signoff/dfp4.toml`` holds it   ``die_area_um2`` of
        locked                                                             as a goal and the floorplan stops on another die    ``signoff/dfp4.toml``
   ==== ========================================================= ======== =================================================== ===============================
