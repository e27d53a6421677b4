Release 1.3 base: spare pool and revision cells
===============================================

The base of release 1.3 is release 1.2's RTL with the eight revision cells of the ``ID`` register (``spares/revision_cells.patch``), laid out anew by the release flow with the spare pool (Osimo-ALIC specification, Spare and revision cells). The flow is that of release 1.2 with its frozen outline, pins, macro places and power grid. The placement stage inserts the pool only when make sets ``ALIC_SPARES``, which the base's flow in ``build/spares/layout/`` does and release 1.2's does not. ``7_eco`` there is the base database, signed off by ``signoff/alic_spares.toml`` with the limits of release 1.2. Figures below come from the record run of release 1.3, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of 44fbb8c with an empty ``build/``, unless a row names another run. Every layout in this record is deterministic, so the earlier runs named below gave the same database.

Runs
----

Four runs decided the pool and its insertion.

1. The first synthesis of the base dropped seven ``TIEHI`` cells and one ``TIELO``, the ties that drive no bit. Synthesis keeps an instantiated cell only while an output depends on it. Each tie of the revision wrapper now carries ``(* keep *)``, and all 16 reach the netlist.
2. The first placement stopped in the pool's own reach check: a cell at the foot of a channel between the capture memories lay 43.9 um from the nearest cluster. The channels are soft blockages, which the drop rule counted as closed, so all eight grid points of the bottom row were dropped. The soft blockages now count as open, because repair buffers are placed there, and a grid point is dropped below 20% of free area. Five points of the bottom row then stay, at the west strip and in the four channels, and three are dropped, with the fourth point of the top row between the weight memories.
3. The next placement stopped on 936 unconnected supply pins, the 13 cells of each of the 36 clusters. A ``global_connect`` after the insertion mended that, and the base was signed off with it, but the planted fault ``stop_supply_pin_cut``, which takes one clock multiplexer's VDD pin off its net, was then no longer caught: the global connection mended that pin too. The stage now connects the supplies of the pool's own cells alone. The base database is byte for byte the same, and the fault is caught again (``--only faults``, 19 of 19).
4. The base flow then ran through to the ECO stage, and the whole sign-off run passed every group but the planted fault above and the record, which needs ``--record``.

.. code-block:: text

   spares: grid point 2 0 dropped, 0% of its cell free
   spares: grid point 4 0 dropped, 7% of its cell free
   spares: grid point 6 0 dropped, 19% of its cell free
   spares: grid point 3 4 dropped, 14% of its cell free
   spares: 36 clusters
   revision: 8 cells
   spares: farthest cell _082251_, 24.5 um from a cluster

Pool
----

The pool holds 36 clusters of 13 cells, 468 cells, which is 1.00% of the 47,019 placed standard cells. Measured from the centre of each cluster's cells on the routed base, the farthest standard cell lies 22.0 um from a cluster (the placement stage measured 24.5 um from the grid points before legalization). The picture shows the pool in red and the revision cells in yellow on the routed base.

.. image:: ../doc/images/alic_spares.png

The floorplan and scan check holds the pool on the final database:

.. code-block:: text

   PASS spare pool: 36 clusters, 36 expected from the 8 x 5 grid
   PASS spare mix: 13 cells in each cluster, 0 differences
   PASS spare reach: farthest cell _076686_ 22.0 um from spare_c4_r3, at most 30 um
   PASS spare ties: 792 of 792 gate inputs and flop D pins on their cluster's TIELO, 36 of 36 clusters with a TIEHI
   PASS spare flops: 36 of 36 clocked from a domain root (dp 29, ring 1, tx 6)
   PASS spare flops: 36 of 36 on a scan chain
   PASS revision cells: 8 bits, each with both ties and driven by exactly one, version byte 0x01

It was seen to fail on a copy of the database with one spare gate input taken off its tie net (planted fault ``spare_input_floating``). The generated table of every spare and revision cell with its place is Spare and revision cells among these records (``make spare-table``).

