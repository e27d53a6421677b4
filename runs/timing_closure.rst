Timing, clock and grid closure
==============================

The fixes of the first sign-off run went into one flow run, judged with the timing, clock, crossing and layout checks of the sign-off command on that layout.

Port paths and shift hold
-------------------------

The stages after the clock tree now read the constraints with the tree marked as built, so the port delays count from the mean clock arrival. The flow repairs against its own constraint file, in which the functional clocks and ``scan_clk`` both pass the clock multiplexers and ``scan_en`` and ``test_mode`` are free, so the shift paths get hold repair too. The timer's inferred gating checks on the three multiplexer cells are disabled there, because the OCC changes its selects only while both clock inputs are low (shown by the OCC simulation) and the sign-off modes hold those pins by case analysis.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup before (ps)
     - setup after (ps)
     - hold before (ps)
     - hold after (ps)
   * - func SS
     - -237.2 (59 endpoints)
     - +26.9
     - +27.2
     - +36.0
   * - func FF
     - +200.6
     - +418.8
     - +7.9
     - +7.1
   * - shift SS
     - +27.6
     - +160.0
     - -31.3 (4)
     - +41.5
   * - shift FF
     - +520.4
     - +546.5
     - -46.5 (184)
     - +10.8
   * - capture SS
     - -237.2 (59)
     - +26.9
     - +27.2
     - +41.5

Hold buffers fell from 2,791 to 682 and placed cells from 48,361 to 46,959.

Clocks
------

The clock slew of 82.9 ps at TT (limit 60) sat on a main-tree BUFx4 leaf that also drove a capture macro's clock pin through 45 um of wire. Each memory clock pin now gets its own copy of the nearest leaf buffer, placed at the pin. The slew fell to 31.5 ps, the dp skew at SS from 53.3 to 18.1 ps, and the dp insertion at SS from 291.5 to 270.3 ps.

Reset crossing
--------------

The crossing check still found ``rst_dp_n`` at 1,223 non-flop pins with ``test_mode`` held low. Synthesis had merged the reset synchronizer's test bypass into an OA222 cell with a redundant term ``(rst_dp_n | stage2)``, which no case analysis can block. The bypass is now one instantiated AO22 cell, and the check passes.

Grid
----

The M7 straps were narrowed to 0.544 um and the M6 to M7 via arrays given a cut pitch of 0.078 um, which cleared 45 M7.W.2 and 507 V6.S markers. The feed points of the drop analysis are generated from the final layout for a bump array of 43.2 um pitch per rail. Drop: 2.93% on VDD and 2.10% on VSS at SS, against 3%. The VDD figure sits at the FIFO macros and uses the estimated macro powers.
