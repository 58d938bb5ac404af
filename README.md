# Berneray-MME

Berneray-MME is the two-path maximum-likelihood multipath estimator of a
geodetic GNSS receiver, hardened as one flat block (`berneray_mme`) on IHP
SG13G2 at 137 MHz. Each 1 ms epoch it takes 32 complex correlator taps for
each of 48 tracking channels, correlates them with a BPSK-family or BOC(1,1)
replica kernel at 64 candidate delays, searches the 768 pairs of a direct
delay and a reflected offset for the best two-path fit, and returns the
delays, magnitudes, phases and residual of the winning pair. It has a
valid/ready vector input and result output on the west edge and an AXI4-Lite
register port on the south edge. Six SRAM macros stand in three
face-to-face pairs in the north-east corner, each with its own interface
registers at its pins.

<img src="runs/routed.png" alt="Routed layout" width="240">

**Release 1.4** is commit 41c9ccc. Its layout was built twice, from two
clean checkouts of 5453dbe in different folders with empty build folders
and empty HOME folders, side by side at the default 7 threads with
address-space randomization on (runs `release_1_4_a` and
`release_1_4_b`), and every stage database, the router's violation
counts pass by pass and every sign-off figure were equal between the two
(`make compare-builds`). Both first printed SIGNOFF FAIL on the record alone, which still held
release 1.3's figures. 41c9ccc adds only `runs/signoff.csv`, recorded on
the build of trial `clock_trial_b` from the same stage inputs, whose
figures equal theirs, and documents, so that no stage changes;
`make signoff` in both checkouts after moving them to 41c9ccc reran the own
checks and the sign-off and printed

    SIGNOFF PASS berneray_mme: 30 passed; not applicable: frozen, rebuilt, levels, faults

`signoff run signoff/berneray_mme.toml --release` in the checkout of
`release_1_4_a` (own output folder, 16.3 min at 6 jobs) printed

    SIGNOFF PASS berneray_mme: 30 passed; not applicable: frozen, rebuilt, levels, faults

and `make -j3 views views-check views-check-fault` there (run
`views_release_1_4`) wrote all 22 views, every check passing and each
failing on its planted fault. The picture is the routed layout of
`release_1_4_a`. The own clock report still fails on the register skew
of `clk` (0.406 ns against 0.40 ns), so `make signoff` ends with an
error and the block is not signed off by the specification's own rule.

## Targets and results

Each figure is from run `release_1_4_a` and equal in `release_1_4_b`,
unless the table names another run.

| Target | Specification | Measured |
|---|---|---|
| Setup, slow corner | 7.30 ns, slack not negative | +0.089 ns |
| Setup, typical and fast corners | not negative | +2.523 ns, +2.853 ns |
| Hold, 50 ps uncertainty | not negative at every corner | +0.097 ns slow, +0.094 ns typical, +0.044 ns fast |
| Scan shift (`shift`, 40 ns) | setup and hold not negative | setup +18.368 ns, hold +0.044 ns fast |
| Placed timing | no worse than -0.37 ns | +0.454 ns, ideal clocks |
| Data transition | 1.00 ns (specification, section 5.4) | every pin within it at every corner, both modes |
| Clock pin slew | 150 ps at typical | 70.1 ps |
| Port register skew | 300 ps of the mean | 0.176 ns |
| Register skew of `clk` | 0.40 ns (specification, section 7.4) | 0.406 ns on the extracted parasitics, **not met** (0.536 ns in release 1.3) |
| Macro clock lead | 0.8 to 1.3 ns | 1.018 to 1.115 ns |
| Clock nets across a memory | none (specification, section 7.4) | none of 1,164 |
| Cells that drive nothing | none | none, no dummy loads |
| Clock net fanout | 8 loads, a diode counting as capacitance | 8 at most (41 diodes on clock nets) |
| Die area | at most 2,354,100 um2 | 2,354,055 um2 (1,218.72 x 1,931.58 um) |
| Cells | about 33,000 (estimate of the requirements) | 55,513 synthesized, 64,394 placed |
| Epoch of 48 channels | at most 49,320 cycles (360 us) | 49,205 cycles |
| First read to result | at most 1,120 cycles | 1,077 cycles |
| Bit-exact to the model | every result of the workload | all nine bench runs pass on the RTL and the final netlist |
| Stall freezes every pipeline register | the cycle after the registered ready falls | passes on the RTL and the final netlist |
| Coverage | 90% of lines and branches | 100% and 100% |
| Mutants | 85% of 30, 70% of 20 in control | all caught |
| Static IR drop | 3% per rail | 0.14% (1.66 mV) at 71.3 mW on the workload |
| Routing, DRC, LVS | no violation, clean | 0 router violations, DRC and LVS clean |
| Slew, capacitance | Liberty and SDC limits | every pin within its limit at every corner, both modes |
| Antenna | no violation | no net |
| Hold delay cells | at least 0.5 ns of setup slack at each output (specification, section 7.5) | 713 delay cells (1,002 in release 1.3), the least at 3.369 ns |
| Scan | 8 chains balanced within one flop | 743 flops each, flushed on the final netlist |
| Repeatable build | two clean checkouts give equal results | 109 of 109 items equal (stage databases, router passes, reports, own reports, sign-off figures) |
| Hand-off views | every view, each check passing | all 22 views made; LEF, pin order, twelve Liberty models, the parasitics and both SDC views pass their checks, each fails on its fault (views_release_1_4) |

