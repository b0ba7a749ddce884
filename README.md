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

## Status: Release 1.3

Release 1.3 is commit abff942. It adds `dfp100` and keeps the five databases
of `dfp` and `dfp4` as release 1.2 delivered them. From a clean checkout of
abff942, with `build/` empty, `make signoff` rebuilt the three `dfp`
databases and `make signoff-dfp100` the speed grade, each with every script
of the project's own that it runs passing, and the five released final DEFs
came out byte for byte as released. `make signoff-dfp4` was stopped twice by
the out-of-memory killer while other sign-off runs shared the machine; its
`dfp4` run passed, and its remaining steps (the `dfp4_eco` sign-off and the
spare report) passed when run on their own. `make handoff` built and read
back the views of all six databases, and the release bars (`signoff run ...
--release`, each with its own `--out`) passed on all six configurations.
The release record is `runs/r020_release_1_3.rst` (run R020); the figures
below come from R019 and R020. Later commits change documents, unit benches
and the mutant-proof targets only, none of them an input of a database, and
CI passed on commit 475a903 (32 steps, 1,240 s).

| Product | Database | Configuration | Period | Logic | Release bars (R020) |
|---|---|---|---|---|---|
| `dfp` | base | `signoff/dfp.toml` | 13.0 ns | release 1.0 | SIGNOFF PASS, 30 passed |
| `dfp` | timing ECO | `signoff/dfp_eco.toml` | 12.5 ns | release 1.0 | SIGNOFF PASS, 31 passed |
| `dfp` | revision 1.1 | `signoff/dfp_rev11.toml` | 12.5 ns | revision 1.1 | SIGNOFF PASS, 31 passed |
| `dfp4` | base | `signoff/dfp4.toml` | 13.0 ns | revision 1.1, 4 banks | SIGNOFF PASS, 30 passed |
| `dfp4` | timing ECO | `signoff/dfp4_eco.toml` | 12.5 ns | revision 1.1, 4 banks | SIGNOFF PASS, 31 passed |
| `dfp100` | base | `signoff/dfp100.toml` | 10.0 ns | revision 1.1, two more stages | SIGNOFF PASS, 31 passed |

`dfp100` takes `dfp`'s die (2,400.28 x 1,501.44 um), pins and SRAM places,
held by its floorplan, its `[frozen]` table against `dfp`'s final DEF, and a
comparison of its abstract with `dfp`'s. Its plan is `doc/dfp100.rst`, its
review `doc/design_review.rst` section 7, and its layout record
`runs/r019_dfp100_layout.rst` (run R019).

