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

<img src="runs/routed.png" alt="Routed layout" width="300">

The block is **not signed off**. The six memories now stand in three
face-to-face pairs in the north-east corner, each memory with its own
interface registers at its pins (specification, sections 6.1 and 7.2).
Run `signoff_third`, a clean clone of 562f033 taken through `make signoff`
in 72 minutes, ended SIGNOFF FAIL with 20 checks passed: setup at the slow
corner is -1.715 ns (was -5.200 ns), the clock checks pass, and DRC, LVS
and routing fail on 2,726 N-well markers between back-to-back macros and
21 router violations left by a bounded detailed route
(`runs/third_run.rst`). The next commit, cd35054, spaces the macros for the
N-well rule and lets the router run longer.

## Targets and results

Each figure names the run and commit that produced it. Run `signoff_third`
is `make signoff` on a clean clone of 562f033 (`runs/third_run.rst`);
`signoff_second` is the last run of the earlier floorplan
(`runs/second_run.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, slow corner | 7.30 ns, slack not negative | -1.715 ns, 417 of 12,395 endpoints, TNS -323 ns (was -5.200 ns) | signoff_third, 562f033 |
| Setup, typical corner | not negative | +1.865 ns | signoff_third, 562f033 |
| Hold, 50 ps uncertainty | not negative at every corner | -0.105 ns slow (53 endpoints), -0.034 ns typical (5), +0.001 ns fast | signoff_third, 562f033 |
| Placed timing | no worse than -0.37 ns | +0.213 ns, ideal clocks | signoff_third, 562f033 |
| Clock pin slew | 150 ps at typical | 140.0 ps | signoff_third, 562f033 |
| Port register skew | 300 ps of the mean | 0.173 ns | signoff_third, 562f033 |
| Register skew of `clk` | 0.40 ns (specification, section 7.4) | 0.871 ns on the extracted parasitics | clock report, signoff_third |
| Macro clock lead | 0.8 to 1.3 ns | 0.794 to 0.872 ns | clock report, signoff_third |
| Die area | at most 2,354,100 um2 | 2,354,055 um2 (1,218.72 x 1,931.58 um) | signoff_third, 562f033 |
| Cells | 66,000 at most | 61,473 placed (55,378 at synthesis) | signoff_third, 562f033 |
| Epoch of 48 channels | at most 49,320 cycles (360 us) | 49,205 cycles | signoff_third (bench) |
| First read to result | at most 1,120 cycles | 1,077 cycles | signoff_third (bench) |
| Bit-exact to the model | every result of the workload | all nine bench runs pass on RTL and final netlist | signoff_third (bench, gatesim) |
| Stall freezes every pipeline register | the cycle after the registered ready falls | 201 registers and 6 memory outputs, 40,819 stalled cycles, no violation | own checks, signoff_third |
| Coverage | 90% of lines and branches | 100% and 100% | signoff_third |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | signoff_third |
| Static IR drop | 3% per rail | 0.25% at 67.5 mW on the workload | signoff_third, 562f033 |
| Routing | no router violation | 23 | signoff_third, 562f033 |
| DRC, LVS | clean | 2,732 DRC markers (2,726 NW.b1); one short | signoff_third, 562f033 |
| Slew, capacitance | Liberty and SDC limits | 11 slew and 14 capacitance pins over at slow | signoff_third, 562f033 |
| Antenna | no violation | 168 nets (was 284) | signoff_third, 562f033 |
| RTL against the final netlist | every register | 13 pair evaluator registers differ from matching start states | signoff_third, 562f033 |
| Scan | 8 chains balanced within one flop | 737 to 739 flops, flushed on the final netlist | own checks, signoff_third |

## RTL freeze

The RTL was frozen at commit de8813d, and the outline with it. Two changes
followed, each from a report: every memory got its own interface
registers (run signoff_second measured 365 fF on the memories' read data
and 4.1 ns slews on their write data), and a select stage after the tap
capture (the bank select was the worst path at global route of the new
floorplan). Both are bit-exact to the model; the second adds one cycle of
latency (specification, sections 3.2, 3.9 and 6.1).

## What is closed and what is open

Closed: the specification, interface and review table; the reference model
and its cases; the RTL; the testbench (nine runs) with 100% line and branch
coverage and all mutants caught; the stall-freeze test; the constraints of
both modes; the flow from synthesis to GDS made by `make` alone; the clock
pin slew and port register skew; the project's own floorplan, scan flush,
four-state reset and stall-freeze checks, each seen to fail on a planted
fault; the hand-off views and their checks (`make views`).

Open, each in `signoff/pending` with its figure:

- Slack. The worst setup paths run from the stall register to the clock
  gates of the vector input's port registers, through single-drive gates on
  long nets, and a gate's clock arrives about 1 ns before its leaves
  (review finding FR-3). Hold misses lie on the BOC kernel's mask pins,
  whose clock lead came out 0.80 ns against 1.0 ns.
- Electrical. 11 slew and 14 capacitance pins, and four scan inputs
  without a port buffer. The repair on the routed database (`ROUTED_ECO=1`)
  is built but not yet part of the run.
- Antenna. 168 nets; repair on the global routes (`GRT_ANTENNAS=1`) is
  built but not yet part of the run.
- RTL. The rtl check finds 13 registers of the pair evaluator that differ
  from the RTL from matching start states, most likely only before their
  first load, since synthesis dropped registers whose next state is
  constant; that is not proved.
- Clock report. Register skew 0.871 ns against 0.40 ns, and one macro
  clock 0.794 ns ahead against 0.8 ns.
- Routing, DRC and LVS failed in signoff_third (see above). They have no
  pending row: commit cd35054 addresses both causes, and a failing check
  stays a failure until a run shows otherwise.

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
