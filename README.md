# dfp: depth fusion processor

The depth fusion processor turns photon events from the TDC array of a 128 x 96
SPAD flash depth sensor into a depth image. Four event lanes map each event's
timestamp to a phase and a cosine and sine, accumulator banks sum them into
each pixel's Fourier sketch in SRAM during the row dwell, and each finished row
leaves through a 3 x 3 spatial fusion, a CORDIC phase stage and a two-period
unwrap as a 32-bit valid/ready stream at one pixel every two cycles. An APB3
port sets the constants. It is one flat level in sky130hd and comes in three
products: `dfp`, with two banks and six 256 x 32 SRAMs, clocked at 13.0 ns
(76.9 MHz) in the base revision and 12.5 ns (80 MHz) after the timing ECO;
the derivative `dfp4`, with the four banks of the original plan and ten SRAMs
on an outline of its own; and the speed grade `dfp100`, the two-bank block at
10.0 ns (100 MHz) on `dfp`'s outline and pins, whose depth stream leaves two
cycles later.

![dfp100 layout, 10.0 ns, release 1.3](runs/images/r019_dfp100_base.png)

## Status: Release 1.4 (SRAM views at three corners; no product signed off at its period)

Release 1.4 characterises the 256 x 32 SRAM with ngspice at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95, from the kit's layout extracted with
capacitance, and times every product on the project's views in place of the
kit's typical-only one (`doc/sram_views.rst`, record
`runs/r021_release_1_4.rst`, run R021). The figures below come from R021,
at commit cb8ae3b; the views are those of commit a58458b. The databases
themselves are those of release 1.3: their flow inputs are unchanged, and a
clean checkout rebuilt all six final DEFs byte for byte (cf91c60c,
7190d196, 7b4f838b, 756c6102, 62050c20, a6f3f5ae) and the three views byte
for byte. In that checkout `make signoff-databases`, `make signoff-dfp100`,
`make signoff-dfp4` and `make handoff` ran to their end with every own check
passing, and the six sign-off runs ended SIGNOFF OPEN (28 or 29 passed; open:
slack and electrical, the items of `signoff/pending`). The release bars,
run on `dfp`, `dfp4` and `dfp100`, end SIGNOFF FAIL on those open items;
those of `dfp_eco`, `dfp_rev11` and `dfp4_eco` were not run for lack of
time (R021 section 6 lists what ran).

The macro reads far slower than the kit's view says: 6.36 to 8.74 ns from
the falling edge at the slow corner and 4.03 to 5.50 ns at the typical one,
against 0.34 to 0.48 ns. The read has half a cycle, 5.0 to 6.5 ns, so **no
product is signed off at its period with this macro**. No lever of the
block meets the read: registers beside the pins and the earliest read clock
that hold allows still leave -1.47 to -3.27 ns, and a read a cycle later
gets the next word. Every miss is a row of `signoff/pending`, with its
figure and cause, and the chip team is told in `doc/integration.rst`
section 8.

