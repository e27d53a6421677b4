Drop margin at the FIFO macros
==============================

The last whole sign-off run read 2.93% of static drop on VDD and 2.16% on VSS at SS, against a limit of 3%, both worst at the FIFO register files. The drop analysis feeds each rail at the bump points of ``signoff/alic.power.toml`` and draws the current of a memory at the middle of its M4 supply rails. Its macro powers are estimates: a ``fakeregfile_64x64`` takes 5.04 mW from its typical-only Liberty view on the workload plus the 1.5 mW that ``[power.macro_mw]`` adds, 6.54 mW in all, and the capture and weight memories are built up the same way. Every drop figure below rests on these estimates.

Cause
-----

A FIFO macro draws 10.4 mA over 8.36 x 28 um, about 28 uW/um2, against 6.9 for a capture macro and 3.9 for a weight macro. The core grid crossed it with two M5 straps of each net (0.12 um wide at a 5.4 um pitch), which met its eighteen VDD rails 2.1 and 3.3 um from their middle, and with five M6 straps of each net, which reached M7 stacks only at x = 21.56 and 32.36 um, outside the macro. The whole current therefore ran sideways through the 0.096 um M4 pin rails and 2.7 um of M6, and down through ten V5 and 36 V4 via pairs. Lines of the VDD analysis (voltage in V, current in A, power in W):

.. code-block:: text

   ir/VDD.voltage.csv   u_fifo.u_ram_lo.u_macro,VDD,M1,26.3740,63.6000,0.611521
   ir/VDD.current.csv   M6,21.5600,62.4570,M6,24.2520,62.4570,1.098e-03
   ir/VDD.current.csv   M5,24.2520,62.4570,M6,24.2520,62.4570,1.101e-03
   ir/VDD.current.csv   M4,29.6520,61.2960,M4,26.3740,61.2960,2.497e-04
   ir/VDD.tcl           "u_fifo.u_ram_lo.u_macro" "0.006537393886595964"

The table splits the drop at the worst rail of ``u_fifo.u_ram_lo`` by level. Along the path of least drop from a feed point to the rail, each segment's current from the current file was multiplied by its resistance from the sheet and cut values that the analysis uses, with the 288 nm long V5 bars taken at a twelfth of the cut value, as the currents around the macro imply. The calculation was a one-off and is not kept in the repository. It comes within 1 mV of the reported figure.

.. list-table::
   :header-rows: 1

   * - level
     - before (mV)
     - after (mV)
   * - M9 and M8 from the feed point, with V7 and V8
     - 2.6
     - 5.0
   * - M7 stack
     - 2.3
     - 2.9
   * - V6
     - 0.2
     - 0.2
   * - M6 from the stack to the M5 strap
     - 3.6
     - 0.3
   * - V5
     - 0.5
     - 0.3
   * - M5 strap down to the rail
     - 3.5
     - 1.0
   * - V4
     - 1.8
     - 1.0
   * - M4 rail to its middle
     - 3.3
     - 0.0
   * - sum
     - 17.7
     - 10.6
   * - reported by the analysis
     - 18.5
     - 11.5

Before the fix 12.7 mV of the 17.7 lay between the M7 stacks and the M4 rails, inside the macro's outline.

Fix
---

The FIFO macros have a macro grid of their own in ``flow/pdn.tcl``. Seven M5 straps of each net (0.12 um, pitch ``fifo_strap_pitch`` = 1.2 um) run across the array, centred on it and 0.42 um clear of the pin edge. They join the M4 rails and the core M6 straps. One M7 pair of 0.544 um, the width of the core stacks, stands over the middle of the macro and joins the core M6 straps (V6 at a cut pitch of 0.078 um) and the M8 straps that cross it. Inside the macro outline the core M5 straps and the core VSS stack give way to these. The grid has no halo, so the core M7 stacks beside the macro stay whole. The capture and weight memories keep the core straps. M7 stays below the deck's 0.64 um, the V8 arrays are unchanged, and no signal runs above M7. The M9 straps did not move, so the feed points regenerated from the new layout equal the committed ones.

Results
-------

Before is the last whole sign-off run on the committed layout, which the committed scripts rebuild bit for bit. After is the same flow with the new grid, built in a folder of its own (``make BUILD=FOLDER THREADS=4 eco``, then ``make BUILD=FOLDER power-sources``) and judged with ``signoff run signoff/alic.toml -D build=FOLDER --only ir,grid,routing,drc,slack,electrical,placement,power -j 4``, where all eight checks passed. The placed cells are identical in both. Slack is in ps, setup at SS and hold at FF, the worst corner of each.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - VDD drop
     - 2.93% (18.5 mV) at ``u_fifo.u_ram_lo``
     - 1.82% (11.5 mV) at ``u_fifo.u_ram_lo``
   * - VSS drop
     - 2.16% (13.6 mV) at ``u_fifo.u_ram_hi``
     - 1.67% (10.5 mV) at ``u_fifo.u_ram_lo``
   * - router violations
     - 0
     - 0
   * - DRC markers outside the stock classes
     - 0
     - 0
   * - markers in the 15 stock classes
     - 50,342
     - 50,404
   * - setup, func / capture / shift
     - +29.8 / +29.8 / +171.5
     - +29.0 / +29.0 / +165.6
   * - hold, func / capture / shift
     - +7.6 / +10.5 / +8.6
     - +7.6 / +10.5 / +9.5
   * - placed cells, cell area
     - 45,806, 7,161.7 um2
     - 45,806, 7,161.7 um2
   * - signal wire, vias
     - 307,024 um, 431,260
     - 307,015 um, 431,480
   * - power on the workload
     - 82.45 mW
     - 82.45 mW

Of the 62 more stock markers, 34 are V4.M5.AUX.2 on the M4 to M5 vias of the east-most new VDD strap over each FIFO macro, 9 are V5.M6.AUX.2, and the rest are M4 and M5 spacing markers that moved with the signal routing. After the fix the worst VDD drop at the FIFO macros is close to that of the capture macro ``u_cap.u_ram_b3`` (10.2 mV), and most of what is left lies in the M9, M8 and M7 feed from the bumps.

The maps show the worst drop on VDD in each 0.54 um bin, before and after, on one scale from 0 to 19 mV. Each memory is filled with the drop at its middle. They were drawn by ``scripts/drop_map.py`` from ``ir/VDD.voltage.csv`` of each run, with the DEF of its layout and the memories' LEFs.

.. image:: ../doc/images/ir_drop_before.png
   :alt: VDD drop before the fix

.. image:: ../doc/images/ir_drop_after.png
   :alt: VDD drop after the fix

Not checked
-----------

The whole sign-off was not run on the new layout, so LVS, macros, clocks, corners, parasitics and the project's own checks (clock insertion and skew, scan shift, SLVT share) have not seen it. The DRC deck judged 66 of the die's 330 windows, as the command reports. Markers over both FIFO macros show that windows there were among them, but not every part of the new straps need have been. The drop analysis is static and rests on the estimated macro powers above.
