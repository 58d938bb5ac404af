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
every stage to GDS (scan, clock trees with an early macro branch, repair at
both corners, global and detailed routing, fill and GDS), and the whole
sign-off run on that GDS has finished: SIGNOFF OPEN, 24 checks passed and
antenna, slack, clocks, electrical and goals open, with its figures in
`runs/signoff.csv` (`runs/signoff_first.rst`). The RTL is frozen (see below). Timing, the
electrical limits at the SRAM pins and the antenna rules are not met yet;
the cause is in the floorplan and is described in `runs/`.

## Targets and results

Each figure names the run that produced it. Run `signoff_first` is the
whole `signoff run signoff/berneray_mme.toml` on the GDS of commit
171b96e, and `ci_e26103f` is a clean-clone `.ci/run` (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 7.30 ns, setup slack not negative | setup WNS -5.806 ns, 1,350 of 10,786 endpoints miss | signoff_first |
| Setup, typical corner | not negative | -0.475 ns, 8 endpoints | signoff_first |
| Hold, 50 ps uncertainty | not negative at every corner | -1.457 ns slow, -0.877 ns typical, -0.523 ns fast | signoff_first |
| Placed timing (trial netlist) | WNS no worse than -0.37 ns | -0.070 ns, ideal clocks | ci_e26103f |
| Macro clocks | about 0.8 ns ahead of the register leaves | 0.73 to 0.86 ns on placement parasitics; -0.47 to +0.04 ns on the routed parasitics | clock report, signoff_first |
| Register skew of `clk` | balanced tree | 0.50 ns placed; 2.56 ns routed (one gated branch at 4.88 ns) | clock report, signoff_first |
| Starting utilization | 52% | 51.97% (core 1,178.40 x 1,886.22 um) | ci_e26103f |
| Cells at the default LANES = 1 | about 33,000 (plan) | 37,839 at first synthesis | runs/cell_counts.rst |
| Epoch of 48 channels | 24,700 cycles (locked, two lanes); 360 us at one lane | 49,204 cycles (359 us), not met against the lock | signoff_first (bench) |
| Last word to result | 600 cycles (locked, two lanes); 1,120 at one lane | 1,076 cycles, not met against the lock | signoff_first (bench) |
| Bit-exact to the model | every result of the workload | all nine bench runs pass on RTL, synthesized and final netlists | signoff_first (bench, gatesim) |
| Stall freezes every pipeline register | the cycle after the registered ready falls | 189 registers and 6 memory outputs frozen in 40,818 stalled cycles, RTL and final netlist | make stall-freeze, own checks |
| Coverage | 90% of lines and branches | 100% and 100%, three reasoned exclusions | signoff_first |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | signoff_first |
| Static IR drop | 3% per rail | 0.18% (2.2 mV) at 63.6 mW on the workload | signoff_first |
| Routing | no router violation | 0 violations after detailed routing | signoff_first (routing) |
| Antenna | no violation | 238 nets over the ratio | signoff_first |
| DRC, LVS | clean | clean: no DRC marker (main rules), every pin on its net | signoff_first |
| Scan | 8 chains balanced within one flop | 633 or 634 flops, 3 lockup latches, flushed on the final netlist | own checks |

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
detailed routing, fill and GDS; the project's own checks (floorplan, scan
flush, four-state reset, clock report, stall freeze), each seen to fail on
a planted fault. Logic checks on the final netlist pass: equivalence with
the synthesized netlist and the RTL, structure, crossings, gate-level
simulation, size, coverage and mutants, as do the constraint checks (sdc,
constrained, exceptions) and the macro, grid, placement and routing checks.

Open, each in `signoff/pending` with its figure:

- Timing. The placer spreads the pair evaluator on both sides of the Gram
  memory, and its cost nets cross the memory at about four times their
  placed length (review finding SR-5). The routed clock tree has one gated
  branch whose clock gate drives a long net (4.88 ns latency against a mean
  of 2.65 ns), and the macro branch routes about 1.4 ns slower than placement
  estimated. The next step is a floorplan change (the pair evaluator held
  on one side of the Gram memory) and buffers at the clock gate outputs.
- Electrical. The SRAM read data pins drive up to 335 fF against their
  64 fF limit, and 464 pins exceed their slew limit at the slow corner.
  The capture registers must sit at the macro pins.
- Antennas. Repair after detailed routing left the router at about 200
  violations in the crowded channels, so it is left out and 238 nets
  remain. Repair belongs after global routing once the channels have room.
- The locked goals hold the two-lane figures, while the first synthesis puts
  the default at one lane (SR-4).
- The hand-off views (LEF, Liberty, SPEF, pin order) are not built yet.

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
`signoff run signoff/berneray_mme.toml`. Other targets: `make cells` (cell
counts at one, two and three lanes), `make cts`, `make grt`, `make route`.

## Documents

- `doc/specification.rst`: function, arithmetic, schedule, stall, clocks and
  resets, memories, floorplan and size.
- `doc/interface.rst`: ports, register map and the outcome of colliding
  requests.
- `doc/design_review.rst`: review findings and their cover.
- `doc/verification.rst`: testbench runs, mutants, coverage and exclusions.
- `runs/`: run table and records.
