Release 1.2: memory clock gates
===============================

Release 1.2 is the RTL of release 1.1 with a clock gate at each of the 14 memory clock pins (Osimo-ALIC specification, Memory clock gates), laid out anew by the release flow. The RTL change is ``lp/clock_gates.patch``, which make applies to a copy of release 1.1's RTL in ``build/lp/src/``. The flow is that of release 1.0 with its frozen outline, pins, macro places and power grid, run on the patched netlist into ``build/lp/layout/``, where ``7_eco`` is the signed-off database. Figures below come from the record run of release 1.2, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of 559cf76 with an empty ``build/``, unless a row names another run.

Why
---

Of the 82.6 mW that sign-off gave release 1.1 on the workload run at SS, 38.6 mW were the memories' own Liberty power and 25.0 mW the per-macro estimate of the limits. Every memory view charges the same energy on each rising edge of each clock pin, whatever the enable, so the 14 clock pins took 36.7 mW of the 38.6. The capture memories are never enabled in the workload run and still took 22.5 mW. The gates pass only the edges at which the macro acts.

The gates
---------

Each wrapper drives its macro's clock pin through the project's clock-gate wrapper, enabled by the macro's own enable (``ce_in``, or ``ren_in`` on ``rclk`` and ``wen_in`` on ``wclk``), with ``scan_en`` as the test enable. No timing exception came with them. The RTL instantiates ``ICGx2_ASAP7_75t_SL``, as the OCC and the engine do.

Three layouts decided where the gates hang on the tree. The flow takes each memory clock pin off the tree before the tree is built and hangs it afterwards on a buffer of its own, a twin of the nearest register leaf buffer of its clock, driven from the same net. A gate takes that twin's place, placed beside its macro's clock pin by the placement script.

.. list-table::
   :header-rows: 1

   * - layout
     - memory pins
     - registers at SS
     - ``clk_dp`` skew, SS and FF
     - sign-off
   * - ``ICGx2`` on the leaf buffer's input net
     - 295 to 313 ps, up to 46 ps after the registers
     - 254 to 267 ps
     - 61.8 and 33.6 ps
     - every group passed, setup +28.3 ps, hold +7.5 ps, 57.95 mW
   * - ``ICGx2`` one buffer level higher
     - within 15 ps of the leaf outputs
     - 256 to 287 ps
     - 36.1 and 19.5 ps
     - every group passed, setup +27.3 ps, hold +7.1 ps, 57.89 mW
   * - ``ICGx5`` on the leaf buffer's input net (released)
     - 10 to 21 ps after the leaf outputs
     - 251.5 to 271.7 ps
     - 35.9 and 23.0 ps
     - every group passed, setup +26.4 ps, hold +7.2 ps, 57.86 mW

The ``ICGx2`` is about 45 ps slower than the leaf buffer at SS, so in the first layout every memory pin came late and the skew rose from 19.6 ps to 61.8 ps, within the 80 ps of the specification but with little left for the SoC. Lifting the gate one level brought the memory pins back, but its long wires loaded the level-one nets and spread the registers below them by 20 ps more. Sizing the 14 gates up to ``ICGx5`` in the clock tree stage and keeping them on the leaf's input net left the register tree as in release 1.1 and the memory pins 10 to 21 ps after their leaf buffers. The tree stage still tries the leaf's input net and the two nets above it and keeps the one that brings the memory pin nearest the leaf output, and in the released layout that is the leaf's input net for all 14. Each layout was judged by a whole sign-off run of ``signoff/alic_lp.toml``, and the second also by the view checks, which failed 2 of 129 items on the constraint read-back at FF (below).

.. code-block:: text

   u_cap/u_ram_a0/u_clock_gate/u_cell on clknet_4_0__f__010091_, 0 levels above its leaf: memory pin +10.3 ps from the leaf output
   u_cap/u_ram_b3/u_clock_gate/u_cell on clknet_4_11__f__010091_, 0 levels above its leaf: memory pin +21.4 ps from the leaf output
   u_fifo/u_ram_hi/u_write_gate/u_cell on clknet_2_2__f__010093_, 0 levels above its leaf: memory pin +14.2 ps from the leaf output
   u_wmem/u_ram_re/u_clock_gate/u_cell on clknet_4_9__f__010091_, 0 levels above its leaf: memory pin +12.5 ps from the leaf output

Clocks
------

The insertion and skew script counts every register and memory clock pin behind each OCC, through the memory clock gates, and lists the 14 gated pins it counted. The figures are identical in ``func`` and ``capture``.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - release 1.1, insertion and skew
     - release 1.2, insertion and skew
     - latest pin in release 1.2
   * - ``clk_dp``
     - SS
     - 274.0, 19.6 ps
     - 287.5, 35.9 ps
     - ``u_cap.u_ram_b3.u_macro/clk``
   * - ``clk_dp``
     - FF
     - 174.4, 16.7 ps
     - 179.5, 23.0 ps
     - ``u_cap.u_ram_b3.u_macro/clk``
   * - ``clk_tx``
     - SS
     - 184.4, 8.3 ps
     - 190.8, 18.6 ps
     - ``u_fifo.u_ram_hi.u_macro/wclk``
   * - ``clk_tx``
     - FF
     - 115.0, 7.2 ps
     - 115.8, 10.5 ps
     - ``u_fifo.u_ram_hi.u_macro/wclk``