| Target | Limit | `dfp` | `dfp4` | `dfp100` |
|---|---|---|---|---|
| Setup WNS, ss_100C_1v60 with OCV, base | >= 0 | +0.974 ns at 13.0 ns | +1.165 ns at 13.0 ns | +0.503 ns at 10.0 ns |
| Setup WNS at 12.5 ns (timing ECO; `dfp` revision 1.1 too) | >= 0 | +0.474 ns | +0.665 ns | -- |
| Hold, all modes, ff_n40C_1v95 | >= 0 | +0.121 ns | +0.122 ns | +0.107 ns |
| Shift-mode hold through the lockup latches | >= 0 | +0.203 ns into a latch, +19.31 ns out of one | +0.200 ns into a latch, +19.73 ns out of one | +0.208 ns into a latch, +19.40 ns out of one |
| Crossing and reset bound (own level's) | 12.5 ns; 10.0 ns for `dfp100` | met | met | met, +1.64 ns worst crossing (flow's extraction) |
| Clock insertion delay (`clk`), nominal delays, slow corner | <= 3.5 ns (aim 3.3 for `dfp100`) | 3.190 ns latest, 3.036 ns mean | 3.382 ns latest, 3.177 ns mean | 3.287 ns latest, 3.115 ns mean |
| Clock insertion delay, sign-off's mean latency | <= 3.5 ns | 2.988 ns | 3.153 ns | 3.070 ns |
| Clock skew (`clk`) at sign-off | <= 0.6 ns (aim 0.45 for `dfp100`) | 0.572 ns | 0.550 ns | 0.430 ns |
| Clock skew at nominal delays, slow and fast | <= 0.6 ns | 0.392 and 0.129 ns | 0.361 and 0.163 ns | 0.366 and 0.193 ns |
| Die area | fixed | 3,603,876 um2 (locked 3,603,600 to 3,604,200) | 5,519,665 um2 (locked 5,519,400 to 5,519,900) | 3,603,876 um2 (locked as `dfp`'s) |
| Utilization, floorplan and final (own script) | 45% at the start | 44.97%, 47.14% | 44.98%, 46.86% | 45.48%, 47.97% |
| Static IR drop, worst database: sign-off (workload activity), own script (default activity) | <= 3% per rail | 0.42%, 1.01% (8 mW per SRAM) | 0.71%, 1.70% (8 mW) | 0.53%, 1.06% (10.4 mW) |
| Power, workload, slow corner (estimate) | -- | 97.7 mW | 157.9 mW | 128.3 mW |
| DRC, LVS | clean | 0 markers, LVS clean, all three | 0 markers, LVS clean, both | 0 markers, LVS clean |
| Equivalence, routed netlists against their RTL | proved | all three equivalent after reset | both equivalent after reset | equivalent after reset |
| Cells | about 38,000 | 39,146 at synthesis, 47,824 placed | 45,189 at synthesis, 57,588 placed | 42,000 at synthesis, 51,561 placed |
| Row time (row_cycles) | <= 256 | 255 | 255 | 255 |
| Events accepted (accept_pct), also single period and steal pattern | 100 | 100 | 100 | 100 |
| Latency, least delay from a row end to a transfer (frame run) | stated per product | 36 cycles | 36 cycles | 38 cycles |
| ECO cells added or moved | <= 3% | 0 of 1,434 | 0 of 1,727 | -- |

Figures through the SRAMs rest on their typical-only view with a 10% derate
and are estimates, as are power and IR drop, which take each SRAM at 8 mW
(10.4 mW for `dfp100`). The `dfp` and `dfp4` figures are those of R016 and
R017, which R018 and R020 reproduced byte for byte.

Closed in release 1.3: `dfp100` from the lock to a signed-off database: its
level, configuration and bench runs (pclk off an integer ratio), the path
classes at 10.0 ns and two RTL splits (weighted sum, CORDIC fold; two cycles
of latency, stated per product in the interface specification), the plan
and its review (L1 to L7, E1 to E3), unit benches at the new latency,
mutants and coverage at `dfp`'s bars, CI in four lanes with `dfp100`'s flow,
proof and early sign-off, the floorplan and abstract held to `dfp`'s, the
tree rules of `dfp4` on the two-bank outline with two more (hubs out of
narrow channels and within reach of their taps), nets into SRAM inputs off
met4, and every own check on its final layout. The crossing bound is now the
level's in both modes. The specification gives the built two-bank die.
The four control mutants that survived the locked testbench (two at two
banks, three at four) are each killed by a unit test, run in CI; proofs
against the RTL decided none of them (`doc/verification.rst` section 3).

Open: the SRAM read of `dfp100` keeps half a cycle and has +1.60 ns of slack
under the kit's typical-only view, but about -1.3 ns if the read took the
3.0 ns of the kit's Verilog model; no slow-corner view of the macro exists
and its SPICE netlist was not simulated (R019, `doc/dfp100.rst` section 6).
`dfp100`'s latest sink is 3.312 ns with 5% derates, 12 ps over its aim of
3.3 ns (3.287 ns at nominal delays), and its accumulator loops see 0.155 to
0.238 ns of skew at nominal delays. The `dfp4` tree misses its aims of 3.3 ns
of insertion and 0.5 ns of sign-off skew (R017). Metal fill and density are
not drawn or checked. The routed proofs do not compare the reset rounds.
The spare flops sit on no scan chain, and no spare diode has
yet been used. Nothing is listed in `signoff/pending` or `tb/pending`. See
`runs/README.rst` for every run.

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
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |

## Tools

The sign-off command `signoff` is required: it is the project's sign-off, and
the README's test command calls it. Synthesis, layout, simulation and
equivalence use the team's installed tools, described in `tools/README.rst`;
OpenROAD-flow-scripts, OpenROAD, Verilator, KLayout and Python 3.11 are used
as installed. Nothing is downloaded at build time apart from `pytest`.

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
| `make signoff` | the final layouts, the project's own checks on them, and the whole sign-off runs of all three `dfp` databases |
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
`dfp100-reference-fail` for the flow checks, and `mutant-proofs-fail-check`; `make handoff-dfp100` fails its
abstract comparison on a copy with one pin moved. `make rev11-equiv-old-rtl` shows the proof of revision 1.1 failing
against the release 1.0 RTL.

`build/` may be a link to a cache folder; every result rebuilds from the
committed files.
