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

**Release 1.2** is commit 0811ee2. From a clean clone of it under the
project's parent folder, with an empty build folder and an empty HOME,
`make signoff` (run `release_1_2`, 7 threads, 1 h 49 min) built every
stage and printed

    SIGNOFF PASS berneray_mme: 30 passed; not applicable: frozen, rebuilt, levels, faults

so `berneray_mme` is signed off. `make signoff` then ended with an error,
because the project's own clock report fails on the register skew of
`clk`, 0.425 ns against the 0.40 ns of the specification (section 7.4),
which stays listed in `signoff/pending`; scan flush, four-state reset,
stall freeze, hold delay cells and every planted fault passed.
`signoff run signoff/berneray_mme.toml --release` (run `release_1_2`,
its own output folder, 12.9 min at 6 jobs) printed

    SIGNOFF PASS berneray_mme: 30 passed; not applicable: frozen, rebuilt, levels, faults

and `make views views-check views-check-fault` (run `views_release_1_2`,
44.5 min) wrote all 22 views, and the LEF, pin order, six Liberty pair,
parasitics and both SDC checks passed, each failing on its planted faults;
the pin order file equals `runs/berneray_mme.pins`. The picture above is the routed layout of
the release run, drawn by `flow/routed_picture.py`. The six memories
stand in three face-to-face pairs in the north-east corner, each memory
with its own interface registers at its pins (specification, sections
6.1 and 7.2).

Release 1.2 closes the antenna class and the hold delay finding of the
review of release 1.1 (`doc/design_review.rst`, rows R2-1 and R2-2):

- No net breaks the kit's antenna ratios (180 in release 1.1). TopMetal1
  runs on the kit's 3.28 um pitch, on which the crossings over the
  memories fit without holding the layer back (specification, section
  7.3); diodes stand beside the memories' port registers and at the gates
  that the global routes put over 0.3 of the ratio, and the routed
  repair's rounds take what its reroute leaves (section 7.6).
- The flow's timer counts an antenna diode as capacitance and not as
  fanout, as sign-off counts it (`flow/flow_liberty.py`): with the kit's
  Liberty it counted the diodes as loads and the routed repair split 88
  nets with the smallest buffers, which took setup to -0.805 ns in run
  `release_1_2_b` (`runs/antenna_causes.rst`, sections 6 and 8).
- No hold delay cell stands on a path with less than 0.5 ns of setup
  slack (own check `make hold-cells`, least 4.501 ns), and the flow
  splits each clock leaf net whose loads lie across a memory from its
  buffer (10 nets in release_1_2_d; no own check counts leaf nets that
  still span a memory, and the clock pin slew passes) (specification,
  sections 7.4 and 7.5).
- The routed repair finds pins whose instance names hold brackets (two
  register outputs at 332.2 and 302.1 fF in run `release_1_2_d` had been
  missed), and it can repair setup on the extraction of its own reroute
  (trial `eco_setup_b`; in release_1_2 the reroute read +0.114 ns and no
  round was needed).

Setup (+0.110 ns) and hold (+0.008 ns) are met at every corner in both
modes, the clock pin slew is 100.3 ps, and routing, DRC, LVS, electrical,
antenna and the rtl comparison pass. Open: the register skew of `clk`
(own check, 0.425 ns against 0.40 ns).

The runs of release 1.2, each `make signoff` with an empty HOME at 7
threads (`runs/antenna_causes.rst`):

