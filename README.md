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

![Layout at global route, 13.0 ns](runs/images/r006_global_route_13ns.png)

## Status

The design is **not signed off**. RTL, testbench, constraints and the flow
through global route are in place; detailed routing, the GDS, the whole
sign-off run and the 12.5 ns ECO are not done yet. The RTL is not frozen.

The table gives the targets against what has been measured. Figures come from
commit 6704091 and the runs named (see `runs/README.rst`); figures from
global route use estimated, not extracted, parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup WNS at 13.0 ns, ss_100C_1v60 | >= 0 | +1.02 ns at global route | R006 |
| Setup WNS at 12.5 ns | >= 0 | +0.79 ns at global route | R007 |
| Hold at the fast corner | >= 0 | +0.069 ns (13.0), +0.152 ns (12.5) at global route | R006, R007 |
| Clock insertion delay | <= 3.5 ns | 3.091 ns (13.0), 3.148 ns (12.5), stock trial tree | R006, R007 |
| Clock skew | <= 0.6 ns | 0.529 ns (13.0), 0.689 ns (12.5): missed | R006, R007 |
| Outline | 1.6:1, 45% | 2,399.82 x 1,498.72 um die, 45.0% at floorplan | R001 |
| Routing layers | met1 to met4, met5 power | set in the flow; held by the floorplan check | R006 |
| Static IR drop | <= 3% per rail | not run | -- |
| Cells | about 38,000 | 39,121 at synthesis | R001 |
| Row time (row_cycles) | <= 256 | 255 | bench, workload run |
| Events accepted (accept_pct) | 100 | 100 (also single period and steal pattern) | bench |

Closed: the bench passes all twelve runs on the RTL; the early sign-off run on
the placed design passes constraints, exceptions and taps.

Open: clock skew at 12.5 ns and the designed clock tree; detailed routing, GDS,
DRC, LVS, IR drop and the whole sign-off run; coverage and mutants in CI; RTL
freeze; the ECO. Open items stand in `tb/pending` and `signoff/pending` once a
sign-off run lists them.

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

`build/` may be a link to a cache folder; every result rebuilds from the
committed files.
