# Osimo-ALIC

Osimo-ALIC (`alic`) is the adjacent leakage interference canceller of a DOCSIS 4.0 full-duplex cable modem receiver. It models the distortion that the upstream amplifier leaks into the four downstream OFDM channels beside the FDX band as a memory polynomial of the transmit signal, subtracts it from the received samples, and adapts its weights from captured blocks. It is one flat block in ASAP7 at 1.0 GHz, with about 47,000 placed cells and 12 SRAM macros. Release 1.3 is the signed-off release, and the figures below are its own. Release 1.4, the 1.1 GHz speed grade, is in progress and not signed off (section Release 1.4).

![routed layout](doc/images/alic_routed.png)

## Targets and results

Release 1.3 is release 1.2's function with a pool of spare cells and eight metal-programmable revision cells in its base layers, and ECO 2, a change of metal alone on that base, which sets the version byte of `ID` to 0x13. The figures are those of the record run, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` from a clean checkout of commit 44fbb8c with an empty `build/`, which built the base and ECO 2 from the RTL and gave SIGNOFF PASS on `signoff/alic_spares.toml` and on `signoff/alic_eco2.toml` (run records `runs/spares.rst` and `runs/eco2.rst`; `runs/signoff.csv` holds that run's figures). The ECO 2 database and the base give the same figures. Timing is extracted, with 5% OCV and 10% on the macros, in all three modes.

