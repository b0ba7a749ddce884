# dfp: depth fusion processor

The depth fusion processor turns photon events from the TDC array of a 128 x 96
SPAD flash depth sensor into a depth image. Four event lanes map each event's
timestamp to a phase and a cosine and sine, two accumulator banks sum them into
each pixel's Fourier sketch in SRAM during the row dwell, and each finished row
leaves through a 3 x 3 spatial fusion, a CORDIC phase stage and a two-period
unwrap as a 32-bit valid/ready stream at one pixel every two cycles. An APB3
port sets the constants. The block is one flat level in sky130hd with six
256 x 32 SRAMs, clocked at 13.0 ns (76.9 MHz) in the base revision and 12.5 ns
(80 MHz) after the timing ECO, and in revision 1.1.

![Revision 1.1, delivered with release 1.1, 12.5 ns](runs/images/r015_revision_1_1.png)

## Status: Release 1.1

Release 1.1 is commit c83bf58. It delivers revision 1.1 of the interface
(section 9 of `doc/interface.rst`): a pixel with confidence 0 is sent with
depth 0, and ID reads 0x0DF00002. Revision 1.1 was made on the routed 12.5 ns
database in metal only, on spare cells that the base holds for such fixes.
From a clean checkout of c83bf58, with `build/` empty, one `make signoff`
rebuilt all three databases and gave `SIGNOFF PASS dfp: 30 passed` (base,
13.0 ns), `SIGNOFF PASS dfp_eco: 31 passed` (timing ECO, 12.5 ns) and
`SIGNOFF PASS dfp_rev11: 31 passed` (revision 1.1, 12.5 ns), with every
script of the project's own that it runs passing. `make handoff` built and
read back the views of all three, and the release bars (`signoff run ...
--release`) passed on all three configurations. The release record is
`runs/r016_release_1_1.rst` (run R016); the figures below are from that run
unless another is named. Later commits change only documents.

Release 1.0 stays at commit 67f382b (record `runs/r012_release_1_0.rst`),
and its RTL is kept in `rtl/release_1_0/` for the two files that revision 1.1
changed. The base and timing ECO databases of release 1.1 hold that logic.

Release 1.1 has three databases, all from one placement:

| Database | Configuration | Period | Logic | What changed |
|---|---|---|---|---|
| base | `signoff/dfp.toml` | 13.0 ns | release 1.0 | spare cells, reset trees and short nets off met4 (R013) |
| timing ECO | `signoff/dfp_eco.toml` | 12.5 ns | release 1.0 | none: round 1 changed no cell |
| revision 1.1 | `signoff/dfp_rev11.toml` | 12.5 ns | revision 1.1 | mcon, met1 to met3, via and via2 only (R015) |

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup WNS at 13.0 ns, ss_100C_1v60 with OCV | >= 0 | +0.974 ns | R016 |
| Setup WNS at 12.5 ns, timing ECO and revision 1.1 | >= 0 | +0.474 ns each | R016 |
| Hold, all modes, ff_n40C_1v95 | >= 0 | +0.121 ns on all three | R016 |
| Shift-mode hold through the lockup latches | >= 0 | +0.203 ns into a latch, +19.31 ns out of one | R016 |
| Shift-mode bound from `rst_n` to the reset pins | 12.5 ns | 6.19 ns (+6.593 ns slack; R012 +0.888 ns) | R016 |
| Recovery, func, 12.5 ns | >= 0 | +8.227 ns (R012 +6.835 ns) | R016 |
| Clock insertion delay (`clk`) | <= 3.5 ns | 3.190 ns latest sink, mean 3.036 ns at nominal delays (slow); 1.163 ns (fast); sign-off mean 2.988 ns | R016 |
| Clock skew (`clk`) | <= 0.6 ns | 0.572 ns at sign-off; 0.392 ns (slow) and 0.129 ns (fast) at nominal delays | R016 |
| Die area | 3,603,600 to 3,604,200 um2 | 3,603,876 um2 | R016 |
| Static IR drop | <= 3% per rail | 0.41% (6.6 mV), an estimate: SRAMs at 8 mW each | R016 |
| DRC, LVS | clean | 0 markers, LVS clean, on all three | R016 |
| Metal only (revision 1.1 against the timing ECO) | base layers, via3 to met5 unchanged | 0 changes (sign-off `frozen`) | R016 |
| Equivalence, routed netlists against their RTL | proved | all three equivalent after reset | R016 |
| Cells | about 38,000 | 39,146 at synthesis, 47,824 placed with scan, tree, repair and 931 spares | R016 |
| Row time (row_cycles) | <= 256 | 255 | R016, bench |
| Events accepted (accept_pct) | 100 | 100, also at single period and steal pattern | R016, bench |

