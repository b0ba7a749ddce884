======================================
R008 Designed clock tree against stock
======================================

The stock tree of R006 and R007 met the 3.5 ns insertion cap at 13.0 ns but
left 0.529 ns of skew, and 0.689 ns at 12.5 ns, too close to or over the
0.6 ns limit, with routing still to come. On a 4-bank trial floorplan it gave
4.47 ns. Its loaded trunk stages cost 0.6 to 1.0 ns each, and when given only
the tap nets it put a root buffer beside every tap and added up to three
levels under taps 300 to 600 um from their registers.

Fix: ``flow/clock_tree.tcl`` builds the tree itself (trunk of two stages,
bars in channels found on a 20 um grid clear of the SRAMs and their halos,
taps of about 160 registers, leaf buffers of 20 to 28 registers and clock
gate copies of at most 10), resizes taps and leaves towards the latest group,
and puts a delay cell in front of a leaf that is still early. The tree
builder then builds only ``pclk``.

Latest sink at the slow corner, global route:

::

   T1 0.443  T2 0.637  bar 0.582  tap 0.639  delay 0.365  leaf 0.351  -> 3.121 ns

.. table:: Slow corner, every sink including the 12 SRAM clock pins (ns)

   =============== ============ ======= ======= ======= ======
   Tree            Stage        Min     Max     Mean    Skew
   =============== ============ ======= ======= ======= ======
   stock (R006)    placed       2.561   3.091   --      0.529
   designed        placed       2.771   3.044   2.923   0.273
   designed        global route 2.755   3.121   2.970   0.366
   =============== ============ ======= ======= ======= ======

Bank 0's registers average 2.922 ns and its SRAM clock pins 2.896 to 3.004
ns; bank 1's average 2.916 ns with pins at 2.903 to 2.994 ns. After the tree,
repair left setup at +0.807 ns with no negative slack and hold at the 0.15
ns margin (157 buffers); after global route setup is +1.061 ns, and global
route has no hard overflow (389 gcell edges over the reduced capacity by 599
tracks, all with free tracks).

Not measured: the tree at the fast corner (the 334 delay cells may scale
differently there), and after detailed routing and extraction.