| Target | Limit | `dfp` (13.0 / 12.5 ns) | `dfp4` (13.0 / 12.5 ns) | `dfp100` (10.0 ns) |
|---|---|---|---|---|
| SRAM read setup, ss_100C_1v60, project's views | >= 0 | -5.358 / -5.608 ns (rev. 1.1 -5.613) | -4.869 / -5.119 ns | -7.176 ns |
| SRAM read setup, tt_025C_1v80 | >= 0 | -0.576 / -0.826 ns (rev. 1.1 -0.832) | -0.255 / -0.505 ns | -2.205 ns |
| Read-data hold against the lost-data arc, ff_n40C_1v95 | >= 0 | +1.450 ns | +1.372 ns | +1.457 ns |
| SRAM input hold, ff_n40C_1v95 | >= 0 | +0.052 ns (rev. 1.1 +0.045) | -0.058 ns | -0.002 ns |
| SRAM minimum period, slow / typical | <= period | 15.74 / 10.50 ns: missed | missed | missed |
| SRAM read-output slew | <= 1.0 ns | 1.35 (ff) to 2.90 ns (ss): missed | missed | missed |
| Setup of every other path class, ss | >= 0 | as release 1.3 (+0.974 / +0.474 ns) | as release 1.3 (+1.165 / +0.665 ns) | as release 1.3 (+0.503 ns) |
| SRAM views: OpenSTA and Yosys read them, pins and conditions agree | pass | pass, and the committed views equal those rebuilt in a clean checkout (`signoff run signoff/sram256x32.toml --only lock,liberty,rebuilt`) | | |
| SRAM views against fresh runs (read valid and lost within 5%, address taken at the views' setup and hold) | pass | not passed: address 16 of 16 taken at all corners; the re-run read lacked the same-row write and a following access (views 1% to 13% longer, no lost-data edge); R021 section 6 | | |

Closed in release 1.4: the lock; the macro characterised at three corners on
its extracted layout, with the read-data-lost arc that times the hold of
the registers that take the read, and constraint and read tables that span
the layouts' slews and loads; a model form that ngspice can run on the
127,368 transistors, shown equal to the kit's library; the sign-off
configurations of all six databases on the views; every database re-timed
by path class, before and after; the levers worked for each product; the
review of the plan (M1 to M5, C1 to C3, F1 to F5 in
`doc/design_review.rst` section 8); CI reads the views.

Open: the SRAM read, minimum period, pulse width and output slew on all six
databases, and SRAM input hold at the fast corner on `dfp4`, `dfp4_eco`
and `dfp100` (no ECO was made on databases that cannot close their read);
the models check's `logic`, `arcs` and `reference`, whose simulations
cannot finish on this machine (`tool:` rows), and the project's
re-simulation check that stands in for them, which did not pass in this
release (its deck is mended in part and was not run again); the views' setup and hold are judged by the
input flip-flops only, their pulse width and period are not searched, and
their leakage and energies include the current of unwritten cells (upper
bounds). From release 1.3 still open: `dfp100`'s latest sink (12 ps over
its aim with derates) and loop skew, `dfp4`'s tree aims, metal fill, the
routed proofs' reset rounds, spare flops off scan. The hand-off Liberty
views of each block are still built with the kit's SRAM view (a flow input
of the released levels), and the power estimates (123.5 to 201.5 mW) take
the views' upper-bound leakage and energies.

Release 1.3 stays at commit abff942 (record `runs/r020_release_1_3.rst`): it
added `dfp100`, signed off on the kit's typical-only SRAM view.
Release 1.2 stays at commit 159f4d7 (record `runs/r018_release_1_2.rst`): it
added `dfp4`. Release 1.1 stays at commit c83bf58 (record
`runs/r016_release_1_1.rst`): it delivered `dfp` revision 1.1, made in metal
only on spare cells of the timing ECO database, with ID 0x0DF00002. Release
1.0 stays at commit 67f382b (record `runs/r012_release_1_0.rst`), and its RTL
is kept in `rtl/release_1_0/` for the two files that revision 1.1 changed;
`dfp`'s base and timing ECO databases hold that logic.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `dfp.sv` is the top |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model and its tests |
| `tests/` | unit benches (`tests/unit/`) and project-written test inputs (`tests/cases/`) |
| `constraints/` | SDC by clock and interface, one file per mode plus the flow's |
| `flow/` | flow settings, floorplan generator and layout hooks |
| `scripts/` | checks and reports of the project's own |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
| `char/` | characterisation of the SRAM macro: extraction, ngspice decks, Liberty writer, checks |
| `views/` | the project's Liberty views of the SRAM, generated by `char/` (`make sram-views`) |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |

## Tools

