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

The delivered layout is the table read ECO on release 1.4's final
database (specification, section 7.8). It mends a table read that the core
had acknowledged and that a core reset overtook in the next `clk` cycle,
which release 1.4 answered OKAY with data 0 (review row R5-1). The ECO adds
73 cells and moves, removes or resizes none, and routes the nets it touches
and the clock trunk nets again. `signoff run signoff/berneray_mme_eco.toml`
prints SIGNOFF PASS on it (run `eco_signoff_b`, the layout of commit
189c118, its figures recorded in `runs/signoff.csv`), and every own check
passes on it (run `eco_own_b`), the `clk` register skew of 0.392 ns among
them. `make signoff` at commit 7cc6056 on the same builds (run
`eco_make_signoff_a`) signed off release 1.4 as the ECO's start (SIGNOFF
PASS, 30 passed), ran the ECO's own checks with every exit 0, and printed
SIGNOFF PASS berneray_mme_eco with 32 passed, the record among them, and
exited 0. No clean checkout has built the ECO (see "Closed and open").
The runs are in `runs/table_read_eco.rst`.

**Release 1.4** (41c9ccc) is the ECO's start. `signoff run
signoff/berneray_mme.toml` prints SIGNOFF PASS on it, and its own clock
report fails on the register skew of `clk` (0.406 ns against 0.40 ns). A
rebuild of every stage from the same stage inputs (run `rebuild_1_4_c`)
gave SIGNOFF PASS again, all 15 figures of `runs/signoff.csv` equal and
the same own-check exits, and is the start database of the ECO runs. Its
records are in `runs/release_1_4.rst`.

## Targets and results

Each figure is from run `eco_signoff_b` or, for the own checks, run
`eco_own_b`, both on the delivered layout, unless the table names another
run.

| Target | Specification | Measured |
|---|---|---|
| Setup, slow corner | 7.30 ns, slack not negative | +0.096 ns |
| Setup, typical and fast corners | not negative | +2.527 ns, +2.857 ns |
| Hold, 50 ps uncertainty | not negative at every corner | +0.122 ns slow, +0.109 ns typical, +0.046 ns fast |
| Scan shift (`shift`, 40 ns) | setup and hold not negative | setup +18.372 ns, hold +0.046 ns fast |
| Placed timing | no worse than -0.37 ns | +0.454 ns, ideal clocks (release_1_4_a; the ECO keeps the placement) |
| Data transition | 1.00 ns (specification, section 5.4) | every pin within it at every corner, both modes |
| Clock pin slew | 150 ps at typical | 70.1 ps |
| Port register skew | 300 ps of the mean | 0.172 ns |
| Register skew of `clk` | 0.40 ns (specification, section 7.4) | 0.392 ns on the extracted parasitics (0.406 ns in release 1.4) |
| Macro clock lead | 0.8 to 1.3 ns | 1.025 to 1.120 ns |
| Clock nets across a memory | none (specification, section 7.4) | none of 1,164 |
| Cells that drive nothing | none | none of 62,785, no dummy loads |
| Clock net fanout | 8 loads, a diode counting as capacitance | 8 at most (41 diodes on clock nets) |
| Die area | at most 2,354,100 um2 | 2,354,055 um2 (1,218.72 x 1,931.58 um) |
| Cells | about 33,000 (estimate of the requirements) | 55,685 synthesized, 64,467 placed |
| Change of the ECO | 73 cells added, none removed, resized or moved, at most 1,960 nets rerouted (specification, section 7.8) | 73, 0, 0, 0 and 1,633 nets; ports, pins, pin order, outline, placement and clock tree unchanged |
| Epoch of 48 channels | at most 49,320 cycles (360 us) | 49,205 cycles |
| Result latency | at most 1,120 cycles from the first tap read, 5 cycles after word 15 | 1,077 cycles from the transfer of word 15 |
| Bit-exact to the model | every result of the workload | all ten bench runs pass on the RTL, the synthesized and the final netlist |
| Table read under a core reset | OKAY with the word's half, or SLVERR (interface, section 4.3) | 342 of 342 trials pass on the RTL (eco_bench_a) and on both netlists; 18 fail on release 1.4's RTL (eco_fault_a) |
| Stall freezes every pipeline register | the cycle after the registered ready falls | passes on the RTL and the final netlist |
| Coverage | 90% of lines and branches | 100% and 100% |
| Mutants | 85% of 30, 70% of 20 in control | all caught |
| Static IR drop | 3% per rail | 0.14% (1.66 mV) at 71.3 mW on the workload |
| Routing, DRC, LVS | no violation, clean | 0 router violations, DRC and LVS clean |
| Slew, capacitance | Liberty and SDC limits | every pin within its limit at every corner, both modes |
| Antenna | no violation | no net |
| Hold delay cells | at least 0.5 ns of setup slack at each output (specification, section 7.5) | 713 delay cells, the least at 3.148 ns |
| Scan | 8 chains balanced within one flop | 743 flops each, flushed on the final netlist |
| Repeatable build | two clean checkouts give equal results | release 1.4: 109 of 109 items equal (stage databases, router passes, reports, own reports, sign-off figures); the ECO was not built twice |
| Hand-off views | every view, each check passing | all 22 views made; LEF, pin order, twelve Liberty models, the parasitics and both SDC views pass their checks, each fails on its fault (views_table_read_eco) |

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
memory and no cell that drives nothing; the register skew of `clk` on the
delivered layout; the own floorplan, scan flush, four-state reset,
stall-freeze, hold delay cell, clock report and dead-cell checks, each
seen to fail on a planted fault; the hand-off views and their checks. The
review findings R4-1, R4-2, R4-4 to R4-6 and R5-1 are closed
(`doc/design_review.rst`). The mend of R5-1 and its test are ECO patches
(`eco/`) with the ECO's own coverage, mutants and planted fault in CI, and
its layout is the delivered one.

Nothing is open in `signoff/pending`. Not run, and so not claimed:

- No clean checkout has built and signed off the ECO. Its sign-off ran in
  the working checkout on the database of run `rebuild_1_4_c`, which was
  itself built there from the frozen stage inputs, and the ECO's build was
  not repeated for `make compare-builds`.
- The `clk` register skew meets its limit by 8 ps. It moved from 0.406 ns
  to 0.392 ns only because the ECO routes the clock trunk nets again, with
  the same clock cells in the same places, so a later reroute of those
  nets can move it back over the limit. A trim on the extracted parasitics
  with a goal of 0.38 ns (trial `skew_eco_a`, on release 1.4) reached
  0.329 ns and is not part of the delivered layout.

The block is flat, so flat timing across levels does not apply, and the
kit's extra DRC rules are left out, as a release run of a block over
10,000 cells does.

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
| `make signoff` | Every stage to GDS (`make final`) and `signoff run signoff/berneray_mme.toml` on release 1.4's layout, the ECO's start, then the table read ECO's layout step (`make eco-final`), its own checks on the final database and netlist (`make eco-own-checks`) and `signoff run signoff/berneray_mme_eco.toml`; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make own-checks` | The own checks on release 1.4's final database and netlist |
| `make eco-bench` | The ECO's patched testbench on the patched RTL (`eco/*.patch`, applied to a copy in `build/eco`), with coverage, mutants and the planted frozen RTL |
| `make eco-synth`, `make eco-layout`, `make eco-final` | The ECO's synthesis of the patched RTL, its edit of the frozen final database (`eco/table_read_hold.tcl`) and its final stage, in `build/eco-flow` |
| `make crossing-margins ODB=... SPEF=...` | The least setup and hold slack between `clk` and `s_axi_aclk` at each corner |
| `make views views-check views-check-fault` | The hand-off views of the delivered layout in `build/views`, their checks, and each check failing on its planted fault; safe under `make -j` (`doc/integration.rst`) |
| `make compare-builds FIRST=... SECOND=...` | Two builds compared stage by stage; `make compare-builds-fault FIRST=...` must see it fail on one moved cell |
| `make cells`, `make place`, `make cts`, `make grt`, `make route`, `make eco` | Cell counts at one to three lanes, and the flow up to a stage |

`FLOW_CORES` sets the flow's thread count (7 by default). It is part of
every stage's hash, because placement, repair and routing repeat exactly
only at one count. The flow's settings and their reasons are in the
specification, sections 7.3 to 7.8, and the runs behind them in `runs/`.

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