One spare flop is clocked by ``clk_ring``, because the place of ``spare_c3_r1`` lies nearest a register of the ring. The chains grew by the 36 spare flops, to 881, 1,256 (six chains) and 521 flops, and the scan shift simulation passed through all eight.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3 base
   * - worst setup slack (func and capture, SS)
     - +26.4 ps
     - +24.8 ps
   * - worst hold slack (func, FF)
     - +7.2 ps
     - +8.5 ps
   * - power on the workload at SS
     - 57.86 mW
     - 57.79 mW, of which the pool 0.02 mW
   * - static drop at SS, VDD and VSS
     - 1.54%, 1.44%
     - 1.55%, 1.47%
   * - placed standard cells
     - 46,547
     - 47,019, and 46,551 without the pool
   * - SLVT share
     - 7.5%
     - 9.1%, and 9.2% without the pool
   * - ``clk_dp`` insertion and skew, SS
     - 287.5, 35.9 ps
     - 291.1, 35.0 ps
   * - ``clk_dp`` insertion and skew, FF
     - 179.5, 23.0 ps
     - 183.9, 26.0 ps
   * - ``clk_tx`` insertion and skew, SS
     - 190.8, 18.6 ps
     - 190.6, 20.5 ps
   * - ``clk_tx`` insertion and skew, FF
     - 115.8, 10.5 ps
     - 114.2, 11.8 ps

The base is a new layout, so its paths are not those of release 1.2, and the figures move by the usual amount between two layouts of one netlist. The pool's leakage and the clock pins of its 36 flops draw 0.02 mW. Every power and drop figure rests on the memories' abstract views and is an estimate.

Sign-off
--------

The record run's whole sign-off of ``signoff/alic_spares.toml`` printed, among its verdict lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 249 s
   PASS  crossings    14 of 14 items passed, 237 s
   PASS  slack        63 of 63 items passed, 374 s
   PASS  power        6 of 6 items passed, 635 s
   PASS  clocks       24 of 24 items passed, 728 s
   PASS  constrained  26 of 26 items passed, 729 s
   PASS  ir           2 of 2 items passed, 792 s
   PASS  drc          3 of 3 items passed, 1042 s
   PASS  mutants      2 of 2 items passed, 1213 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       19 of 19 items passed, 70 s
   SIGNOFF PASS alic_spares: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``signoff run signoff/alic_spares.toml --release -j 8`` on commit 343e934, on the record run's build, then gave ``SIGNOFF PASS alic_spares: 30 passed``, with the record comparison (17 of 17) and all 26 planted faults, ``spare_input_floating`` among them (29 minutes).

The spare flops are clocked and chained, and the ``constrained`` check, which fails on an unclocked register, and the ``crossings`` check passed with them in all three modes. Every own check of ``make signoff`` passed on the base in the same run, the four-state simulation with the version byte 0x01 among them.

Releases 1.0, 1.1 and 1.2
-------------------------

The placement script serves every release, and the pool is inserted only in the base's flow. ``make THREADS=4 eco eco1 lp`` in the record run's checkout of 44fbb8c, after the record run, and in a clean checkout of ffde741, the last commit of release 1.2, gave the same files:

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
   * - ``build/lp/layout/7_eco.def`` (release 1.2)
     - ``e1a74d883c91c855000d43360397ea6601818ee7e14423d4e140ca5ba28ff0fd``
   * - ``build/lp/layout/7_eco.gds`` (release 1.2)
     - ``d164d35b5e36d1c5a29b490857cbbacc50296fe4feadb3682244ded09640929b``

What was not run
----------------

The whole sign-off of releases 1.0, 1.1 and 1.2 (``make signoff-1.0``, ``make signoff-1.1``, ``make signoff-1.2``) was not run for this release. Their databases are bit-identical to those that were signed off. No other grid, mix or drop rule of the pool was laid out.
