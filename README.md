# Osimo-ALIC

Osimo-ALIC (`alic`) is the adjacent leakage interference canceller of a DOCSIS 4.0 full-duplex cable modem receiver. It models the distortion that the upstream amplifier leaks into the four downstream OFDM channels beside the FDX band as a memory polynomial of the transmit signal, subtracts it from the received samples, and adapts its weights from captured blocks. It is one flat block in ASAP7 at 1.0 GHz, with about 46,000 placed cells and 12 SRAM macros. This is release 1.1.

![routed layout](doc/images/alic_routed.png)

## Targets and results

Release 1.1 is release 1.0 with ECO 1, the per-channel mute, laid into its routed database. The figures are those of the record run, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` from a clean checkout of commit 9cfd048 with an empty `build/`, which built release 1.0 and ECO 1 and gave SIGNOFF PASS on `signoff/alic_eco1.toml` (run record `runs/eco1.rst`; `runs/signoff.csv` holds that run's figures). Timing is extracted, with 5% OCV and 10% on the macros, in all three modes.

| target (the specification's) | limit | measured, release 1.1 |
|---|---|---|
| clock `clk_dp` | 1.0 GHz | worst setup slack +28.7 ps (func and capture, SS) |
| clock `clk_tx` | 819.2 MHz | met in every mode and corner |
| setup uncertainty | 30 ps `clk_dp`, 37 ps `clk_tx` | applied (sign-off `sdc` check passes) |
| hold uncertainty, hold at SS and FF | 8 ps | worst hold slack +7.6 ps (func, FF) |
| input delay | 400 ps `rx_*`, 650 ps `tx_*` | met, from the mean clock arrival |
| output delay | 450 ps `out_*`, 4.0 ns each way `ring_*` | met |
| insertion delay, `clk_dp` | at most 350 ps | 274.0 ps SS, 174.4 ps FF (func and capture) |
| insertion delay, `clk_tx` | at most 350 ps | 184.4 ps SS, 115.0 ps FF |
| skew, `clk_dp` / `clk_tx` | at most 80 ps | 19.6 / 8.2 ps SS, 16.7 / 7.2 ps FF |
| SLVT share | at most 25% of cells | 9.6% |
| static IR drop at SS | at most 3% per rail | VDD 1.82%, VSS 1.67% |
| latency, receive input to cancelled output | at most 10 `clk_dp` cycles | 8 |
| sustained throughput at 82% valid | 819.2 MS/s | 819.2 MS/s |
| size | about 50,000 placed cells planned, about 46,000 at `TAPS` = 2 after the size record | 46,093 placed |
| outline | 52% starting utilization, die area 32,518 to 32,519 um2 | core 215.460 x 143.640 um, die 219.780 x 147.960 um (32,518.6 um2) |
| routing | signals M1 to M7, power M8 and M9 | 0 router violations, 0 DRC markers beyond the stock classes |
| ECO 1 (its own goals) | no cell moved, at most 394 added, 12 removed, 774 nets rerouted | 0 moved, 293 added, 6 removed, 591 nets rerouted |

Power on the workload is 82.6 mW at SS, of which the macros take 63.6 mW by their Liberty views. Figures through the SRAM macros rest on their abstract, typical-only views and are estimates.

## What changed since release 1.0

- `CTRL` bits 5:2 mute one channel at a time: its samples leave as received, while pairing, capture and adaptation go on and the lock and weights stay (Osimo-ALIC interface, Per-channel mute). The captured residual stays the unmuted output value, from a residual register beside the output register, and muted samples are not counted in `CNT_UNCANCELLED`. With every mute bit clear the block behaves as release 1.0, latency included. The design review table has the change's three review cases.
- The change is ECO 1 on the released database (`runs/eco1.rst`): the frozen RTL, bench and flow scripts stay as they are, the RTL and bench changes are patches in `eco/` that make applies to a copy, and `flow/eco1.tcl` lays the changed cones into the routed block without moving a cell. It added 293 cells, of them 47 flops, each stitched into a scan chain of its own domain and hung on a leaf of the released clock tree. `signoff/alic_eco1.toml` freezes ports, pins, pin order, outline, placement and clock tree of release 1.0, with each exception listed.
- The bench has a twelfth run, `mute`, and every release 1.0 run passes unchanged on the ECO's RTL and netlists.
- Mutant 94 is proved equivalent, and the proof of mutant 101 takes seconds in place of 15 minutes (`tb/README.rst`).
- There is a Liberty view of each mode (func, shift, capture) at SS, TT and FF, with the scan and test ports, and `make views-check` holds each to its mode's constraints and the sign-off slacks.
- `make signoff` builds every file that a planted fault needs before the whole run starts, and stops at once when a Python package that the checks import (pytest, NumPy, KLayout's module) is missing. The release 1.0 run from a clean checkout had failed on both.

## Status

The record run gave **SIGNOFF PASS** on `signoff/alic_eco1.toml`: 30 checks passed in all three modes at SS, TT and FF, with the frozen table, the ECO's goals and the 16 planted faults of a non-release run. Every own check of `make signoff` passed on the same build: the model tests and generated cases, the mutant answers on the release's RTL, the floorplan and scan check on the ECO database, the OCC acceptance, TAPS 1 and 3 and four-state reset simulations, the scan shift simulation through all eight chains of the ECO netlist, the insertion and skew script, the SLVT count and the view checks. The release run on commit d265095 gave SIGNOFF PASS with the lock, the record comparison and every planted fault (`runs/eco1.rst`). No item is pending.

The release 1.0 configuration stays runnable: `make signoff-1.0` rebuilds and signs off the release 1.0 database with `signoff/alic.toml`. It was not run whole for this release. The SLVT count, the scan shift simulation, the floorplan and scan check and one clock report were run with `RELEASE=1.0` on the rebuilt release 1.0 database and passed with its figures (9.5% SLVT, chains of 875 to 1,245 flops, `clk_dp` 274.0 ps and 19.6 ps at SS).

Open points, none of them a failing check:

- Every figure through the SRAM macros (their timing, their power and the drop at the macros) rests on abstract, typical-only views and is an estimate.
- The sign-off DRC judges a sample of the die's windows.
- The equivalence proofs hold `scan_en` low and do not look for glitches on clocks and resets. The scan path is covered by the scan shift simulation alone.
- Only `TAPS` = 2 is laid out. Synthesis alone (`make size`) gives a slack estimate of -6 ps at `TAPS` = 1 and -93 ps at `TAPS` = 3, against -56 ps at `TAPS` = 2, which closes after the layout.
- The adaptation run holds only the first branch's weights to the true leakage, because the third- and fifth-order terms are nearly collinear with the first.
- The bench's `mute` run adapts only channel 0 while it is muted (the other channels are muted in turn without an engine block), and no test exercises the rule that `cancel_en` = 0 overrides the mute bits. The bench runs take about 48 s together, over the 40 s that the sign-off command asks for, which makes its mutant check take 18 to 23 minutes.
- The proof of mutant 94 follows the mutant through two flags in place of a second copy of the engine, and its make rule checks that the patch writes the line that the flags follow.
- `duplicates` lists repetition between the test benches' drivers, within the frozen RTL's port lists and register fields, between the mutant proofs and the modules whose ports they repeat, between the mute model test and the cases test, and between the ECO scripts and the frozen scan and finish scripts, which stay as they are.

## Release 1.1

Release 1.1 is commit d265095. `signoff run signoff/alic_eco1.toml --release` gave SIGNOFF PASS on it, with the lock, the record comparison and all 22 planted faults (20 minutes). It judged the build of the record run, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` from a clean checkout of 9cfd048 with an empty `build/` (31 minutes, SIGNOFF PASS and every own check passed), which built release 1.0 from the RTL and ECO 1 on it. The two commits differ only in the recorded figures, the pictures and the rule and script that draw them, and the documents. A first clean run of dfd8fdb gave the same figures and passed every check too. The commits after it make the mutant answers on the release's RTL and run the view checks four at a time.

