# Osimo-ALIC

Osimo-ALIC (`alic`) is the adjacent leakage interference canceller of a DOCSIS 4.0 full-duplex cable modem receiver. It models the distortion that the upstream amplifier leaks into the four downstream OFDM channels beside the FDX band as a memory polynomial of the transmit signal, subtracts it from the received samples, and adapts its weights from captured blocks. It is one flat block in ASAP7 with about 48,000 placed cells and 12 SRAM macros. Three releases of the same function are current: release 1.3 at 1.0 GHz, release 1.4 at 1.1 GHz in the same outline, and release 1.5, release 1.3 at 1.0 GHz in an outline a fifth smaller. Release 1.5 is the newest signed-off release, and the figures below are its own unless a column says otherwise.

![routed layout of release 1.5](doc/images/alic_compact_routed.png)

## Targets and results

Release 1.5 is the compact outline: a die of 197.100 x 132.840 um (26,182.8 um2, 19.5% less than release 1.3's 32,518.6 um2) with the function, clocks, constraints, ports and pin edges, macros, spare pool and revision cells of release 1.3, built from release 1.3's RTL with version byte 0x15 and laid out anew in a floorplan designed for the smaller core (`runs/compact.rst`). The figures are those of its record run, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` from a clean checkout of commit 57f8503 with an empty `build/`, which built the release from the RTL and gave SIGNOFF PASS on `signoff/alic_compact.toml` (`runs/signoff.csv` holds that run's figures). Timing is extracted, with 5% OCV and 10% on the macros, in all three modes. The release 1.3 column is that release's record run.

| target (the specification's) | limit | measured, release 1.5 | release 1.3 |
|---|---|---|---|
| outline | die area 26,182 to 26,183 um2 (32,518 to 32,519 um2 for release 1.3) | die 197.100 x 132.840 um (26,182.8 um2), core 192.780 x 128.520 um | die 219.780 x 147.960 um (32,518.6 um2) |
| clock `clk_dp` | 1.0 GHz (1.0 ns) | worst setup slack +33.6 ps (func and capture, SS) | +24.8 ps |
| clock `clk_tx` | 819.2 MHz (1.2207 ns) | met in every mode and corner | met |
| setup uncertainty | 30 ps `clk_dp`, 37 ps `clk_tx` | applied (sign-off `sdc` check passes) | applied |
| hold uncertainty, hold at SS and FF | 8 ps | worst hold slack +8.7 ps (shift, FF) | +8.5 ps |
| input delay | 400 ps `rx_*`, 650 ps `tx_*` | met, from the mean clock arrival | met |
| output delay | 450 ps `out_*`, 4.0 ns each way `ring_*` | met | met |
| crossings, resets and untimed ports | `set_max_delay` at most 1.0 ns | 1.0 ns, 43 exceptions, each with its reason | the same |
| insertion delay, `clk_dp` | at most 350 ps | 291.2 ps SS, 179.7 ps FF (func and capture) | 291.1 ps, 183.9 ps |
| insertion delay, `clk_tx` | at most 350 ps | 186.2 ps SS, 116.5 ps FF | 190.6 ps, 114.2 ps |
| skew, `clk_dp` / `clk_tx` | at most 80 ps | 35.6 / 18.8 ps SS, 21.0 / 18.2 ps FF | 35.0 / 20.5 ps, 26.0 / 11.8 ps |
| SLVT share | at most 25% of cells | 8.3% (8.4% without the spare pool), LVT 19.0% | 9.1% |
| static IR drop at SS | at most 3% per rail | VDD 1.57%, VSS 1.49% (estimate) | 1.55%, 1.47% |
| power on the workload at SS | at most 60.0 mW | 57.8 mW (estimate), of which the spare pool 0.02 mW | 57.8 mW |
| latency, receive input to cancelled output | at most 10 `clk_dp` cycles | 8 | 8 |
| sustained throughput at 82% valid | at least 819.2 MS/s | 819.2 MS/s | 819.2 MS/s |
| size | about 50,000 placed cells planned | 47,159 placed, 46,691 without the 468 spare cells | 47,019 |
| pins and macros | release 1.3's edges, layers and order | all 188 pins on release 1.3's edges and layers in its order along each edge, 12 macros in the compact floorplan | pins and macros of release 1.0 |
| routing | signals M1 to M7, power M8 and M9 | 0 router violations, 0 DRC markers beyond the stock classes, 326,716 um of wire | 313,222 um of wire |

The insertion and skew figures count every register, spare flop and memory clock pin behind each OCC, through the memory clock gates.

The spare pool is release 1.3's, on the same 8 x 5 grid set over the compact core: 36 clusters, each of two NAND2, two NOR2, two INV, one AOI22, one OAI22, one XOR2, one BUFx4, one scan flop and a TIELO and TIEHI, with every standard cell within 23.5 um of a cluster on legal places (at most 30 um). The eight revision cells read 0x15.

### Power by part

Sign-off's power report of the workload run at SS, by part (`make power-breakdown`). Every memory figure is the macro's Liberty power, and the limits add a fixed estimate for the macros on top, 25.0 mW at 1.0 GHz and 27.5 mW for the 1.1 GHz grade. Release 1.2's memory clock gates took the block from 82.6 to 57.9 mW (`runs/lp.rst`).

| part | release 1.1 | release 1.2 | release 1.3 | release 1.4 | release 1.5 |
|---|---|---|---|---|---|
| capture memories (8) | 22.55 mW | 1.03 mW | 1.03 mW | 1.03 mW | 1.03 mW |
| weight memories (2) | 6.00 mW | 4.69 mW | 4.61 mW | 5.02 mW | 4.61 mW |
| FIFO memories (2) | 10.07 mW | 8.28 mW | 8.28 mW | 9.00 mW | 8.28 mW |
| flops, clock tree and gates, other logic | 18.99 mW | 18.86 mW | 18.85 mW | 20.87 mW | 18.87 mW |
| spare pool (468 cells) | | | 0.02 mW | 0.02 mW | 0.02 mW |
| per-macro estimate | 25.00 mW | 25.00 mW | 25.00 mW | 27.50 mW | 25.00 mW |
| total | 82.62 mW | 57.86 mW | 57.79 mW | 63.44 mW | 57.81 mW |

Every memory figure is an estimate. The memories' abstract views charge a disabled clock edge like an enabled one, and a real memory draws less on a disabled edge, so it saves less from a gate than these figures say.

## What changed since release 1.4

- The outline: die 197.100 x 132.840 um, core 192.780 x 128.520 um (3,570 sites by 476 rows), 65.4% starting utilization measured on the floorplan. The outline's settings are a file of their own, `flow/compact.tcl`, which the floorplan and the floorplan and scan check both read, and the check still holds the core to the frozen outline, so any other core fails it (Osimo-ALIC specification, Compact outline).
- The floorplan: three capture pairs along the south edge with release 1.3's channels, and the fourth pair stacked at the east edge with both pin edges facing west into one channel. Four narrow channels in one row were tried and overflowed the global routes twelve times as much. The placement density target is 0.80, set again for rows that carry about 60% standard cells. The correlation fence takes only rows, where at least twice its group's area is free, and the place stage stops below that. Every choice was judged at placement and on global routes before routing (`runs/compact.rst`).
- The pins keep their edges and layers and release 1.3's order along each edge, fitted into the compact pin regions by `scripts/pin_places.py` into `compact/pins.tcl` (`make compact-pins` checks it).
- The drop analysis of release 1.5 is fed at the 15 VDD and 12 VSS bumps over the compact die, from `signoff/alic_compact.power.toml`, which only its configuration includes. Releases 1.0 to 1.4 keep their feed points and drop figures.
- The RTL is release 1.3's with version byte 0x15 (`compact/rtl_revision.patch`), so `ID` reads 0x0A11_1502, and the bench runs with `compact/bench.patch`, which changes only the expected `ID`.
- Release 1.4's design description now names the grade's own `constraints/fast/alic_func.sdc` as the flow's constraints, where it named the 1.0 GHz file; its netlist and layout are unchanged.
- The hand-off SDC views compare register arrivals to the attosecond when they choose each corner's reference register, which is the register that sign-off takes, where two registers lie within a femtosecond of the mean arrival. Views made before read rounded arrivals (Integration notes, Release 1.5).
- The scan stitch and the floorplan and scan check trace a synchronizer's first stage through inverters as well as buffers, and the compact outline puts each input port buffer back at its pin before legalization. The earlier releases' layouts are unchanged by either.
- `make signoff` builds and signs off release 1.5, and `make signoff-1.4` release 1.4. `make compact-trial` runs a floorplan trial through global routes with its congestion map, and `make endpoints` counts failing endpoints by class for any release.

## Status

The record run gave **SIGNOFF PASS** on `signoff/alic_compact.toml` (29 checks passed, and the 19 planted faults of a non-release run caught), in all three modes at SS, TT and FF, with the compact die area, power at most 60.0 mW, throughput at least 819.2 MS/s and latency 8. Every own check of `make signoff` passed on the release 1.5 database: the model tests and generated cases, the mutant answers on the release's RTL (all seven survivors), the floorplan and scan check with its outline item, the spare pool and the revision cells (version byte 0x15), the OCC acceptance, TAPS 1 and 3 and four-state reset simulations, the scan shift simulation through all eight chains, the insertion and skew script, the SLVT count, the memory clock gate and the two mute simulations, and the FIFO level check. The view checks passed 132 of 132. Three earlier record runs failed, on a scan chain that ended on a synchronizer, on a Liberty hold item of the ring inputs and on an SDC hold item of `shift` at FF, and each cause was fixed before this run (`runs/compact.rst`). The first release run failed on the text of one planted fault, which the check printed without the fault too; the text was corrected (`runs/compact.rst`). The release run on 4a54dd5 then gave SIGNOFF PASS with the lock, the record comparison and all 27 planted faults (section Release 1.5). No item is pending.

Releases 1.0 to 1.4 still build as released: their final DEF and GDS are bit-identical to those of a build of 98c03df, the last commit of release 1.4, all 12 files (`runs/compact.rst`, Earlier releases). Their whole sign-off configurations stay runnable (`make signoff-1.4` down to `make signoff-1.0`) but were not run whole for this release.

Open points, none of them a failing check:

- Every figure through the SRAM macros (their timing, their power and the drop at the macros) rests on abstract, typical-only views and is an estimate.
- Release 1.5's wire is 4.3% longer than release 1.3's (326,716 against 313,222 um), where the specification expected about 10% less. The channels and halos keep their widths in the smaller core and the fourth pair's channel runs up the east edge; how much of the wire each cause accounts for was not measured.
- In every floorplan trial the only congested place on the first global route is the top edge of the correlation fence, where the group's nets leave it. Repair on the global routes leaves 40 gcell edges over their adjusted capacity there in the chosen trial, all with free tracks, and detailed routing ends clean. The fence was not changed for it.
- The engine and filter changes in `fast/attempts/` gained at placement but not at sign-off. They are kept as a record, have not been through the bench or a proof, and are not part of any release.
- The views of releases 1.3, 1.4 and 1.5 have the same file and library names, so an SoC that keeps several must keep their views in separate folders.
- The release databases of releases 1.3 to 1.5 carry no `dont_touch` marks on the spare gates and revision ties once they are read from a DEF, so a later change must mark them again before any repair (Integration notes, Spare and revision cells). The spare flops are not `dont_touch` in any database, because such a flop stops the tree builder.
- The floorplan and scan check derives the expected number of clusters with the same grid and drop rule as the placement script, so it holds the pool to that rule rather than to a count of its own.
- The RTL instantiates `ICGx2` memory clock gates, and the clock tree stage sizes them up to `ICGx5`. The project's own equivalence jobs prove the synthesized and the placed netlist, which still carry `ICGx2`, and sign-off proves the final netlist equal to the synthesized one.
- The memory clock gate simulation runs on the RTL alone, not on the netlists.
- The sign-off DRC judges a sample of the die's windows.
- The equivalence proofs hold `scan_en` low and do not look for glitches on clocks and resets. The scan path is covered by the scan shift simulation alone.
- Only `TAPS` = 2 is laid out.
- The adaptation run holds only the first branch's weights to the true leakage, because the third- and fifth-order terms are nearly collinear with the first.
- The bench runs took 43 s together in the record run (42 to 46 s in earlier runs), over the 40 s that the sign-off command asks for, which slows its gate-level simulation and mutant checks.
- The mute bypass simulation stops both sample streams around each `CTRL` write, so a write in mid-traffic is not tested there.
- The proof of mutant 94 follows the mutant through two flags in place of a second copy of the engine, and its make rule checks that the patch writes the line that the flags follow. The patch of mutant 105 masks bit 1 at the counter's output and in its increment rather than in the register itself, which is the same at every reader.
- `duplicates` lists repetition between the test benches' drivers and port hookups, within the frozen RTL's port lists and register fields, between the mutant proofs and the modules whose ports they repeat, between the mute model test and the cases test, between the ECO scripts and the frozen scan and finish scripts, which stay as they are, and between ECO 2's finishing script and the frozen finish script. The generated pin files of releases 1.4 and 1.5 repeat each other's lines.

## RTL of each release

| release | RTL | plain files |
|---|---|---|
| 1.0 | `rtl/` as committed | `rtl/` |
| 1.1 | `rtl/` with `eco/eco1_rtl.patch` | `make eco1-src`, into `build/eco1/src/rtl/` |
| 1.2 | `rtl/` with `eco/eco1_rtl.patch` and `lp/clock_gates.patch` | `make lp-src`, into `build/lp/src/rtl/` |
| 1.3 base | release 1.2's patches and `spares/revision_cells.patch` | `make spares-src`, into `build/spares/src/rtl/` |
| 1.3 | the base's patches and `eco/eco2_rtl.patch` | `make eco2-src`, into `build/eco2/src/rtl/` |
| 1.4 | release 1.3's patches and `fast/rtl_revision.patch` | `make fast-src`, into `build/fast/src/rtl/` |
| 1.5 | release 1.3's patches and `compact/rtl_revision.patch` | `make compact-src`, into `build/compact/src/rtl/` |

`rtl/` stays the frozen RTL of release 1.0, so that every release rebuilds from the same files. Each target applies the patches in order to a copy and leaves that release's RTL there as plain SystemVerilog files, with its file list (`build/compact/src/alic.f` for release 1.5).

## Release 1.5

Release 1.5 is commit 4a54dd5, release 1.3's RTL with version byte 0x15, laid out anew at 1.0 GHz in the compact outline. `signoff run signoff/alic_compact.toml --release -j 8` gave SIGNOFF PASS on it, with 30 checks passed, the lock, the record comparison (17 of 17) and all 27 planted faults (22 minutes). It judged the build of the record run of 57f8503 (SIGNOFF PASS, every own check and the view checks passed). 4a54dd5 adds to 57f8503 only the recorded figures, the pictures, the documents and the corrected text of the compact outline fault; the release run before it, on 0ad7364, failed on that text alone (`runs/compact.rst`). `.ci/run` passed with an empty `HOME` from a clean checkout of 0ad7364, in 12 minutes. Later commits add only documents and the tap reach script.

Every view is rebuilt from a clean checkout by

    make signoff THREADS=8
    make gds lef lib netlist spef sdc

which leave the views of the release 1.5 database in `build/views/` (GDS, LEF abstract, Liberty and SDC of each mode at SS, TT and FF, netlist and SPEF). `doc/integration.rst` is the reference for chip integration, and its section Release 1.5 gives the compact outline, its pin regions, its bumps and its views.

## Release 1.4

Release 1.4 is commit f036ffc, release 1.3's RTL with version byte 0x14, laid out anew at 1.1 GHz. `signoff run signoff/alic_fast.toml --release -j 8` gave SIGNOFF PASS on it, with 30 checks passed, the lock, the record comparison (17 of 17) and all 26 planted faults (31 minutes). It judged the build of the record run of 423857d (29 minutes, SIGNOFF PASS and every own check passed). The two commits differ only in the recorded figures, the pictures, the documents and the split of power by part.

Its record run gave setup slack +27.8 ps at SS, hold slack +8.2 ps at FF, 63.44 mW on the workload (estimate, goal 66.0 mW), 901.2 MS/s and latency 8, with `clk_dp` insertion 278.4 / 178.8 ps and skew 28.8 / 24.3 ps at SS / FF. Its design description at f036ffc names the 1.0 GHz `constraints/alic_func.sdc` as the flow's constraints, while the grade's modes read `constraints/fast/`. Synthesis does not read the description, and from 9515bcf on it names `constraints/fast/alic_func.sdc`; release 1.4's final DEF and GDS are unchanged by it (`runs/compact.rst`, Earlier releases).

Every view is rebuilt from a clean checkout by

    make signoff-1.4 THREADS=8
    make RELEASE=1.4 gds lef lib netlist spef sdc

which leave the views of the release 1.4 database in `build/views/` (GDS, LEF abstract, Liberty and SDC of each mode at SS, TT and FF, netlist and SPEF). `doc/integration.rst` is the reference for chip integration, and its section Release 1.4 gives the grade's clocks, port budgets and views.

## Release 1.3

Release 1.3 is commit 343e934, ECO 2 on the base. `signoff run signoff/alic_eco2.toml --release -j 8` gave SIGNOFF PASS on it, with 31 checks passed, the lock, the frozen table and ECO goals, the record comparison (17 of 17) and all 26 planted faults (31 minutes). It judged the build of the record run of 44fbb8c (50 minutes, SIGNOFF PASS on the base and on ECO 2, and every own check passed). `signoff run signoff/alic_spares.toml --release -j 8` on the same commit and build also gave SIGNOFF PASS for the base, with 30 checks passed, the record comparison (17 of 17) and all 26 planted faults (29 minutes). The two commits differ only in the recorded figures, the pictures and the documents.

Every view is rebuilt from a clean checkout by

    make signoff-1.3 THREADS=8
    make RELEASE=1.3 gds lef lib netlist spef sdc

which leave the views of the release 1.3 database (ECO 2) in `build/views/` (GDS, LEF abstract, Liberty and SDC of each mode at SS, TT and FF, netlist and SPEF). `doc/integration.rst` is the reference for chip integration, and its section Spare and revision cells says how a later change of metal alone uses the pool.

Release 1.3's figures are those of the release 1.3 column above, from the record run of 44fbb8c, which gave SIGNOFF PASS on `signoff/alic_spares.toml` (the base) and on `signoff/alic_eco2.toml` (ECO 2). ECO 2 against the base, from the same run's sign-off of `signoff/alic_eco2.toml`:

| ECO 2 goal or frozen item | limit | measured |
|---|---|---|
| cells added, removed, moved, resized | 0 each | 0, 0, 0, 0 |
| nets rerouted | at most the 2 nets of the changed bits | 2 |
| base layers, ports, pins, pin order, outline | unchanged | unchanged |
| M4 to M9 and V3 to V9 | unchanged | unchanged (the new wiring is on M2 and M3, with V1, V2 and the M1 via landings) |
| `ID` after reset | 0x0A11_1302 | read so by the patched bench and the four-state simulation |

## Release 1.2

Release 1.2 is commit 21feaca, release 1.1's RTL with a clock gate at each of the 14 memory clock pins, laid out anew (`runs/lp.rst`). `signoff run signoff/alic_lp.toml --release -j 8` gave SIGNOFF PASS on it, with the lock, the record comparison (17 of 17) and all 25 planted faults. It judged the build of the record run of 559cf76 (setup +26.4 ps, hold +7.2 ps, 57.9 mW, 46,547 placed cells).

## Release 1.1

Release 1.1 is commit d265095, release 1.0 with ECO 1 (the per-channel mute) laid into its routed database (`runs/eco1.rst`). `signoff run signoff/alic_eco1.toml --release` gave SIGNOFF PASS on it, with the lock, the record comparison and all 22 planted faults. It judged the build of the record run of 9cfd048 (setup +28.7 ps, hold +7.6 ps, 82.6 mW, 46,093 placed cells).

## Release 1.0

Release 1.0 is commit b6f3c50, whose release run gave SIGNOFF PASS on `signoff/alic.toml` (`runs/release.rst`). A later `make signoff` from a clean checkout of its README's commit, e269c7f, reproduced every figure but ended SIGNOFF FAIL on two planted faults, because their netlist was not yet built when the run copied the project, and on the model tests, because pytest was not installed. Both causes were fixed in release 1.1.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command, on the default release (1.5; `RELEASE=1.4` for release 1.4): model tests, bench and design checks, coverage and mutants, memory clock gate and mute simulations, flow through placement with its stops and the spare pool, equivalence of the placed netlist, early sign-off, floorplan and scan check |
| `make test` | the reference model's own tests |
| `make finish` | synthesis, floorplan, power grid, placement, clock tree, routing, GDS |
| `make signoff` | release 1.5: its flow, the whole sign-off of `signoff/alic_compact.toml`, every own check and the view checks (`SIGNOFF_FLAGS=--record` to record the figures; a release is `signoff run signoff/alic_compact.toml --release` after it) |
| `make signoff-1.4` | the same for release 1.4 with `signoff/alic_fast.toml` |
| `make signoff-1.3` | release 1.3: the base's flow and ECO 2, the whole sign-off of `signoff/alic_spares.toml` and then of `signoff/alic_eco2.toml`, every own check on each, and the view checks on ECO 2 (`SIGNOFF_FLAGS=--record` to record the figures; a release is `signoff run signoff/alic_eco2.toml --release` after it) |
| `make signoff-1.2`, `make signoff-1.1`, `make signoff-1.0` | the same for release 1.2 with `signoff/alic_lp.toml`, release 1.1 with `signoff/alic_eco1.toml`, and release 1.0 with `signoff/alic.toml` |
| `make compact`, `make compact-trial`, `make compact-pins`, `make endpoints` | release 1.5's RTL, synthesis and flow into `build/compact/`; a floorplan trial through global routes with its congestion map (`BUILD`, `COMPACT_OUTLINE` and an empty `COMPACT_PINS`, `runs/compact.rst`); the check that the compact pin places are current; and the failing endpoints by unit at a stage of the release's flow (`ENDPOINT_STAGE`, `ENDPOINT_MARGIN` in ps) |
| `make fast`, `make fast-endpoints`, `make fast-constraints`, `make fast-pins` | release 1.4's RTL, synthesis and flow into `build/fast/`; its failing endpoints by unit at a stage (`ENDPOINT_STAGE`, `ENDPOINT_MARGIN` in ps); and the checks that the grade's generated constraints and pin places are current |
| `make spares`, `make eco2` | the release 1.3 base (RTL, synthesis and flow with the pool, into `build/spares/`), and ECO 2 on it (into `build/eco2/`) |
| `make lp` | release 1.2's RTL, synthesis and flow, into `build/lp/` |
| `make eco1` | ECO 1 on the release 1.0 database, into `build/eco1/` |
| `make gds lef lib netlist spef sdc` | the hand-off views under `build/views/` |
| `make views-check` | the views against the layout, the port budgets and the last sign-off run |
| `make occ taps xstate scan gates mute fifo-level clocks vt mutants` | the own simulations, reports and mutant answers |
| `make size`, `make paths`, `make power-breakdown`, `make pictures`, `make spare-table` | the size record, the path record and the power by part of the last sign-off run, the layout pictures, the table of spare and revision cells |

The build needs the tools listed in [tools/README.rst](tools/README.rst), the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD and OpenSTA, SymbiYosys for three mutant proofs, GNU patch, Python 3 with pytest, NumPy and KLayout's module (`python3 -m pip install pytest numpy klayout`; `make python-packages` names what is missing), and the `signoff` command, which is the project's sign-off. `build/` is the output folder.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the macro simulation models |
| `tb/` | the self-checking top-level testbench of release 1.0, which `eco/eco1_bench.patch` extends for releases 1.1 to 1.5, `eco/eco2_bench.patch` gives release 1.3's `ID`, `fast/bench.patch` release 1.4's and `compact/bench.patch` release 1.5's |
| `eco/` | the RTL and testbench patches of ECO 1 and ECO 2 |
| `compact/` | the patches of release 1.5 (version byte, expected `ID`), its pin places, and the settings of its floorplan trials (`compact/trials/`) |
| `fast/` | the patches of release 1.4 (version byte, expected `ID`, design description), its pin places, and the RTL changes tried for it (`fast/attempts/`) |
| `spares/` | the RTL patch of the release 1.3 base (revision cells) |
| `lp/` | the RTL patch of release 1.2 (memory clock gates) |
| `model/` | the bit-exact Python reference model and the generator of `tests/cases/` |
| `tests/` | model tests, generated vectors, OCC, TAPS, four-state, scan, memory clock gate and mute simulations, mutant answers and planted faults |
| `constraints/` | SDC of the `func`, `shift` and `capture` modes and the flow's own, at 1.0 GHz and, in `constraints/fast/`, at 1.1 GHz |
| `flow/` | layout scripts, one per stage, the compact outline's settings, the spare pool, the ECO 1 and ECO 2 stages, and the placement stops |
| `scripts/` | own checks and small scripts (outline, floorplan check, clock tree, Vt share, tap reach, GDS merge, views, paths, pictures, drop map) |
| `signoff/` | sign-off configuration, the locked limits, the feed points and the planted faults |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs, a record of each run that decided something, the records of ECO 1, release 1.2, the release 1.3 base, ECO 2, release 1.4 and release 1.5, and the generated table of spare and revision cells |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
