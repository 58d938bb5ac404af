# Berneray-MME

Berneray-MME is the two-path maximum-likelihood multipath estimator of a
geodetic GNSS receiver, hardened as one flat block (`berneray_mme`) on IHP
SG13G2 at 137 MHz. Each 1 ms epoch it takes 32 complex correlator taps for
each of 48 tracking channels, correlates them with a BPSK-family or BOC(1,1)
replica kernel at 64 candidate delays, searches the 768 pairs of a direct
delay and a reflected offset for the best two-path fit, and returns the
delays, magnitudes, phases and residual of the winning pair. It has a
valid/ready vector input and result output on the west edge and an AXI4-Lite
register port on the south edge.

![Routed layout](runs/routed.png)

The block is **not signed off**. This revision takes the design through
every stage to GDS (scan, clock trees with an early macro branch and clock
gate drivers, repair at both corners, global and detailed routing, fill and
GDS), builds the hand-off views, and the whole sign-off run on that GDS has
finished: SIGNOFF OPEN, 24 checks passed and antenna, slack, clocks,
electrical and goals open, with its figures in `runs/signoff.csv` (run
`signoff_second`, `runs/second_run.rst`). A clean clone of the previous
revision (a426f10) ran `make signoff` from nothing and repeated that
revision's verdict and every printed figure (`runs/signoff_first.rst`,
section 7). The RTL is frozen (see below). Setup at the slow corner,
slew and capacitance on long routes, the clock lead of the macros and the
antenna rules are not met; the causes lie in the floorplan and are
described in `runs/`.

## Targets and results

Each figure names the run that produced it. Run `signoff_second` is the
whole `signoff run signoff/berneray_mme.toml` on the GDS of this revision's
flow (`runs/second_run.rst`), `signoff_first` the one before it, and
`ci_e26103f` a clean-clone `.ci/run` (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 7.30 ns, setup slack not negative | setup WNS -5.200 ns, 1,398 of 10,786 endpoints miss (was -5.806 ns) | signoff_second |
| Setup, typical corner | not negative | -0.085 ns, 9 endpoints (was -0.475 ns) | signoff_second |
| Hold, 50 ps uncertainty | not negative at every corner | -0.552 ns slow, -0.479 ns typical, -0.380 ns fast; 7 to 14 endpoints (was 101 to 124) | signoff_second |
| Placed timing (trial netlist) | WNS no worse than -0.37 ns | -0.070 ns, ideal clocks | ci_e26103f |
| Macro clocks | about 0.8 ns ahead of the register leaves | 0.74 ns on placement parasitics; -0.40 to +0.13 ns on the routed parasitics | clock report, signoff_second |
| Register skew of `clk` | balanced tree | 0.50 ns placed; 2.48 ns routed (the rounder's hold branch at 4.77 ns) | clock report, signoff_second |
| Port register skew | 0.5 ns | passes (was 0.513 ns) | signoff_second |
| Clock pin slew | 150 ps | 418.5 ps typical at 103 pins | signoff_second |
| Starting utilization | 52% | 51.97% (core 1,178.40 x 1,886.22 um) | ci_e26103f |
| Cells at the default LANES = 1 | about 33,000 (plan) | 37,839 at first synthesis; 61,577 placed cells (886,447 um2) after scan, trees and repair | runs/cell_counts.rst, signoff_second |
| Epoch of 48 channels | 24,700 cycles (locked, two lanes); 360 us at one lane | 49,204 cycles (359 us), not met against the lock | signoff_second (bench) |
| Last word to result | 600 cycles (locked, two lanes); 1,120 at one lane | 1,076 cycles, not met against the lock | signoff_second (bench) |
| Bit-exact to the model | every result of the workload | all nine bench runs pass on RTL, synthesized and final netlists | signoff_second (bench, gatesim) |
| Stall freezes every pipeline register | the cycle after the registered ready falls | 189 registers and 6 memory outputs frozen in 40,818 stalled cycles, RTL and final netlist | make stall-freeze, own checks |
| Coverage | 90% of lines and branches | 100% and 100%, three reasoned exclusions | signoff_second |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | signoff_second |
| Static IR drop | 3% per rail | 0.16% VDD, 0.18% VSS at 63.6 mW on the workload | signoff_second |
| Routing | no router violation | 0 violations after detailed routing | signoff_second (routing) |
| Slew, capacitance | Liberty and SDC limits | 453 slew and 130 capacitance pins over at the slow corner | signoff_second |
| Antenna | no violation | 284 nets over the ratio | signoff_second |
| DRC, LVS | clean | clean: no DRC marker (main rules), every pin on its net | signoff_second |
| Scan | 8 chains balanced within one flop | 633 or 634 flops, 3 lockup latches, flushed on the final netlist | own checks, signoff_second |

## RTL freeze

The RTL is frozen at commit de8813d (the last change to `rtl/`). After
freeze an RTL change needs a reason from a report, a review or a failing
test. At the first synthesis of that RTL the cells take 618,357 um2 (47,087
cells without the synthesis buffers) and the six macros 536,753 um2. At the
starting utilization of 52% and an aspect near 1.6 this gives a core of
1,178.40 x 1,886.22 um and a die of 1,218.72 x 1,931.58 um, which is the
outline to add to the limits. The core is taller than the 1,353 um that the
macro column with its channels needs.

## What is closed and what is open

Closed: the specification, interface and review table; the reference model
and its cases; the RTL; the testbench (nine runs) with 100% line and branch
coverage and all mutants caught; the stall-freeze test; the constraints of
both modes; the flow through placement, the clock trees, global and
detailed routing, fill and GDS; the hand-off views (`make views`); the
project's own checks (floorplan, scan flush, four-state reset, clock
report, stall freeze), each seen to fail on a planted fault. Logic checks on the final netlist pass: equivalence with
the synthesized netlist and the RTL, structure, crossings, gate-level
simulation, size, coverage and mutants, as do the constraint checks (sdc,
constrained, exceptions), the macro, grid, placement and routing checks,
power, static IR drop, DRC and LVS.

Open, each in `signoff/pending` with its figure:

- Timing. The worst paths run in the pair evaluator, whose Gram operand
  registers and cost tree sit on both sides of the Gram memory, so a
  single-drive flop drives 0.63 pF across it (review finding SR-5). A
  region that held the pair evaluator south of the memory cut the worst
  path at global route by 2.45 ns but doubled the negative slack and raised
  overflow twelvefold, so it is not kept (`runs/pair_region.rst`). The
  rounder's hold clock branch is still late: its new gate driver was placed
  before legalization and landed across a tap bank from its gate (SR-7); a
  trial with the driver placed after legalization was worse after repair.
- Electrical. 453 pins over their slew limit (worst the memories' data
  inputs, 4.1 ns) and 130 over their capacitance limit (SRAM read data up
  to 365 fF against 64 fF) at the slow corner, on routes far longer than
  their global routes. Repair on the extracted parasitics after routing
  (`ROUTED_ECO = 1`) sizes them, but its new detailed route has not yet
  ended without router violations (`runs/routed_repair_trial.rst`).
- Antennas. 284 nets. Three repairs (after detailed routing, on the global
  routes with jumpers and diodes, and with diodes only) each left the
  detailed router hundreds of violations from converging in the crowded
  macro channels (`runs/antenna_trial.rst`).
- Clocks. Clock pin slew 418.5 ps against 150 ps at 103 register pins; the
  macro clocks arrive -0.40 to +0.13 ns ahead of the register leaves on the
  routed parasitics, against about 0.8 ns (own clock report).
- The locked goals hold the two-lane figures, while the first synthesis puts
  the default at one lane (SR-4).

The block is flat, so flat timing across levels does not apply. The kit's
extra DRC rules are left out, as a release run of a block over 10,000 cells
does.

## Tools

The flow needs the tools of the `chip` machine image: OpenROAD-flow-scripts
(`$FLOW_HOME`) with OpenROAD and Yosys, Verilator 5, Icarus Verilog, the IHP
SG13G2 kit in `$PDK_ROOT`, Python 3 with NumPy, and `signoff`, the project's
sign-off command. Only `signoff` judges the design; SIGNOFF PASS is the only
sign-off.

## Use

The test command that CI calls is

    make ci

It checks that the committed test cases equal the generator's output, runs
`signoff run signoff/berneray_mme.toml --only lock,design,bench,coverage,mutants`,
runs the stall-freeze test and its planted fault, takes the design through
synthesis and global placement (`make place`), runs `signoff --early` on the
placed database, holds the placed design to the floorplan and scan targets
(`make check-floorplan`, and `make check-floorplan-fault`, which must see
that check fail on an altered database), and runs the scan flush and the
four-state reset simulation on the placed database with their planted
faults. A clean clone took about 32 minutes.

`make signoff` rebuilds from a clean checkout to GDS (`make final`), runs the
project's own checks on the final database and netlist (`make own-checks`:
scan flush, four-state reset, clock report on the extracted parasitics and
stall freeze, each with its fault) and then every check of
`signoff run signoff/berneray_mme.toml` (`SIGNOFF_ARGS=--record` writes
`runs/signoff.csv`). It fails while any own check or sign-off item fails.

