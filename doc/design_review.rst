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
   T2   ``rst_n`` cleared a synchronizer whose output reached     serious  ``u_main_alive``, cleared by ``rst_n``, is          bench ``test=reset``, sign-off
        ``presetn``-domain flops asynchronously, so an access              synchronized again by ``u_main_ready``, which the   crossings check
        could complete as a success and leave the request high             state machine uses; otherwise ``main_alive``
                                                                           enters only the D input of ``apb_pslverr``, a port
                                                                           register read a ``pclk`` cycle later, for an
                                                                           outcome that interface section 8.1 leaves free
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
that section 8.1 did not say which read data an access cut by ``rst_n``
after its acknowledge returns (the bridge returns ``pslverr`` with the held
read data); section 8.1 of the interface specification now states that the
read data of such an access are free.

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

7. Review of the speed grade
============================

Section 13 of the architecture plan and the locked limits of ``dfp100`` were
reviewed before the job by a reader who worked the budgets at 10.0 ns: the
port budgets (4.6 ns in from the TDC pins, 3.6 ns out at the north edge), the
one-cycle accumulator loop (about 5.6 ns of 8.5 ns with a log-depth adder),
the crossing and reset bounds, IR drop (about 0.6% at 10.4 mW per SRAM), the
outline with about 10% more cells, and the locked testbench (about 80 cycles
of latency headroom) held. Its findings and cautions are L1 to L7 below.

The plan of the speed grade (``doc/dfp100.rst``) was then reviewed by a
fresh reader with only the requirements, the specification, the interface
specification, the changed plan, the locked limits and the shared
constraints. The reader worked back-to-back events on one pixel with the
loop's worst skew and OCV, the depth output and ``depth_ready`` at the north
edge, the TDC input, the drain and the overrun rule with the longer pipeline,
each reset's minimum length, IR drop at 10.4 mW per SRAM, and the SRAM read
in half a cycle. The loop (about 5.6 ns with OCV), both port budgets, the
TDC input, the drain (first pixel at about 55 to 60 cycles, under the bound
of 128), the resets (160 ns is 16 cycles, and the clear is asynchronous) and
the drop (about 2%) held. Its findings are E1 to E3.

