=========================================
R001 First synthesis and the bank count
=========================================

The whole RTL was synthesized at 13.0 ns against the slow corner
(ss_100C_1v60) for each bank count that the architects accept, to set
``NUM_BANKS`` at the count nearest the planned 38,000 cells. The counts are
mapped cells before scan insertion, buffering and the clock tree.

.. table:: Cells by bank count

   ========= ======== ====== ======================
   NUM_BANKS Cells    SRAMs  Area (um2, with SRAMs)
   ========= ======== ====== ======================
   2         39,121   6      1,533,615
   3         42,569   8      1,954,529
   4         45,103   10     2,371,756
   ========= ======== ====== ======================

Two banks come nearest, 3% over the plan, so ``NUM_BANKS`` is 2 and the
block holds 6 SRAMs. The event side alone grew beyond the plan's estimate
(about 18,600 cells at 2 banks against 9,200 planned) because of the spill
words, whose valid flags and readout merge are in flops. Each bank still
accepts one event every cycle, and the readout needs at most four reads per
pixel in the four cycles that two banks allow, so the throughput figures are
unchanged (row_cycles 255, accept_pct 100 in the bench).

The floorplan follows from the count: the core at 45% is 2,379.58 x 1,476.96
um inside a 2,399.82 x 1,498.72 um die, with one period-0 SRAM row, one
period-1 row and the two line-buffer SRAMs in the north band.

Commands: ``make synth NUM_BANKS=N BUILD_DIR=build/nbN`` for N = 2, 3, 4.
Not run: a count with scan, which the placed runs give.
