ECO 1: per-channel mute
=======================

ECO 1 adds the per-channel mute of release 1.1 to the routed release 1.0 database (``build/layout/7_eco``). The RTL and testbench changes are the patches ``eco/eco1_rtl.patch`` and ``eco/eco1_bench.patch``, which make applies to a copy in ``build/eco1/src/``. The layout change is ``flow/eco1.tcl``, a stage of its own that starts from the released database and leaves ``build/eco1/layout/8_eco1``. The figures below come from the record run of release 1.1, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of 9cfd048 with an empty ``build/``, whose ECO stage printed the same lines as every earlier run of the stage on these inputs.

Steps
-----

The patched RTL is synthesized with the settings of the released netlist. Its size shows little of the change, because synthesis of the whole block moves by a few hundred cells from any edit (43,228 standard cells against 42,688), so the change is taken into the layout cone by cone and not as a new netlist.

1. The scan chains of the released database are read from each scan output back to its scan input, through the buffers, delay cells and inverter pairs that repair put on them (``flow/eco1_chains.tcl``). Chain lengths 875, 1,245, 1,245, 512, 1,245, 1,245, 1,245 and 1,243.
2. The patched netlist gets the scan flops and chains of the released design (``flow/eco1_netlist.tcl``): the flow's own flop swap, then every released scan flop at its released place in its chain. Without this the netlist update would see plain flops in place of the scan flops and rebuild every register, which a first trial did (8,877 registers rewired, 704 cells removed). The 47 new flops are left off the chains here, because their places are not known yet.
3. The netlist update brings in the cones of the changed registers and keeps every cell that still serves. It added 197 cells (47 flops and 150 gates) and removed 6 gates of the released cones. It gave two kept gates a new place, and the stage puts every released cell back where it stood and locks it, so only new cells are legalized.
4. Each new scan flop is stitched into the chain just ahead of the nearest chained flop on its own clock leaf, so it shifts in its own domain and adds one short wire. The netlist update had already hung each new flop on a leaf net of the released tree that drives flops of the same clock, so the tree keeps its buffers and only gains these sinks.
5. The nets whose pins changed are routed incrementally (426 nets) and extracted. The new output select then missed setup by 86.9 ps, because the released driver of the cancelled sample (an AO221) now also drives the residual register's select, over a longer wire, and 14 new nets broke the slew limit.
6. Repair runs in rounds on the routed and extracted wires, with the released cells held (dont_touch and locked), so it can only size new cells and buffer nets. Round 1 fixed slew and load (17 buffers, 11 new cells resized), but repair sees no wires on the nets that it has just buffered, so setup was still 45.1 ps short after routing. Round 2 inserted 78 buffers and met setup. A first version with timing repair alone met setup but left 14 slew misses, which sign-off's electrical check found, so slew and load repair came into the rounds.
7. Fill, GDS merge and extraction as in the release 1.0 flow.

.. code-block:: text

   eco: 387 nets with other pins
   eco: 197 cells added, 6 removed
   eco: 47 new scan flops stitched
   eco: 426 nets to route
   eco: repair round 1, setup -86.9 ps, hold 6.8 ps, 82 slew and load violations
   [INFO RSZ-0038] Inserted 17 buffers in 17 nets.
   [INFO RSZ-0051] Resized 10 instances: 0 up, 0 up match, 0 down, 10 VT
   eco: 36 nets to route
   eco: repair round 2, setup -45.1 ps, hold 6.8 ps, 0 slew and load violations
   [INFO RSZ-0040] Inserted 78 buffers.
   eco: 137 nets to route
   eco: repair round 3, setup 23.7 ps, hold 6.8 ps, 0 slew and load violations
   eco: 6 released cells removed, 0 moved

The stage takes about 40 s on eight threads.

Scan
----

Every new flop is on a chain. The ring-domain flops go into the ring chain and the ``clk_dp`` flops into the ``clk_dp`` chains, each ahead of the flop named in the stage's log.

