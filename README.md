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

The block is **not signed off**. The six memories stand in three
face-to-face pairs in the north-east corner, each memory with its own
interface registers at its pins (specification, sections 6.1 and 7.2).
Run `signoff_fourth`, a clean clone of cd35054 taken through
`make signoff` in 56 minutes, ended SIGNOFF OPEN with 24 checks passed:
routing, DRC, LVS and the clock checks are clean, setup at the slow corner
is -0.762 ns (was -5.200 ns on the earlier floorplan), and slack,
electrical, antenna and rtl remain open (`runs/fourth_run.rst`).

## Targets and results

Each figure names the run and commit that produced it. Run `signoff_fourth`
is `make signoff` on a clean clone of cd35054 (`runs/fourth_run.rst`),
`signoff_third` the one before it (562f033, `runs/third_run.rst`), and
`signoff_second` the last run of the earlier floorplan.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, slow corner | 7.30 ns, slack not negative | -0.762 ns, 207 of 12,395 endpoints, TNS -15.4 ns (was -5.200 ns in signoff_second) | signoff_fourth, cd35054 |
| Setup, typical corner | not negative | +2.336 ns | signoff_fourth, cd35054 |
| Hold, 50 ps uncertainty | not negative at every corner | -0.274 ns slow, -0.177 ns typical, -0.106 ns fast, about 130 memory pins | signoff_fourth, cd35054 |
| Placed timing | no worse than -0.37 ns | +0.286 ns, ideal clocks | signoff_fourth, cd35054 |
| Clock pin slew | 150 ps at typical | 123.5 ps | signoff_fourth, cd35054 |
| Port register skew | 300 ps of the mean | 0.244 ns | signoff_fourth, cd35054 |
| Register skew of `clk` | 0.40 ns (specification, section 7.4) | 0.553 ns on the extracted parasitics | clock report, signoff_fourth |
| Macro clock lead | 0.8 to 1.3 ns | 0.734 to 1.030 ns | clock report, signoff_fourth |
| Die area | at most 2,354,100 um2 | 2,354,055 um2 (1,218.72 x 1,931.58 um) | signoff_fourth, cd35054 |
| Cells | 66,000 at most | 61,089 placed (55,378 at synthesis) | signoff_fourth, cd35054 |
| Epoch of 48 channels | at most 49,320 cycles (360 us) | 49,205 cycles | signoff_fourth (bench) |
| First read to result | at most 1,120 cycles | 1,077 cycles | signoff_fourth (bench) |
| Bit-exact to the model | every result of the workload | all nine bench runs pass on RTL and final netlist | signoff_fourth (bench, gatesim) |
| Stall freezes every pipeline register | the cycle after the registered ready falls | 201 registers and 6 memory outputs, no violation | own checks, signoff_third and signoff_fourth |
| Coverage | 90% of lines and branches | 100% and 100% | signoff_fourth |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | signoff_fourth |
| Static IR drop | 3% per rail | 0.17% VDD, 0.14% VSS at 65.2 mW on the workload | signoff_fourth, cd35054 |
| Routing | no router violation | 0 | signoff_fourth, cd35054 |
| DRC, LVS | clean | clean | signoff_fourth, cd35054 |
| Slew, capacitance | Liberty and SDC limits | 47 slew and 14 capacitance pins over at slow | signoff_fourth, cd35054 |
| Antenna | no violation | 178 nets (284 in signoff_second) | signoff_fourth, cd35054 |
| RTL against the final netlist | every register | 13 pair evaluator registers differ from matching start states | signoff_fourth, cd35054 |
| Scan | 8 chains balanced within one flop | 737 to 739 flops, flushed on the final netlist | own checks, signoff_fourth |
| Hand-off views | every view, each check passing | all views made, LEF, pin order and Liberty checks pass, each fails on its fault | views_third, on the database of signoff_third |

## RTL freeze

The RTL was frozen at commit de8813d, and the outline with it. Four changes
followed, each from a report:

- every memory got its own interface registers (run signoff_second measured
  365 fF on the memories' read data and 4.1 ns slews on their write data);
- a select stage after the tap capture (the bank select was the worst path
  at global route of the paired floorplan), one cycle of latency;
- the input buffer's head holds its channel also as 48 decoded select bits
  (200 of the 207 setup misses of run signoff_fourth started at its channel
  register, about 1.0 ns of each in the decoder and its fanout);
- the pair evaluator stores no constant bits of its compressor rows
  (synthesis had removed 21 such registers, and the rtl check then found 13
  registers differing from the RTL).

All are bit-exact to the model (specification, sections 3.2, 3.5, 3.9,
3.10 and 6.1).

## What is closed and what is open

Closed: the specification, interface and review table; the reference model
and its cases; the RTL; the testbench (nine runs) with 100% line and branch
coverage and all mutants caught; the stall-freeze test; the constraints of
both modes; the flow from synthesis to GDS made by `make` alone, with a
clean detailed route, DRC and LVS; the clock pin slew and port register
skew; the project's own floorplan, scan flush,
four-state reset and stall-freeze checks, each seen to fail on a planted
fault; the hand-off views and their checks (`make views`).

Open, each in `signoff/pending` with its figure:

- Slack. Setup -0.762 ns inside the vector input, on the enable of the
  clock gate of tap bank 2's port registers, whose clock arrives about
  1 ns before its leaves (review finding FR-3). Hold misses on the BOC
  kernel's and the Gram memory's mask and data pins, whose clocks came out
  0.73 to 0.76 ns ahead against 1.0 ns, because their leaf buffers hang on
  the far end of the macro branch's spine (FR-2).
- Electrical. 47 slew and 14 capacitance pins, and four scan inputs without
  a port buffer. The repair on the routed database (`ROUTED_ECO=1`) is built
  but not yet part of the run.
- Antenna. 178 nets; repair on the global routes (`GRT_ANTENNAS=1`) is built
  but not yet part of the run.
- RTL. The rtl check finds 13 registers of the pair evaluator that differ
  from the RTL from matching start states, most likely only before their
  first load, since synthesis dropped registers whose next state is
  constant; that is not proved.
- Clock report. Register skew 0.553 ns against 0.40 ns, and two macro
  clocks 0.73 and 0.76 ns ahead against 0.8 ns.

The hand-off views of record were made from the database of
`signoff_third` (run `views_third`) and not yet from that of
`signoff_fourth`.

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
faults. A clean clone of cd35054 took about 16 minutes at 3 threads.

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
`make cts`, `make grt`, `make route`, `make eco`. The repair on the
extracted parasitics of the detailed route, followed by a new detailed
route, is part of the default run (`ROUTED_ECO=1`); `ROUTED_ECO=0` takes
the final stage from the first detailed route. Antenna repair on the
global routes is built in but off (`GRT_ANTENNAS=1`), because the detailed
router did not converge after it in four attempts
(`runs/antenna_trial.rst`). Detailed routing stops after 40 passes and the
run goes on to sign-off with any violations listed. `FLOW_CORES` sets the
thread count (8 by default); runs repeat exactly only at a fixed count.

## Documents

- `doc/specification.rst`: function, arithmetic, schedule, stall, clocks and
  resets, memories, floorplan and size.
- `doc/interface.rst`: ports, register map and the outcome of colliding
  requests.
- `doc/design_review.rst`: review findings and their cover.
- `doc/verification.rst`: testbench runs, mutants, coverage and exclusions.
- `doc/integration.rst`: notes for the top-level owner.
- `runs/`: run table and records.