| target (the specification's) | limit | measured, release 1.3 |
|---|---|---|
| clock `clk_dp` | 1.0 GHz | worst setup slack +24.8 ps (func and capture, SS) |
| clock `clk_tx` | 819.2 MHz | met in every mode and corner |
| setup uncertainty | 30 ps `clk_dp`, 37 ps `clk_tx` | applied (sign-off `sdc` check passes) |
| hold uncertainty, hold at SS and FF | 8 ps | worst hold slack +8.5 ps (func, FF) |
| input delay | 400 ps `rx_*`, 650 ps `tx_*` | met, from the mean clock arrival |
| output delay | 450 ps `out_*`, 4.0 ns each way `ring_*` | met |
| insertion delay, `clk_dp` | at most 350 ps | 291.1 ps SS, 183.9 ps FF (func and capture) |
| insertion delay, `clk_tx` | at most 350 ps | 190.6 ps SS, 114.2 ps FF |
| skew, `clk_dp` / `clk_tx` | at most 80 ps | 35.0 / 20.5 ps SS, 26.0 / 11.8 ps FF |
| SLVT share | at most 25% of cells | 9.1% (9.2% without the spare pool) |
| static IR drop at SS | at most 3% per rail | VDD 1.55%, VSS 1.47% |
| power on the workload at SS (goal from release 1.2) | at most 60.0 mW | 57.8 mW (estimate), of which the spare pool 0.02 mW |
| latency, receive input to cancelled output | at most 10 `clk_dp` cycles | 8 |
| sustained throughput at 82% valid | 819.2 MS/s | 819.2 MS/s |
| size | about 50,000 placed cells planned, about 46,000 at `TAPS` = 2 after the size record | 47,019 placed, 46,551 without the 468 spare cells |
| outline | 52% starting utilization, die area 32,518 to 32,519 um2 | core 215.460 x 143.640 um, die 219.780 x 147.960 um (32,518.6 um2) |
| routing | signals M1 to M7, power M8 and M9 | 0 router violations, 0 DRC markers beyond the stock classes |

The insertion and skew figures count every register, spare flop and memory clock pin behind each OCC, through the memory clock gates. The memory pins arrive last, which is most of the skew.

ECO 2 against the base, from the same run's sign-off of `signoff/alic_eco2.toml`:

| ECO 2 goal or frozen item | limit | measured |
|---|---|---|
| cells added, removed, moved, resized | 0 each | 0, 0, 0, 0 |
| nets rerouted | at most the 2 nets of the changed bits | 2 |
| base layers, ports, pins, pin order, outline | unchanged | unchanged |
| M4 to M9 and V3 to V9 | unchanged | unchanged (the new wiring is on M2 and M3, with V1, V2 and the M1 via landings) |
| `ID` after reset | 0x0A11_1302 | read so by the patched bench and the four-state simulation |

The spare pool is 36 clusters on an 8 x 5 grid, each of two NAND2, two NOR2, two INV, one AOI22, one OAI22, one XOR2, one BUFx4, one scan flop and a TIELO and TIEHI, with every standard cell within 22.0 um of a cluster (at most 30 um). `runs/spares.rst` has its picture, and `runs/spares_table.rst` lists every spare and revision cell with its place.

### Power by part

Sign-off's power report of the workload run at SS, by part (`make power-breakdown`). Every memory figure is the macro's Liberty power, and the limits add a fixed estimate of 25.0 mW for the macros on top. Release 1.2's memory clock gates took the block from 82.6 to 57.9 mW (`runs/lp.rst`).

| part | release 1.1 | release 1.2 | release 1.3 |
|---|---|---|---|
| capture memories (8) | 22.55 mW | 1.03 mW | 1.03 mW |
| weight memories (2) | 6.00 mW | 4.69 mW | 4.61 mW |
| FIFO memories (2) | 10.07 mW | 8.28 mW | 8.28 mW |
| flops, clock tree and gates, other logic | 18.99 mW | 18.86 mW | 18.85 mW |
| spare pool (468 cells) | | | 0.02 mW |
| per-macro estimate | 25.00 mW | 25.00 mW | 25.00 mW |
| total | 82.62 mW | 57.86 mW | 57.79 mW |

Every memory figure is an estimate. The memories' abstract views charge a disabled clock edge like an enabled one, and a real memory draws less on a disabled edge, so it saves less from a gate than these figures say.

## What changed since release 1.2

- Bits 15:8 of `ID` come from eight revision cells, each a kept `TIEHI` and `TIELO` with the bit's net on one of them (`spares/revision_cells.patch` on release 1.2's RTL). The base reads 0x01 there, as every earlier release does, and the function is unchanged (Osimo-ALIC specification, Spare and revision cells).
- The base is laid out anew by the release flow with a pool of 468 spare cells in 36 clusters, inserted after the first global placement. The gates and ties of the pool are tied off and `dont_touch`, and each spare flop is clocked by its region's clock as a sink of the tree and stitched into a scan chain. The pool is counted apart in the size, Vt and power records, and the floorplan and scan check holds it (`runs/spares.rst`).
- ECO 2 moves revision bits 1 and 4 from their `TIELO` to their `TIEHI` on the routed base by new wiring on M2 and M3 alone, routed in a session of its own with every other net held, and spliced into the base (`flow/eco2.tcl`, `runs/eco2.rst`). `ID` reads 0x0A11_1302. The bench runs with `eco/eco2_bench.patch`, which changes only the expected `ID`.
- The four-state simulation takes each release's version byte from make, so that one test serves every release.
- `make signoff` signs off the base and then ECO 2, one whole sign-off run at a time, and makes the hand-off views from the ECO 2 database.
- The design review table has the release's four review cases (S-1 to S-4).

## Status

The record run gave **SIGNOFF PASS** on `signoff/alic_spares.toml` (the base, 29 checks passed) and on `signoff/alic_eco2.toml` (ECO 2, 30 checks passed, the frozen table and ECO goals among them), in all three modes at SS, TT and FF, with the power goal of release 1.2 and the planted faults of a non-release run. Every own check of `make signoff` passed on both databases: the model tests and generated cases, the mutant answers on the release's RTL, the floorplan and scan check with the spare pool and revision cells, the OCC acceptance, TAPS 1 and 3 and four-state reset simulations (version byte 0x01 on the base, 0x13 on ECO 2), the scan shift simulation through all eight chains, the insertion and skew script, the SLVT count, the memory clock gate simulation and the two mute simulations. The view checks passed 129 of 129 on the ECO 2 database. The release run on commit 343e934 gave SIGNOFF PASS with the lock, the record comparison and all 26 planted faults (section Release 1.3). `.ci/run`, which runs `make ci`, passed from clean checkouts of 4d13478 and 71453f1 with an empty `HOME`, in 14 minutes each. No item is pending.

