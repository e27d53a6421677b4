ECO 2: the revision by metal alone
==================================

ECO 2 sets the version byte of ``ID`` to 0x13 on the routed base of release 1.3 (``build/spares/layout/7_eco``), so that ``ID`` reads 0x0A11_1302. Revision bits 1 and 4 (bits 9 and 12 of ``ID``) move from their ``TIELO`` to their ``TIEHI``. The RTL change is ``eco/eco2_rtl.patch`` (the revision constant) and the testbench change ``eco/eco2_bench.patch`` (the four expected ``ID`` values of the bench and nothing else), applied by make to a copy in ``build/eco2/src/``. The layout change is ``flow/eco2.tcl`` with ``scripts/splice_def.py`` and ``flow/eco2_finish.tcl``, which leave ``build/eco2/layout/8_eco2``. Figures below come from the record run of release 1.3, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of 44fbb8c with an empty ``build/``.

Steps
-----

1. A scratch session reads the base DEF, finds the eight revision cells by their names and reads which tie drives each bit. The wanted byte comes from the patched RTL, so the stage changes only the bits that differ.
2. Each changed bit's net moves from its ``TIELO`` pin to its ``TIEHI`` pin, and the open net of the ``TIEHI`` moves to the ``TIELO``, so both ties keep a net as in the base. The changed nets lose their wiring.
3. Every other routed net is made special, with its wire shapes as special boxes (51,935 nets), so the router treats them as fixed.
4. The two changed nets are routed globally and in detail on M2 and M3 alone. The detailed router reported no violation.
5. The two routed nets and the two open nets are spliced into the base DEF in place of their old entries. Every other line of the DEF is the base's.
6. The release database, its netlist and its SPEF are made from the spliced DEF, and the GDS is merged from it.

The whole stage takes about 30 s.

.. code-block:: text

   eco2: revision bit 1 reads 0, wanted 1
   eco2: _011677_ moved from u_ring.u_registers.g_revision\[1\].u_cell.u_low to u_ring.u_registers.g_revision\[1\].u_cell.u_high
   eco2: revision bit 4 reads 0, wanted 1
   eco2: _011740_ moved from u_ring.u_registers.g_revision\[4\].u_cell.u_low to u_ring.u_registers.g_revision\[4\].u_cell.u_high
   eco2: 51935 nets held, 2 to route
   [INFO GRT-0018] Total wirelength: 2 um
   splice: _011677_ rerouted
   splice: _011740_ rerouted
   splice: _047848_ moved to the open tie
   splice: _047851_ moved to the open tie
   splice: 2 nets rerouted, 2 open nets moved, 0 removed, 52361 nets

Masks and nets
--------------

.. list-table::
   :header-rows: 1

   * - net
     - revision bit
     - base wiring
     - ECO 2 wiring
   * - ``_011677_``
     - 1 (``ID`` bit 9)
     - M2 0.27 um, three ``VIA12``
     - M2 0.54 um, three ``VIA12`` (one on the ``TIEHI`` pin)
   * - ``_011740_``
     - 4 (``ID`` bit 12)
     - M3 0.16 um and M2 0.04 um, two ``VIA12`` and two ``VIA23``
     - M3 0.20 um and M2 0.43 um, two ``VIA12`` (one on the ``TIEHI`` pin) and two ``VIA23``

The masks that changed are M1 (the landing of a ``VIA12`` on the new tie pin), V1, M2, V2 and M3. M4 to M9 and V3 to V9 are untouched, and sign-off's frozen check holds them, with the base layers, ports, pins, pin order and outline, against the base DEF. The rerouted nets are the two changed bits and no other.

.. code-block:: text

   PASS  frozen       18 of 18 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2

The picture shows the revision cells in yellow and the two rerouted nets in cyan, close up on the routed layout.

.. image:: ../doc/images/alic_revision_zoom.png

Failed attempts
---------------

The first stage kept the global router to M2 and M3. It stopped at once with GRT-0029, because the memory pins lie on M4 and the router wants every pin below its top layer. The global router now keeps M4 to M7 in its range with no capacity, and the detailed router is limited to M2 and M3.

The first complete stage left the open ``TIEHI`` net of each changed bit unrouted and deleted it, so each ``TIELO`` it released was left with no net. Sign-off's frozen check passed its 17 items, but its goals counted ``cells_removed`` at 2 (at most 0): a cell whose output reaches no net counts as removed from the netlist, though it stands where it stood. The open net now moves to the released tie, and the goals hold at 0.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO 2
   * - worst setup slack (func and capture, SS)
     - +24.8 ps
     - +24.8 ps
   * - worst hold slack (func, FF)
     - +8.5 ps
     - +8.5 ps
   * - power on the workload at SS
     - 57.79 mW
     - 57.79 mW
   * - static drop at SS, VDD and VSS
     - 1.55%, 1.47%
     - 1.55%, 1.47%

Sign-off gives the same worst slacks, power and drop to the last digit that it prints. The revision bits feed the ring's read multiplexer on ``clk_ring``, whose paths have nanoseconds to spare, and the only change of load is a few tenths of a micron of M2 and M3. Every power and drop figure rests on the memories' abstract views and is an estimate.

Sign-off
--------

The record run's whole sign-off of ``signoff/alic_eco2.toml`` printed, among its verdict lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 158 s
   PASS  frozen       18 of 18 items passed, 214 s
   PASS  slack        63 of 63 items passed, 297 s
   PASS  bench        18 of 18 items passed, 602 s
   PASS  power        6 of 6 items passed, 712 s
   PASS  rtl          7 of 7 items passed, 815 s
   PASS  gatesim      24 of 24 items passed, 938 s
   PASS  ir           2 of 2 items passed, 939 s
   PASS  drc          3 of 3 items passed, 1025 s
   PASS  mutants      2 of 2 items passed, 1206 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       19 of 19 items passed, 83 s
   SIGNOFF PASS alic_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

Every own check of ``make signoff`` passed on the ECO 2 database in the same run, and the view checks, made from it, passed 129 of 129. The whole record run, the base and ECO 2 with their sign-off runs one after the other, took 49 minutes on 15 cores.

Release run
-----------

``signoff run signoff/alic_eco2.toml --release -j 8`` then judged commit 343e934 (the record commit, which adds the recorded figures, the pictures and the documents to 44fbb8c) on the record run's build, in 31 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 160 s
   PASS  frozen       18 of 18 items passed, 204 s
   PASS  slack        63 of 63 items passed, 320 s
   PASS  power        6 of 6 items passed, 616 s
   PASS  mutants      2 of 2 items passed, 1201 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       26 of 26 items passed, 641 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS alic_eco2: 31 passed; not applicable: antenna, rebuilt, levels

The planted faults of a release run include ``spare_input_floating``, a spare gate input taken off its tie net in a copy of the ECO 2 database, which the floorplan and scan check caught.

Equivalence and the bench
-------------------------

Sign-off compares the ECO database with the synthesis of the patched RTL (``equiv``) and with the patched RTL itself (``rtl``), and runs the patched bench on the RTL and on the netlist, the foreign-packet burst of the ``ring`` run and every ``ID`` read among them. The four-state simulation reads ``ID`` after reset against the version byte 0x13 that make passes for release 1.3, and was seen to fail with 0x01. The mutant draw on the release 1.3 RTL is that of release 1.2 (27 of 30, 16 of 20), and ``make mutants`` answers its seven survivors as before.