.. list-table::
   :header-rows: 1

   * - registers
     - flops
     - chain (flops)
   * - ``u_ring.u_registers.mute``, ``u_ring.u_registers.cfg_dp_bundle[21:18]``
     - 8
     - 3 (8)
   * - ``u_ring.u_dp_side.cfg_mute``
     - 4
     - 2 (2), 4 (2)
   * - ``u_rx.mute_pipe``
     - 7
     - 2 (1), 4 (6)
   * - ``u_rx.residual_i``, ``u_rx.residual_q``
     - 28
     - 4 (7), 5 (21)

The scan shift simulation on the ECO netlist shifted all eight chains, now 875, 1,245, 1,248, 520, 1,260, 1,266, 1,245 and 1,243 flops long.

Targets of the ECO
------------------

The netlist update of the patched cones adds 197 cells, removes 6 and changes the pins of 387 nets. Repair of the changed paths and the stitching of the new flops are bounded at as much again, so the goals in ``signoff/alic_eco1.toml`` are at most 394 cells added, 12 removed and 774 nets rerouted, and no cell moved. Sign-off counts 293 cells added, which is the 197 of the netlist update and the 95 buffers of repair with one more cell that its comparison of the two layouts counts as new, and 591 rerouted nets. It counts no released cell resized, because repair sized only new cells.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - ECO 1
   * - cells moved
     - 0
     - 0
   * - cells added
     - at most 394
     - 293
   * - cells removed
     - at most 12
     - 6
   * - cells resized
     -
     - 0
   * - nets rerouted
     - at most 774
     - 591

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - ECO 1
   * - worst setup slack (func and capture, SS)
     - +29.0 ps
     - +28.7 ps
   * - worst hold slack (func, FF)
     - +7.6 ps
     - +7.6 ps
   * - placed cells
     - 45,806
     - 46,093
   * - standard-cell area
     - 7,161.7 um2
     - 7,200.0 um2
   * - power on the workload at SS
     - 82.5 mW
     - 82.6 mW
   * - static drop, VDD
     - 1.82%
     - 1.82%
   * - ``clk_dp`` insertion, skew at SS
     - 274.0 ps, 19.6 ps
     - 274.0 ps, 19.6 ps

The picture shows the new cells in red on the whole die. They lie in two groups in the middle of the core, beside the released cells that their cones connect to.

.. image:: ../doc/images/alic_eco_cells.png

What was not run
----------------

The ECO database was not taken through a full placement again, so the figures say nothing about how the released design would place with the mute in it. The bench's mute run adapts one channel (channel 0) while muted; the other three are muted in turn but not adapted, and the rule that ``cancel_en`` = 0 overrides the mute bits is not exercised by a test.

Sign-off
--------

The record run's whole sign-off of ``signoff/alic_eco1.toml`` printed, among its verdict lines:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 6 changes
           note: clock_tree: frozen.except allows 47 changes
   PASS  equiv        6 of 6 items passed
   PASS  slack        63 of 63 items passed
   PASS  electrical   19 of 19 items passed
   PASS  bench        18 of 18 items passed
           note: the runs took 48 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed
   PASS  goals        8 of 8 items passed
   PASS  faults       16 of 16 items passed
   SIGNOFF PASS alic_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

The drop is 1.821% on VDD and 1.669% on VSS, both at ``u_fifo.u_ram_lo.u_macro``, against 1.82% and 1.67% in release 1.0, and the mutant draw on the patched RTL caught 28 of 30 over all modules and 16 of 20 in control logic, with the same six survivors as release 1.0, which ``make mutants`` answers on the patched RTL.

Release run
-----------

``signoff run signoff/alic_eco1.toml --release -j 8`` then judged commit d265095 (the record commit, which adds the recorded figures, the pictures and the documents to 9cfd048) on the record run's build, in 20 minutes:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 169 s
   PASS  slack        63 of 63 items passed, 277 s
   PASS  bench        18 of 18 items passed, 288 s
   PASS  gatesim      24 of 24 items passed, 881 s
   PASS  mutants      2 of 2 items passed, 1087 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       22 of 22 items passed, 123 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS alic_eco1: 31 passed; not applicable: antenna, rebuilt, levels