Releases 1.0, 1.1 and 1.2 still build as released: their final DEF and GDS from the record run's checkout are bit-identical to those of a build of ffde741, the last commit of release 1.2 (`runs/spares.rst`). Their whole sign-off configurations stay runnable (`make signoff-1.2`, `make signoff-1.1`, `make signoff-1.0`) but were not run whole for this release.

Open points, none of them a failing check:

- Every figure through the SRAM macros (their timing, their power and the drop at the macros) rests on abstract, typical-only views and is an estimate.
- The release 1.3 database is made from a DEF, which carries no `dont_touch` marks, so a later change must mark the spare gates and the revision ties again before any repair (Integration notes, Spare and revision cells). The spare flops are not `dont_touch` in any database, because such a flop stops the tree builder.
- ECO 2 changes M1 at the landing of a via on each new tie pin, so M1 is not among the layers that the frozen check holds.
- The floorplan and scan check derives the expected number of clusters with the same grid and drop rule as the placement script, so it holds the pool to that rule rather than to a count of its own. ECO 2 takes the wanted version byte from the revision constant of the patched RTL by a text match, and stops when no bit would change.
- The skew of `clk_dp` is 35.0 ps at SS, against 19.6 ps in release 1.1, because the memory pins arrive after their leaf buffers' outputs. It meets the 80 ps of the specification.
- The RTL instantiates `ICGx2` memory clock gates, and the clock tree stage sizes them up to `ICGx5`. The project's own equivalence jobs prove the synthesized and the placed netlist, which still carry `ICGx2`, and sign-off proves the final netlist equal to the synthesized one.
- The memory clock gate simulation runs on the RTL alone, not on the netlists.
- The sign-off DRC judges a sample of the die's windows.
- The equivalence proofs hold `scan_en` low and do not look for glitches on clocks and resets. The scan path is covered by the scan shift simulation alone.
- Sign-off's comparison of the netlist with the RTL rests 1,564 of its 28,339 compare points (registers of the engine's correlation ring) on 20,000 random cycles. The project's own equivalence job of the placed netlist, part of `make ci`, proves it equal to the RTL with `scan_en` low.
- Only `TAPS` = 2 is laid out. Synthesis alone (`make size`) gives a slack estimate of -6 ps at `TAPS` = 1 and -93 ps at `TAPS` = 3, against -56 ps at `TAPS` = 2, which closes after the layout.
- The adaptation run holds only the first branch's weights to the true leakage, because the third- and fifth-order terms are nearly collinear with the first.
- The bench runs take about 42 s together, over the 40 s that the sign-off command asks for, which slows its gate-level simulation and mutant checks.
- The mute bypass simulation stops both sample streams around each `CTRL` write, so a write in mid-traffic is not tested there.
- The proof of mutant 94 follows the mutant through two flags in place of a second copy of the engine, and its make rule checks that the patch writes the line that the flags follow.
- `duplicates` lists repetition between the test benches' drivers, within the frozen RTL's port lists and register fields, between the mutant proofs and the modules whose ports they repeat, between the mute model test and the cases test, between the ECO scripts and the frozen scan and finish scripts, which stay as they are, and between ECO 2's finishing script and the frozen finish script.

## RTL of each release

| release | RTL | plain files |
|---|---|---|
| 1.0 | `rtl/` as committed | `rtl/` |
| 1.1 | `rtl/` with `eco/eco1_rtl.patch` | `make eco1-src`, into `build/eco1/src/rtl/` |
| 1.2 | `rtl/` with `eco/eco1_rtl.patch` and `lp/clock_gates.patch` | `make lp-src`, into `build/lp/src/rtl/` |
| 1.3 base | release 1.2's patches and `spares/revision_cells.patch` | `make spares-src`, into `build/spares/src/rtl/` |
| 1.3 | the base's patches and `eco/eco2_rtl.patch` | `make eco2-src`, into `build/eco2/src/rtl/` |

`rtl/` stays the frozen RTL of release 1.0, so that every release rebuilds from the same files. Each target applies the patches in order to a copy and leaves that release's RTL there as plain SystemVerilog files, with its file list (`build/eco2/src/alic.f` for release 1.3).

## Release 1.4 (in progress)

