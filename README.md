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

## Status: Release 1.5 (the block's side of the SRAM timing; no product signed off at its period)

Release 1.5 closes what the block can close of the SRAM's timing and states
the rest with figures (record `runs/r022_release_1_5.rst`, run R022). A
scripted SRAM stage at the end of each chain (`eco/sram_stage.tcl`,
`doc/implementation.rst` section 11) makes a new database of `dfp`,
`dfp_eco`, `dfp4`, `dfp4_eco` and `dfp100` from the released one: it pads
SRAM input hold at the fast corner and places the read-data registers beside
their SRAM's read pins where the clock tree allows. The stages are timed on
the project's SRAM views with the SRAM at the 5% on-chip variation of every
other cell (`constraints/sram/dfp_sram_derate.sdc`). `dfp_rev11` stays
metal-only. The figures below come from R022, with the stages and their
sign-off records at commit 4043400 and the views at commit 8391a9c. In a clean
checkout with an empty `build/` the six released final DEFs and the five
stage DEFs were rebuilt byte for byte, every stage passed its own checks
(proof against the RTL, clock insertion and skew, shift-mode hold) and
`make handoff` ran to its end on all eleven databases. The release bars of
`dfp_eco`, `dfp_rev11`, `dfp4_eco` and the five stages end SIGNOFF FAIL on
the open items of `signoff/pending` only (28 or 29 passed); those of `dfp`,
`dfp4` and `dfp100` stand from R021, on the same DEFs. The SRAM views were
not characterised again in the release run (R022 section 8).

SRAM input hold is met on every product (+0.026 to +0.053 ns at the fast
corner in sign-off). Of the read-data registers, 117 of 192 (`dfp`), 190 of
320 (`dfp4`) and 82 of 192 (`dfp100`) moved beside their pins, on new clock
branches from their SRAM's clock path, with the tree's insertion delay and
skew within 3.5 and 0.6 ns and its clock-pin slew within 150 ps. The line
buffers' registers stay, since their clock comes through the stall gate and
every gate copy tried broke the tree's limits; on the ECO databases, whose
tree is frozen, a register moves only within 80 um of its clock buffer (19
of 192 and 32 of 320). Each SRAM whose registers moved reads 0.5 to 1.8 ns
sooner at its registers, but each product's worst read stays with a line
buffer or another register that stayed, so **no product is signed off at
its period with this macro**: the macro reads in 6.4 to 8.7 ns from the
falling edge at the slow corner, against half a period of 5.0 to 6.5 ns.

| Target | Limit | `dfp` stage (13.0 / 12.5 ns) | `dfp4` stage (13.0 / 12.5 ns) | `dfp100` stage (10.0 ns) |
|---|---|---|---|---|
| SRAM read setup, ss_100C_1v60, SRAM at 5% | >= 0 | -4.933 / -5.187 ns | -4.226 / -4.725 ns | -6.767 ns |
| SRAM read setup, tt_025C_1v80, SRAM at 5% | >= 0 | -0.315 / -0.569 ns | +0.081 / -0.263 ns | -1.966 ns |
| Hold, every class, ff_n40C_1v95 (SRAM inputs included) | >= 0 | +0.053 / +0.052 ns | +0.026 / +0.050 ns | +0.040 ns |
| Read-limited period at ss (T - 2 x slack), SRAM at 5% | -- | 22.87 ns (43.7 MHz) / 22.88 ns | 21.46 ns (46.6 MHz) / 21.96 ns | 23.54 ns (42.5 MHz) |
| Read-limited period at tt, SRAM at 5% | -- | 13.64 ns (73.3 MHz) / 13.64 ns | 12.84 ns (77.9 MHz) / 13.03 ns | 13.94 ns (71.7 MHz) |
| SRAM least period and phases (phase search), ss / tt | <= period, T/2 | 14.85 / 6.90 ns; high 5.35 / 2.25, low 9.50 / 4.65 ns: missed at ss | missed at ss | missed at ss |
| SRAM read-output slew | <= 1.0 ns | 1.35 (ff) to 2.9 ns (ss): missed | missed | missed |
| Clock insertion / skew, slow corner (project's check) | <= 3.5 / 0.6 ns | 3.278 / 0.490 ns; 3.205 / 0.399 ns | 3.422 / 0.458 ns; 3.397 / 0.374 ns | 3.388 / 0.498 ns |
| Cells added or moved against the released DEF | <= 3% | 300 / 19 of 1,434 | 489 / 48 of 1,727 | 214 of 1,546 |
| Sign-off (`--record` run of the stage) | PASS | OPEN / OPEN | OPEN / OPEN | FAIL (`rtl`, see below) |

Closed in release 1.5: SRAM input hold on every product; the read-data
registers placed on the base products where the tree allows, each one left
with its reason; the SRAM derate's reason (the 5% of every other cell on
the corner views); the lever table worked with each corner's own delays
(the trees' stages are 3.1 times slower at ss than at ff, and the 0.6 ns
skew limit binds the lead); each product's read-limited period and the
longest high phase of `clk` at its pin, each checked by a timing run
(`doc/integration.rst` section 8); the hand-off views of every block built
on the project's SRAM views, with a failing case; the review of the changed
plan (V1 to V9 and B1 to B5 in `doc/design_review.rst` section 9).

