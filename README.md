# dfp: depth fusion processor

The depth fusion processor turns photon events from the TDC array of a 128 x 96
SPAD flash depth sensor into a depth image. Four event lanes map each event's
timestamp to a phase and a cosine and sine, accumulator banks sum them into
each pixel's Fourier sketch in SRAM during the row dwell, and each finished row
leaves through a 3 x 3 spatial fusion, a CORDIC phase stage and a two-period
unwrap as a 32-bit valid/ready stream at one pixel every two cycles. An APB3
port sets the constants. It is one flat level in sky130hd, clocked at 13.0 ns
(76.9 MHz) in the base revision and 12.5 ns (80 MHz) after the timing ECO, and
comes in two products: `dfp`, with two banks and six 256 x 32 SRAMs, and the
derivative `dfp4`, with the four banks of the original plan and ten SRAMs on an
outline of its own.

![dfp4 base layout, 13.0 ns, release 1.2](runs/images/r017_dfp4_base.png)

## Status: Release 1.2

Release 1.2 is commit 159f4d7. It adds `dfp4` and keeps the three
databases of `dfp` as release 1.1 delivered them. From a clean checkout of
159f4d7, with `build/` empty, `make signoff` rebuilt the three `dfp`
databases and `make signoff-dfp4` the two `dfp4` databases, each with every
script of the project's own that it runs passing; `make handoff` built and
read back the views of all five, and the release bars (`signoff run ...
--release`, each with its own `--out`) passed on all five configurations. The
release record is `runs/r018_release_1_2.rst` (run R018); the figures below
come from that run unless another is named. Later commits change only
documents.

| Product | Database | Configuration | Period | Logic | Verdict (R018) |
|---|---|---|---|---|---|
| `dfp` | base | `signoff/dfp.toml` | 13.0 ns | release 1.0 | SIGNOFF PASS, 30 passed |
| `dfp` | timing ECO | `signoff/dfp_eco.toml` | 12.5 ns | release 1.0 | SIGNOFF PASS, 31 passed |
| `dfp` | revision 1.1 | `signoff/dfp_rev11.toml` | 12.5 ns | revision 1.1 | SIGNOFF PASS, 31 passed |
| `dfp4` | base | `signoff/dfp4.toml` | 13.0 ns | revision 1.1, 4 banks | SIGNOFF PASS, 30 passed |
| `dfp4` | timing ECO | `signoff/dfp4_eco.toml` | 12.5 ns | revision 1.1, 4 banks | SIGNOFF PASS, 31 passed |

