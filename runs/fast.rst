Release 1.4: the 1.1 GHz speed grade
====================================

Release 1.4 is release 1.3's RTL with the patches of the grade (``fast/``), synthesized and laid out anew with the spare pool against the grade's constraints (``constraints/fast/``, generated from the 1.0 GHz ones by ``scripts/fast_constraints.py``). Make builds it in ``build/fast/`` and ``signoff/alic_fast.toml`` signs it off with the locked limits of the grade (Osimo-ALIC specification, 1.1 GHz speed grade). The figures below come from the runs named with them, and the release's own from its record run.

Starting point
--------------

The release 1.3 layout (ECO 2 database of the build of fe94bd8) was timed at the new periods by ``signoff run --only slack`` with the grade's constraints. It misses on 441 setup endpoints in ``func`` and ``capture`` at SS, worst -76.4 ps, exactly the classes and counts that the specification predicts (``scripts/endpoint_classes.py`` on the run's timing table). Hold passed at +8.5 ps.

.. list-table:: release 1.3 layout at 0.909 and 1.1097 ns, ``func`` at SS
   :header-rows: 1

   * - class
     - failing endpoints
     - worst slack
   * - filter multipliers, first stage
     - 179
     - -66.2 ps
   * - filter, other stages
     - 46
     - -57.9 ps
   * - engine solver, gradient and multipliers
     - 173
     - -52.8 ps
   * - basis generators
     - 36
     - -76.4 ps
   * - correlation recursion
     - 3
     - -41.2 ps
   * - pairing counters
     - 4
     - -44.6 ps

Synthesis and layout at the grade's constraints, RTL unchanged
--------------------------------------------------------------

The first step was release 1.3's RTL with only the version byte changed (``fast/rtl_revision.patch``), synthesized against the grade's constraints and laid out by the unchanged release flow (``make fast`` at commit 3651e8f, 90 s at 8 threads). Synthesis estimated the clock missed by 79 ps on ``clk_dp`` and 24 ps on ``clk_tx``, and chose more LVT and SLVT cells. At placement, with ideal clocks, three endpoints missed (``u_filter.u_half_im.sum_a``, worst -68.3 ps), and repair after the tree and on global routes closed them.

.. code-block:: text

   Note: [FLOW-040] 43942 cells, 8938 of them registers, area 15378.4; the clock of 909 ps is missed by 79 ps,
   at clk_dp, clk_tx by 24 ps, by an estimate of the layout

A whole sign-off run of that database (``signoff run signoff/alic_fast.toml -j 8``, 23 minutes) passed every check but two: ``record``, because ``runs/signoff.csv`` has no row for the grade yet, and ``faults``, with 15 of 19 caught. Two of the four were artefacts of that run (the placed scan netlist had not been built before it started, which ``make signoff`` builds first). The other two were the layout stops on a constraint fault, planted in the 1.0 GHz constraints that release 1.4 does not read. Their build now writes the grade's constraints again from the patched source (ce0100b), and the floorplan of release 1.4 then stops on the unmatched query.

.. list-table:: release 1.3 against release 1.4 with the RTL unchanged
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4, RTL unchanged
   * - worst setup slack (func and capture, SS)
     - +24.8 ps at 1.0 ns
     - +33.7 ps at 0.909 ns
   * - worst hold slack (FF)
     - +8.5 ps
     - +7.3 ps
   * - power on the workload at SS
     - 57.79 mW
     - 63.89 mW (goal 66.0)
   * - throughput, latency
     - 819.2 MS/s, 8 cycles
     - 901.2 MS/s, 8 cycles
   * - SLVT share
     - 9.1%
     - 15.7%
   * - placed standard cells
     - 47,019
     - 47,786
   * - ``clk_dp`` insertion and skew, SS and FF
     - 291.1 / 183.9, 35.0 / 26.0 ps
     - 291.8 / 180.5, 36.8 / 24.0 ps