The specification allows 350 ps and 80 ps. The earliest registers arrive at 251.5 ps (``clk_dp``) and 172.2 ps (``clk_tx``) at SS, so the skew is the memory pins' lag behind their leaf outputs.

The picture shows the clock nets of the released layout by domain (``clk_dp`` red, ``clk_tx`` yellow, ``clk_ring`` cyan, ``scan_clk`` magenta), drawn by ``make pictures``. Each memory's gate stands at the macro's clock pin, on the pin edge that faces the logic.

.. image:: ../doc/images/alic_clocks.png

Power
-----

The tables split sign-off's power report (``power/instances.tsv``) by part, with ``make power-breakdown`` (``scripts/power_breakdown.py``). Each memory row is the macros' Liberty power, and the per-macro estimate of the limits stands in a row of its own. Leakage is included in each row and repeated in the last column. The workload columns come from the whole sign-off runs, release 1.1's from its own record build, and the adapting columns from ``signoff/alic_eco1_adapting.toml`` and ``signoff/alic_lp_adapting.toml``, which differ from the release configurations only in their power workload (the bench's ``adaptation`` run) and were run with ``--only power`` into folders of their own on the same databases.

.. list-table:: power at SS, mW
   :header-rows: 1

   * - part
     - workload, 1.1
     - workload, 1.2
     - adapting, 1.1
     - adapting, 1.2
     - leakage on the workload, 1.1 and 1.2
   * - capture memories (8)
     - 22.55
     - 1.03
     - 22.57
     - 1.56
     - 1.03
   * - weight memories (2)
     - 6.00
     - 4.69
     - 5.67
     - 0.86
     - 0.26
   * - FIFO memories (2)
     - 10.07
     - 8.28
     - 10.05
     - 1.38
     - 0.26
   * - clock gates (3 in 1.1, 17 in 1.2)
     - 0.00
     - 0.07
     - 0.01
     - 0.03
     - 0.00
   * - flops (8,938)
     - 8.16
     - 8.19
     - 9.22
     - 9.25
     - 0.03
   * - clock tree
     - 2.72
     - 2.66
     - 3.52
     - 3.46
     - 0.07, 0.08
   * - other logic
     - 8.11
     - 7.94
     - 5.59
     - 5.49
     - 0.29, 0.26
   * - per-macro estimate
     - 25.00
     - 25.00
     - 25.00
     - 25.00
     -
   * - total
     - 82.62
     - 57.86
     - 81.63
     - 47.04
     - 1.94, 1.92

On the workload the gates take 24.6 mW off the memories' Liberty power, which falls from 38.6 to 14.0 mW, and the block falls from 82.6 to 57.9 mW, within the 60.0 mW goal of release 1.2. What is left in the memories is 1.55 mW of leakage, their enabled edges, and their non-clock pin switching. The capture memories keep their leakage alone. The gates add 0.07 mW, and the flops, the tree and the rest of the logic are within 0.2 mW of release 1.1. An adapting block falls further, from 81.6 to 47.0 mW, because the bench's ``adaptation`` run enables the weight and FIFO memories on far fewer edges than the workload run, and the capture memories only while a block is captured and read (0.5 mW over their leakage).

Every saving above is an estimate. The memories' abstract views charge a disabled clock edge like an enabled one, and a real memory draws less on a disabled edge, so it saves less from a gate than these views say. The per-macro estimate is a fixed figure that does not follow activity.

Timing and sign-off
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - worst setup slack (func and capture, SS)
     - +28.7 ps
     - +26.4 ps
   * - worst hold slack (func, FF)
     - +7.6 ps
     - +7.2 ps
   * - placed cells
     - 46,093
     - 46,547
   * - standard-cell area
     - 7,200.0 um2
     - 7,239.6 um2
   * - SLVT share
     - 9.6%
     - 7.5%
   * - static drop at SS, VDD and VSS
     - 1.82%, 1.67%
     - 1.54%, 1.44%
   * - power on the workload at SS
     - 82.6 mW
     - 57.9 mW

Release 1.2 is a new layout, so its paths are not those of release 1.1. The worst setup path at SS leaves 26.4 ps, and the enable of each gate is timed by the gate's own setup and hold arcs. The flow's own final report gave +20.7 ps of setup and +7.8 ps of hold before sign-off's extraction.