| Run | Flow | Verdict of `make signoff` | Antenna | Setup, slow |
|---|---|---|---|---|
| `release_1_2_a` | 73e63a9 (2.28 um grid) | stopped: detailed route stalled at about 200 shorts over the BOC kernel memory | not reached | -0.30 ns at global route |
| `release_1_2_b` | c7da938 (3.28 um pitch, diodes) | `SIGNOFF FAIL berneray_mme (not signed off): 27 passed; failed: antenna, slack, record; not applicable: frozen, rebuilt, levels, faults` | 0 nets (the item failed on its pending row) | -0.805 ns |
| `release_1_2_c` | b380499 (3.28 um pitch, no diodes) | `SIGNOFF FAIL berneray_mme (not signed off): 26 passed; failed: slack, electrical, record; open: antenna; not applicable: frozen, rebuilt, levels, faults` | 158 nets | -0.224 ns |
| `eco_fanout_b` | 5eb7025, routed repair onward on `release_1_2_b`'s route | `SIGNOFF FAIL berneray_mme (not signed off): 28 passed; failed: antenna, slack; not applicable: frozen, rebuilt, levels, faults` | 0 nets (pending row) | -0.021 ns |
| `eco_setup_b` | 5eb7025 with the setup rounds, as `eco_fanout_b` | `SIGNOFF FAIL berneray_mme (not signed off): 29 passed; failed: antenna; not applicable: frozen, rebuilt, levels, faults` | 0 nets (pending row) | +0.070 ns |
| `release_1_2_d` | 5eb7025, clean clone | `SIGNOFF FAIL berneray_mme (not signed off): 27 passed; failed: antenna, electrical, record; not applicable: frozen, rebuilt, levels, faults` | 0 nets (pending row) | +0.134 ns |
| `release_1_2_d_eco` | 0811ee2, routed repair onward in `release_1_2_d`'s clone | `SIGNOFF PASS berneray_mme: 30 passed; not applicable: frozen, rebuilt, levels, faults` | 0 nets | +0.110 ns |
| `release_1_2` | 0811ee2, clean clone | `SIGNOFF PASS berneray_mme: 30 passed; not applicable: frozen, rebuilt, levels, faults` | 0 nets | +0.110 ns |

Release 1.1 (82d19cd, runs `release_1_1_signoff`, `release_1_1` and
`views_release_1_1`) was made from the database of run `signoff_seventh`
and was not signed off: its release run ended `SIGNOFF FAIL berneray_mme
(not signed off): 29 passed; failed: antenna; not applicable: frozen,
rebuilt, levels, faults`, with 180 antenna nets and the register skew at
0.469 ns (`runs/seventh_run.rst`).

Release 1.0 (f4520cd, run `release_1_0`) was made from the same database
and ended `SIGNOFF FAIL berneray_mme (not signed off): 29 passed; failed:
antenna` (`runs/seventh_run.rst`, section 4).

## Targets and results

Each figure names its run. `release_1_2` is `make signoff` on a clean
clone of 0811ee2 with an empty build folder (`runs/antenna_causes.rst`,
section 9); `signoff_seventh` (release 1.1), `signoff_fifth`,
`signoff_fourth` and `signoff_second` are earlier recorded runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, slow corner | 7.30 ns, slack not negative | +0.110 ns (+0.103 ns in signoff_seventh, -0.805 ns in release_1_2_b) | release_1_2 |
| Setup, typical corner | not negative | +2.336 ns | release_1_2 |
| Hold, 50 ps uncertainty | not negative at every corner | +0.008 ns slow, +0.045 ns typical, +0.050 ns fast | release_1_2 |
| Scan shift (`shift`, 40 ns) | setup and hold not negative | setup +18.024 ns, hold +0.008 ns slow | release_1_2 |
| Placed timing | no worse than -0.37 ns | +0.369 ns, ideal clocks | release_1_2 |
| Clock pin slew | 150 ps at typical | 100.3 ps | release_1_2 |
| Port register skew | 300 ps of the mean | 0.237 ns | release_1_2 |
| Register skew of `clk` | 0.40 ns (specification, section 7.4) | 0.425 ns on the extracted parasitics (not met; 0.469 ns in signoff_seventh) | clock report, release_1_2 |
| Macro clock lead | 0.8 to 1.3 ns | 0.885 to 1.007 ns | clock report, release_1_2 |
| Clock net fanout | 8 loads, a diode counting as capacitance | 8 at most (57 diodes on clock nets) | clock report, release_1_2 |
| Die area | at most 2,354,100 um2 | 2,354,055 um2 (1,218.72 x 1,931.58 um) | release_1_2 |
| Cells | 66,000 at most | 63,937 placed (55,513 at synthesis) | release_1_2 |
| Epoch of 48 channels | at most 49,320 cycles (360 us) | 49,205 cycles | release_1_2 (bench) |
| First read to result | at most 1,120 cycles | 1,077 cycles | release_1_2 (bench) |
| Bit-exact to the model | every result of the workload | all nine bench runs pass on RTL and final netlist | release_1_2 (bench, gatesim) |
| Stall freezes every pipeline register | the cycle after the registered ready falls | passes on the RTL and the final netlist | own checks, release_1_2 |
| Coverage | 90% of lines and branches | 100% and 100% | release_1_2 |
| Mutants | 85% of 30, 70% of 20 in control | all caught | release_1_2 |
| Static IR drop | 3% per rail | 0.13% (1.54 mV) at 72.7 mW on the workload | release_1_2 |
| Routing | no router violation | 0 | release_1_2 |
| DRC, LVS | clean | clean | release_1_2 |
| RTL against the final netlist | every register | every register proved equal | release_1_2 |
| Slew, capacitance | Liberty and SDC limits | every pin within its limit at every corner, both modes (2 capacitance pins over in release_1_2_d) | release_1_2 |
| Antenna | no violation | no net (180 in signoff_seventh) | release_1_2 |
| Hold delay cells | at least 0.5 ns of setup slack at each output (specification, section 7.5) | 751 delay cells, the least at 4.501 ns (hold19682 at -0.076 ns in signoff_seventh) | own check `make hold-cells`, release_1_2 |
| Scan | 8 chains balanced within one flop | 743 flops each, flushed on the final netlist | own checks, release_1_2 |
| Hand-off views | every view, each check passing | all 22 views made; LEF, pin order, twelve Liberty models, the parasitics and the SDC views read in plain OpenSTA pass, each fails on its fault | views_release_1_2, on the database of release_1_2 |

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
modes; slew and capacitance at every corner; antenna; the rtl comparison;
the clock pin slew, port register skew and the macro clock lead; the
project's own floorplan, scan flush, four-state reset, stall-freeze and
hold delay cell checks, each seen to fail on a planted fault; the hand-off
views and their checks (`make views`). Sign-off: SIGNOFF PASS on
`berneray_mme` (run `release_1_2`).

