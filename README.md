# Osimo-ALIC

Osimo-ALIC (`alic`) is the adjacent leakage interference canceller of a DOCSIS 4.0 full-duplex cable modem receiver. It models the distortion that the upstream amplifier leaks into the four downstream OFDM channels beside the FDX band as a memory polynomial of the transmit signal, subtracts it from the received samples, and adapts its weights from captured blocks. It is one flat block in ASAP7 with about 47,000 placed cells and 11 or 12 SRAM macros. Four releases of the same function are current: release 1.3 at 1.0 GHz, release 1.4 at 1.1 GHz in the same outline, release 1.5, release 1.3 at 1.0 GHz in an outline a fifth smaller, and release 1.7, which replaces release 1.6 (release 1.5 with its two weight memories merged into one) with four defects at its ports repaired. Release 1.7 is the newest signed-off release, and the figures below are its own unless a column says otherwise.

![routed layout of release 1.7](doc/images/alic_repair_routed.png)

## Targets and results

Release 1.7 is release 1.6's RTL with four repairs (`runs/repair.rst`), laid out anew by release 1.6's flow in release 1.6's outline, with its pins, bumps, macros, clocks, constraints, spare pool and revision cells, and signed off against release 1.6's locked limits. The figures are those of its record run, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` from a clean checkout of commit 3353d5d with an empty `build/`, which built the release from the RTL and gave SIGNOFF PASS on `signoff/alic_repair.toml` (`runs/signoff.csv` holds that run's figures). Timing is extracted, with 5% OCV and 10% on the macros, in all three modes. The release 1.6 column is that release's record run.

| target (the specification's) | limit | measured, release 1.7 | release 1.6 |
|---|---|---|---|
| outline | die area 26,182 to 26,183 um2 | die 197.100 x 132.840 um (26,182.8 um2), core 192.780 x 128.520 um | the same |
| clock `clk_dp` | 1.0 GHz (1.0 ns) | worst setup slack +31.5 ps (func and capture, SS) | +32.9 ps |
| clock `clk_tx` | 819.2 MHz (1.2207 ns) | met in every mode and corner | met |
| setup uncertainty | 30 ps `clk_dp`, 37 ps `clk_tx` | applied (sign-off `sdc` check passes) | applied |
| hold uncertainty, hold at SS and FF | 8 ps | worst hold slack +10.8 ps (func, shift and capture, FF) | +7.7 ps (func, FF) |
| input delay | 400 ps `rx_*`, 650 ps `tx_*` | met, from the mean clock arrival | met |
| output delay | 450 ps `out_*`, 4.0 ns each way `ring_*` | met | met |
| crossings, resets and untimed ports | `set_max_delay` at most 1.0 ns | 1.0 ns, 43 exceptions, each with its reason | the same |
| insertion delay, `clk_dp` | at most 350 ps | 259.9 ps SS, 163.6 ps FF (func and capture) | 264.7 ps, 161.1 ps |
| insertion delay, `clk_tx` | at most 350 ps | 194.7 ps SS, 118.2 ps FF | 182.4 ps, 112.4 ps |
| skew, `clk_dp` / `clk_tx` | at most 80 ps | 24.3 / 22.6 ps SS, 20.2 / 12.9 ps FF | 25.8 / 18.1 ps, 18.8 / 16.3 ps |
| SLVT share | at most 25% of cells | 10.2% (10.3% without the spare pool) | 7.9% |
| static IR drop at SS | at most 3% per rail | VDD 1.50%, VSS 1.46% (estimate) | 1.50%, 1.46% |
| power on the workload at SS | at most 54.0 mW | 52.73 mW (estimate), of which the spare pool 0.02 mW | 52.50 mW |
| latency, receive input to cancelled output | at most 10 `clk_dp` cycles | 8 | 8 |
| sustained throughput at 82% valid | at least 819.2 MS/s | 819.2 MS/s | 819.2 MS/s |
| size | about 50,000 placed cells planned | 47,192 placed, 46,724 without the 468 spare cells | 47,072 |
| pins and macros | release 1.5's pins, bumps and slot | all 188 pins at release 1.5's places, 11 macros at release 1.6's places | the same |
| routing | signals M1 to M7, power M8 and M9 | 0 router violations, 0 DRC markers beyond the stock classes, 297,993 um of wire | 296,833 um of wire |

The insertion and skew figures count every register, spare flop and memory clock pin behind each OCC, through the memory clock gates. Release 1.7's SLVT share is 2.3 points above release 1.6's and its power 0.23 mW above, from the logic of the repairs and a new run of the same flow. The memory figures are estimates, and release 1.6's saving from the merged weight memory rests on the abstract view, which charges the merged macro's read like a read of one of the two, while a real macro that reads 192 columns draws more than one that reads 96.

The spare pool is release 1.6's 36 clusters of 13 cells, with every standard cell within 19.0 um of a cluster on legal places (at most 30 um). The eight revision cells read 0x17.

### Power by part

Sign-off's power report of the workload run at SS, by part (`make power-breakdown`). Every memory figure is the macro's Liberty power, and the limits add a fixed estimate for the macros on top, 25.0 mW for 12 macros at 1.0 GHz, 22.0 mW for the 11 of releases 1.6 and 1.7 and 27.5 mW for the 1.1 GHz grade. Release 1.2's memory clock gates took the block from 82.6 to 57.9 mW (`runs/lp.rst`).

| part | release 1.1 | release 1.2 | release 1.3 | release 1.4 | release 1.5 | release 1.6 | release 1.7 |
|---|---|---|---|---|---|---|---|
| capture memories (8) | 22.55 mW | 1.03 mW | 1.03 mW | 1.03 mW | 1.03 mW | 1.03 mW | 1.03 mW |
| weight memories (2, 1 from release 1.6) | 6.00 mW | 4.69 mW | 4.61 mW | 5.02 mW | 4.61 mW | 2.49 mW | 2.48 mW |
| FIFO memories (2) | 10.07 mW | 8.28 mW | 8.28 mW | 9.00 mW | 8.28 mW | 8.30 mW | 8.28 mW |
| flops, clock tree and gates, other logic | 18.99 mW | 18.86 mW | 18.85 mW | 20.87 mW | 18.87 mW | 18.66 mW | 18.92 mW |
| spare pool (468 cells) | | | 0.02 mW | 0.02 mW | 0.02 mW | 0.02 mW | 0.02 mW |
| per-macro estimate | 25.00 mW | 25.00 mW | 25.00 mW | 27.50 mW | 25.00 mW | 22.00 mW | 22.00 mW |
| total | 82.62 mW | 57.86 mW | 57.79 mW | 63.44 mW | 57.81 mW | 52.50 mW | 52.73 mW |

Every memory figure is an estimate. The memories' abstract views charge a disabled clock edge like an enabled one, and a real memory draws less on a disabled edge, so it saves less from a gate than these figures say.

## What changed since release 1.6

Four defects were shown at the ports of release 1.6, each with inputs that the interface and the integration notes allow. Release 1.7 repairs each at its cause (`repair/rtl_repair.patch`), with revision byte 0x17 (`repair/rtl_revision.patch`, `ID` 0x0A11_1702). The interface, the specification and the integration notes state the repaired behaviour, and `runs/repair.rst` has the causes, the tests and the runs.

- Ring framing after `rst_ring_n`: a packet whose header fell into the two `clk_ring` edges after the release, in which the node still holds its ring logic in reset, lost its header and kept its data word, which inverted the framing until the next ring reset. The node now counts the words it drops there, and a packet whose header is dropped is dropped whole.
- A command accepted as `rst_dp_n` asserts: a weight read, a commit or an `ENG_CMD` whose data word the node took in while it already saw the data path in reset raised no request and no failure flag, so it was answered OK and lost. It now sets `CMD_STATUS` bit 1.
- A gap in the transmit stream: the transmit front numbered accepted samples only, so a gap while the receive stream ran left pairing in resync for ever or cancelling at a lag shorter by the gap. Every `clk_tx` cycle now takes a number from the first accepted sample, so a gap leaves numbers unused and pairing resumes at the lag that the weights were learned at, or counts a mismatch and clears the weights where the channels no longer match. A receive stream without a valid sample for 31 cycles, which is beyond its bound, is taken as a pause of both streams, and the transmit gaps of such a pause keep the pairing by sample count as before.
- The OCC after a power-up in test mode: its control registers were set only by a PLL edge with `test_mode` low, so 152 of 768 forced power-up cases gave a wrong first shift or capture. While the synchronized `scan_en` is high the OCC is now held at rest, from any state, and an open gate closes one edge before the selects move.

Each repair has a test that fails on release 1.6's RTL and passes on release 1.7's: ring reset cases in the bench's `resets` run, command reset cases in its `reset_sweep` run and transmit gap cases in its `pair_errors` run (`repair/bench.patch`), `tests/occ/tb_occ_power_up.sv` (`make occ-power-up`), and the scan shift from a power-up in test mode (`make scan-power-up`). The bench's `mute` run and the memory clock gate simulation keep both streams running through an engine block, because its transmit budget ended six `clk_tx` cycles ahead of the receive stream and the scoreboards held release 1.6's pairing across that gap.

## What release 1.6 changed from release 1.5

- The weight memory: at `TAPS` 1 and 2 the weight memory unit has one wrapper instance, `u_wmem.g_merged.u_ram`, on the whole word, the real half in columns 0 to 95 and the imaginary half in 96 to 191 of one `fakeram7_64x256`, with one memory clock gate (`wmem/rtl_weight_mem.patch`). Ports, slot arbitration, valid bits and the gate enable are unchanged, and at `TAPS` = 3 the unit keeps two instances (`u_wmem.g_halves.u_ram_re`, `u_ram_im`). The revision byte is 0x16, so `ID` reads 0x0A11_1602 (Osimo-ALIC specification, One weight memory).
- The floorplan: release 1.6 has its own settings, `flow/wmem.tcl`, which the floorplan and the floorplan and scan check both read, with 59.0% starting utilization. The merged macro stands at release 1.5's west weight place, its pins facing east into the receive column, and the correlation fence is centred in the freed east place. The east place was tried too and overflowed its first global route on 461 tracks against 6. The placement density target is 0.90, set again for rows that carry about 52% standard cells, where 0.90 gave 0.34 mW less than 0.80 at 5.8 ps less setup slack (`runs/wmem.rst`).
- Every script or file that named the two weight macros or counted twelve macros has a release 1.6 variant: the floorplan's weight placement, the check's macro count and edge rule, the congestion map, the trial target (`make wmem-trial`), the view check's memory count, the memory clock gate and TAPS simulations, the mutant table, and the planted orientation fault, which for releases 1.0 to 1.5 moved into `signoff/alic_pair.faults.toml`.
- `make wmem-pins` and `make wmem-feed-points` show release 1.6's pins and feed points equal to release 1.5's files, and `make weight-paths` reports the weight read paths and the hold buffers at the weight memory inputs.
- `make wire-classes` writes the final wire by net class of releases 1.3, 1.5 and 1.6 (`runs/wire_classes.rst`). It answers release 1.5's open point: its correlation fence, boxed into the north-east corner, took 23,805 um more wire than in release 1.3.
- `make signoff-1.6` builds and signs off release 1.6, and `make signoff-1.5` release 1.5.

## Status

The record run gave **SIGNOFF PASS** on `signoff/alic_repair.toml` (28 checks passed, and the 20 planted faults of a non-release run caught), in all three modes at SS, TT and FF, with the compact die area, power at most 54.0 mW, throughput at least 819.2 MS/s and latency 8. It ran in a checkout without the locked limits beside it, so its lock check had nothing to compare. Every own check of `make signoff` passed on the release 1.7 database: the model tests and generated cases, the mutant answers on the release's RTL (the six survivors of its draw and the merged gate mutant), the floorplan and scan check, the OCC acceptance and the OCC simulation from every power-up state in test mode, TAPS 1 and 3 and four-state reset simulations, the scan shift simulation through all eight chains from functional mode and from a power-up in test mode, the insertion and skew script, the SLVT count, the memory clock gate (13 pins) and the two mute simulations, the FIFO level check, and the pin and feed-point comparisons with release 1.5's files. The view checks passed 132 of 132. The release run on 0d77bd5 then gave SIGNOFF PASS with the lock, the record comparison and all 30 planted faults (section Release 1.7). No item is pending.

Release 1.6 stays as released (section Release 1.6). Its RTL, flow and configuration are unchanged but for the ring framing fault, which moved to `signoff/alic_framing.faults.toml` because its patch does not apply under release 1.7's repair, and the memory clock gate simulation, whose stimulus keeps both streams running through an engine block for every release. `make signoff-1.6` was not run whole for release 1.7, and releases 1.0 to 1.5 were not rebuilt.

Open points, none of them a failing check:

- Every figure through the SRAM macros (their timing, their power and the drop at the macros) rests on abstract, typical-only views and is an estimate. The saving of the merged weight memory depends on them most: a real 256-column macro that reads 192 columns draws more than the abstract view's figure.
- A receive stream without a valid sample for 31 cycles, beyond its bound, is taken as a pause of both streams, and a transmit gap whose first word reaches the pairing head within 128 valid receive samples after it is bridged by sample count. A legal transmit gap that close after such a pause is therefore paired by count, not at the lag in time. In-bound streams never set the rule off.
- A commit whose data path reset comes 23.6 to 28.8 ns after its data word was seen written and flagged failed, which the interface allows. Firmware that repeats a flagged commit writes the word twice. An `ENG_CMD` that reaches the engine before the reset and is then cleared by it is answered OK without a flag, and the bench checks `ENG_CMD` only within 8 ns of its data word, where the command cannot reach the engine first.
- The ring reset cases accept a packet of the first two edges after the release dropped whole or answered whole, so they alone would not see a design that starts answering at the second edge. The transmit gap cases hold the scoreboard strict from 250 ns after the answer of the second `TX_CTRL` write, so a design that resumed up to about 150 ns late would pass them.
- After a power-up in test mode the PLL clocks must run with `scan_en` high for 5 of their cycles before the first `scan_clk` pulse. The OCC simulation from power-up sees the controllers pass PLL pulses to their domains in that window, before the first shift. Its cases are the 8 states with every select and gate value and three wait counts, not every wait count against every synchronizer value. The random two-state scan variant (`make scan-power-up-random-sim`) rarely draws the worst state, so the four-state variant is the one among the own checks.
- The specification derives the largest age of a status snapshot as 91 ns for the `clk_dp` registers and 92.3 ns for `CNT_OVERFLOW`, counted to the edge that takes in the read's data word, and the interface states 93 ns. A figure of 114 ns at the nominal clocks was not reproduced as that age. A simulation of the handshake at the nominal clocks gave at most about 78 ns.
- Release 1.7's bench runs took 67 s together in the record run's bench check, against 42 s for release 1.6, over the 40 s that the sign-off command asks for, which slows its gate-level simulation and mutant checks.
- The default scan shift simulation does not check the first bit shifted into each chain; the power-up variant does.
- The engine class of release 1.6 has 149 endpoints under +60 ps on the final database by the flow's timer, against 36 in release 1.5, at the denser placement. Release 1.7's were not counted. Sign-off's worst setup slack is within 1.4 ps of release 1.6's.
- Without the correlation unit's logic, release 1.6's wire is 6.8% shorter than release 1.3's, against the 11% by which the core's sides shrank. Where the rest goes (the capture memory nets and the ring logic grew) was not traced.
- `scripts/pin_places.py` fits pins only into floorplans with two weight memories. Releases 1.6 and 1.7 keep release 1.5's pin file and check it with `make wmem-pins`.
- The engine and filter changes in `fast/attempts/` gained at placement but not at sign-off. They are kept as a record, have not been through the bench or a proof, and are not part of any release.
- The views of releases 1.3 to 1.7 have the same file and library names, so an SoC that keeps several must keep their views in separate folders.
- The release databases of releases 1.3 to 1.7 carry no `dont_touch` marks on the spare gates and revision ties once they are read from a DEF, so a later change must mark them again before any repair (Integration notes, Spare and revision cells). The spare flops are not `dont_touch` in any database, because such a flop stops the tree builder.
- The floorplan and scan check derives the expected number of clusters with the same grid and drop rule as the placement script, so it holds the pool to that rule rather than to a count of its own.
- The RTL instantiates `ICGx2` memory clock gates, and the clock tree stage sizes them up to `ICGx5`. The project's own equivalence jobs prove the synthesized and the placed netlist, which still carry `ICGx2`, and sign-off proves the final netlist equal to the synthesized one.
- The memory clock gate simulation runs on the RTL alone, not on the netlists.
- The sign-off DRC judges a sample of the die's windows.
- The equivalence proofs hold `scan_en` low and do not look for glitches on clocks and resets. The scan path is covered by the scan shift simulation alone. Sign-off's rtl check rests 1,560 of 28,225 compare points of release 1.7 on 64 random runs of 20,000 cycles.
- Only `TAPS` = 2 is laid out.
- The adaptation run holds only the first branch's weights to the true leakage, because the third- and fifth-order terms are nearly collinear with the first.
- The mute bypass simulation stops both sample streams around each `CTRL` write, so a write in mid-traffic is not tested there.
- The proof of mutant 94 follows the mutant through two flags in place of a second copy of the engine, and its make rule checks that the patch writes the line that the flags follow. The patch of mutant 105 masks bit 1 at the counter's output and in its increment rather than in the register itself, which is the same at every reader.
- `duplicates` lists repetition between the test benches' drivers and port hookups, within the frozen RTL's port lists and register fields, between the mutant proofs and the modules whose ports they repeat, between the mute model test and the cases test, between the ECO scripts and the frozen scan and finish scripts, which stay as they are, between ECO 2's finishing script and the frozen finish script, between the make rules of releases 1.5, 1.6 and 1.7, within the OCC simulation from power-up, whose two controllers are forced alike, and between the LEF readers of the wire table and the floorplan check. The generated pin files of releases 1.4 and 1.5 repeat each other's lines.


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
| 1.6 | release 1.3's patches, `wmem/rtl_weight_mem.patch` and `wmem/rtl_revision.patch` | `make wmem-src`, into `build/wmem/src/rtl/` |
| 1.7 | release 1.6's patches, `repair/rtl_repair.patch` and `repair/rtl_revision.patch` | `make repair-src`, into `build/repair/src/rtl/` |

`rtl/` stays the frozen RTL of release 1.0, so that every release rebuilds from the same files. Each target applies the patches in order to a copy and leaves that release's RTL there as plain SystemVerilog files, with its file list (`build/repair/src/alic.f` for release 1.7).

## Release 1.7

Release 1.7 is commit 0d77bd5, release 1.6 with four defects at its ports repaired, laid out anew by release 1.6's flow in the compact outline. `signoff run signoff/alic_repair.toml --release -j 8` gave SIGNOFF PASS on it, with 30 checks passed, the lock, the record comparison (17 of 17) and all 30 planted faults (30 minutes). It judged the build of the record run of 3353d5d (SIGNOFF PASS, every own check and the view checks passed). 0d77bd5 adds to 3353d5d only the recorded figures, the picture, the documents and the steps in `tools/README.rst`. `runs/repair.rst` records its runs. `.ci/run` passed with an empty `HOME` from a clean checkout of 7680775, in 20 minutes.

Every view is rebuilt from a clean checkout by

    make signoff THREADS=8
    make gds lef lib netlist spef sdc

which leave the views of the release 1.7 database in `build/views/` (GDS, LEF abstract, Liberty and SDC of each mode at SS, TT and FF, netlist and SPEF). `doc/integration.rst` is the reference for chip integration, and its section Release 1.7 gives what changes at the ports and the figures of the views; macros, pins, bumps and outline are those of its sections Release 1.6 and Release 1.5.

## Release 1.6

Release 1.6 is commit 5c42cbc, release 1.5 with its two weight memories merged into one, laid out anew at 1.0 GHz in the compact outline. `signoff run signoff/alic_wmem.toml --release -j 8` gave SIGNOFF PASS on it, with 30 checks passed, the lock, the record comparison (17 of 17) and all 29 planted faults (21 minutes). It judged the build of the record run of 815a1ce (SIGNOFF PASS, every own check and the view checks passed). 5c42cbc adds to 815a1ce only the recorded figures, the pictures, the documents, the wire table and the corrected planted fault `floorplan_wmem_settings`; the release run before it, on b3998fa, failed on that fault alone (`runs/wmem.rst`). `.ci/run` passed with an empty `HOME` from a clean checkout of b3998fa, in 14 minutes.

Every view is rebuilt from a clean checkout by

    make signoff-1.6 THREADS=8
    make RELEASE=1.6 gds lef lib netlist spef sdc

which leave the views of the release 1.6 database in `build/views/` (GDS, LEF abstract, Liberty and SDC of each mode at SS, TT and FF, netlist and SPEF). `doc/integration.rst` is the reference for chip integration, and its section Release 1.6 gives the macros, the power by part and the views; pins, bumps and outline are those of its section Release 1.5.

## Release 1.5

Release 1.5 is commit 4a54dd5, release 1.3's RTL with version byte 0x15, laid out anew at 1.0 GHz in the compact outline. `signoff run signoff/alic_compact.toml --release -j 8` gave SIGNOFF PASS on it, with 30 checks passed, the lock, the record comparison (17 of 17) and all 27 planted faults (22 minutes). It judged the build of the record run of 57f8503 (SIGNOFF PASS, every own check and the view checks passed). 4a54dd5 adds to 57f8503 only the recorded figures, the pictures, the documents and the corrected text of the compact outline fault; the release run before it, on 0ad7364, failed on that text alone (`runs/compact.rst`). `.ci/run` passed with an empty `HOME` from a clean checkout of 0ad7364, in 12 minutes. Later commits add only documents and the tap reach script.

Its record run gave setup slack +33.6 ps at SS, hold slack +8.7 ps at FF, 57.81 mW on the workload (estimate, goal 60.0 mW), 819.2 MS/s and latency 8, with `clk_dp` insertion 291.2 / 179.7 ps and skew 35.6 / 21.0 ps at SS / FF, 47,159 placed cells and 326,716 um of wire. Three record runs before it failed, on a scan chain that ended on a synchronizer, on a Liberty hold item of the ring inputs and on an SDC hold item of `shift` at FF, and each cause was fixed (`runs/compact.rst`).

Every view is rebuilt from a clean checkout by

    make signoff-1.5 THREADS=8
    make RELEASE=1.5 gds lef lib netlist spef sdc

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
| `make ci` | the test command, on the default release (1.7; `RELEASE=1.6` for release 1.6): model tests, bench and design checks, coverage and mutants, memory clock gate and mute simulations, flow through placement with its stops and the spare pool, equivalence of the placed netlist, early sign-off, floorplan and scan check |
| `make test` | the reference model's own tests |
| `make finish` | synthesis, floorplan, power grid, placement, clock tree, routing, GDS |
| `make signoff` | release 1.7: its flow, the whole sign-off of `signoff/alic_repair.toml`, every own check and the view checks (`SIGNOFF_FLAGS=--record` to record the figures; a release is `signoff run signoff/alic_repair.toml --release` after it) |
| `make signoff-1.6`, `make signoff-1.5`, `make signoff-1.4` | the same for release 1.6 with `signoff/alic_wmem.toml`, release 1.5 with `signoff/alic_compact.toml` and release 1.4 with `signoff/alic_fast.toml` |
| `make signoff-1.3` | release 1.3: the base's flow and ECO 2, the whole sign-off of `signoff/alic_spares.toml` and then of `signoff/alic_eco2.toml`, every own check on each, and the view checks on ECO 2 (`SIGNOFF_FLAGS=--record` to record the figures; a release is `signoff run signoff/alic_eco2.toml --release` after it) |
| `make signoff-1.2`, `make signoff-1.1`, `make signoff-1.0` | the same for release 1.2 with `signoff/alic_lp.toml`, release 1.1 with `signoff/alic_eco1.toml`, and release 1.0 with `signoff/alic.toml` |
| `make repair` | release 1.7's RTL, synthesis and flow into `build/repair/` |
| `make wmem`, `make wmem-trial`, `make wmem-pins`, `make wmem-feed-points`, `make weight-paths`, `make wire-classes` | release 1.6's RTL, synthesis and flow into `build/wmem/`; a floorplan trial through global routes with its congestion map and weight read paths (`BUILD`, `WMEM_OUTLINE`, `runs/wmem.rst`); the checks that its pins and feed points are release 1.5's; the weight read paths at a stage (`ENDPOINT_STAGE`); and the wire table by net class |
| `make compact`, `make compact-trial`, `make compact-pins`, `make endpoints` | release 1.5's RTL, synthesis and flow into `build/compact/`; a floorplan trial through global routes with its congestion map (`BUILD`, `COMPACT_OUTLINE` and an empty `COMPACT_PINS`, `runs/compact.rst`); the check that the compact pin places are current; and the failing endpoints by unit at a stage of the release's flow (`ENDPOINT_STAGE`, `ENDPOINT_MARGIN` in ps) |
| `make fast`, `make fast-endpoints`, `make fast-constraints`, `make fast-pins` | release 1.4's RTL, synthesis and flow into `build/fast/`; its failing endpoints by unit at a stage (`ENDPOINT_STAGE`, `ENDPOINT_MARGIN` in ps); and the checks that the grade's generated constraints and pin places are current |
| `make spares`, `make eco2` | the release 1.3 base (RTL, synthesis and flow with the pool, into `build/spares/`), and ECO 2 on it (into `build/eco2/`) |
| `make lp` | release 1.2's RTL, synthesis and flow, into `build/lp/` |
| `make eco1` | ECO 1 on the release 1.0 database, into `build/eco1/` |
| `make gds lef lib netlist spef sdc` | the hand-off views under `build/views/` |
| `make views-check` | the views against the layout, the port budgets and the last sign-off run |
| `make occ occ-power-up taps xstate scan scan-power-up gates mute fifo-level clocks vt mutants` | the own simulations, reports and mutant answers |
| `make size`, `make paths`, `make power-breakdown`, `make pictures`, `make spare-table` | the size record, the path record and the power by part of the last sign-off run, the layout pictures, the table of spare and revision cells |

The build needs the tools listed in [tools/README.rst](tools/README.rst), the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD and OpenSTA, SymbiYosys for three mutant proofs, GNU patch, Python 3 with pytest, NumPy and KLayout's module (`python3 -m pip install pytest numpy klayout`; `make python-packages` names what is missing), and the `signoff` command, which is the project's sign-off. `build/` is the output folder.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the macro simulation models |
| `tb/` | the self-checking top-level testbench of release 1.0, which `eco/eco1_bench.patch` extends for releases 1.1 to 1.7, `eco/eco2_bench.patch` gives release 1.3's `ID`, `fast/bench.patch` release 1.4's, `compact/bench.patch` release 1.5's, `wmem/bench.patch` release 1.6's and `repair/bench.patch` release 1.7's, with its new cases |
| `eco/` | the RTL and testbench patches of ECO 1 and ECO 2 |
| `repair/` | the patches of release 1.7 (port repairs, version byte, the bench's new cases and expected `ID`) |
| `wmem/` | the patches of release 1.6 (merged weight memory, version byte, expected `ID`) and the settings of its floorplan trials (`wmem/trials/`) |
| `compact/` | the patches of release 1.5 (version byte, expected `ID`), its pin places, and the settings of its floorplan trials (`compact/trials/`) |
| `fast/` | the patches of release 1.4 (version byte, expected `ID`, design description), its pin places, and the RTL changes tried for it (`fast/attempts/`) |
| `spares/` | the RTL patch of the release 1.3 base (revision cells) |
| `lp/` | the RTL patch of release 1.2 (memory clock gates) |
| `model/` | the bit-exact Python reference model and the generator of `tests/cases/` |
| `tests/` | model tests, generated vectors, OCC, TAPS, four-state, scan, memory clock gate and mute simulations, mutant answers and planted faults |
| `constraints/` | SDC of the `func`, `shift` and `capture` modes and the flow's own, at 1.0 GHz and, in `constraints/fast/`, at 1.1 GHz |
| `flow/` | layout scripts, one per stage, the settings of the compact outline and of releases 1.6 and 1.7, the spare pool, the ECO 1 and ECO 2 stages, and the placement stops |
| `scripts/` | own checks and small scripts (outline, floorplan check, clock tree, Vt share, tap reach, weight read paths, wire by net class, GDS merge, views, paths, pictures, drop map) |
| `signoff/` | sign-off configuration, the locked limits, the feed points and the planted faults |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs, a record of each run that decided something, the records of ECO 1, release 1.2, the release 1.3 base, ECO 2, release 1.4, release 1.5, release 1.6 and release 1.7, and the generated tables of spare and revision cells and of wire by net class |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