.. table:: Review of the speed grade

   ==== ========================================================= ======== =================================================== ===============================
   No.  Failing case                                              Severity Fix                                                 Covered by
   ==== ========================================================= ======== =================================================== ===============================
   L1   an outline of 5,212 sites by 540 rows meets the die-area  major    ``[frozen]`` keeps ports, pins and outline against  sign-off ``frozen``;
        goal but is 17.5 um wider and 10.9 um lower than ``dfp``,          the final DEF of ``dfp``; the floorplan takes the   ``make dfp100-reference-fail``;
        so the block no longer fits its place                              core of ``dfp`` (5,174 sites by 544 rows); the      ``make handoff-dfp100`` (LEF
                                                                           floorplan check compares SRAM origins,              outline and pins, with a moved
                                                                           orientations and pins with ``dfp``'s                pin as its failing case)
   L2   the specification gave a die of 2,399.82 x 1,498.72 um,   minor    the specification, section 6, and the               goal ``die_area_um2`` of
        under the goal's minimum; the built die is 2,400.28 x              implementation notes give the built die             ``dfp100``
        1,501.44 um
   L3   a cells ceiling of 86,000 would have let synthesis reach  minor    ``cells`` = 76,000, as for ``dfp``                  sign-off ``size``
        129,000 cells against ``dfp``'s 114,000
   L4   the IR comment gave 8 mW beside 10.4 mW, and a crossing   major    comments corrected in the limits; the constraints   sign-off ``sdc`` and
        bound taken from the mode's period would be 40 ns in               take the bound per level (``CROSSING_LIMIT``,       ``constrained`` in ``func`` and
        shift                                                              10.0 ns for ``dfp100``, 12.5 ns for the released    ``shift``
                                                                           levels) in both modes
   L5   the metal-only ``depth_ready`` path of revision 1.1       caution  ``dfp100`` is synthesized from the revision 1.1     sign-off ``slack``, class
        through spare cells would miss 3.6 ns at the slow corner           RTL, not built from that patch                      ``depth port`` of
                                                                                                                               ``make dfp100-path-classes``
   L6   the SRAM read has half a cycle, 5.0 ns; the typical-only  caution  the plan states the margin under each form of the   ``doc/dfp100.rst`` section 6;
        view reads about 0.5 ns, the kit's Verilog model 3 ns              macro, as estimates (see E1)                        class ``SRAM read data``
   L7   at 10.0 and 40.0 ns the clocks lock at a ratio of 4, so   caution  every bench run of ``designs/dfp100.json`` takes    sign-off ``bench`` and
        the crossings would be simulated at one phase only                 ``pclk`` at 40.37 or 39.71 ns                       ``gatesim`` on ``dfp100``
   E1   the plan's 1.3 ns read margin under the Verilog model     major    the margin is measured on the routed layout: the    class ``SRAM read data`` of
        leaves out the 10% SRAM derate, the skew between the               slack of the read-data paths under the Liberty      ``make dfp100-path-classes``
        read clock pin and the read-data register and any duty             view, less the difference between the model's and   on the final database; the
        cycle error; at the 0.6 ns skew limit a read slower than           the view's derated read delays (``doc/dfp100.rst``  SPICE read at the slow corner
        3.36 ns at the slow corner fails, and sign-off times only          section 6); the slow-corner read from the SPICE     is not run and stays open in
        the typical view                                                   netlist is not characterized and stays open         the README
   E2   placed slack of +0.33 ns (event lanes) and +0.35 ns       major    the plan states the stage budget at 10.0 ns, about  sign-off ``slack`` at both
        (CORDIC), with ideal clocks, is less than the 0.45 ns              7.5 ns of logic and wire; the classes are read      corners; classes of ``make
        skew aim                                                           again on the routed database with propagated        dfp100-path-classes`` on the
                                                                           clocks                                              final database
   E3   the interface specification named only ``dfp`` and        medium   the interface specification names ``dfp100``, its   ``make latency-figures`` (fails
        ``dfp4``, gave no latency, and said that the ID names the          10.0 ns clock and latency (two cycles behind        unless ``dfp100`` is exactly two
        product, while ``dfp100`` reads ``dfp``'s ID                       ``dfp``), and that the ID gives the bank count      cycles behind ``dfp``); sign-off
                                                                           and revision                                        ``bench`` on ``dfp100``
   ==== ========================================================= ======== =================================================== ===============================

8. Review of the memory timing
==============================

Section 14 of the architecture plan and the locked limits of the SRAM views
came with five findings, M1 to M5, and three cautions, C1 to C3, each with
its row below. The characterisation plan (``doc/sram_views.rst``) was then
reviewed by a fresh reader with only the requirements and the plan, before
any ECO work. Its five findings are F1 to F5. Figures are those of run R021.

.. table:: Review of the memory timing

   ==== ========================================================= ======== =================================================== ===============================
   No.  Failing case                                              Severity Fix                                                 Covered by
   ==== ========================================================= ======== =================================================== ===============================
   M1   ``dout1`` has no output latch, so a register one cycle    major    no full-cycle read; a product whose slow read       read decks at the slow and
        later takes the next word or a precharged 0, while a               fails the bound of ``doc/sram_views.rst`` section   typical corners: at the edge
        minimum-period test would pass                                     2 is listed as unreachable                          after the read of a word of
                                                                                                                               ones that is followed by a read
                                                                                                                               of zeros, ``dout1`` is 0.06 to
                                                                                                                               0.72 of the supply, and at the
                                                                                                                               edge after that 0.00 (the next
                                                                                                                               word)
   M2   nothing times the loss of read data; a register moved     major    the views carry a rising-edge arc for the lost      the lost arc is 1.64 to 2.44 ns
        to the pin and clocked 0.43 ns after ``clk1`` would miss           data at all three corners                           at the fast corner, 3.08 to
        hold unseen                                                                                                            4.78 ns at the slow one (not
                                                                                                                               0.15 to 0.35 ns); fast-corner
                                                                                                                               hold of class ``SRAM read data``
                                                                                                                               on all six databases
   M3   new views in the flow would re-synthesize ``dfp``'s base  major    the released levels keep their flow inputs; the     the six final DEFs rebuilt in a
        and break the byte-for-byte check of the released DEFs             views go into the sign-off configurations only      clean checkout, byte for byte
   M4   the kit's transistor netlist holds no wire                major    the views come from the layout extracted with       ``make sram-plain``: the wiring
                                                                           capacitance; the plain netlist's read is given      adds 73% to 87% to the read;
                                                                           beside it                                           the plain netlist never reads
                                                                                                                               a 0 back
   M5   the models check's run time is unknown                    major    one read transient is timed at each corner first;   the check's form had not read
                                                                           the job count follows; the check that cannot        the netlist after 46.8 minutes
                                                                           finish stays open with a ``tool:`` reason, and      of CPU (3.46 GB and rising);
                                                                           the project's re-simulation of the binding arcs     evaluated models: 0.92 GB,
                                                                           stands in                                           2,775 to 5,151 s a read deck;
                                                                                                                               ``make sram-resim-check`` did
                                                                                                                               not pass in the release run
                                                                                                                               (R021 section 6); open
   C1   fast-corner input hold of the macro is likely positive,   caution  the views carry measured setup and hold; SRAM       hold is +0.287 ns for address
        against released hold of +0.107 to +0.122 ns                       input hold is re-timed at the fast corner           and data at the fast corner;
                                                                                                                               class ``SRAM inputs`` (R021)
   C2   SRAM inputs reach 1.0 ns of slew and clock pins 150 ps;   caution  constraint tables to 1.0 ns of data slew and 0.35   ``doc/sram_views.rst`` section
        the kit's tables end at 40 ps and 27.6 fF                          ns of clock slew, read tables to 0.06 pF (0.03 pF   4
                                                                           at the slow corner, beyond which no read completes)
   C3   bank row A faces its read edge south; registers moved     caution  no register is moved: no product can meet the read  ``doc/sram_views.rst`` section
        there add 400 to 650 um to the one-cycle add path                  at the slow corner with any lever (R021)            10
   F1   setup and hold are judged by the input flip-flop          major    listed as a weakness: the search judges the flip-   ``make sram-resim-check``
        capturing, not by a correct read or write; rise and fall           flop only; each bus mixes the four pairings of      (address bits taken at the
        were thought mixed                                                 direction and slew along its bits, so both          views' figures); not judged:
                                                                           directions are searched at each slew; single pins   a full access at the limit
                                                                           (csb0, web0, csb1) are searched at one pairing
   F2   the worst pattern: same-row write and read, unwritten     major    the read deck writes 254 while port 1 reads 255,    the same-row read is 1.0 ns
        cells, reads of 0 not checked                                      the same row; the level of ``dout1`` while zeros    slower at the slow corner and
                                                                           are read is recorded; column backgrounds and        is the views' figure; zeros
                                                                           checkerboards are not run                           read at most 0.03 of the
                                                                                                                               supply; the unwritten cells'
                                                                                                                               current makes the leakage an
                                                                                                                               upper bound
   F3   capacitance only, no resistance; labels might merge nets; major    the limits ask for capacitance (what the check      labelled and unlabelled
        no plain-versus-extracted rule                                     extracts); labelled and unlabelled extractions      extractions: 127,368
                                                                           are compared; the plain figures are given; a read   transistors, 372,912
                                                                           faster extracted than plain would be flagged        capacitors, 98.56 pF each;
                                                                                                                               ``make sram-plain``
   F4   minimum pulse width and period are derived, not searched  major    listed as a weakness: the low phase is given the    ``doc/sram_views.rst``
                                                                           slowest read, the high phase the read deck's half   section 4
                                                                           period, as no shorter one was run
   F5   the reachability bound leaves out the 10% derate, the     major    the bound is given both ways, and each product's    ``doc/sram_views.rst`` section
        read-data wire and clock OCV                                       levers are worked on its own paths                  10; sign-off ``slack``
   ==== ========================================================= ======== =================================================== ===============================

9. Review of the block's side of the SRAM timing
================================================

Release 1.4 left the block's own side of the SRAM timing open. Nine
findings, V1 to V9, came with section 14.1 of the plan, and each has its
row below. The SRAM stage that answers V1 and V5 changed the plan, so the
changed plan was reviewed by a fresh reader with only the requirements and
that plan (section 14.1 and the stage's order of work in
``doc/implementation.rst`` section 11). Its five findings are B1 to B5.
Figures are those of run R022.

.. table:: Review of the block's side of the SRAM timing

   ==== ========================================================= ======== =================================================== ===============================
   No.  Failing case                                              Severity Fix                                                 Covered by
   ==== ========================================================= ======== =================================================== ===============================
   V1   SRAM input hold at the fast corner is -0.058 ns on        major    the SRAM stage pads SRAM input hold to 0.05 ns at   stage figures of R022 section
        ``dfp4`` and ``dfp4_eco`` and -0.002 ns on ``dfp100``,             the fast corner on every product, timed on the      2; the stage sign-off runs'
        and a part with these misses fails at any clock                    project's views                                     hold items at every corner
   V2   the lever table took the fast corner's hold margin as     minor    the levers are worked per SRAM clock net with each  ``make read-reach`` (R022);
        the lead at the slow corner, while a tree's lead is                corner's own delays: the trees' stages are 3.1      ``doc/sram_views.rst`` section
        about three times as long at ss as at ff                           times slower at ss than at ff; the lead is bound    10.2
                                                                           by the 0.6 ns skew limit; every product stays
                                                                           negative, ``dfp4`` nearest at -2.54 ns
   V3   the SRAM's 10% derate gives a reason that is no longer    minor    ``constraints/sram/dfp_sram_derate.sdc`` gives the  the stage sign-off
        true (a typical-only view)                                         SRAM the 5% of every other cell, read after the     configurations; R022: the read
                                                                           mode's constraints by the stages and their          at ss moves by about 0.4 ns
                                                                           sign-off; released constraints stay                 between the two
   V4   minimum period and pulse width rest on the read deck's    major    phase decks (worst read, opposite data on the       ``make sram-phases``: ss 5.35 /
        own phases; the high phase is a lever the bound left out           bitlines, same-row write, access after) search the  9.50 / 14.85 ns, tt 2.25 / 4.65
                                                                           least high and low phases at each corner, a deck    / 6.90 ns, each period checked
                                                                           at both checks the period, and the slow and         by its deck; ff open (R022;
                                                                           typical views carry them; each product's longest    ``doc/sram_views.rst`` section
                                                                           high phase at the block's pin is given              11); ``make read-reach``
   V5   read-data registers sit 1.7 to 2.4 ns of wire from the    major    the stage places them beside their pins, on new     stage plans and figures (R022
        read pins                                                          clock branches on the base products; registers      section 2); each register that
                                                                           whose clock comes through a clock gate, and on the  stays has its reason in the
                                                                           ECO products those farther than 80 um from their    stage's plan
                                                                           clock buffer, stay, with their reason
   V6   no product's reach is stated                              major    each product's read-limited period at ss and tt,    ``make read-reach`` with its
                                                                           T - 2 x slack, checked by a timing run at that      check runs (R022);
                                                                           period, with its frequency, before and after the    ``doc/integration.rst`` section
                                                                           stage                                               8
   V7   the stand-in re-simulation check did not pass             major    its short deck runs the read deck's same-row case   ``make sram-resim-check``
                                                                           (port 1 reads while port 0 writes the other word    passes at every corner (read
                                                                           of the row), then both ports access the macro at    valid -3.9% to +0.2%, lost
                                                                           the next edge                                       -3.4% to +1.8%);
                                                                                                                               ``sram-resim-check-fail`` fails
                                                                                                                               at every corner (R022)
   V8   the hand-off Liberty rests on the kit's SRAM view, about  major    the hand-off step builds every block's timing       ``make handoff``, with
        5 ns optimistic through the SRAMs                                  views on the project's SRAM views by corner         ``handoff-views-fail-check``
                                                                                                                               refusing the kit's view
   V9   the release bars of ``dfp_eco``, ``dfp_rev11`` and        minor    run in the release run of R022                      R022 section 7
        ``dfp4_eco`` were not run
   B1   new clock branches can break the tree's skew and          major    a branch's arrival is held within the SRAM's own    ``make sram-stage-clock`` on
        insertion limits, and the read still fails                         latest and the tree's spread; the stage stops at    each stage (insertion and skew
                                                                           no branch that the trials showed over the limits;   within 3.5 and 0.6 ns); the
                                                                           the read stays listed                               read rows of
                                                                                                                               ``signoff/pending``
   B2   on the ECO products the stage might pass the 3% budget    major    the budget counts added and moved cells against     the stage's budget line; the
        and change the frozen tree                                         3% of the chain's logic cells, less earlier         stage configurations' goal
                                                                           rounds (none); the ECO stages keep the tree and     ``eco_cells_spent`` and
                                                                           move a register only within 80 um of its clock      ``[frozen]`` clock tree
                                                                           buffer, judged at the typical corner's 150 ps
   B3   the chip team's figures are not checked at the port, and  major    the high phase is given at the block's pin and      ``make read-reach`` check runs
        twice the least high phase is left out                             checked by a timing run with that waveform; the     (R022)
                                                                           read-limited period also takes twice the least
                                                                           high phase at 50% duty
   B4   the read nets drive the registers with 1.3 to 2.9 ns of   caution  listed as a weakness: the flops' and repeaters'     ``doc/sram_views.rst`` section
        slew, past the cells' characterised range, so the read's           setup at such slews is extrapolated, before and     10 and ``signoff/pending``
        setup is extrapolated                                              after the stage; the read stays listed
   B5   hold is padded at the fast corner only, and the branches  caution  sign-off times hold at all three corners in both    stage sign-off runs (R022);
        take hold slack from scan paths                                    modes; the stage repairs hold on the flow's         ``make sram-stage-shift-hold``
                                                                           constraints, with scan enable free, so shift paths
                                                                           are repaired too
   ==== ========================================================= ======== =================================================== ===============================

10. Review of the hand-off of release 1.5
=========================================

Release 1.5 left seven items that a chip team would not accept in the
hand-off, W1 to W7. Each has its row below with the run or check that
covers it. The views' characterisation changed, not the plan, so no fresh
review of the plan was run. Figures are those of run R023.

.. table:: Review of the hand-off of release 1.5

   ==== ========================================================= ======== =================================================== ===============================
   No.  Failing case                                              Severity Fix                                                 Covered by
   ==== ========================================================= ======== =================================================== ===============================
   W1   the slow view's read arc is 6% to 9% short of the phase   major    runs that change one thing at a time (sequence,     ``doc/sram_views.rst`` section
        decks' read, and every read figure rests on it; whether            clock, input timing, data on the bitlines) trace    12; ``make sram-history``;
        the bitlines' data or the shorter high phase causes it             the late read to the sequence: neither the          ``make sram-resim-check``
        is not known                                                       bitlines' data (under 0.01 ns), the high phase      passes at every corner with
                                                                           (under 0.1 ns), the low phase (under 0.07 ns) nor   the history read (-0.2%, 0.0%,
                                                                           when the inputs change (under 0.01 ns) causes it;   -0.2%) and now fails the views
                                                                           it comes from the port's previous read: a read of   of release 1.5 (-10.1%, -5.5%);
                                                                           ones after a read of zeros takes 0.6 to 1.2 ns
                                                                           longer at ss; history decks run the phase decks'
                                                                           sequence on the views' grid at clocks they allow,   every database re-timed (R023
                                                                           and the views take the later read at each point     sections 3 and 7)
                                                                           (slow +0.57 to +1.26 ns, typical +0.06 to +0.81,
                                                                           fast +0.02 to +0.03)
   W2   the fast view keeps its derived 7.85 ns period, as the    minor    where both least phases fail together, the search   ``make sram-phases`` (R023,
        deck at the least phases failed and the next step was              searches the low phase again at the least high      no new deck); the fast view's
        not run                                                            phase; 1.55 ns high with 4.00 ns low passed in the  ``min_period``; pending row
                                                                           high series, so the fast corner takes 1.55 /        ``sram-phases-step``
                                                                           4.00 / 5.55 ns
   W3   ``dfp100_sram`` ends SIGNOFF FAIL on ``rtl`` with "cause  major    the stage's DEF passes every item of ``rtl``: in    R023 section 4; the rows
        not found", while an earlier trial passed                          the release bar of R022 and in a run of ``rtl``     ``dfp100_sram:rtl:*`` are
                                                                           alone (14 min); the failing run, beside other       removed from
                                                                           sign-off and ngspice runs, had read the RTL in a    ``signoff/pending``; the
                                                                           reduced form that split three arrays and left       check's behaviour under load
                                                                           1,513 registers without partner, and the stale      is listed as a weakness
                                                                           rows were what failed the R022 release bar
   W4   the phase search's open items stand as a comment line     minor    each is a row with its figure under a key without   ``signoff/pending``:
        in ``signoff/pending``                                             a colon, as a project's own item: the search's      ``sram-phases-step``,
                                                                           steps and window, the read patterns, the read       ``sram-phases-window``,
                                                                           deck's clock at the slow corner, and the            ``sram-history-patterns``,
                                                                           sign-off's skew figure of ``dfp_sram``              ``sram-read-deck-clock``,
                                                                                                                               ``dfp_sram-clock-skew``
   W5   sign-off reports 0.611 ns of skew on ``dfp_sram`` and     minor    the difference is traced with timing runs on the    ``doc/integration.rst``
        0.572 ns on ``dfp``, the project's check 0.490 ns, and             stage's DEF: the sign-off times each register at    section 3.3; the figure over
        no document says why                                               its own active edge, so the three scan lockup       0.6 ns by the sign-off's
                                                                           latches count at the falling edge, at nominal       definition is listed in
                                                                           delays and without SRAM clock pins; one latch sets  ``signoff/pending``
                                                                           the earliest sink; by the rising edge the skew is
                                                                           0.454 ns nominal
   W6   the README is 14 KB of release narratives and commands    minor    a short README: the design, one picture, targets    ``README.md``;
                                                                           against each product's figures with run and         ``doc/releases.rst`` and
                                                                           commit, closed and open items; the narratives and   ``doc/commands.rst``
                                                                           the command table move to documents of their own
   W7   the release run left the whole sign-off targets, the      major    in clean checkouts the release run (R023 section    R023 section 7; the read decks
        characterisation and three release bars out                        7) runs the three whole targets, the release bars   re-run from ngspice reproduce
                                                                           of dfp, dfp4 and dfp100 and the re-timing of every  release 1.4's results within
                                                                           other database on the new views; the read decks     1e-8 and the views byte for
                                                                           run again from ngspice; ``make release`` rebuilds   byte; capture, static and
                                                                           every result                                        phase decks were not run again
   ==== ========================================================= ======== =================================================== ===============================