Open, in `signoff/pending` with its figure:

- Clock report (own check). Register skew of `clk` 0.425 ns against
  0.40 ns (release_1_2; 0.469 ns in signoff_seventh). Three attempts
  missed: clock gates at their registers, the skew trim at the clock tree
  step, and a trim on the extracted parasitics (0.427 ns in sixth_b, with
  setup at -1.123 ns). The own clock report fails on it, so `make
  signoff` ends with an error after sign-off passes.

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
faults. Clean clones with an empty HOME passed `bash .ci/run` at the
default 7 threads: 0811ee2 in 12.8 minutes and cf71c80 in 12.3 minutes.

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
`doc/integration.rst` holds the notes for the top level. Give the three
view targets without `-j`, or one after the other: `make views` empties
`build/views` first, so with `-j2` in one command the checks and the
views raced and the command failed (a preview on release_1_2_d_eco's
database); one after the other they pass.

Other targets: `make cells` (cell counts at one, two and three lanes),
`make cts`, `make grt`, `make route`, `make eco`. The repair on the
extracted parasitics of the detailed route, followed by a new detailed
route, is part of the default run (`ROUTED_ECO=1`); `ROUTED_ECO=0` takes
the final stage from the first detailed route. That repair gives every
pin within `ECO_ELECTRICAL_MARGIN` (0.10) of its slew or capacitance limit
a stronger driver or a buffer (`flow/eco_electrical.tcl`). After that repair's
reroute, up to two setup rounds size gates on its extraction while setup
is under `ECO_SETUP_GOAL` (0.05 ns, `flow/eco_setup.tcl`), and up to two
diode rounds (`ECO_ANTENNA_ROUNDS`) take the gates that the reroute leaves
over the antenna ratios, while at most `ECO_ANTENNA_ROUND_NETS` (40) are
left. Antenna diodes go in ahead of the detailed route: one beside each
register ahead of a memory's pins, kept with it through placement, and,
on the global routes, one at each gate over `GRT_DIODE_MARGIN` (0.3) of
the kit's ratio, for at most `GRT_DIODE_ROUNDS` (3) rounds with a whole
reroute each and a last incremental round (specification, section 7.6).
The flow reads the standard cells from run-time copies of the kit's slow
and fast Liberty in which a diode counts as capacitance and not as fanout
(`flow/flow_liberty.py`, written to `build/liberty`). Diodes ahead of the
routed repair's reroute (`ECO_ANTENNA_MARGIN`) and a register skew trim on
the extracted parasitics (`ECO_SKEW_GOAL`) are built in but off, because
in runs sixth_a to sixth_c the diodes cost setup and the trim broke setup
through the hold repair (`runs/sixth_run.rst`). The stock antenna repair
on the global routes is built in but off (`GRT_ANTENNAS=1`), because the
detailed router did not converge after it (`runs/antenna_trial.rst`).
The first detailed route stops after 40 passes and the run goes on to
sign-off with any violations listed. `FLOW_CORES` sets the
thread count (7 by default, the count of the recorded runs); runs repeat
exactly only at a fixed count (at 5 and 6 threads placement differed,
runs/antenna_ports.rst). The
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
