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

The block is **not signed off**. Run `signoff_seventh`, `make signoff` on
a clean clone of d36a3a4 with an empty HOME, is the recorded run, and its
final database is the one that the hand-off views are made from (the
picture above is its routed layout, drawn by `flow/routed_picture.py`).
Its sign-off is open on one item, antenna (180 nets over the kit's
ratios). The project's clock report also fails on register skew, 0.469 ns
against 0.40 ns. Setup (+0.103 ns) and hold (+0.038 ns) are met at every
corner in both modes; routing, DRC, LVS, electrical and the rtl comparison
pass. The six memories stand in three face-to-face pairs in the
north-east corner, each memory with its own interface registers at its
pins (specification, sections 6.1 and 7.2).

**Release 1.1** is commit 82d19cd, whose stage inputs equal those of
signoff_seventh. From a clean clone of it under the project's parent
folder, with an empty HOME and `build` linked to signoff_seventh's build,
`make signoff` (run `release_1_1_signoff`, 12.7 min) reused every stage
and printed

    SIGNOFF OPEN berneray_mme (not signed off): 29 passed; open: antenna; not applicable: frozen, rebuilt, levels, faults

and then ended with an error, because the own clock report fails on
register skew (0.469 ns); scan flush, four-state reset, stall freeze and
every planted fault passed. `signoff run signoff/berneray_mme.toml
--release` (run `release_1_1`, its own output folder, 13.6 min at 6
jobs) printed

    SIGNOFF FAIL berneray_mme (not signed off): 29 passed; failed: antenna; not applicable: frozen, rebuilt, levels, faults

since the release bars fail any open item; every figure equals
signoff_seventh's. `make views views-check views-check-fault` (run
`views_release_1_1`, 21 min at two jobs of 4 threads) wrote all 22 views,
and the LEF, pin order, six Liberty pair and parasitics checks passed,
each failing on its planted faults; the pin order file equals
`runs/berneray_mme.pins`. Release 1.1 adds to release 1.0 timing models
that are no less pessimistic than the derated block, early and late, with
the block's pin limits, slow and fast SPEF beside the typical one, and the
worst paths in the run records (`doc/integration.rst`,
`runs/seventh_run.rst`). Not signed off in the release: antenna (180 nets)
and the register skew of `clk` (0.469 ns against 0.40 ns).

**Release 1.2 was not made.** The antenna class was attacked at its two
causes, each attempt judged on the global routes first
(`runs/antenna_causes.rst`). Repeaters every 160 um with the long ends
protected (trials `long_nets_a`, `long_nets_b`) left 128 and 81 antenna
nets on the guides with setup at -0.50 and -0.97 ns. The global router
counted 8 to 11 TopMetal1 wires in a strap gap over the memories where 7
fit on the platform's 2.28 um grid; on the kit's pitch of 3.28 um the
crossings fit at 67% of the busiest gap without holding TopMetal1 back
(`scripts/route_demand.py`, specification, section 7.3). Full runs from
clean clones with empty build folders, with clock leaves split at the
memories and hold delay cells kept off setup-critical loads, then gave:

| Run | Flow | Verdict of `make signoff` | Antenna | Setup, slow |
|---|---|---|---|---|
| `release_1_2_a` | 73e63a9 (seventh's, 2.28 um grid) | stopped: detailed route stalled at about 200 shorts over the BOC kernel memory | not reached | -0.30 ns at global route |
| `release_1_2_b` | c7da938 (3.28 um pitch, diodes) | `SIGNOFF FAIL berneray_mme (not signed off): 27 passed; failed: antenna, slack, record; not applicable: frozen, rebuilt, levels, faults` | 0 nets (the item failed on its pending row) | -0.805 ns |
| `release_1_2_c` | b380499 (3.28 um pitch, no diodes) | `SIGNOFF FAIL berneray_mme (not signed off): 26 passed; failed: slack, electrical, record; open: antenna; not applicable: frozen, rebuilt, levels, faults` | 158 nets | -0.224 ns |

The record item failed because the figures moved from `runs/signoff.csv`.
Neither finished run is better than signoff_seventh on every item, so the
default flow stays signoff_seventh's (its stage hashes are unchanged) and
those flows stay in the history. In `release_1_2_b` the antenna class is
closed and the clock pin slew met, and setup is limited by the
sequencer's control fanout: the diodes took 88 nets over the fanout limit
of 8, and the routed repair split them with fanout buffers of the
smallest size, which left nets of 140 to 192 fF on them. The SDC views
now read alone in plain OpenSTA (run `views_sdc`, `runs/sdc_view.rst`).

Antenna diodes placed ahead of the detailed route, beside the memories'
port registers and at the gates that the global routes put over 0.3 of the
ratio, were tried in three attempts (`runs/antenna_ports.rst`). The last,
run `antenna_ports_f` at 1b97fc4, left no antenna net at sign-off, but
setup fell to -0.592 ns and the clock pin slew rose to 289 ps, because
with TopMetal1 over the memories held to 70% the nets that no longer
cross them go round through the west rows. Without that hold the routed
repair's reroute did not converge. The default flow therefore stays that
of signoff_seventh, and the diode flow stays in the history.

Release 1.0 (f4520cd, run `release_1_0`) was made from the same database
and ended `SIGNOFF FAIL berneray_mme (not signed off): 29 passed; failed:
antenna` (`runs/seventh_run.rst`, section 4).

## Targets and results

Each figure names its run. `signoff_seventh` is `make signoff` on a clean
clone of d36a3a4 (`runs/seventh_run.rst`); `signoff_fifth`,
`signoff_fourth` and `signoff_second` are earlier recorded runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, slow corner | 7.30 ns, slack not negative | +0.103 ns (was +0.111 ns in signoff_fifth, -0.762 ns in signoff_fourth, -5.200 ns in signoff_second) | signoff_seventh |
| Setup, typical corner | not negative | +2.427 ns | signoff_seventh |
| Hold, 50 ps uncertainty | not negative at every corner | +0.038 ns slow, +0.063 ns typical, +0.043 ns fast | signoff_seventh |
| Scan shift (`shift`, 40 ns) | setup and hold not negative | setup +18.155 ns, hold +0.038 ns slow | signoff_seventh |
| Placed timing | no worse than -0.37 ns | +0.373 ns, ideal clocks | signoff_seventh |
| Clock pin slew | 150 ps at typical | 120.5 ps | signoff_seventh |
| Port register skew | 300 ps of the mean | 0.158 ns | signoff_seventh |
| Register skew of `clk` | 0.40 ns (specification, section 7.4) | 0.469 ns on the extracted parasitics (not met; 0.509 ns in signoff_fifth) | clock report, signoff_seventh |
| Macro clock lead | 0.8 to 1.3 ns | 0.844 to 0.949 ns | clock report, signoff_seventh |
| Die area | at most 2,354,100 um2 | 2,354,055 um2 (1,218.72 x 1,931.58 um) | signoff_seventh |
| Cells | 66,000 at most | 63,551 placed (55,513 at synthesis) | signoff_seventh |
| Epoch of 48 channels | at most 49,320 cycles (360 us) | 49,205 cycles | signoff_seventh (bench) |
| First read to result | at most 1,120 cycles | 1,077 cycles | signoff_seventh (bench) |
| Bit-exact to the model | every result of the workload | all nine bench runs pass on RTL and final netlist | signoff_seventh (bench, gatesim) |
| Stall freezes every pipeline register | the cycle after the registered ready falls | passes on the RTL and the final netlist | own checks, signoff_seventh |
| Coverage | 90% of lines and branches | 100% and 100% | signoff_seventh |
| Mutants | 85% of 30, 70% of 20 in control | all caught | signoff_seventh |
| Static IR drop | 3% per rail | 0.17% (2.06 mV) at 75.7 mW on the workload | signoff_seventh |
| Routing | no router violation | 0 | signoff_seventh |
| DRC, LVS | clean | clean | signoff_seventh |
| RTL against the final netlist | every register | every register proved equal | signoff_seventh |
| Slew, capacitance | Liberty and SDC limits | every pin within its limit at every corner, both modes (was 10 slew and 2 capacitance pins over in signoff_fifth) | signoff_seventh |
| Antenna | no violation | 180 nets (not met); none in release_1_2_b, whose setup was -0.805 ns, and in antenna_ports_f, -0.592 ns | signoff_seventh, release_1_2_b, antenna_ports_f |
| Hold delay cells | at least 0.5 ns of setup slack at each output (specification, section 7.5) | hold19682 at -0.076 ns (not met); least 0.830 ns in release_1_2_b | own check `make hold-cells`, signoff_seventh |
| Scan | 8 chains balanced within one flop | 743 flops each, flushed on the final netlist | own checks, signoff_seventh |
| Hand-off views | every view, each check passing | all views made; LEF, pin order, twelve Liberty models, the parasitics and the SDC views read in plain OpenSTA pass, each fails on its fault | views_release_1_1 and views_sdc, on the database of signoff_seventh |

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
clean detailed route, DRC and LVS; setup and hold at every corner in both
modes; slew and capacitance at every corner; the rtl comparison; the clock
pin slew, port register skew and the macro clock lead; the project's own
floorplan, scan flush, four-state reset and stall-freeze checks, each seen
to fail on a planted fault; the hand-off views and their checks
(`make views`).

Open, each in `signoff/pending` with its figure:

- Antenna. 180 nets over the kit's ratios (signoff_seventh; 157 in
  signoff_fifth). Seven repairs after the nets were long missed
  (`runs/antenna_trial.rst`, `runs/sixth_run.rst`). The diode series
  ahead of the detailed route counts as one attempt (best: no net, setup
  -0.592 ns, antenna_ports_f, `runs/antenna_ports.rst`). At net length,
  repeaters every 160 um left 81 nets at best and setup at -0.50 ns or
  worse on the global routes. At room over the memories, TopMetal1 on the
  kit's pitch with the diodes left no net, but setup fell to -0.805 ns
  after the routed repair (release_1_2_b), limited by the sequencer's
  control fanout (`runs/antenna_causes.rst`).