Figures through the SRAMs rest on their typical-only view with a 10% derate
and are estimates.

Closed: the whole sign-off of all three databases from one `make signoff`;
the spare cells, planned in `doc/implementation.rst` section 6 and committed
with both signed-off databases (R013) before the RTL change; the reset nets
built as trees, which won back the shift-mode margin of R009 and more; the
change of revision 1.1 in metal on 21 spares, with only mcon, met1 to met3,
via and via2 changed, proved equal to the revision 1.1 RTL and shown not
equal to release 1.0's; the review of revision 1.1 (`doc/design_review.rst`,
V1 to V4); the hand-off views of all three databases, read back.

Open: metal fill and density are not drawn and not checked. The proofs of the
routed netlists do not compare the reset rounds themselves (the four-state
simulation runs through them), and two control mutants survive, reasoned in
`doc/verification.rst` to change no output; no sign-off mutant lands on the
new gate of revision 1.1, which hand trials cover instead. The spares cost
2.5% of cell area and 2.2 mW, and the clock skew rose from 0.447 to 0.572 ns
of its 0.6 ns limit, because the tree reaches the spare flops. Of the metal
change, what was not checked: the spare flops sit on no scan chain; the
revision's Liberty differs from the timing ECO's in the `depth_ready` setup
time (+0.53 ns, within its budget), so a chip must take the revision's views
with its masks; the reset rounds, as above. Nothing is listed in
`signoff/pending`. See `runs/README.rst` for every run.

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
| `make synth`, `make place`, `make grt` | synthesis, placement, global route into `build/dfp` |
| `make cts-trial` | clock tree and the insertion and skew check |
| `make final` | detailed route, fill and the GDS of the base revision |
| `make equiv`, `make scan-sim`, `make xprop-sim` | equivalence proof, scan shift and four-state simulation of a netlist |
| `make synth-equiv`, `make final-equiv`, `make eco-equiv` | proofs of the synthesized, routed base and routed ECO netlists against the RTL |
| `make shift-hold`, `make eco-shift-hold` | shift-mode hold between the clocks through each lockup latch, slow and fast corners |
| `make eco` | the 12.5 ns timing ECO round on the routed base database |
| `make rev11` | revision 1.1 in metal on the timing ECO database, with the changed masks in `build/rev11/masks.txt` |
| `make rev11-equiv`, `make rev11-equiv-old-rtl` | the patched netlist proved against the revision 1.1 RTL, and the same proof failing against release 1.0's |
| `make spares` | the spare clusters of the base, used and left |
| `make signoff` | the final layouts, the project's own checks on them, and the whole sign-off runs of all three databases |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and clock figures of all three databases, read back |
| `signoff run signoff/dfp.toml --release` | the release bars (likewise `signoff/dfp_eco.toml` and `signoff/dfp_rev11.toml`, each with its own `--out`) |
| `make revision-bench-check` | the revision 1.1 bench, which must fail on the release 1.0 RTL and pass on revision 1.1 |

Each of the project's own checks has a `-fail-check` target that shows it
failing on a bad input: `equiv`, `final-equiv`, `scan-sim`, `xprop-sim`,
`shift-hold`, `handoff-readback`, `spares`, `rev11-masks` (the mask
comparison), and `check-floorplan-fail` and `check-flow-fail` for the flow
checks. `make rev11-equiv-old-rtl` shows the proof of revision 1.1 failing
against the release 1.0 RTL.

`build/` may be a link to a cache folder; every result rebuilds from the
committed files.