## Closed and open

Closed: the specification, interface and review table; the reference
model and its cases; the RTL, frozen at de8813d with four changes since,
each from a report and bit-exact to the model (specification, sections
3.2, 3.5, 3.9, 3.10 and 6.1); the testbench with full line and branch
coverage and every mutant caught; the constraints of both modes, with a
data transition limit from release 1.4 on; the flow from synthesis to
GDS, made by `make` alone and repeatable from any folder (specification,
section 7.7); setup, hold, slew and capacitance at every corner in both
modes; antenna; routing, DRC, LVS and the RTL comparison; the clock pin
slew, port register skew and memory clock leads; no clock net across a
memory and no cell that drives nothing; the own floorplan, scan flush,
four-state reset, stall-freeze, hold delay cell, clock report and
dead-cell checks, each seen to fail on a planted fault; the hand-off
views and their checks. The review findings R4-1, R4-2 and R4-4 to R4-6
are closed (`doc/design_review.rst`).

Open, in `signoff/pending` with its figure: the register skew of `clk`,
0.406 ns against the specification's 0.40 ns, after four attempts that
missed (the fourth, a trim on the global routes, in `runs/release_1_4.rst`,
section 4). A trim on the extracted parasitics with a goal of 0.38 ns on
the same routed database (trial `skew_eco_a`) reached 0.329 ns with every
own check passing; it is not part of this release. This own target is
not met, so `make signoff` ends with an
error after sign-off has passed, and the block is not signed off by the
specification's rule. The block is flat, so flat timing across levels
does not apply, and the kit's extra DRC rules are left out, as a release
run of a block over 10,000 cells does.

## Tools

The flow needs the tools of the `chip` machine image: OpenROAD-flow-scripts
(`$FLOW_HOME`) with OpenROAD and Yosys, Verilator 5, Icarus Verilog, the IHP
SG13G2 kit in `$PDK_ROOT`, Python 3 with NumPy, and `signoff`, the project's
sign-off command. Only `signoff` judges the design, and only SIGNOFF PASS is
a sign-off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: test cases against their generator, `signoff run ... --only lock,design,bench,coverage,mutants`, the stall-freeze test, synthesis and placement, `signoff --early`, and the floorplan, scan flush and four-state reset checks, each with its planted fault |
| `make signoff` | Every stage to GDS (`make final`), the own checks on the final database and netlist (`make own-checks`), then `signoff run signoff/berneray_mme.toml`; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make views views-check views-check-fault` | The hand-off views in `build/views`, their checks, and each check failing on its planted fault; safe under `make -j` (`doc/integration.rst`) |
| `make compare-builds FIRST=... SECOND=...` | Two builds compared stage by stage; `make compare-builds-fault FIRST=...` must see it fail on one moved cell |
| `make cells`, `make place`, `make cts`, `make grt`, `make route`, `make eco` | Cell counts at one to three lanes, and the flow up to a stage |

`FLOW_CORES` sets the flow's thread count (7 by default). It is part of
every stage's hash, because placement, repair and routing repeat exactly
only at one count. The flow's settings and their reasons are in the
specification, sections 7.3 to 7.7, and the runs behind them in `runs/`.

## Documents

- `doc/specification.rst`: function, arithmetic, schedule, stall, clocks and
  resets, memories, floorplan, flow and size.
- `doc/interface.rst`: ports, register map and the outcome of colliding
  requests.
- `doc/design_review.rst`: review findings and their cover.
- `doc/verification.rst`: testbench runs, mutants, coverage and exclusions.
- `doc/integration.rst`: hand-off views and notes for the top level.
- `runs/releases.rst`: the releases and their runs; `runs/runs.csv` and the
  run records.
