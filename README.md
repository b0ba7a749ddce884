# dfp: depth fusion processor

The depth fusion processor turns photon events from the TDC array of a
128 x 96 SPAD flash depth sensor into a depth image, sent as a 32-bit
valid/ready stream at one pixel every two cycles, with an APB3 port for the
constants. It is one flat hard macro in sky130hd. `dfp` (two banks, six
256 x 32 SRAMs) targets 13.0 ns, and 12.5 ns after its timing ECO and as
revision 1.1 (`dfp_rev11`) in metal on that ECO. `dfp4` (four banks, ten
SRAMs) targets the same periods, and `dfp100` 10.0 ns on the outline of
`dfp`. With the kit's SRAM macro no product meets its period at the slow
corner (see Open).

<img src="runs/images/r022_dfp4_sram.png" width="400" alt="dfp4_sram layout">

## Targets and results

Figures are in ns unless marked, at ss_100C_1v60 (ss), tt_025C_1v80 (tt)
and ff_n40C_1v95 (ff) with 5% OCV on the project's SRAM views of release
1.6. Clock figures are at ss. The SRAM is derated by 10% on the released
databases and by 5% on their SRAM stages (rows "stage", e.g. `dfp4_sram`).
Power and IR drop are estimates.

| Target | Limit | dfp | dfp_eco | dfp_rev11 | dfp4 | dfp4_eco | dfp100 | Run |
|---|---|---|---|---|---|---|---|---|
| Clock period | -- | 13.0 | 12.5 | 12.5 | 13.0 | 12.5 | 10.0 | -- |
| SRAMs | -- | 6 | 6 | 6 | 10 | 10 | 6 | -- |
| Setup WNS, ss | >= 0 | -6.521 | -6.771 | -6.783 | -6.200 | -6.450 | -8.436 | R023 |
| Setup WNS, ss, stage | >= 0 | -6.061 | -6.315 | -- | -5.382 | -5.994 | -7.982 | R023 |
| Setup WNS, tt | >= 0 | -1.008 | -1.258 | -1.266 | -0.785 | -1.035 | -2.809 | R023 |
| Setup WNS, tt, stage | >= 0 | -0.737 | -0.991 | -- | -0.353 | -0.769 | -2.541 | R023 |
| Setup WNS, ff | >= 0 | +1.268 | +1.018 | +1.012 | +1.402 | +1.152 | -0.437 | R023 |
| Hold, every corner | >= 0 | +0.052 | +0.052 | +0.045 | -0.058 | -0.058 | -0.002 | R023 |
| Hold, every corner, stage | >= 0 | +0.053 | +0.052 | -- | +0.026 | +0.050 | +0.040 | R023 |
| Clock insertion, ss | <= 3.5 | 3.206 | 3.206 | -- | 3.398 | 3.398 | 3.312 | R022 |
| Clock insertion, stage | <= 3.5 | 3.278 | 3.205 | -- | 3.422 | 3.397 | 3.388 | R022 |
| Clock skew, ss | <= 0.6 | 0.402 | 0.402 | -- | 0.374 | 0.374 | 0.430 | R022 |
| Clock skew, stage | <= 0.6 | 0.490 | 0.399 | -- | 0.458 | 0.374 | 0.498 | R022 |
| Cells added or moved, stage | <= 3% | 300 | 19 | -- | 489 | 48 | 214 | R022 |
| Cells placed | -- | 47,824 | 47,824 | 47,824 | 57,588 | 57,588 | 51,561 | R018, R019 |
| Die area (um2) | fixed | 3,603,876 | 3,603,876 | 3,603,876 | 5,519,665 | 5,519,665 | 3,603,876 | R018, R020 |
| Utilization | 45% at start | 48.2% | 48.2% | 48.2% | 47.9% | 47.9% | 49.1% | R018, R019 |
| Static IR drop | <= 3% | 0.41% | 0.42% | 0.42% | 0.71% | 0.71% | 0.53% | R018, R019 |
| Power (mW) | -- | 123.5 | 124.6 | 124.6 | 200.0 | 201.5 | 153.0 | R021 |

Timing figures come from R023: sign-off's slack check on every database at
commit a16877d (SRAM views of 179c852). Clock figures come from R022 at
4043400, power from R021 at cb8ae3b, and size and IR drop from R018 at
159f4d7, R019 at 2fa65cf and R020 at abff942. R021, R022 and R023 rebuilt
every DEF byte for byte, so these figures hold for the same layouts.

## Closed

- Every database rebuilds byte for byte and passes the project's own checks
  (R021 to R023).
- SRAM views that carry the slowest read measured at the clocks they allow
  (a read of ones after a read of zeros), checked against fresh ngspice runs
  at every corner, and every database re-timed on them (R023).
- SRAM input hold on every stage, and read-data registers beside their SRAM
  where the clock tree allows, each stage proved equal to the RTL (R022).
- Hand-off views of all eleven databases on the project's SRAM views.
- Every other sign-off check passes, 28 or 29 a configuration, `rtl` of
  `dfp100_sram` included (R023).

## Open

- **Not signed off.** Every release bar fails on the items below only.
- The SRAM read at ss and tt: 8.5 to 9.3 ns after the falling edge at ss
  against half a period of 5.0 to 6.5 ns; each product's read closes only
  at 23.8 to 26.9 ns at ss and 13.7 to 15.6 ns at tt.
- The SRAM pulse width and period, which need 5.35 ns high, 9.50 ns low and
  14.85 ns at ss.
- The SRAM output slew of 1.35 (ff) to 2.90 ns (ss), over the 1.0 ns limit.
- The models check's `logic` and `arcs` items (`tool:` rows; tried again
  in R024, stopped by the check's own time-out while reading the netlist)
  and its `reference` item, N/A as it finds no kit table (`tool:` row).
- SRAM input hold at ff on the released `dfp4`, `dfp4_eco` and `dfp100`.
- `dfp_sram`'s sign-off skew figure, 0.611 ns by each register's active
  edge (one scan lockup latch), against 0.490 ns by the rising edge.
- The characterisation's own limits: the phase search's steps and window,
  the read patterns run, and the read deck's clock at ss
  (`signoff/pending`).
- The bench's and the model's references for a cut pass accept only the
  lost columns K to 127, fewer outcomes than interface section 4.2 allows
  ([verification](doc/verification.rst) section 5).
- Earlier items, among them `dfp100`'s sink and loop skew, `dfp4`'s tree aims,
  metal fill and the spare flops off scan.

## Use

The installed sign-off command `signoff` is required. Tool-specific files are
in `tools/` ([tools/README.rst](tools/README.rst)).

- Test: `make ci`
- Rebuild every result: `make release` (then the release bars, `signoff run signoff/NAME.toml --release`)
- Hand-off views: `build/dfp/handoff/`, `build/dfp4/handoff/`,
  `build/dfp100/handoff/`

See [commands](doc/commands.rst), [releases](doc/releases.rst),
[integration notes](doc/integration.rst) and [runs](runs/README.rst).