Every view is rebuilt from a clean checkout by

    make signoff THREADS=8
    make gds lef lib netlist spef sdc

which leave the views of the ECO 1 database in `build/views/` (GDS, LEF abstract, Liberty of each mode at SS, TT and FF, netlist, SPEF, and one SDC for each mode). `doc/integration.rst` is the reference for chip integration.

## Release 1.0

Release 1.0 is commit b6f3c50, whose release run gave SIGNOFF PASS on `signoff/alic.toml` (`runs/release.rst`). A later `make signoff` from a clean checkout of its README's commit, e269c7f, reproduced every figure but ended SIGNOFF FAIL on two planted faults, because their netlist was not yet built when the run copied the project, and on the model tests, because pytest was not installed. Both causes are fixed in release 1.1.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, bench and design checks, coverage and mutants, flow through placement with its stops, equivalence of the placed netlist, early sign-off, floorplan and scan check |
| `make test` | the reference model's own tests |
| `make finish` | synthesis, floorplan, power grid, placement, clock tree, routing, GDS |
| `make signoff` | release 1.0's flow, ECO 1, the whole sign-off of release 1.1 and every own check (`SIGNOFF_FLAGS=--record` to record the figures; a release is `signoff run signoff/alic_eco1.toml --release` after it) |
| `make signoff-1.0` | the same for release 1.0 alone, with `signoff/alic.toml` |
| `make eco1` | ECO 1 on the release 1.0 database, into `build/eco1/` |
| `make gds lef lib netlist spef sdc` | the hand-off views under `build/views/` |
| `make views-check` | the views against the layout, the port budgets and the last sign-off run |
| `make occ taps xstate scan clocks vt mutants` | the own simulations, reports and mutant answers |
| `make size`, `make paths`, `make pictures` | the size record, the path record of the last sign-off run, the layout pictures |

The build needs the tools listed in [tools/README.rst](tools/README.rst), the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD and OpenSTA, SymbiYosys for three mutant proofs, GNU patch, Python 3 with pytest, NumPy and KLayout's module (`python3 -m pip install pytest numpy klayout`; `make python-packages` names what is missing), and the `signoff` command, which is the project's sign-off. `build/` is the output folder.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the macro simulation models |
| `tb/` | the self-checking top-level testbench of release 1.0 |
| `eco/` | the RTL and testbench patches of ECO 1 |
| `model/` | the bit-exact Python reference model and the generator of `tests/cases/` |
| `tests/` | model tests, generated vectors, OCC, TAPS, four-state and scan simulations, mutant answers and planted faults |
| `constraints/` | SDC of the `func`, `shift` and `capture` modes and the flow's own |
| `flow/` | layout scripts, one per stage, the ECO 1 stage, and the placement stops |
| `scripts/` | own checks and small scripts (outline, floorplan check, clock tree, Vt share, GDS merge, views, paths, pictures, drop map) |
| `signoff/` | sign-off configuration, the locked limits, the feed points and the planted faults |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs, a record of each run that decided something, and the ECO record |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
