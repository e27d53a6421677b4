# Osimo-ALIC

Osimo-ALIC (`alic`) is the adjacent leakage interference canceller of a DOCSIS 4.0 full-duplex cable modem receiver. It models the distortion that the upstream amplifier leaks into the four downstream OFDM channels beside the FDX band as a memory polynomial of the transmit signal, subtracts it from the received samples, and adapts its weights from captured blocks. It is one flat block in ASAP7 at 1.0 GHz, with about 46,500 placed cells and 12 SRAM macros. This is release 1.2.

![routed layout](doc/images/alic_routed.png)

## Targets and results

Release 1.2 is the RTL of release 1.1 with a clock gate at each of the 14 memory clock pins, laid out anew by the release flow in the frozen outline. The figures are those of the record run, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` from a clean checkout of commit 559cf76 with an empty `build/`, which built release 1.2 from its RTL and gave SIGNOFF PASS on `signoff/alic_lp.toml` (run record `runs/lp.rst`; `runs/signoff.csv` holds that run's figures). Timing is extracted, with 5% OCV and 10% on the macros, in all three modes.

| target (the specification's) | limit | measured, release 1.2 |
|---|---|---|
| clock `clk_dp` | 1.0 GHz | worst setup slack +26.4 ps (func and capture, SS) |
| clock `clk_tx` | 819.2 MHz | met in every mode and corner |
| setup uncertainty | 30 ps `clk_dp`, 37 ps `clk_tx` | applied (sign-off `sdc` check passes) |
| hold uncertainty, hold at SS and FF | 8 ps | worst hold slack +7.2 ps (func, FF) |
| input delay | 400 ps `rx_*`, 650 ps `tx_*` | met, from the mean clock arrival |
| output delay | 450 ps `out_*`, 4.0 ns each way `ring_*` | met |
| insertion delay, `clk_dp` | at most 350 ps | 287.5 ps SS, 179.5 ps FF (func and capture) |
| insertion delay, `clk_tx` | at most 350 ps | 190.8 ps SS, 115.8 ps FF |
| skew, `clk_dp` / `clk_tx` | at most 80 ps | 35.9 / 18.6 ps SS, 23.0 / 10.5 ps FF |
| SLVT share | at most 25% of cells | 7.5% |
| static IR drop at SS | at most 3% per rail | VDD 1.54%, VSS 1.44% |
| power on the workload at SS (release 1.2 goal) | at most 60.0 mW | 57.9 mW (estimate) |
| latency, receive input to cancelled output | at most 10 `clk_dp` cycles | 8 |
| sustained throughput at 82% valid | 819.2 MS/s | 819.2 MS/s |
| size | about 50,000 placed cells planned, about 46,000 at `TAPS` = 2 after the size record | 46,547 placed |
| outline | 52% starting utilization, die area 32,518 to 32,519 um2 | core 215.460 x 143.640 um, die 219.780 x 147.960 um (32,518.6 um2) |
| routing | signals M1 to M7, power M8 and M9 | 0 router violations, 0 DRC markers beyond the stock classes |

The insertion and skew figures count every register and memory clock pin behind each OCC, through the memory clock gates. The memory pins arrive last, 10 to 21 ps after their leaf buffers, which is most of the skew.

### Power before and after

Sign-off's power report of the workload run at SS, by part (`make power-breakdown`). Every memory figure is the macro's Liberty power, and the limits add a fixed estimate of 25.0 mW for the macros on top. The block adapting is the bench's `adaptation` run on the same databases (`signoff/alic_eco1_adapting.toml` and `signoff/alic_lp_adapting.toml`, run with `--only power`).

| part | release 1.1 | release 1.2 | adapting, 1.1 | adapting, 1.2 |
|---|---|---|---|---|
| capture memories (8) | 22.55 mW | 1.03 mW | 22.57 mW | 1.56 mW |
| weight memories (2) | 6.00 mW | 4.69 mW | 5.67 mW | 0.86 mW |
| FIFO memories (2) | 10.07 mW | 8.28 mW | 10.05 mW | 1.38 mW |
| flops, clock tree and gates, other logic | 18.99 mW | 18.86 mW | 18.34 mW | 18.23 mW |
| per-macro estimate | 25.00 mW | 25.00 mW | 25.00 mW | 25.00 mW |
| total | 82.62 mW | 57.86 mW | 81.63 mW | 47.04 mW |

Every saving is an estimate. The memories' abstract views charge a disabled clock edge like an enabled one, and a real memory draws less on a disabled edge, so it saves less from a gate than these figures say. Of the memories' 14.0 mW in release 1.2, 1.55 mW is leakage, which no gate removes.

## What changed since release 1.1

- Each memory wrapper drives its macro's clock pin through the project's clock-gate wrapper, enabled by the macro's own enable (`ce_in`, or `ren_in` on `rclk` and `wen_in` on `wclk`), with `scan_en` as the test enable (Osimo-ALIC specification, Memory clock gates). The function and the ports are those of release 1.1, and no timing exception was added. The design review table has the change's two review cases.
- The change is a new layout of the whole block with the release flow, in the frozen outline with the same pins, macro places and power grid. The placement script puts each gate beside its macro's clock pin, and the clock tree stage hangs it on the register tree as a tree node, sized up to `ICGx5`, so that its memory pin is balanced with the registers (`runs/lp.rst`).
- A new own simulation counts every rising edge at the 14 memory clock pins against the macro's enable in workload traffic with engine blocks (`make gates`). It kills the one gate mutant of the sign-off draw, and a gate with its enable tied high is a planted fault.
- Two new own simulations close the mute gaps of release 1.1 (`make mute`): `cancel_en` = 0 overrides set mute bits, and channels 2 and 3 adapt while muted with captured residuals and weights equal to an unmuted copy. Both pass on the RTL of releases 1.1 and 1.2.
- The hand-off constraints come as one file per mode and corner, each with the reference register that sign-off takes at that corner. One file per mode came 1.08 ps off sign-off at FF on this layout.

## Status

The record run gave **SIGNOFF PASS** on `signoff/alic_lp.toml`: 29 checks passed in all three modes at SS, TT and FF, with the power goal of release 1.2 and the 19 planted faults of a non-release run. Every own check of `make signoff` passed on the same build: the model tests and generated cases, the mutant answers on the release's RTL, the floorplan and scan check, the OCC acceptance, TAPS 1 and 3 and four-state reset simulations, the scan shift simulation through all eight chains of the placed netlist, the insertion and skew script, the SLVT count, the memory clock gate simulation, the two mute simulations and the view checks (129 of 129). The release run on commit 21feaca gave SIGNOFF PASS with the lock, the record comparison and all 25 planted faults (section Release 1.2). `make ci` passed from a clean checkout of 559cf76 with an empty `HOME` in 15 minutes. No item is pending.

Releases 1.0 and 1.1 still build as released: their final DEF and GDS from a clean checkout of 559cf76 are bit-identical to those of a build of 77d4e6f (`runs/lp.rst`). Their whole sign-off configurations stay runnable (`make signoff-1.0`, `make signoff-1.1`) but were not run whole for this release.

Open points, none of them a failing check:

- Every figure through the SRAM macros (their timing, their power and the drop at the macros) rests on abstract, typical-only views and is an estimate. The power saving of the gates in particular is larger in these views than in a real memory.
- The skew of `clk_dp` is 35.9 ps at SS, against 19.6 ps in release 1.1, because the memory pins arrive 10 to 21 ps after their leaf buffers' outputs. It meets the 80 ps of the specification.
- The RTL instantiates `ICGx2` memory clock gates, and the clock tree stage sizes them up to `ICGx5`. The project's own equivalence jobs prove the synthesized and the placed netlist, which still carry `ICGx2`, and sign-off proves the final netlist equal to the synthesized one.
- The memory clock gate simulation runs on the RTL alone, not on the netlists.
- The sign-off DRC judges a sample of the die's windows.
- The equivalence proofs hold `scan_en` low and do not look for glitches on clocks and resets. The scan path is covered by the scan shift simulation alone.
- Sign-off's comparison of the netlist with the RTL rests 1,562 of its 28,312 compare points (registers of the engine's correlation ring) on 20,000 random cycles. The project's own equivalence job of the placed netlist, part of `make ci`, proves it equal to the RTL with `scan_en` low.
- Only `TAPS` = 2 is laid out. Synthesis alone (`make size`) gives a slack estimate of -6 ps at `TAPS` = 1 and -93 ps at `TAPS` = 3, against -56 ps at `TAPS` = 2, which closes after the layout.
- The adaptation run holds only the first branch's weights to the true leakage, because the third- and fifth-order terms are nearly collinear with the first.
- The bench runs take about 42 s together, over the 40 s that the sign-off command asks for, which slows its gate-level simulation and mutant checks.
- The mute bypass simulation stops both sample streams around each `CTRL` write, so a write in mid-traffic is not tested there.
- The proof of mutant 94 follows the mutant through two flags in place of a second copy of the engine, and its make rule checks that the patch writes the line that the flags follow.
- `duplicates` lists repetition between the test benches' drivers (the mute and gate simulations repeat the bench's), within the frozen RTL's port lists and register fields, between the mutant proofs and the modules whose ports they repeat, between the mute model test and the cases test, and between the ECO scripts and the frozen scan and finish scripts, which stay as they are.

## RTL of each release

| release | RTL | plain files |
|---|---|---|
| 1.0 | `rtl/` as committed | `rtl/` |
| 1.1 | `rtl/` with `eco/eco1_rtl.patch` | `make eco1-src`, into `build/eco1/src/rtl/` |
| 1.2 | `rtl/` with `eco/eco1_rtl.patch` and `lp/clock_gates.patch` | `make lp-src`, into `build/lp/src/rtl/` |

`rtl/` stays the frozen RTL of release 1.0, so that every release rebuilds from the same files. `make lp-src` applies both patches in order to a copy and leaves release 1.2's RTL there as plain SystemVerilog files, with its file list `build/lp/src/alic.f`.

## Release 1.2

Release 1.2 is commit 21feaca. `signoff run signoff/alic_lp.toml --release -j 8` gave SIGNOFF PASS on it, with 30 checks passed, the lock, the record comparison (17 of 17) and all 25 planted faults (21 minutes). It judged the build of the record run of 559cf76 (27 minutes, SIGNOFF PASS and every own check passed). The two commits differ only in the recorded figures, the pictures and the documents.

Every view is rebuilt from a clean checkout by

    make signoff THREADS=8
    make gds lef lib netlist spef sdc

which leave the views of the release 1.2 database in `build/views/` (GDS, LEF abstract, Liberty and SDC of each mode at SS, TT and FF, netlist and SPEF). `doc/integration.rst` is the reference for chip integration.

## Release 1.1

Release 1.1 is commit d265095, release 1.0 with ECO 1 (the per-channel mute) laid into its routed database (`runs/eco1.rst`). `signoff run signoff/alic_eco1.toml --release` gave SIGNOFF PASS on it, with the lock, the record comparison and all 22 planted faults. It judged the build of the record run of 9cfd048 (setup +28.7 ps, hold +7.6 ps, 82.6 mW, 46,093 placed cells).

## Release 1.0

Release 1.0 is commit b6f3c50, whose release run gave SIGNOFF PASS on `signoff/alic.toml` (`runs/release.rst`). A later `make signoff` from a clean checkout of its README's commit, e269c7f, reproduced every figure but ended SIGNOFF FAIL on two planted faults, because their netlist was not yet built when the run copied the project, and on the model tests, because pytest was not installed. Both causes were fixed in release 1.1.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command, on release 1.2: model tests, bench and design checks, coverage and mutants, memory clock gate and mute simulations, flow through placement with its stops, equivalence of the placed netlist, early sign-off, floorplan and scan check |
| `make test` | the reference model's own tests |
| `make finish` | synthesis, floorplan, power grid, placement, clock tree, routing, GDS |
| `make signoff` | release 1.2's flow, the whole sign-off of `signoff/alic_lp.toml`, every own check and the view checks (`SIGNOFF_FLAGS=--record` to record the figures; a release is `signoff run signoff/alic_lp.toml --release` after it) |
| `make signoff-1.1`, `make signoff-1.0` | the same for release 1.1 with `signoff/alic_eco1.toml`, and for release 1.0 with `signoff/alic.toml` |
| `make lp` | release 1.2's RTL, synthesis and flow, into `build/lp/` |
| `make eco1` | ECO 1 on the release 1.0 database, into `build/eco1/` |
| `make gds lef lib netlist spef sdc` | the hand-off views under `build/views/` |
| `make views-check` | the views against the layout, the port budgets and the last sign-off run |
| `make occ taps xstate scan gates mute clocks vt mutants` | the own simulations, reports and mutant answers |
| `make size`, `make paths`, `make power-breakdown`, `make pictures` | the size record, the path record and the power by part of the last sign-off run, the layout pictures |

The build needs the tools listed in [tools/README.rst](tools/README.rst), the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD and OpenSTA, SymbiYosys for three mutant proofs, GNU patch, Python 3 with pytest, NumPy and KLayout's module (`python3 -m pip install pytest numpy klayout`; `make python-packages` names what is missing), and the `signoff` command, which is the project's sign-off. `build/` is the output folder.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the macro simulation models |
| `tb/` | the self-checking top-level testbench of release 1.0, which `eco/eco1_bench.patch` extends for releases 1.1 and 1.2 |
| `eco/` | the RTL and testbench patches of ECO 1 |
| `lp/` | the RTL patch of release 1.2 (memory clock gates) |
| `model/` | the bit-exact Python reference model and the generator of `tests/cases/` |
| `tests/` | model tests, generated vectors, OCC, TAPS, four-state, scan, memory clock gate and mute simulations, mutant answers and planted faults |
| `constraints/` | SDC of the `func`, `shift` and `capture` modes and the flow's own |
| `flow/` | layout scripts, one per stage, the ECO 1 stage, and the placement stops |
| `scripts/` | own checks and small scripts (outline, floorplan check, clock tree, Vt share, GDS merge, views, paths, pictures, drop map) |
| `signoff/` | sign-off configuration, the locked limits, the feed points and the planted faults |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs, a record of each run that decided something, the ECO 1 record and the release 1.2 record |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
