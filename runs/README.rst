=========
Run table
=========

Each run that decided something is listed below, with its record. Slacks
are in ns at the slow corner (ss_100C_1v60) unless marked, from the flow's
own estimates at the stage named: placement-based parasitics up to detailed
placement, global-route parasitics after it, and the sign-off's extracted
parasitics for R009 to R018. Area is standard cells and macros
as the flow reports it.

.. table:: Runs

   ====== ========= ================ ====== ======== ======== ============ ============= ===== ======================
   Run    Commit    Stage            Period WNS      TNS      Hold (fast)  Overflow      DRC   Area (um2, util.)
   ====== ========= ================ ====== ======== ======== ============ ============= ===== ======================
   R001   9b5fea7   synthesis        13.0   --       --       --           --            --    39,121 cells (2 banks)
   R002   9b5fea7   global route     13.0   0.00     0.00     --           none hard     --    1,650,278 (47%)
   R003   9b5fea7   detailed place   12.5   -2.20    -382.32  --           --            --    --
   R004   (tree)    detailed place   13.0   -0.29    -1.17    --           --            --    --
   R005   (tree)    detailed place   12.5   -0.57    -1.33    --           --            --    --
   R006   354493d   global route     13.0   +1.02    0.00     +0.069       none hard     --    1,651,820 (47%)
   R007   354493d   global route     12.5   +0.79    0.00     +0.152       none hard     --    --
   R008   06988b1   global route     13.0   +1.061   0.00     +0.150       none hard     --    --
   R009   a84ab52   sign-off (final) 13.0   +0.898   0.00     +0.119       --            0     507,233 (48.0%)
   R010   (tree)    ECO sign-off     12.5   +0.398   0.00     +0.119       --            0     unchanged
   R011   fe7a6a4   sign-off (final) 13.0   +0.841   0.00     +0.123       --            0     502,962 (47.9%)
   R011   fe7a6a4   ECO sign-off     12.5   +0.341   0.00     +0.123       --            0     unchanged
   R012   67f382b   release 1.0      13.0   +0.841   0.00     +0.123       --            0     502,962 (47.9%)
   R012   67f382b   release 1.0 ECO  12.5   +0.341   0.00     +0.123       --            0     unchanged
   R013   9869223   sign-off (final) 13.0   +0.974   0.00     +0.121       --            0     515,707 (48.2%)
   R013   9869223   ECO sign-off     12.5   +0.474   0.00     +0.121       --            0     unchanged
   R014   d5f0129   sources (1.1)    12.5   --       --       --           --            --    --
   R015   d5f0129   revision 1.1     12.5   +0.474   0.00     +0.121       --            0     unchanged
   R016   c83bf58   release 1.1      13.0   +0.974   0.00     +0.121       --            0     515,707 (48.2%)
   R016   c83bf58   release 1.1 ECO  12.5   +0.474   0.00     +0.121       --            0     unchanged
   R016   c83bf58   release 1.1 rev  12.5   +0.474   0.00     +0.121       --            0     unchanged
   R017   992d6e2   dfp4 sign-off    13.0   +1.165   0.00     +0.122       --            0     631,678 (47.9%)
   R017   992d6e2   dfp4 ECO         12.5   +0.665   0.00     +0.122       --            0     unchanged
   R018   159f4d7   release 1.2      13.0   +0.974   0.00     +0.121       --            0     515,707 (48.2%)
   R018   159f4d7   release 1.2 ECO  12.5   +0.474   0.00     +0.121       --            0     unchanged
   R018   159f4d7   release 1.2 rev  12.5   +0.474   0.00     +0.121       --            0     unchanged
   R018   159f4d7   1.2 dfp4         13.0   +1.165   0.00     +0.122       --            0     631,678 (47.9%)
   R018   159f4d7   1.2 dfp4 ECO     12.5   +0.665   0.00     +0.122       --            0     unchanged
   R019   149c87b   dfp100 placed    10.0   +0.084   0.00     --           --            --    revision 1.1 (P0)
   R019   149c87b   dfp100 placed    10.0   +0.333   0.00     --           --            --    two splits (P2)
   R019   (tree)    dfp100 grt (L1)  10.0   +0.39    0.00     +0.13        2,218 adj.    --    --
   R019   (tree)    dfp100 sign-off  10.0   +0.279   0.00     +0.071       --            0     545,049 (48.0%), L1
   R019   (tree)    dfp100 sign-off  10.0   +0.540   0.00     +0.105       --            0     532,725 (48.7%), L5
   R019   2fa65cf   dfp100 sign-off  10.0   +0.503   0.00     +0.107       2,297 adj.    0     545,239 (49.1%), L6
   R020   abff942   release 1.3      13.0   +0.974   0.00     +0.121       --            0     515,707 (48.2%)
   R020   abff942   release 1.3 ECO  12.5   +0.474   0.00     +0.121       --            0     unchanged
   R020   abff942   release 1.3 rev  12.5   +0.474   0.00     +0.121       --            0     unchanged
   R020   abff942   1.3 dfp4         13.0   +1.165   0.00     +0.122       --            0     631,678 (47.9%)
   R020   abff942   1.3 dfp4 ECO     12.5   +0.665   0.00     +0.122       --            0     unchanged
   R020   abff942   1.3 dfp100       10.0   +0.503   0.00     +0.107       --            0     545,239 (49.1%)
   R021   cb8ae3b   dfp, views       13.0   -5.358   -757.3   +0.052       --            --    unchanged (timing only)
   R021   cb8ae3b   dfp_eco, views   12.5   -5.608   --       +0.052       --            --    unchanged (timing only)
   R021   cb8ae3b   rev 1.1, views   12.5   -5.613   --       +0.045       --            --    unchanged (timing only)
   R021   cb8ae3b   dfp4, views      13.0   -4.869   --       -0.058       --            --    unchanged (timing only)
   R021   cb8ae3b   dfp4 ECO, views  12.5   -5.119   --       -0.058       --            --    unchanged (timing only)
   R021   cb8ae3b   dfp100, views    10.0   -7.176   -1033.6  -0.002       --            --    unchanged (timing only)
   R022   4043400   dfp SRAM stage   13.0   -4.933   -571.0   +0.053       --            0     515,690 (300 cells)
   R022   4043400   dfp_eco stage    12.5   -5.187   -725.9   +0.052       --            0     515,651 (19 moved)
   R022   4043400   dfp4 SRAM stage  13.0   -4.226   -845.3   +0.026       --            0     632,185 (489 cells)
   R022   4043400   dfp4_eco stage   12.5   -4.725   -1086.0  +0.050       --            0     631,732 (48 cells)
   R022   4043400   dfp100 stage     10.0   -6.767   -891.7   +0.040       --            0     545,254 (214 cells)
   R023   179c852   dfp re-timed     13.0   -6.521   -1006    +0.052       --            --    unchanged
   R023   179c852   dfp_eco re-timed 12.5   -6.771   -1054    +0.052       --            --    unchanged
   R023   179c852   dfp_rev11 retime  12.5   -6.783   -1055    +0.045       --            --    unchanged
   R023   179c852   dfp4 re-timed    13.0   -6.200   -1557    -0.058       --            --    unchanged
   R023   179c852   dfp4_eco retime  12.5   -6.450   -1637    -0.058       --            --    unchanged
   R023   179c852   dfp100 re-timed  10.0   -8.436   -1281    -0.002       --            --    unchanged
   R023   179c852   dfp SRAM stage   13.0   -6.061   -804.5   +0.053       --            --    unchanged
   R023   179c852   dfp_eco stage    12.5   -6.315   -962.5   +0.052       --            --    unchanged
   R023   179c852   dfp4 SRAM stage  13.0   -5.382   -1234    +0.026       --            --    unchanged
   R023   179c852   dfp4_eco stage   12.5   -5.994   -1479    +0.050       --            --    unchanged
   R023   179c852   dfp100 stage     10.0   -7.981   -1126    +0.040       --            --    unchanged
   ====== ========= ================ ====== ======== ======== ============ ============= ===== ======================