Open: the SRAM read, minimum period, pulse width and read-output slew on
every database (the macro's); the `rtl` check of `dfp100_sram`, which
leaves 85 registers of the depth output stage and three line-buffer SRAM
clock pins unproved while the project's proof of the same netlist is
EQUIVALENT (a row of `signoff/pending`); the models check's `logic`, `arcs`
and `reference` (`tool:` rows); the fast corner's least period, whose
deck at both least phases failed; the slow view's read arc, which a phase
deck read 6% to 9% later after zeros on the same bitlines. From releases 1.3 and 1.4 still open: `dfp100`'s latest sink and
loop skew, `dfp4`'s tree aims, metal fill, the routed proofs' reset rounds,
spare flops off scan, the views' setup and hold judged at the input
flip-flops only, and their leakage and energies as upper bounds.

Release 1.4 stays at commit 1739dfa (record `runs/r021_release_1_4.rst`): it
characterised the SRAM at three corners and re-timed all six databases on
the project's views.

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
| `make -j2 signoff` | `signoff-databases` (the final layouts, the project's own checks on them, and the whole sign-off runs of all three `dfp` databases and the two `dfp` stages; `SIGNOFF_JOBS` bounds each run's jobs) beside `signoff-views` |
| `make signoff-views` | the SRAM views rebuilt (`make -j3 sram-views`: the characterisation, 2.8 hours on 15 cores in R021, and the phase search, about an hour a deck), the evaluated-model and re-simulation checks with their failing cases, and `signoff run signoff/sram256x32.toml --only lock,liberty,rebuilt` |
| `make sram-views`, `make sram-plain` | the characterisation of the SRAM at the three corners into `build/char`, and the plain netlist's read beside it |
| `make sram-resim-check`, `make sram-fast-check` | the committed views against fresh runs at a point between the grid's, and the evaluated models against the kit's library |
| `make retime-signoff`, `make retime-classes` | sign-off's timing of a released database (`RETIME_CONFIG`) and its worst slack by path class, setup and hold, on the kit's or the project's SRAM views |
| `make read-reach` | the SRAM read's period, longest high phase and levers of one database (`RETIME_CONFIG`), each figure checked by a timing run |
| `make sram-phases` | the search of the macro's least clock phases and period at each corner (about an hour a deck) |
| `make sram-stage`, `make stage-checks`, `make signoff-stage` | the SRAM stage on a released database (`STAGE_FROM=base` or `eco`; `dfp4-` and `dfp100-` prefixes for the other products), its own checks (GDS, clock figures, proof, shift-mode hold, picture), and its sign-off run |
| `make dfp4-TARGET` | any target above for `dfp4`, into `build/dfp4` |
| `make signoff-dfp4` | the same for the two `dfp4` databases and their stages |
| `make dfp100-TARGET` | any target above for the speed grade `dfp100`, into `build/dfp100` |
| `make signoff-dfp100` | `dfp`'s final layout, then `dfp100`'s layout, own checks and sign-off run, and its stage |
| `make dfp100-path-classes` | worst setup slack of each path class at the slow corner (`CLASS_STAGE`, `CLASS_SPEF` for a routed stage) |
| `make latency-figures` | the least delay from a row end to a depth transfer for each product, failing unless `dfp100` is two cycles behind `dfp` |
| `make layout-figures`, `make eco-layout-figures`, `make eco-clock-final` | utilization and static IR drop of the final databases, and the timing ECO's clock figures |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and clock figures of all eleven databases on the project's SRAM views, read back, with `dfp100`'s abstracts held to `dfp`'s outline and pins |
| `signoff run signoff/dfp.toml --release` | the release bars (likewise `dfp_eco`, `dfp_rev11`, `dfp4`, `dfp4_eco`, `dfp100` and the stages `dfp_sram`, `dfp_eco_sram`, `dfp4_sram`, `dfp4_eco_sram` and `dfp100_sram`, each with its own `--out`) |
| `make mutant-proofs`, `tests/unit/run_mutant_kills.sh` | proofs of the surviving control mutants against the RTL (none decided, see `doc/verification.rst`), and the unit tests that kill each |
| `make revision-bench-check` | the revision 1.1 bench, which must fail on the release 1.0 RTL and pass on revision 1.1 |

Each of the project's own checks has a `-fail-check` target that shows it
failing on a bad input: `equiv`, `final-equiv`, `scan-sim`, `xprop-sim`,
`shift-hold`, `handoff-readback`, `spares`, `layout-figures`, `rev11-masks` (the mask
comparison), `latency-figures`, and `check-floorplan-fail`, `check-flow-fail` and
`dfp100-reference-fail` for the flow checks, `mutant-proofs-fail-check`, `retime-classes-fail-check`, `read-reach-fail-check`, `handoff-views-fail-check`, `sram-fast-check-fail` and `sram-resim-check-fail`; `make handoff-dfp100` fails its
abstract comparison on a copy with one pin moved. `make rev11-equiv-old-rtl` shows the proof of revision 1.1 failing
against the release 1.0 RTL.

`build/` may be a link to a cache folder; every result rebuilds from the
committed files.
