==========================================================
R024 The models check's tool rows tried again
==========================================================

1. Runs
=======

The three ``tool:`` rows of the models check (``sram256x32:logic``,
``sram256x32:arcs`` and ``sram256x32:reference``) were tried again with the
installed sign-off, signoff 1.6d, on the committed views of release 1.6, in
a fresh development build, at commit a20c1de (documents only since release
1.6). Two runs, one after the other:

* ``signoff run signoff/sram256x32.toml --only logic -j 4``, 2,744 s;
* ``signoff run signoff/sram256x32.toml --only arcs,reference -j 6``,
  2,532 s for ``arcs``.

Nothing else ran on the machine beyond a local CI run (section 3) during
the first.

2. Results
==========

Neither transient check started a transient. Every corner's first ngspice
run, one a corner side by side, was still reading the extracted netlist
(its log ends after the four ``option SCALE`` lines) when the check's own
time-out of 30 minutes stopped it. One held 2.3 GB after 6.5 minutes in the
first run and 4.0 GB after 28 minutes in the second, still growing.
Excerpt of the two reports:

.. code-block:: text

   OPEN  logic        0 of 3 items passed, 2744 s
           error sky130_sram_1kbyte_1rw1r_32x256_8/ss_100C_1v60/run: ngspice had not
           finished after 30 minutes (patience = 3 triples every time-out)
   OPEN  arcs         0 of 3 items passed, 2532 s
           error sky130_sram_1kbyte_1rw1r_32x256_8/ss_100C_1v60/run: ngspice had not
           finished after 30 minutes (patience = 3 triples every time-out)
   N/A   reference    corner ss_100C_1v60 was not compared: the kit ships none of its
           cells at ss, 1.6 V, 100 C; corner tt_025C_1v80 was not compared: the kit
           ships none of its cells at tt, 1.8 V, 25 C; corner ff_n40C_1v95 was not
           compared: [...] no table was compared with the kit's; nothing fails under
           the pending row sram256x32:reference in signoff 1.6d: remove the row if its
           fault is mended

(the same error line for tt_025C_1v80 and ff_n40C_1v95 in each check.)

So ``logic`` and ``arcs`` stay open on their ``tool:`` rows, which now give
this attempt. The ``reference`` item no longer waits for ``arcs``: it
compares nothing and reports N/A, since it finds no kit cell at any of the
three corners, although the kit ships a typical view of the macro at 1.8 V,
25 C. A pending row that matches no failure fails the sign-off, so the row
``sram256x32:reference`` was replaced by the project's row
``sram-kit-reference``, also with a ``tool:`` reason: the views are not
compared with the kit's by the sign-off, and the project's comparison at the
kit's grid points stands in (``doc/sram_views.rst`` section 9).

3. CI
=====

``.ci/run`` in a clean clone of commit f409504 with an empty HOME: 35
passed, 0 failed, 877 s (``ci: 35 passed, 0 failed``).