R022's rows are the SRAM stages' sign-off runs, with the SRAM at the 5% of
every other cell; the area column gives the cells added or moved against
the released database. R023's rows are sign-off's slack check of the same
layouts on the SRAM views of release 1.6 (``--only slack,electrical
--record``), with each database's own SRAM derate.
R004 and R005, marked (tree), ran on the working tree between commits 9b5fea7
and 354493d,
with the unit reset stages but without the held ``scan_mode``.
R010 ran on the working tree after commit 7c3709e, with the ECO script and
its sign-off configuration not yet committed. R011 ran on the working tree
of commit fe7a6a4 while the testbench was being extended for a mutant that
its ECO run left alive; run R012 repeats it from a clean checkout.
R019's layouts L1 to L5, marked (tree), ran on the working tree between
commits 149c87b and b548f6d; its placed rows time ideal clocks, and "adj."
counts the tracks that global routing ran over its adjusted capacity at
its end, all of them with free tracks left.

Records
=======

* ``r001_bank_count.rst``: first synthesis at 2, 3 and 4 banks, and the choice of 2.
* ``r002_first_placement.rst``: first placement at 13.0 and 12.5 ns, the reset tree, and the trial clock tree.
* ``r008_clock_tree.rst``: the designed clock tree against the stock one.
* ``r009_base_signoff.rst``: the whole sign-off of the base layout at 13.0 ns.
* ``r010_eco_round1.rst``: the first timing ECO round at 12.5 ns, which found nothing to repair.
* ``r011_shift_hold_and_routed_proof.rst``: shift-mode hold between the clocks, chains that start and end on ``clk``, and the direct proof of both routed databases.
* ``r012_release_1_0.rst``: release 1.0 from a clean checkout: ``make signoff``, ``make handoff`` and the release bars on both configurations.
* ``r013_spares_and_reset_trees.rst``: spare cell clusters, reset trees and short nets off met4 in the base, and their cost against R012.
* ``r014_revision_1_1_sources.rst``: revision 1.1, confidence-0 pixels sent with depth 0: sign-off of the sources of both configurations and the revision bench check.
* ``r015_revision_1_1_metal.rst``: revision 1.1 in metal on 21 spares of the timing ECO database: the patch, the changed masks, the proofs and the sign-off.
* ``r016_release_1_1.rst``: release 1.1 from a clean checkout: ``make signoff`` of the three databases, ``make handoff`` and the release bars on all three configurations.
* ``r017_dfp4_layout.rst``: the four-bank derivative ``dfp4``: trial trees, the faults of its first layouts and their fixes, the trim of the clock leaves, and the sign-off of its base and timing ECO.
* ``r018_release_1_2.rst``: release 1.2 from a clean checkout: ``make signoff`` of the three ``dfp`` databases, ``make signoff-dfp4`` of the two ``dfp4`` databases, ``make handoff`` and the release bars on all five configurations.
* ``r019_dfp100_layout.rst``: the 100 MHz speed grade ``dfp100``: path classes before and after the RTL splits, the clock tree on the two-bank outline, an antenna fault on an SRAM net, the scan trace's ``bufinv``, and the sign-off.
* ``r020_release_1_3.rst``: release 1.3 from a clean checkout: ``make signoff``, ``make signoff-dfp4`` (stopped twice by the out-of-memory killer and completed step by step), ``make signoff-dfp100``, ``make handoff`` and the release bars on all six configurations.
* ``r021_release_1_4.rst``: release 1.4: the SRAM characterised at three corners, its views, every database re-timed on them by path class, the levers of each product, and the release run from a clean checkout.
* ``r022_release_1_5.rst``: release 1.5: the SRAM stage on five databases (input hold, read-data registers beside their pins, clock branches), its trials, the macro's clock phases, each product's reach, hand-off views on the project's SRAM views, and the release run from a clean checkout.
* ``r023_release_1_6.rst``: release 1.6: the slow SRAM read traced to the port's previous data, history decks and new views, the fast corner's period, every database re-timed, the ``rtl`` failure of ``dfp100_sram`` and the two skew figures explained, and the release run in clean checkouts.
* ``r024_models_check_retry.rst``: the models check's ``tool:`` rows tried again: ``logic`` and ``arcs`` stopped by the check's time-out, ``reference`` N/A.