`make views` writes the hand-off views of the final block to `build/views`:
GDS with fill, the netlist with and without physical cells, an abstract LEF
with the pins' antenna data, the pin order (a copy is in
`runs/berneray_mme.pins`), the SDC of each mode, one SPEF extracted with
the kit's typical rules, and a Liberty timing model of each mode at the
slow, typical and fast corners, each written in an OpenROAD session of its
own so that no corner takes another's delays. The kit ships one set of
extraction rules, so the slow and fast models scale that one extraction
as sign-off does, and no slow or fast SPEF is delivered
(`doc/integration.rst`). `make views-check` compares the LEF, the pin
order and a few Liberty arcs of each corner with the database and the
block's own timing report, and `make views-check-fault` shows each of those
checks failing on a planted fault. `doc/integration.rst` holds the notes
for the top level.

Other targets: `make cells` (cell counts at one, two and three lanes),
`make cts`, `make grt`, `make route`, `make eco`. Two repairs are built in
but off by default, because the detailed router did not converge after
either on the earlier floorplan: `GRT_ANTENNAS=1` (antenna repair on the
global routes) and `ROUTED_ECO=1` (repair on the extracted parasitics of
the detailed route, then a new detailed route). Detailed routing stops
after 20 passes and the run goes on to sign-off with any violations
listed. `FLOW_CORES` sets the thread count (8 by default); on the earlier
floorplan a clean clone gave the same sign-off figures at 6 threads as the
working checkout at 8 and 14.

## Documents

- `doc/specification.rst`: function, arithmetic, schedule, stall, clocks and
  resets, memories, floorplan and size.
- `doc/interface.rst`: ports, register map and the outcome of colliding
  requests.
- `doc/design_review.rst`: review findings and their cover.
- `doc/verification.rst`: testbench runs, mutants, coverage and exclusions.
- `doc/integration.rst`: notes for the top-level owner.
- `runs/`: run table and records.
