# dfp: depth fusion processor

The depth fusion processor turns photon events from the TDC array of a 128 x 96
SPAD flash depth sensor into a depth image. Four event lanes map each event's
timestamp to a phase and a cosine and sine, two accumulator banks sum them into
each pixel's Fourier sketch in SRAM during the row dwell, and each finished row
leaves through a 3 x 3 spatial fusion, a CORDIC phase stage and a two-period
unwrap as a 32-bit valid/ready stream at one pixel every two cycles. An APB3
port sets the constants. The block is one flat level in sky130hd with six
256 x 32 SRAMs, clocked at 13.0 ns (76.9 MHz) in the base revision and 12.5 ns
(80 MHz) after the timing ECO.

![Final layout of the base revision, 13.0 ns](runs/images/r011_final_13ns.png)

## Status: Release 1.0

Release 1.0 is commit 67f382b. From a clean checkout of it, with `build/`
empty, one `make signoff` rebuilt both databases and gave
`SIGNOFF PASS dfp: 30 passed` for the base revision at 13.0 ns and
`SIGNOFF PASS dfp_eco: 31 passed` for the ECO revision at 12.5 ns, and every
script of the project's own that it runs passed. `make handoff` then built
every view of both and read them back, and the release bars
(`signoff run ... --release`) passed on both configurations with the same
counts. The release record is `runs/r012_release_1_0.rst` (run R012); the
figures below are from that run unless another is named. The commits after
it up to 8a5cd28 change only documents.

**Revision 1.1.** `rtl/` now holds revision 1.1 of the interface (section 9
of `doc/interface.rst`): a pixel with confidence 0 is sent with depth 0, and
ID reads 0x0DF00002. The release 1.0 sources of the two files that it
changes stay in `rtl/release_1_0/`, and the base and ECO sign-off
configurations read them, with the bench set to release 1.0 (`+rev=1.0`).
Revision 1.1 has passed the sign-off of its sources only
(`signoff/dfp_rev11.toml`: design, bench, coverage, mutants; run R013). No
netlist or layout of it has been built.

**RTL freeze.** The RTL is frozen at commit 354493d (the last change to
`rtl/`), with the outline that the floorplan derived from it at 45%
utilization: die 2,400.28 x 1,501.44 um, die area 3,603,876 um2, core
2,380.04 x 1,479.68 um. The outline is one of the limits (die area goal).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup WNS at 13.0 ns, ss_100C_1v60 with OCV | >= 0 | +0.841 ns | R012 |
| Setup WNS at 12.5 ns after the ECO | >= 0 | +0.341 ns, 0 cells changed of the 3% budget | R012 |
| Hold, all modes, ff_n40C_1v95 | >= 0 | +0.123 ns | R012 |
| Shift-mode hold through the lockup latches | >= 0 | +0.202 ns into a latch, +19.51 ns out of one | R012 |
| Clock insertion delay (`clk`) | <= 3.5 ns | 2.836 ns latest sink, mean 2.681 ns at nominal delays (slow); 1.050 ns (fast); sign-off mean 2.641 ns | R012 |
| Clock skew (`clk`) | <= 0.6 ns | 0.447 ns at sign-off (0.363 ns among flops); 0.351 ns (slow) and 0.133 ns (fast) at nominal delays | R012 |
| Die area | 3,603,600 to 3,604,200 um2 | 3,603,876 um2 | R012 |
| Routing layers | met1 to met4, met5 power | no signal wire on met5 | R012 |
| Static IR drop | <= 3% per rail | 0.41% (6.6 mV), an estimate: SRAMs at 8 mW each | R012 |
| DRC, LVS | clean | 0 markers, LVS clean | R012 |
| Equivalence, routed netlists against the RTL | proved | both databases equivalent after reset | R012 |
| Cells | about 38,000 | 39,146 at synthesis, 46,334 placed with scan, tree and repair | R012 |
| Row time (row_cycles) | <= 256 | 255 | R012, bench |
| Events accepted (accept_pct) | 100 | 100, also at single period and steal pattern | R012, bench |

Figures through the SRAMs rest on their typical-only view with a 10% derate
and are estimates.

Closed: the whole sign-off of both revisions, from one `make signoff`; the
direct equivalence proof of each routed database against the RTL (after a
4-round reset, with clock gates as enables; `make final-equiv`,
`make eco-equiv`); shift-mode hold between `clk` and `pclk`, latch by latch
(`make shift-hold`); clock insertion and skew on the final layouts; scan shift
of all eight chains; four-state simulation of the final netlist; the
hand-off views of both databases, read back. The block is flat, so flat
timing across a hierarchy does not apply.

Open: metal fill and density are not drawn and not checked. The proof of the
routed netlists does not compare the reset rounds themselves (the four-state
simulation runs through them), and two control mutants survive, reasoned in
`doc/verification.rst` to change no output. A weakness: in shift mode
`rst_n` reaches the reset bypass of every unit through a chain of 63
buffers, 12.0 ns of its 12.5 ns bound (+0.888 ns), because the flow holds
`scan_mode` at 0 and does not shape that net. Nothing is listed in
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
| `make signoff` | the final layouts, the project's own checks on them, and the whole sign-off runs of both revisions |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and clock figures of both revisions, read back |
| `signoff run signoff/dfp.toml --release` | the release bars (likewise `signoff/dfp_eco.toml`, with its own `--out`) |
| `make revision-bench-check` | the revision 1.1 bench, which must fail on the release 1.0 RTL and pass on revision 1.1 |

Each of the project's own checks has a `-fail-check` target that shows it
failing on a bad input: `equiv`, `final-equiv`, `scan-sim`, `xprop-sim`,
`shift-hold`, `handoff-readback`, and `check-floorplan-fail` and
`check-flow-fail` for the flow checks.

`build/` may be a link to a cache folder; every result rebuilds from the
committed files.
