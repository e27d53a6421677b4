# Osimo-ALIC

Osimo-ALIC (`alic`) is the adjacent leakage interference canceller of a DOCSIS 4.0 full-duplex cable modem receiver. It models the distortion that the upstream amplifier leaks into the four downstream OFDM channels beside the FDX band as a memory polynomial of the transmit signal, subtracts it from the received samples, and adapts its weights from captured blocks. It is one flat block in ASAP7 at 1.0 GHz, with about 46,000 placed cells and 12 SRAM macros.

![routed layout](doc/images/alic_routed.png)

## Targets and results

Figures from the release run, `signoff run signoff/alic.toml --release` on commit b6f3c50, whose build was made by `make signoff THREADS=8 SIGNOFF_FLAGS=--record` from a clean checkout of commit 1a24d76 with an empty `build/` (run record `runs/release.rst`; `runs/signoff.csv` holds that record run's figures). The two commits differ only in the recorded figures and the pictures. Timing is extracted, with 5% OCV and 10% on the macros, in all three modes.

| target (the specification's) | limit | measured |
|---|---|---|
| clock `clk_dp` | 1.0 GHz | worst setup slack +29.0 ps (func and capture, SS) |
| clock `clk_tx` | 819.2 MHz | met in every mode and corner |
| setup uncertainty | 30 ps `clk_dp`, 37 ps `clk_tx` | applied (sign-off `sdc` check passes) |
| hold uncertainty, hold at SS and FF | 8 ps | worst hold slack +7.6 ps (func, FF) |
| input delay | 400 ps `rx_*`, 650 ps `tx_*` | met, from the mean clock arrival |
| output delay | 450 ps `out_*`, 4.0 ns each way `ring_*` | met |
| insertion delay, `clk_dp` | at most 350 ps | 274.0 ps SS, 174.4 ps FF (func and capture) |
| insertion delay, `clk_tx` | at most 350 ps | 184.4 ps SS, 115.0 ps FF |
| skew, `clk_dp` / `clk_tx` | at most 80 ps | 19.6 / 8.3 ps SS, 16.7 / 7.2 ps FF |
| SLVT share | at most 25% of cells | 9.5% |
| static IR drop at SS | at most 3% per rail | VDD 1.82%, VSS 1.67% |
| latency, receive input to cancelled output | at most 10 `clk_dp` cycles | 8 |
| sustained throughput at 82% valid | 819.2 MS/s | 819.2 MS/s |
| size | about 50,000 placed cells planned, about 46,000 at `TAPS` = 2 after the size record | 45,806 placed, 42,700 after synthesis |
| outline | 52% starting utilization, die area 32,518 to 32,519 um2 | core 215.460 x 143.640 um, die 219.780 x 147.960 um (32,518.6 um2) |
| routing | signals M1 to M7, power M8 and M9 | 0 router violations, 0 DRC markers beyond the stock classes |

Power on the workload is 82.5 mW at SS, of which the macros take 63.6 mW by their Liberty views. Figures through the SRAM macros rest on their abstract, typical-only views and are estimates.

## Status

The release run gave **SIGNOFF PASS**: 30 checks passed in all three modes at SS, TT and FF, with the die-area goal and the 21 planted faults, and the rest had nothing to judge. Every own check of `make signoff` passed on the same build: the model tests and generated cases, the mutant answers, the floorplan and scan check, the OCC acceptance, TAPS 1 and 3 and four-state reset simulations, the scan shift simulation through all eight chains, the insertion and skew script, the SLVT count and the view checks. The RTL is frozen at commit 5713894, and `scripts/outline.py` gives the die of the locked die-area goal from its netlist. No item is pending.

Closed since the first sign-off:

- The FIFO macros have a power grid of their own, which took the VDD drop from 2.93% to 1.82% (`runs/drop_margin.rst`).
- The placement stages stop on a constraint that matches nothing, an unconstrained endpoint, an illegal macro or an unconnected supply, and every own check has a planted fault that it catches.
- Mutants 5 and 19 are killed by the bench, 13 and 91 by a unit test of the solver, and 14, 97 and 101 are proved equivalent (`tb/README.rst`). The sign-off draw counts only the bench: 28 of 30 over all modules and 16 of 20 in control logic.
- The hand-off views are built by make and held to the layout and the sign-off run by `make views-check`.

Open points, none of them a failing check:

- Every figure through the SRAM macros (their timing, their power and the drop at the macros) rests on abstract, typical-only views and is an estimate.
- The sign-off DRC judges a sample of the die's windows (66 of 330).
- The equivalence proofs hold `scan_en` low and do not look for glitches on clocks and resets. The scan path is covered by the scan shift simulation alone.
- Only `TAPS` = 2 is laid out. Synthesis alone (`make size`) gives a slack estimate of -6 ps at `TAPS` = 1, in the filter multipliers, and -93 ps at `TAPS` = 3, in the engine's gradient ring, against -56 ps at `TAPS` = 2, which closes after the layout. Neither width was taken through the layout.
- The adaptation run holds only the first branch's weights to the true leakage, because the third- and fifth-order terms are nearly collinear with the first. The residual power falls about 100-fold.
- Mutant 94 (the engine taking capture data of a ring read) survives. Its equivalence job and its model check ran out of time without a verdict.
- The Liberty views model `func` only, and the scan-output bounds are left out of them.
- `duplicates` lists repetition between the test benches' drivers (`tb/alic_tb.sv`, `tests/occ`, `tests/scan`, `tests/x_state`, `tests/taps`), within the frozen RTL's port lists and register fields, and between the mutant miters in `tests/mutants/` and the modules whose ports they repeat.

## Release 1.0

Release 1.0 is commit b6f3c50. `signoff run signoff/alic.toml --release` gave SIGNOFF PASS on it in 17 minutes, with the lock, the record comparison and all 21 faults. It judged the build of the record run, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` from a clean checkout of 1a24d76 with an empty `build/` (21 minutes, SIGNOFF PASS and every own check passed). The sign-off command refuses to record in a release run, so the figures are recorded in a run of their own. The figures above and in `doc/integration.rst` come from that run, and the path record in `runs/release.rst` from its timing reports. Every view is rebuilt from a clean checkout by

    make signoff THREADS=8
    make gds lef lib netlist spef sdc

which leave the views in `build/views/` (GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, and one SDC for each mode). `doc/integration.rst` is the reference for chip integration.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, bench and design checks, coverage and mutants, flow through placement with its stops, equivalence of the placed netlist, early sign-off, floorplan and scan check |
| `make test` | the reference model's own tests |
| `make finish` | synthesis, floorplan, power grid, placement, clock tree, routing, GDS |
| `make signoff` | ECO stage, the whole sign-off and every own check (`SIGNOFF_FLAGS=--record` to record the figures; a release is `signoff run signoff/alic.toml --release` after it) |
| `make gds lef lib netlist spef sdc` | the hand-off views under `build/views/` |
| `make views-check` | the views against the layout, the port budgets and the last sign-off run |
| `make occ taps xstate scan clocks vt mutants` | the own simulations, reports and mutant answers |
| `make size`, `make paths`, `make pictures` | the size record, the path record of the last sign-off run, the layout pictures |

The build needs the tools listed in [tools/README.rst](tools/README.rst), the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD and OpenSTA, SymbiYosys for two mutant proofs, KLayout's Python module, and the `signoff` command, which is the project's sign-off. `build/` is the output folder.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the macro simulation models |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact Python reference model and the generator of `tests/cases/` |
| `tests/` | model tests, generated vectors, OCC, TAPS, four-state and scan simulations, mutant answers and planted faults |
| `constraints/` | SDC of the `func`, `shift` and `capture` modes and the flow's own |
| `flow/` | layout scripts, one per stage, and the placement stops |
| `scripts/` | own checks and small scripts (outline, floorplan check, clock tree, Vt share, GDS merge, views, paths, pictures, drop map) |
| `signoff/` | sign-off configuration, the locked limits, the feed points and the planted faults |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