Release 1.4 closes the same block with `clk_dp` at 1.1 GHz (0.909 ns) and `clk_tx` at 901.12 MHz (1.1097 ns), 901.12 MS/s at the same latency, in the same outline and slot. It is not signed off. Make's default release is now 1.4, so `make signoff` builds and judges it; `make signoff-1.3` signs off release 1.3.

Done so far: the specification, interface and design review of the grade; the grade's constraints (`constraints/fast/`, generated); `signoff/alic_fast.toml` with the locked limits; the grade's patches of the version byte, the bench's expected `ID` and the design description (periods and a bench precision of 100 fs); the grade's build in `build/fast/`; and the hand-off views, which follow the release's constraints and limits. The release 1.3 layout timed at the new periods misses on 441 endpoints, and release 1.3's RTL with only the version byte changed, synthesized and laid out against the grade's constraints, met the grade at sign-off: setup +33.7 ps, hold +7.3 ps, 63.89 mW against 66.0, 901.2 MS/s, latency 8, SLVT 15.7% (a whole run on the build of commit 3651e8f, every check passed but the record and four planted faults, two of them fixed since and two artefacts of that run). `runs/fast.rst` has the record so far. `make ci` on release 1.4 passed with an empty `HOME` from clean checkouts of 01ffd74 and 9d352cc (9 minutes each).

The own simulations now take the grade's periods at 100 fs for release 1.4 (OCC, four-state with version byte 0x14, TAPS, scan, mute, memory clock gates) and pass there and on release 1.3, where their waveforms are unchanged. A new own check wraps the locked bench's workload run and reads the FIFO level and restart causes. It passes at 100 fs, with the level at 35 to 36 words from lock to end and no count, and fails at 1 ps, where the FIFO overflows 29.8 us after lock. These simulations repeat the same block of clock generation, which `duplicates` lists.

Open for release 1.4: the RTL changes of the closure order and their gains, release 1.3's pin places (81 pins moved in this layout), the answer to mutant 105 of the grade's draw, the record and release runs, and the comparison of releases 1.0 to 1.3 with a build of fe94bd8.

## Release 1.3

Release 1.3 is commit 343e934, ECO 2 on the base. `signoff run signoff/alic_eco2.toml --release -j 8` gave SIGNOFF PASS on it, with 31 checks passed, the lock, the frozen table and ECO goals, the record comparison (17 of 17) and all 26 planted faults (31 minutes). It judged the build of the record run of 44fbb8c (50 minutes, SIGNOFF PASS on the base and on ECO 2, and every own check passed). `signoff run signoff/alic_spares.toml --release -j 8` on the same commit and build also gave SIGNOFF PASS for the base, with 30 checks passed, the record comparison (17 of 17) and all 26 planted faults (29 minutes). The two commits differ only in the recorded figures, the pictures and the documents.

Every view is rebuilt from a clean checkout by

    make signoff-1.3 THREADS=8
    make RELEASE=1.3 gds lef lib netlist spef sdc

which leave the views of the release 1.3 database (ECO 2) in `build/views/` (GDS, LEF abstract, Liberty and SDC of each mode at SS, TT and FF, netlist and SPEF). `doc/integration.rst` is the reference for chip integration, and its section Spare and revision cells says how a later change of metal alone uses the pool.

## Release 1.2

Release 1.2 is commit 21feaca, release 1.1's RTL with a clock gate at each of the 14 memory clock pins, laid out anew (`runs/lp.rst`). `signoff run signoff/alic_lp.toml --release -j 8` gave SIGNOFF PASS on it, with the lock, the record comparison (17 of 17) and all 25 planted faults. It judged the build of the record run of 559cf76 (setup +26.4 ps, hold +7.2 ps, 57.9 mW, 46,547 placed cells).

## Release 1.1

Release 1.1 is commit d265095, release 1.0 with ECO 1 (the per-channel mute) laid into its routed database (`runs/eco1.rst`). `signoff run signoff/alic_eco1.toml --release` gave SIGNOFF PASS on it, with the lock, the record comparison and all 22 planted faults. It judged the build of the record run of 9cfd048 (setup +28.7 ps, hold +7.6 ps, 82.6 mW, 46,093 placed cells).

## Release 1.0

