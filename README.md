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

![Final layout of the base revision, 13.0 ns](runs/images/r009_final_13ns.png)

## Status

Both databases are **signed off**. The base revision at 13.0 ns gave
`SIGNOFF PASS dfp: 29 passed` (run R009, layout from commit a84ab52,
configuration from commit 571c3e1), and the ECO revision at 12.5 ns gave
`SIGNOFF PASS dfp_eco: 30 passed` (run R010, ECO round 1, configuration
`signoff/dfp_eco.toml`). The ECO round found nothing to repair, because the
pipeline was cut for 12.5 ns from the first synthesis, so both databases
hold the same cells and wires.

**RTL freeze.** The RTL is frozen at commit 354493d (the last change to
`rtl/`), with the outline that the floorplan derived from it at 45%
utilization: die 2,400.28 x 1,501.44 um, die area 3,603,876 um2, core
2,380.04 x 1,479.68 um.

The table gives the targets against the measured figures of R009 (sign-off,
extracted parasitics) unless another run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup WNS at 13.0 ns, ss_100C_1v60 with OCV | >= 0 | +0.898 ns | R009 |
| Hold at ff_n40C_1v95 and ss_100C_1v60 | >= 0 | +0.119 ns and +0.455 ns | R009 |
| Setup WNS at 12.5 ns after the ECO | >= 0 | +0.398 ns, 0 cells changed of the 3% budget | R010 |
| Clock insertion delay | <= 3.5 ns | 2.830 ns at the latest sink (mean 2.668 ns) | R009 |
| Clock skew | <= 0.6 ns | 0.332 ns | R009 |
| Outline | 1.6:1, 45% at RTL freeze | 2,400.28 x 1,501.44 um, 45.0% at floorplan, 48.0% final | R009 |
| Routing layers | met1 to met4, met5 power | no signal wire on met5 | R009 |
| Static IR drop | <= 3% per rail | 0.41% (6.6 mV), an estimate: SRAMs at 8 mW each | R009 |
| DRC, LVS | clean | 0 markers, LVS clean | R009 |
| Cells | about 38,000 | 39,146 at synthesis, 46,489 placed with scan, tree and repair | R009 |
| Row time (row_cycles) | <= 256 | 255 | R009, bench |
| Events accepted (accept_pct) | 100 | 100, also at single period and steal pattern | R009, bench |

Figures through the SRAMs rest on their typical-only view with a 10% derate
and are estimates.

Closed: the whole sign-off of both revisions, with the project's own checks
(clock insertion and skew on the final layout, scan shift of all eight
chains, four-state simulation of the final netlist). The block is flat, so
flat timing across a hierarchy does not apply.

Open: the direct equivalence proof of the routed netlist against the RTL is
inconclusive (`make eco-equiv`, listed in `signoff/pending`); the chain is
closed by `make synth-equiv` and the sign-off's `equiv` check. Metal fill
and density are not drawn and not checked. See `runs/README.rst` for every
run.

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
| `make eco` | the 12.5 ns timing ECO round on the routed base database |
| `make signoff` | the final layouts, the project's own checks on them, and the whole sign-off runs of both revisions |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both revisions |

`build/` may be a link to a cache folder; every result rebuilds from the
committed files.
