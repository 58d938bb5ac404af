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

![Placed layout](runs/placed.png)

The block is **not signed off**. This revision reaches global placement with
scan chains stitched; clock trees, routing and GDS are not built yet.

## Targets and results

Each figure names the run that produced it (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 7.30 ns, placed WNS no worse than -0.37 ns | placed WNS -0.070 ns, TNS -0.073 ns, ideal clocks, scan and OCV in | ci_a1ab234 |
| Hold, 50 ps | routed, both corners | -0.574 ns with ideal clocks, no hold repair yet | ci_a1ab234 |
| Starting utilization | 52% | 51.97% (core 1,178.4 x 1,886.2 um) | ci_a1ab234 |
| Cells at the default LANES = 1 | about 33,000 (plan) | 37,839 at first synthesis; 47,087 placed with buffers | runs/cell_counts.rst, ci_a1ab234 |
| Epoch of 48 channels | 24,700 cycles (locked, two lanes); 360 us at one lane | 49,204 cycles (359 us), not met against the lock | bench +test=workload, a1ab234 |
| Last word to result | 600 cycles (locked, two lanes); 1,120 at one lane | 1,076 cycles, not met against the lock | bench +test=workload, a1ab234 |
| Bit-exact to the model | every result of the workload | all eight bench runs pass | bench, a1ab234 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 (four survivors open) | mutants, a1ab234 |
| Setup uncertainty, hold | 0.22 ns, 0.05 ns | in the SDC | `signoff --early` |
| Port budgets | 2.9 ns vector/result, 8.0 ns AXI | in the SDC | `signoff --early` |
| Static IR drop | 3% per rail | not run | |
| Scan | 8 chains balanced within one flop | 633 or 634 flops each, three lockup latches, not yet flushed | ci_a1ab234, make check-floorplan |

## What is closed and what is open

Closed in this revision: the specification, interface and review table,
the bit-exact reference model and its case generator, the full RTL at
`LANES = 1`, the self-checking testbench (eight runs, all passing), the
mutant draw, the constraints of both modes, and the flow through global
placement with scan stitched, which meets the placed timing target and
passes `signoff --early` and the floorplan check.

Open:

- The first synthesis puts the default at one lane (37,839 cells against
  56,887 at two), so the locked goals, which hold the two-lane figures,
  are not met. The one-lane figures are within the requirement's one-lane
  bounds.
- Four mutants survive (a bit of the minimum compare's carry generate, a
  bit of its prefix tree, the held-word select of channel 21 in the vector
  input, and the reset of the CORDIC's turn flag). Each needs a sharper
  test.
- The stall-freeze test that takes every pipeline register from the netlist
  is not written yet. The testbench checks the stall only at the ports.
- Clock trees (with the early macro clocks), hold repair, routing, GDS,
  the full sign-off run, scan shift simulation, the four-state reset
  simulation and coverage are not run yet. The block is flat, so flat
  timing across levels does not apply.

Open items stand in `signoff/pending`, each with its figure.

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
`signoff run signoff/berneray_mme.toml --only lock,design,bench`, takes the
design through synthesis and global placement (`make place`), runs
`signoff --early` on the placed database, and holds the placed design to the
floorplan and scan targets (`make check-floorplan`, and
`make check-floorplan-fault`, which must see that check fail on an altered
database). Other targets: `make cells` (cell counts at one, two and three
lanes), `make signoff` (every check).

## Documents

- `doc/specification.rst`: function, arithmetic, schedule, stall, clocks and
  resets, memories, floorplan and size.
- `doc/interface.rst`: ports, register map and the outcome of colliding
  requests.
- `doc/design_review.rst`: review findings and their cover.
- `runs/`: run table and records.
