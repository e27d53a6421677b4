Final sign-off run
==================

The whole sign-off ran on commit c83dd17 (RTL frozen at 5713894, outline from that netlist) in 19 minutes with eight threads, and recorded its figures in ``runs/signoff.csv``. The verdict lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    6 of 6 items passed, 43 s
   PASS  design       14 of 14 items passed, 67 s
   PASS  equiv        6 of 6 items passed, 177 s
   PASS  lvs          7 of 7 items passed, 183 s
   PASS  placement    4 of 4 items passed, 202 s
   PASS  parasitics   3 of 3 items passed, 274 s
   PASS  electrical   19 of 19 items passed, 274 s
   PASS  slack        63 of 63 items passed, 279 s
   PASS  corners      14 of 14 items passed, 281 s
   PASS  grid         7 of 7 items passed, 286 s
   PASS  crossings    14 of 14 items passed, 292 s
   PASS  coverage     3 of 3 items passed, 294 s
   PASS  bench        17 of 17 items passed, 603 s
   PASS  clocks       24 of 24 items passed, 640 s
   PASS  constrained  26 of 26 items passed, 641 s
   PASS  exceptions   3 of 3 items passed, 641 s
   PASS  sdc          35 of 35 items passed, 641 s
   PASS  power        6 of 6 items passed, 717 s
   PASS  macros       15 of 15 items passed, 741 s
   PASS  rtl          7 of 7 items passed, 867 s
   PASS  gatesim      22 of 22 items passed, 869 s
   PASS  routing      6 of 6 items passed, 913 s
   PASS  ir           2 of 2 items passed, 926 s
   PASS  drc          3 of 3 items passed, 936 s
   PASS  mutants      2 of 2 items passed, 1129 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS alic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of the run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack (func and capture, SS)
     - +29.8 ps
   * - worst hold slack (func, FF)
     - +7.6 ps
   * - clock slew at TT
     - 31.4 ps (at most 60)
   * - static drop, VDD and VSS at SS
     - 2.93% and 2.16% (at most 3%), worst at the FIFO macros
   * - power on the workload at SS
     - 82.4 mW, 63.6 mW of it in the macros
   * - coverage, lines and branches
     - 97.9% and 98.7%
   * - mutants caught, over all modules and in control logic
     - 26 of 30 and 16 of 20
   * - placed cells, cell area
     - 45,806, 7,161.7 um2
   * - DRC markers outside the stock classes, router violations
     - 0, 0

The project's own checks ran on the same layout: the OCC acceptance simulation, the TAPS 1 and 3 simulations against the model, the four-state reset simulation and the scan shift simulation through all eight chains passed. The insertion and skew script gave 274.8 ps and 19.7 ps on ``clk_dp`` and 184.3 ps and 8.2 ps on ``clk_tx`` at SS, and 174.8 ps and 16.7 ps, 114.9 ps and 7.2 ps at FF, identical in func and capture. SLVT is 9.5% of the cells.

Every figure that involves the SRAM macros (their timing, the macro power and the drop at the FIFO macros) rests on abstract, typical-only views and is an estimate. The mutant score over all modules is one mutant above the bar, and the DRC deck judged 66 of the die's 330 windows, as the command reports.