The bench passed all eleven runs at ``+period_ns=0.909`` with a precision of 100 fs (``--only bench``, 18 of 18 items), so the sign-off command takes that timescale and the fallback periods of 0.908 and 1.1084 ns are not needed. The mutant draw on this RTL met both bars and left eight survivors: 9, 14, 15, 91, 94, 97 and 101, which are those of release 1.2's draw, and 105 (``u_fifo.cnt_overflow[1]`` stuck at 0), which the bench's ``pair_errors`` run catches in release 1.3's draw but not at the grade's clocks. ``make RELEASE=1.4 mutants`` answers all eight on release 1.4's RTL: 9 by the memory clock gate simulation, 14 and 91 by the solver unit test, 15 by the equivalence check, 94, 97 and 101 by model checks, and 105 by a unit testbench of the FIFO's overflow counter (``tests/mutants/tb_fifo_counters.sv``), which checks the exact count after each of 300 overflowing pushes and through the wrap from 65535 to 0, and that refused pushes and a ``clk_dp`` reset leave it alone. It passes on the RTL with 131,433 checks and fails on mutant 105 at the second overflow (``CNT_OVERFLOW 0, expected 2``). The floorplan and scan check passed on the routed database, with version byte 0x14 in the revision cells.

Pins of release 1.3
-------------------

The pin placer places pins by the netlist within each edge's range, so the first build of the grade (3651e8f) had 81 signal pins up to 20.3 um along their edge from release 1.3's places, on the same edges and layers. The grade's floorplan now sources ``fast/pins.tcl``, a generated file with one ``place_pin`` per signal pin at release 1.3's layer, centre and size, written by ``scripts/pin_places.py`` from release 1.3's final DEF (``make fast-pins`` writes it again and fails when it differs from the committed file, which was seen to fail on a moved pin). The older releases still run the pin placer. In the build of e8004c3 all 188 pins of ``build/fast/layout/7_eco.def``, supplies included, and the 12 macro places equal those of release 1.3 (ECO 2 database of the build of fe94bd8).

RTL changes of the closure order
--------------------------------

Three patches on release 1.3's RTL were tried, each within the same cycles and with no stage added on the receive path. They are kept in ``fast/attempts/`` and build with ``make BUILD=FOLDER THREADS=4 FAST_RTL_PATCHES="fast/rtl_revision.patch fast/attempts/NAME.patch" fast``. Each was judged at placement, where ideal clocks make the classes comparable, by ``make fast-endpoints ENDPOINT_STAGE=3_place ENDPOINT_MARGIN=60`` (endpoints under +60 ps at SS in ``func``). Every build below is of the flow of e8004c3 with release 1.3's pins, at 4 threads.

- ``basis``: a copy of the basis power register for each of the two ``i`` multipliers, to halve the load of ``power``.
- ``engine``: the solver's two shifts split into a right shift each with the saturation test beside the shifter, the combine step on an adder of its own, the write decision and the scale branch registered a cycle ahead, and a copy of the multiplier's ``a`` operand for each half.
- ``filter``: the basis byte recoded to radix-4 digits in the cycle where it waits for the weight read (DR-25), carry-save rows, and Han-Carlson prefix adders for the multiplier and the half sums. The basis copy widens from 16 to 25 and from 12 to 19 bits.

.. list-table:: endpoints under +60 ps at placement, and worst slack in ps
   :header-rows: 1

   * - class
     - RTL unchanged
     - ``basis``
     - ``engine``
     - ``filter``
   * - filter multipliers, first stage
     - 142 (+1.8)
     - 171 (+11.9)
     - 107 (+10.4)
     - 106 (+16.2)
   * - filter, other stages
     - 9 (+27.2)
     - 16 (+13.7)
     - 15 (+24.8)
     - 24 (0.0)
   * - engine solver, gradient and multipliers
     - 161 (+14.7)
     - 166 (+15.7)
     - 21 (+20.5)
     - 161 (+19.3)
   * - basis generators
     - 11 (+8.1)
     - 14 (+30.6)
     - 3 (+52.9)
     - 12 (+39.8)
   * - correlation recursion
     - 1 (+53.9)
     - 0
     - 2 (+32.2)
     - 1 (+38.7)
   * - all
     - 324 (+1.8)
     - 367 (+11.9)
     - 148 (+10.4)
     - 304 (0.0)