The `dfp4` outline was fixed at its first synthesis (45,189 cells, against
R001's 45,103 for four banks): the die is 2,971.14 x 1,857.76 um, 5,519,665
um2, 1.6 to 1 with the long side south, at 44.98% utilization. It is held by
the floorplan step and by a goal of `signoff/dfp4.toml`, and is given here for
the locked limits. `dfp4`'s plan is `doc/dfp4.rst`, its review
`doc/design_review.rst` section 6, and its layout record
`runs/r017_dfp4_layout.rst` (run R017).

| Target | Limit | `dfp` | `dfp4` |
|---|---|---|---|
| Setup WNS at 13.0 ns, ss_100C_1v60 with OCV | >= 0 | +0.974 ns | +1.165 ns |
| Setup WNS at 12.5 ns (timing ECO; `dfp` revision 1.1 too) | >= 0 | +0.474 ns | +0.665 ns |
| Hold, all modes, ff_n40C_1v95 | >= 0 | +0.121 ns | +0.122 ns |
| Shift-mode hold through the lockup latches | >= 0 | +0.203 ns into a latch, +19.31 ns out of one | +0.200 ns into a latch, +19.73 ns out of one |
| Shift-mode bound from `rst_n` to the reset pins | 12.5 ns | +6.593 ns slack | +5.638 ns slack |
| Recovery, func, 12.5 ns | >= 0 | +8.227 ns | +8.088 ns |
| Clock insertion delay (`clk`), nominal delays, slow corner | <= 3.5 ns | 3.190 ns latest, 3.036 ns mean | 3.382 ns latest, 3.177 ns mean |
| Clock insertion delay, sign-off's mean latency | <= 3.5 ns | 2.988 ns | 3.153 ns |
| Clock skew (`clk`) at sign-off | <= 0.6 ns | 0.572 ns | 0.550 ns |
| Clock skew at nominal delays, slow and fast | <= 0.6 ns | 0.392 and 0.129 ns | 0.361 and 0.163 ns |
| Die area | fixed at RTL freeze | 3,603,876 um2 (locked 3,603,600 to 3,604,200) | 5,519,665 um2 (goal 5,519,400 to 5,519,900) |
| Utilization, floorplan and final (own script) | 45% at the start | 44.97%, 47.14% | 44.98%, 46.86% |
| Static IR drop, worst database: sign-off (workload activity), own script (default activity) | <= 3% per rail | 0.42%, 1.01% | 0.71%, 1.70% |
| DRC, LVS | clean | 0 markers, LVS clean, all three | 0 markers, LVS clean, both |
| Equivalence, routed netlists against their RTL | proved | all three equivalent after reset | both equivalent after reset |
| Cells | about 38,000 | 39,146 at synthesis, 47,824 placed | 45,189 at synthesis, 57,588 placed |
| Row time (row_cycles) | <= 256 | 255 | 255 |
| Events accepted (accept_pct), also single period and steal pattern | 100 | 100 | 100 |
| ECO cells added or moved | <= 3% | 0 of 1,434 | 0 of 1,727 |

Figures through the SRAMs rest on their typical-only view with a 10% derate
and are estimates, as are power and IR drop, which take each SRAM at 8 mW.
`dfp`'s figures are release 1.1's (R016), which R018 reproduced.

Closed: `dfp4` from its plan to both signed-off databases: the plan and its
review, the four-bank model, unit benches and bench (ID 0x0DF40002, all four
drop counters), mutants and coverage at four banks, CI through `dfp4`'s
placement and proof, the designed tree for the larger outline (bank-loop
hubs, SRAM and spare-flop leaves, split leaves and a trim at global route),
spare clusters laid out afresh (95 clusters within 195 um of every free
point), reset trees, short nets off met4, scan with lockup latches, all own
checks, and the hand-off views; the own measurement of utilization and IR
drop on every final database and of the timing ECO's clock.

Open: the `dfp4` tree misses its aims of 3.3 ns of insertion and 0.5 ns of
sign-off skew: its latest sink is 3.382 ns at nominal delays (3.551 ns with
5% OCV and the kit's max RC rules), and sign-off's skew is 0.550 ns. The gated
pixel pipeline in the north band, about 1 mm of bar and 1 mm of tap from the
root, sets the latest sinks (R017). Its accumulator loops see 0.122 to 0.174 ns
of skew at nominal delays, not the 0.1 ns that the two-bank specification
gives; their paths are timed with it. Metal fill and density are not drawn or
checked. The routed proofs do not compare the reset rounds. Two control
mutants survive at two banks and three at four, reasoned in
`doc/verification.rst` to change no output; no sign-off mutant lands on the
gate of revision 1.1. The spare flops sit on no scan chain, and no spare diode
has yet been used. Nothing is listed in `signoff/pending`. See
`runs/README.rst` for every run.

Release 1.1 stays at commit c83bf58 (record `runs/r016_release_1_1.rst`): it
delivered `dfp` revision 1.1, made in metal only on spare cells of the timing
ECO database, with ID 0x0DF00002. Release 1.0 stays at commit 67f382b (record
`runs/r012_release_1_0.rst`), and its RTL is kept in `rtl/release_1_0/` for the
two files that revision 1.1 changed; `dfp`'s base and timing ECO databases
hold that logic.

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
| `make ci` | the test command: model tests, unit benches, sign-off of the sources, flow through placement with its checks, equivalence, early sign-off |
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
| `make layout-figures`, `make eco-layout-figures`, `make eco-clock-final` | utilization and static IR drop of the final databases, and the timing ECO's clock figures |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and clock figures of all five databases, read back |
| `signoff run signoff/dfp.toml --release` | the release bars (likewise `dfp_eco`, `dfp_rev11`, `dfp4` and `dfp4_eco`, each with its own `--out`) |
| `make revision-bench-check` | the revision 1.1 bench, which must fail on the release 1.0 RTL and pass on revision 1.1 |

Each of the project's own checks has a `-fail-check` target that shows it
failing on a bad input: `equiv`, `final-equiv`, `scan-sim`, `xprop-sim`,
`shift-hold`, `handoff-readback`, `spares`, `layout-figures`, `rev11-masks` (the mask
comparison), and `check-floorplan-fail` and `check-flow-fail` for the flow
checks. `make rev11-equiv-old-rtl` shows the proof of revision 1.1 failing
against the release 1.0 RTL.

`build/` may be a link to a cache folder; every result rebuilds from the
committed files.