- Hold delay cells (own check). `hold19682` begins signoff_seventh's worst
  setup path; the flow step that keeps such cells off setup-critical
  loads left none in release_1_2_b and release_1_2_c, whose flows missed
  setup for other reasons, so the default flow does not take it yet.
- Clock report (own check). Register skew 0.469 ns against 0.40 ns
  (signoff_seventh). Three attempts missed: clock gates at their registers,
  the skew trim at the clock tree step, and a trim on the extracted
  parasitics (0.427 ns in sixth_b, with setup at -1.123 ns).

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
faults. A clean clone of 827469c with an empty HOME passed `bash .ci/run`
in 12.3 minutes at the default 8 threads.

`make signoff` rebuilds from a clean checkout to GDS (`make final`), runs the
project's own checks on the final database and netlist (`make own-checks`:
scan flush, four-state reset, clock report and hold delay cells on the
extracted parasitics, and stall freeze, each with its fault) and then every
check of
`signoff run signoff/berneray_mme.toml` (`SIGNOFF_ARGS=--record` writes
`runs/signoff.csv`). It fails while any own check or sign-off item fails.
`scripts/route_demand.py` counts the global routes' crossings over each
memory row and the TopMetal1 wires that fit in each strap gap, and
`scripts/grt_judge.tcl` gives a global-routed trial's slack, clock pin
slew, delay cells and antenna check of the guides.

`make views` writes the hand-off views of the final block to `build/views`:
GDS with fill, the netlist with and without physical cells, an abstract LEF
with the pins' antenna data, the pin order (a copy is in
`runs/berneray_mme.pins`), the SDC of each mode with its clock references
resolved so that it reads without the sign-off helper, the typical SPEF extracted
with the kit's one set of rules and a slow and a fast SPEF scaled from it
as sign-off scales it, and a late and an early Liberty timing model of
each mode at the slow, typical and fast corners, each written in an
OpenROAD session of its own so that no corner takes another's delays.
`make views-check` compares the LEF and the pin order with the database,
every arc of each model with the block's own derated timing, the
parasitics with each other and with the timing netlist, and each SDC view,
read in plain OpenSTA, with the signed-off constraints, and `make
views-check-fault` shows each of those checks failing on a planted fault.
`doc/integration.rst` holds the notes for the top level.

Other targets: `make cells` (cell counts at one, two and three lanes),
`make cts`, `make grt`, `make route`, `make eco`. The repair on the
extracted parasitics of the detailed route, followed by a new detailed
route, is part of the default run (`ROUTED_ECO=1`); `ROUTED_ECO=0` takes
the final stage from the first detailed route. That repair gives every
pin within `ECO_ELECTRICAL_MARGIN` (0.10) of its slew or capacitance limit
a stronger driver or a buffer (`flow/eco_electrical.tcl`). Antenna diodes ahead of
that repair's reroute (`ECO_ANTENNA_MARGIN`, the fraction of the kit's
ratio above which a gate gets one), diode rounds after it
(`ECO_ANTENNA_ROUNDS`) and a register skew trim on the extracted
parasitics (`ECO_SKEW_GOAL`) are built in but off, because in runs
sixth_a to sixth_c the diodes cost setup, the rounds stalled the router
and the trim broke setup through the hold repair (`runs/sixth_run.rst`). Antenna repair on
the global routes is built in but off (`GRT_ANTENNAS=1`), because the
detailed router did not converge after it (`runs/antenna_trial.rst`).
The first detailed route stops after 40 passes and the run goes on to
sign-off with any violations listed. `FLOW_CORES` sets the
thread count (8 by default); runs repeat exactly only at a fixed count
(at 5 and 6 threads placement differed, runs/antenna_ports.rst). The
floorplan check judges the memory registers that placement fixed, listed
from the floorplan's netlist, because repair after placement can clone a
gate so that a free register reaches one memory alone.

## Documents

- `doc/specification.rst`: function, arithmetic, schedule, stall, clocks and
  resets, memories, floorplan and size.
- `doc/interface.rst`: ports, register map and the outcome of colliding
  requests.
- `doc/design_review.rst`: review findings and their cover.
- `doc/verification.rst`: testbench runs, mutants, coverage and exclusions.
- `doc/integration.rst`: notes for the top-level owner.
- `runs/`: run table and records.