Release 1.0 is commit b6f3c50, whose release run gave SIGNOFF PASS on `signoff/alic.toml` (`runs/release.rst`). A later `make signoff` from a clean checkout of its README's commit, e269c7f, reproduced every figure but ended SIGNOFF FAIL on two planted faults, because their netlist was not yet built when the run copied the project, and on the model tests, because pytest was not installed. Both causes were fixed in release 1.1.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command, on the default release (1.4; `RELEASE=1.3` for release 1.3): model tests, bench and design checks, coverage and mutants, memory clock gate and mute simulations, flow through placement with its stops and the spare pool, equivalence of the placed netlist, early sign-off, floorplan and scan check |
| `make test` | the reference model's own tests |
| `make finish` | synthesis, floorplan, power grid, placement, clock tree, routing, GDS |
| `make signoff` | release 1.4 (in progress): its flow, the whole sign-off of `signoff/alic_fast.toml`, every own check and the view checks |
| `make signoff-1.3` | release 1.3: the base's flow and ECO 2, the whole sign-off of `signoff/alic_spares.toml` and then of `signoff/alic_eco2.toml`, every own check on each, and the view checks on ECO 2 (`SIGNOFF_FLAGS=--record` to record the figures; a release is `signoff run signoff/alic_eco2.toml --release` after it) |
| `make signoff-1.2`, `make signoff-1.1`, `make signoff-1.0` | the same for release 1.2 with `signoff/alic_lp.toml`, release 1.1 with `signoff/alic_eco1.toml`, and release 1.0 with `signoff/alic.toml` |
| `make fast`, `make fast-endpoints`, `make fast-constraints` | release 1.4's RTL, synthesis and flow into `build/fast/`; its failing endpoints by unit at a stage (`ENDPOINT_STAGE`, `ENDPOINT_MARGIN` in ps); and the check that the grade's generated constraints are current |
| `make spares`, `make eco2` | the release 1.3 base (RTL, synthesis and flow with the pool, into `build/spares/`), and ECO 2 on it (into `build/eco2/`) |
| `make lp` | release 1.2's RTL, synthesis and flow, into `build/lp/` |
| `make eco1` | ECO 1 on the release 1.0 database, into `build/eco1/` |
| `make gds lef lib netlist spef sdc` | the hand-off views under `build/views/` |
| `make views-check` | the views against the layout, the port budgets and the last sign-off run |
| `make occ taps xstate scan gates mute clocks vt mutants` | the own simulations, reports and mutant answers |
| `make size`, `make paths`, `make power-breakdown`, `make pictures`, `make spare-table` | the size record, the path record and the power by part of the last sign-off run, the layout pictures, the table of spare and revision cells |

The build needs the tools listed in [tools/README.rst](tools/README.rst), the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD and OpenSTA, SymbiYosys for three mutant proofs, GNU patch, Python 3 with pytest, NumPy and KLayout's module (`python3 -m pip install pytest numpy klayout`; `make python-packages` names what is missing), and the `signoff` command, which is the project's sign-off. `build/` is the output folder.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the macro simulation models |
| `tb/` | the self-checking top-level testbench of release 1.0, which `eco/eco1_bench.patch` extends for releases 1.1 to 1.3, and `eco/eco2_bench.patch` gives release 1.3's `ID` |
| `eco/` | the RTL and testbench patches of ECO 1 and ECO 2 |
| `spares/` | the RTL patch of the release 1.3 base (revision cells) |
| `lp/` | the RTL patch of release 1.2 (memory clock gates) |
| `model/` | the bit-exact Python reference model and the generator of `tests/cases/` |
| `tests/` | model tests, generated vectors, OCC, TAPS, four-state, scan, memory clock gate and mute simulations, mutant answers and planted faults |
| `constraints/` | SDC of the `func`, `shift` and `capture` modes and the flow's own |
| `flow/` | layout scripts, one per stage, the spare pool of the release 1.3 base, the ECO 1 and ECO 2 stages, and the placement stops |
| `scripts/` | own checks and small scripts (outline, floorplan check, clock tree, Vt share, GDS merge, views, paths, pictures, drop map) |
| `signoff/` | sign-off configuration, the locked limits, the feed points and the planted faults |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs, a record of each run that decided something, the records of ECO 1, release 1.2, the release 1.3 base and ECO 2, and the generated table of spare and revision cells |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
