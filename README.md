# Osimo-ALIC

Osimo-ALIC (`alic`) is the adjacent leakage interference canceller of a DOCSIS 4.0 full-duplex cable modem receiver. It models the distortion that the upstream amplifier leaks into the four downstream OFDM channels beside the FDX band as a memory polynomial of the transmit signal, subtracts it from the received samples, and adapts its weights from captured blocks. It is one flat block in ASAP7 at 1.0 GHz, with about 48,000 placed cells and 12 SRAM macros.

![placed layout](doc/images/alic_placed.png)

## Targets and results

Figures from the whole sign-off run and the project's own scripts on the routed block of commit c83dd17 (run record `runs/final_signoff.rst`). Timing is extracted, with 5% OCV and 10% on the macros, in all three modes.

| target (the specification's) | limit | measured |
|---|---|---|
| clock `clk_dp` | 1.0 GHz | worst setup slack +29.8 ps (func and capture, SS) |
| clock `clk_tx` | 819.2 MHz | met in every mode and corner |
| setup uncertainty | 30 ps `clk_dp`, 37 ps `clk_tx` | applied (sign-off `sdc` check passes) |
| hold uncertainty, hold at SS and FF | 8 ps | worst hold slack +7.6 ps (func, FF) |
| input delay | 400 ps `rx_*`, 650 ps `tx_*` | met, from the mean clock arrival |
| output delay | 450 ps `out_*`, 4.0 ns each way `ring_*` | met |
| insertion delay, `clk_dp` | at most 350 ps | 274.8 ps SS, 174.8 ps FF (func and capture) |
| insertion delay, `clk_tx` | at most 350 ps | 184.3 ps SS, 114.9 ps FF |
| skew, `clk_dp` / `clk_tx` | at most 80 ps | 19.7 / 8.2 ps SS, 16.7 / 7.2 ps FF |
| SLVT share | at most 25% of cells | 9.5% |
| static IR drop at SS | at most 3% per rail | VDD 2.93%, VSS 2.16% |
| latency, receive input to cancelled output | at most 10 `clk_dp` cycles | 8 |
| sustained throughput at 82% valid | 819.2 MS/s | 819.2 MS/s |
| size | about 50,000 placed cells | 45,806 placed, 42,688 after synthesis |
| starting utilization | 52% | core 215.460 x 143.640 um, die 219.780 x 147.960 um |
| routing | signals M1 to M7, power M8 and M9 | 0 router violations, 0 DRC markers beyond the stock classes |

Power on the workload is 82.4 mW at SS, of which the macros take 63.6 mW by their Liberty views.

Figures through the SRAM macros rest on their abstract, typical-only views and are estimates. So are the macro powers used for the drop analysis (2.0, 3.0 and 1.5 mW a macro).

## Status

The whole sign-off run (`signoff run signoff/alic.toml`) on commit c83dd17 gave **SIGNOFF PASS**: 28 checks passed in all three modes at SS, TT and FF, and the rest had nothing to judge. The RTL is frozen at commit 5713894. The outline follows from that netlist by `scripts/outline.py` (6,242 um2 of cells, 647 um2 of scan growth and 9,198 um2 of macros at 52%), giving a core of 215.460 x 143.640 um and a die of 219.780 x 147.960 um.

The project's own checks pass on the same layout: the OCC acceptance simulation (both OCCs, one and two full pulses, none to the other domain), the TAPS 1 and 3 simulations against the reference model, the four-state reset simulation, the scan shift simulation through all eight chains, the insertion and skew script, and the SLVT count. The block is one flat level, so no timing across levels is needed.

Known weak points, none of them a failing check:

- Every figure through the SRAM macros (their timing, their power and the drop at the FIFO macros) rests on abstract, typical-only views and is an estimate. The VDD drop of 2.93% leaves 0.07 points against the 3% limit.
- The mutant score over all modules is 26 of 30 against a bar of 26. Of the survivors, one is an output bit below the rounding point of a sum and one a condition that real basis terms cannot reach; the others show no port behaviour that the specification defines.
- The adaptation run holds only the first branch's weights to the true leakage, because the third- and fifth-order terms are nearly collinear with the first. The residual power falls about 100-fold.
- The sign-off DRC judged 66 of the die's 330 windows. The equivalence proof holds `scan_en` low and does not look for glitches on clocks and resets.
- Only `TAPS` = 2 is laid out. At 1 and 3 the engine misses 1.0 ns in synthesis by 137 and 170 ps.
- CI judges unconstrained endpoints and constraints that match nothing through the early sign-off run on the placed design, in every mode, and not inside the layout scripts.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: bench and design checks, flow through placement, equivalence of the placed netlist, early sign-off, floorplan and scan check |
| `make test` | the reference model's own tests |
| `make finish` | synthesis, floorplan, power grid, placement, clock tree, routing, GDS |
| `make signoff` | ECO stage, the whole sign-off and every own check |
| `make gds lef lib netlist spef sdc` | the hand-off views under `build/` |
| `make occ taps xstate scan clocks vt` | the own simulations and reports |

The build needs the tools listed in [tools/README.rst](tools/README.rst), the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`), and the `signoff` command, which is the project's sign-off. `build/` is the output folder.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the macro simulation models |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact Python reference model and the generator of `tests/cases/` |
| `tests/` | model tests, generated vectors, OCC, TAPS, four-state and scan simulations |
| `constraints/` | SDC of the `func`, `shift` and `capture` modes and the flow's own |
| `flow/` | layout scripts, one per stage |
| `scripts/` | own checks and small scripts (outline, floorplan check, clock tree, Vt share, GDS merge, picture) |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