The record run took 27 minutes on 15 cores. Its whole sign-off of ``signoff/alic_lp.toml`` printed, among its verdict lines:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 128 s
   PASS  slack        63 of 63 items passed, 542 s
   PASS  power        6 of 6 items passed, 744 s
   PASS  clocks       24 of 24 items passed, 993 s
   PASS  gatesim      24 of 24 items passed, 1022 s
   PASS  drc          3 of 3 items passed, 1039 s
   PASS  ir           2 of 2 items passed, 1053 s
   PASS  mutants      2 of 2 items passed, 1220 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       19 of 19 items passed, 63 s
   SIGNOFF PASS alic_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every own check of ``make signoff`` passed in the same run: the model tests (431), the generated cases, the mutant answers on the release's RTL, the floorplan and scan check, the OCC acceptance, TAPS 1 and 3 and four-state reset simulations, the scan shift through all eight chains (875, 1,252, 1,252, 520, 1,252, 1,252, 1,252 and 1,247 flops), the insertion and skew script, the SLVT count, the gate simulation, the two mute simulations, and the view checks (129 of 129).

Release run
-----------

``signoff run signoff/alic_lp.toml --release -j 8`` then judged commit 21feaca (the record commit, which adds the recorded figures, the pictures and the documents to 559cf76) on the record run's build, in 21 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        63 of 63 items passed, 370 s
   PASS  power        6 of 6 items passed, 706 s
   PASS  gatesim      24 of 24 items passed, 967 s
   PASS  mutants      2 of 2 items passed, 1173 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       25 of 25 items passed, 102 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS alic_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Gate simulation and mutants
---------------------------

The gate simulation (``make gates``) ran the bench's workload with one engine block on each channel and counted every rising edge at the 14 memory clock pins against the macro's enable. It passed, with no edge while the enable was low and every enabled edge passed:

.. code-block:: text

   GATES u_cap.u_ram_a0.u_macro.clk: 1278 edges seen, 1278 enabled and 112674 disabled source edges, 0 edges with the enable low, 0 missing, 0 extra
   GATES u_wmem.u_ram_re.u_macro.clk: 84201 edges seen, 84201 enabled and 29751 disabled source edges, 0 edges with the enable low, 0 missing, 0 extra
   GATES u_fifo.u_ram_lo.u_macro.wclk: 84202 edges seen, 84202 enabled and 9148 disabled source edges, 0 edges with the enable low, 0 missing, 0 extra
   GATE SIM PASS: 14 memory clock pins, every enabled source edge passed and none with the enable low

The mutant draw of sign-off on the release 1.2 RTL caught 27 of 30 over all modules and 16 of 20 in control logic. Its seven survivors are answered by ``make mutants``: 9 (a memory clock gate held open) is killed by the gate simulation, 14 and 91 by the solver's unit test, 15 is proved equivalent, and 94, 97 and 101 are proved by the model checker, 101 on the release's own FIFO and wrapper with its gates (Testbench, Mutants).

Constraint views
----------------

On the second layout the view checks failed 2 of 129 items: the constraints read back at FF gave 3.9 ps less setup slack in ``func`` and ``capture`` than sign-off. On the released layout the gap was 1.084 ps, over the 1 ps that the check allows. The constraints named one register per clock as the reference of its port delays, chosen to lie nearest sign-off's reference register at both SS and FF, and sign-off takes its reference at each corner on its own, the register nearest the mean arrival. Those are different registers at SS and FF, and no register of ``clk_dp`` came within 1.08 ps of both. The views now hold one constraint file per mode and corner, each with sign-off's reference register of that corner, and the check also holds the three files of a mode to differ only in those pins. The read-back then equals sign-off's worst slack at SS and FF in every mode, and the check was seen to fail when one file's input delay was changed.

Releases 1.0 and 1.1
--------------------

The flow scripts serve all three releases, and releases 1.0 and 1.1 still build as released. ``make THREADS=4 eco eco1`` from a clean checkout of 559cf76 and from a clean checkout of 77d4e6f, the last commit of release 1.1's work, gave the same files:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, both builds
   * - ``build/layout/7_eco.def`` (release 1.0)
     - ``aa65922a7e90a254fd0a160af0a6068550e1a708942f9f3d1485595bb90f052e``
   * - ``build/layout/7_eco.gds`` (release 1.0)
     - ``fffa02d01d71e9d691e652431bbdaded2eaf04ebffdb41ebbd631b95d08fc4c6``
   * - ``build/eco1/layout/8_eco1.def`` (release 1.1)
     - ``e675e40941888134df324ab0fc119b23282f8adb2ab0f052c80d72389fdfa28d``
   * - ``build/eco1/layout/8_eco1.gds`` (release 1.1)
     - ``f1e44f972624b9a2eb363d43d76f2a98e051c2ea4e7995beba84d3b669a4d2fd``

What was not run
----------------

The whole sign-off of releases 1.0 and 1.1 (``make signoff-1.0``, ``make signoff-1.1``) was not run for this release. Their databases are bit-identical to those that were signed off, and release 1.1's power was run again with ``--only power`` for the tables above. The gate simulation runs on the RTL alone, not on the netlists. Only the three gate placements above were laid out, and no memory clock gate of another size than ``ICGx2`` and ``ICGx5``.