No endpoint missed at placement in any of the four. The engine patch removes the engine class almost entirely (161 to 21 endpoints under +60 ps), and the filter patch takes a quarter of the first filter stage. The basis patch gains nothing in its own class. Because the first stage of the filter and the engine move between runs by up to a few tens of endpoints as synthesis trades LVT and SLVT against area, the whole flow and the sign-off groups ``power`` and ``slack`` judged the two patches that gained at placement (``signoff run signoff/alic_fast.toml -D build=FOLDER --only power,slack -j 4``):

.. list-table:: whole flow of each change, SS
   :header-rows: 1

   * - figure
     - RTL unchanged
     - ``engine``
     - ``filter``
   * - synthesized cells
     - 43,942
     - 44,304
     - 51,319
   * - worst setup slack
     - +27.8 ps
     - +23.7 ps
     - +28.0 ps
   * - worst hold slack (FF)
     - +8.2 ps
     - +7.5 ps
     - +8.8 ps
   * - power on the workload
     - 63.45 mW
     - 63.66 mW
     - 65.02 mW
   * - SLVT share (``make vt``)
     - 11.9%
     - 11.2%
     - 7.5%

Neither change gains at sign-off. The filter patch cuts SLVT by a third but adds 17% of cells and 1.6 mW, which leaves 1.0 mW of the 66 mW goal, and its slack equals that of the unchanged RTL. The engine patch saves a few SLVT cells and loses 4 ps. Since the unchanged RTL meets the grade with SLVT at half its limit, release 1.4 keeps release 1.3's RTL with only the version byte, and its function, bench, equivalence and mutant answers carry over. No patch was judged by the bench or a proof for this reason: the engine patch changes the solver's shifts and the timing of the solve write, and would need the solver unit test and an equivalence or model-checking proof before use. Vt and sizing then closed the grade (synthesis and repair choose LVT and SLVT against the grade's constraints), and placement and clocks needed no change: no useful skew is used.

Bench precision
---------------

A wrapper of the locked bench's workload run (``make fifo-level``) reads the FIFO level and the pairing's restart causes from the design. Its figures come from the simulator on the RTL with the version byte alone; the verdicts and the throughput from ``--only design,bench``.

.. list-table::
   :header-rows: 1

   * - case
     - bench
     - restart and overflow counts while locked
     - FIFO level at lock and at the end
   * - release 1.4, 0.909 ns, 100 fs
     - 18 of 18 passed
     - 0 and 0
     - 35, 35 (35 to 36)
   * - release 1.4, 0.909 ns, 1 ps
     - workload and load_limit failed
     - 12,429 and 17,636
     - 32, 64 (first overflow 29.8 us after lock)
   * - release 1.3, 1.0 ns, 1 ps
     - 18 of 18 passed
     - 0 and 0
     - 35, 35 (35 to 36)

The bench's throughput figure reads 901.2 MS/s in the failing case too, because the bench computes it from ``period_ns``. The own simulations (OCC, four-state, TAPS, scan, mute, memory clock gates) run at the grade's periods at 100 fs for release 1.4 and stop when a period is not a whole number of simulator steps.

Releases 1.0 to 1.3
-------------------

The floorplan script that the grade changed serves every release. ``make THREADS=4 eco eco1 lp``, and ``make fast-pins``, which builds the 1.3 base and ECO 2, in the build of e8004c3 gave final DEF and GDS files of releases 1.0, 1.1, 1.2, the 1.3 base and 1.3 that are bit-identical to those of the build of fe94bd8.

Record run
----------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of 423857d with an empty build folder built release 1.4 from its RTL and gave SIGNOFF PASS on ``signoff/alic_fast.toml`` (29 checks passed, the 19 planted faults of a non-release run among them), passed every own check and 132 of 132 view checks, in 29 minutes. A first record run, from a clean checkout of a908c49, had ended in SIGNOFF FAIL on one planted fault: the flipped weight memory of ``floorplan_weight_orientation`` moved a buffer of ``rst_ring_n`` to 30.0 um from the nearest spare cluster at global placement, and the flow's reach stop ended the fault's build before the floorplan check could catch the orientation. The reach is now judged on legal places (423857d), where the farthest cell of the grade lies 21.2 um from a cluster, and the layouts of every release are unchanged.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 470 s
   PASS  power        6 of 6 items passed, 893 s
   PASS  faults       19 of 19 items passed, 89 s
   figures: bench_throughput_msps=901.2 bench_latency_cycles=8 synth_cells=43930 ... power_mw=63.445
     period_ns=0.909 setup_slack_ns=0.0278 hold_slack_ns=0.008163
   SIGNOFF PASS alic_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

At the ECO stage of that build no endpoint misses, and the flow's timing finds 320 endpoints under +60 ps (``make fast-endpoints ENDPOINT_STAGE=7_eco ENDPOINT_MARGIN=60``), against 441 failing ones in the release 1.3 layout at the new periods.

.. list-table:: path classes before and after, ``func`` at SS
   :header-rows: 1

   * - class
     - release 1.3 layout, failing endpoints
     - release 1.4, failing endpoints
     - release 1.4, endpoints under +60 ps (worst)
   * - filter multipliers, first stage
     - 179
     - 0
     - 177 (+23.2 ps)
   * - filter, other stages
     - 46
     - 0
     - 39 (+35.8 ps)
   * - engine solver, gradient and multipliers
     - 173
     - 0
     - 99 (+25.1 ps)
   * - basis generators
     - 36
     - 0
     - 2 (+40.3 ps)
   * - correlation recursion
     - 3
     - 0
     - 3 (+41.0 ps)
   * - pairing counters
     - 4
     - 0
     - 0

.. list-table:: release 1.4 against release 1.3, record runs
   :header-rows: 1

   * - figure
     - release 1.3 (1.0 GHz)
     - release 1.4 (1.1 GHz)
   * - worst setup slack, SS
     - +24.8 ps
     - +27.8 ps
   * - worst hold slack, FF
     - +8.5 ps
     - +8.2 ps
   * - power on the workload at SS (estimate)
     - 57.79 mW, macro estimates 25.0 mW
     - 63.44 mW, macro estimates 27.5 mW
   * - static drop at SS, VDD and VSS (estimate)
     - 1.55% and 1.47%
     - 1.69% and 1.60%
   * - LVT and SLVT share of cells
     - 9.1% SLVT
     - 22.0% LVT, 11.9% SLVT
   * - ``clk_dp`` insertion, SS and FF
     - 291.1 and 183.9 ps
     - 278.4 and 178.8 ps
   * - ``clk_dp`` skew, SS and FF
     - 35.0 and 26.0 ps
     - 28.8 and 24.3 ps
   * - ``clk_tx`` insertion, SS and FF
     - 190.6 and 114.2 ps
     - 179.6 and 110.4 ps
   * - ``clk_tx`` skew, SS and FF
     - 20.5 and 11.8 ps
     - 13.5 and 12.9 ps
   * - placed standard cells, spare pool included
     - 47,019
     - 47,931
   * - wire length
     - 313,222 um
     - 309,569 um

Power rises by 5.65 mW. Of that, 2.5 mW is the macro estimate, which the grade's limits scale with the clock, and the rest is the faster clocks on the same logic: the FIFO memories from 8.28 to 9.00 mW and the weight memories from 4.61 to 5.02 mW by their Liberty views, and flops, clock tree, gates and other logic from 18.85 to 20.87 mW (``make power-breakdown`` on the record run). No useful skew is used, and the clock trees are those that the tree builder made against the grade's constraints.

Release
-------

``signoff run signoff/alic_fast.toml --release -j 8`` on f036ffc, the commit that records the figures above, judged the record run's build and gave SIGNOFF PASS with 30 checks passed, the lock, the record comparison (17 of 17) and all 26 planted faults, in 31 minutes.

.. code-block:: text

   PASS  faults       26 of 26 items passed, 631 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS alic_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The final DEF and GDS of releases 1.0, 1.1, 1.2, the 1.3 base and 1.3, built by ``make THREADS=4 eco eco1 lp spares eco2`` in the record run's checkout after the record run, are bit-identical to those of the build of fe94bd8.

Open
----

- Every figure through the SRAM macros rests on their abstract, typical-only views and is an estimate.
- The engine and filter changes stay unused, and neither has been through the bench or a proof.