The sign-off command `signoff` is required: it is the project's sign-off, and
the README's test command calls it. Synthesis, layout, simulation and
equivalence use the team's installed tools, described in `tools/README.rst`;
OpenROAD-flow-scripts, OpenROAD, Verilator, KLayout, Magic, ngspice and
Python 3.11 are used as installed. Nothing is downloaded at build time apart from `pytest`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command, in four lanes side by side: model tests, unit benches, sign-off of the sources, flow through placement with its checks, equivalence and early sign-off of `dfp`, `dfp4` and `dfp100` |
| `make synth`, `make place`, `make grt` | synthesis, placement, global route of `dfp` into `build/dfp` |
| `make cts-trial` | clock tree and the insertion and skew check |
| `make final` | detailed route, fill and the GDS of the base revision |
| `make equiv`, `make scan-sim`, `make xprop-sim` | equivalence proof, scan shift and four-state simulation of a netlist |
| `make synth-equiv`, `make final-equiv`, `make eco-equiv` | proofs of the synthesized, routed base and routed ECO netlists against the RTL |
| `make shift-hold`, `make eco-shift-hold` | shift-mode hold between the clocks through each lockup latch, slow and fast corners |
| `make eco` | the 12.5 ns timing ECO round on the routed base database |
| `make rev11` | revision 1.1 in metal on the timing ECO database, with the changed masks in `build/rev11/masks.txt` |
| `make rev11-equiv`, `make rev11-equiv-old-rtl` | the patched netlist proved against the revision 1.1 RTL, and the same proof failing against release 1.0's |
| `make spares` | the spare clusters of the base, used and left |
| `make -j2 signoff` | `signoff-databases` (the final layouts, the project's own checks on them, and the whole sign-off runs of all three `dfp` databases; `SIGNOFF_JOBS` bounds each run's jobs) beside `signoff-views` |
| `make signoff-views` | the SRAM views rebuilt (`make -j3 sram-views`, about 1.5 hours on 15 cores), the evaluated-model and re-simulation checks with their failing cases, and `signoff run signoff/sram256x32.toml --only lock,liberty,rebuilt` |
| `make sram-views`, `make sram-plain` | the characterisation of the SRAM at the three corners into `build/char`, and the plain netlist's read beside it |
| `make sram-resim-check`, `make sram-fast-check` | the committed views against fresh runs at a point between the grid's, and the evaluated models against the kit's library |
| `make retime-signoff`, `make retime-classes` | sign-off's timing of a released database (`RETIME_CONFIG`) and its worst slack by path class, setup and hold, on the kit's or the project's SRAM views |
| `make dfp4-TARGET` | any target above for `dfp4`, into `build/dfp4` |
| `make signoff-dfp4` | the same for the two `dfp4` databases |
| `make dfp100-TARGET` | any target above for the speed grade `dfp100`, into `build/dfp100` |
| `make signoff-dfp100` | `dfp`'s final layout, then `dfp100`'s layout, own checks and sign-off run |
| `make dfp100-path-classes` | worst setup slack of each path class at the slow corner (`CLASS_STAGE`, `CLASS_SPEF` for a routed stage) |
| `make latency-figures` | the least delay from a row end to a depth transfer for each product, failing unless `dfp100` is two cycles behind `dfp` |
| `make layout-figures`, `make eco-layout-figures`, `make eco-clock-final` | utilization and static IR drop of the final databases, and the timing ECO's clock figures |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and clock figures of all six databases, read back, with `dfp100`'s abstract held to `dfp`'s outline and pins |
| `signoff run signoff/dfp.toml --release` | the release bars (likewise `dfp_eco`, `dfp_rev11`, `dfp4`, `dfp4_eco` and `dfp100`, each with its own `--out`) |
| `make mutant-proofs`, `tests/unit/run_mutant_kills.sh` | proofs of the surviving control mutants against the RTL (none decided, see `doc/verification.rst`), and the unit tests that kill each |
| `make revision-bench-check` | the revision 1.1 bench, which must fail on the release 1.0 RTL and pass on revision 1.1 |

Each of the project's own checks has a `-fail-check` target that shows it
failing on a bad input: `equiv`, `final-equiv`, `scan-sim`, `xprop-sim`,
`shift-hold`, `handoff-readback`, `spares`, `layout-figures`, `rev11-masks` (the mask
comparison), `latency-figures`, and `check-floorplan-fail`, `check-flow-fail` and
`dfp100-reference-fail` for the flow checks, `mutant-proofs-fail-check`, `retime-classes-fail-check`, `sram-fast-check-fail` and `sram-resim-check-fail`; `make handoff-dfp100` fails its
abstract comparison on a copy with one pin moved. `make rev11-equiv-old-rtl` shows the proof of revision 1.1 failing
against the release 1.0 RTL.

`build/` may be a link to a cache folder; every result rebuilds from the
committed files.
