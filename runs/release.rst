Sign-off record and release 1.0
===============================

Two whole sign-off runs were made on the layout with the FIFO grid. The record run, from a clean checkout with an empty ``build/``, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on commit 1a24d76, built the block from the RTL, ran the whole sign-off beside every own check, and wrote ``runs/signoff.csv``, which is committed from that run alone. It took 21 minutes, and the sign-off command printed SIGNOFF PASS (28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record). The lock check had nothing to compare in a checkout outside the project's own folder. A first attempt to record and release in one run was refused by the command ("CI and releases compare figures with the record; write it in a run of your own").

The release run, ``signoff run signoff/alic.toml --release -j 8``, then judged commit b6f3c50 (the record commit, whose only changes to 1a24d76 are the figures and the pictures) on the same build, with the lock, the record comparison and the release faults. Its verdict lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 31 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  lvs          7 of 7 items passed, 150 s
   PASS  coverage     3 of 3 items passed, 158 s
   PASS  equiv        6 of 6 items passed, 159 s
   PASS  placement    4 of 4 items passed, 209 s
   PASS  grid         7 of 7 items passed, 230 s
   PASS  crossings    14 of 14 items passed, 237 s
   PASS  parasitics   3 of 3 items passed, 298 s
   PASS  electrical   19 of 19 items passed, 299 s
   PASS  slack        63 of 63 items passed, 301 s
   PASS  corners      14 of 14 items passed, 301 s
   PASS  routing      6 of 6 items passed, 482 s
   PASS  bench        17 of 17 items passed, 488 s
   PASS  macros       15 of 15 items passed, 664 s
   PASS  gatesim      22 of 22 items passed, 683 s
   PASS  rtl          7 of 7 items passed, 717 s
   PASS  drc          3 of 3 items passed, 748 s
   PASS  clocks       24 of 24 items passed, 792 s
   PASS  constrained  26 of 26 items passed, 792 s
   PASS  exceptions   3 of 3 items passed, 792 s
   PASS  sdc          35 of 35 items passed, 792 s
   PASS  power        6 of 6 items passed, 804 s
   PASS  ir           2 of 2 items passed, 915 s
   PASS  mutants      2 of 2 items passed, 923 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       21 of 21 items passed, 74 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS alic: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every own check of ``make signoff`` passed in the record run: the model tests (414), the generated cases, the mutant answers (13 and 91 killed by the solver's unit test, 14 proved by the equivalence job, 97 and 101 by the model checker), the floorplan and scan check, the OCC acceptance, TAPS 1 and 3 and four-state reset simulations, the scan shift through all eight chains (875, 1,245, 1,245, 512, 1,245, 1,245, 1,245 and 1,243 flops), the insertion and skew script, the SLVT count (9.5%) and the view checks (66 items).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack (func and capture, SS)
     - +29.0 ps
   * - worst hold slack (func, FF)
     - +7.6 ps
   * - clock insertion and skew, ``clk_dp``, SS and FF
     - 274.0 and 19.6 ps, 174.4 and 16.7 ps
   * - clock insertion and skew, ``clk_tx``, SS and FF
     - 184.4 and 8.3 ps, 115.0 and 7.2 ps
   * - static drop at SS
     - VDD 1.82% (11.5 mV), VSS 1.67% (10.5 mV), both worst at ``u_fifo.u_ram_lo``
   * - power on the workload at SS
     - 82.5 mW, 63.6 mW of it in the macros
   * - coverage, lines and branches
     - 97.9% and 98.7%
   * - mutants caught by the bench, all modules and control logic
     - 28 of 30 and 16 of 20
   * - placed cells, cell area, die area
     - 45,806, 7,161.7 um2, 32,518.6 um2
   * - DRC markers outside the stock classes, router violations
     - 0, 0 (the deck judged 66 of the die's 330 windows)

Figures through the SRAM macros (their timing, power and drop) rest on abstract, typical-only views and are estimates.

Placement stops
---------------

Before this work the flow through placement stopped on nothing that the constraints or the grid got wrong, and only the early sign-off run in CI judged unconstrained endpoints and unmatched constraints. The stages now stop on four conditions, with the timer's and the database's own reports, and each stop is planted once as a fault.

.. list-table::
   :header-rows: 1

   * - condition
     - stage
     - clean design
     - planted fault and stop line
   * - constraint that matches nothing
     - every constraint read, floorplan to placement
     - 0
     - ``scan_en`` renamed in one exception: ``stop: 1 constraint query that matches nothing``
   * - unconstrained endpoint
     - placement
     - 0
     - ``scan_out`` delays removed: ``stop: 8 unconstrained endpoints``
   * - illegal macro
     - floorplan to placement
     - 0 of 12
     - a FIFO macro half a site off grid: ``stop: 1 illegal macro``
   * - unconnected supply pin
     - power grid and placement
     - 0 of 98,720 at placement
     - one cell's VDD cut: ``stop: 1 unconnected supply pin``

The checks take 0.2 s at placement, within the run-to-run spread of the stage (21 s). The early sign-off run on the placed design agrees: 65,012 timed endpoints and none unconstrained.

Drop margin
-----------

The grid over the FIFO macros is recorded in the drop margin record. In this run:

.. list-table::
   :header-rows: 1

   * - figure
     - before (c83dd17)
     - after (this run)
   * - VDD drop at SS
     - 2.93% (18.5 mV) at ``u_fifo.u_ram_lo``
     - 1.82% (11.5 mV) at ``u_fifo.u_ram_lo``
   * - VSS drop at SS
     - 2.16% (13.6 mV) at ``u_fifo.u_ram_hi``
     - 1.67% (10.5 mV) at ``u_fifo.u_ram_lo``
   * - worst setup, SS
     - +29.8 ps
     - +29.0 ps
   * - worst hold, FF
     - +7.6 ps
     - +7.6 ps
   * - router violations, DRC markers outside the stock classes
     - 0, 0
     - 0, 0

Paths
-----

The tables come from the release run's own timing reports by ``make paths``, and the correlation recursion from OpenSTA on that run's netlist, SPEF and constraints, whose worst slack equals the run's. Times are in ps, depth counts cells, and skew is capture minus launch latency.

The tables below were generated by ``scripts/path_record.py`` from the release run.

Critical paths
--------------

The paths below are those of the sign-off run in ``build/signoff/alic`` (verdict PASS) on the routed database that it read. The setup, hold and shift paths are taken from that run's own path reports, which hold the five worst endpoints of each path group, and the worst slack of each table equals the run's figure for its mode and corner. Depth counts the cells between the launching pin and the endpoint. The data path runs from the launching clock pin, or from the external delay of a port, to the endpoint. A stage's delay includes the wire into it. Clock skew is the capture clock's latency less the launch clock's, with the reconvergence credit, so a positive skew helps setup and costs hold. A port launches at the clock latency of its reference pin. Names drop the cell type suffix that synthesis gives a register.

.. list-table:: setup, func, SS
   :header-rows: 1

   * - rank
     - startpoint
     - endpoint
     - depth
     - largest stages (ps)
     - data path (ps)
     - clock skew (ps)
     - slack (ps)
   * - 1
     - ``u_filter.u_half_re.g_weight[3].g_higher.u_multiplier_a.basis_copy[2]`` (clk_dp)
     - ``u_filter.u_half_re.g_weight[3].g_higher.u_multiplier_a.partial_low[23]/D`` (clk_dp)
     - 28
     - SDFHx1_R 85.1, AO32x1_L 47.3, AND2x2_SL 43.6
     - 902.4
     - -8.2
     - +29.0
   * - 2
     - ``u_filter.u_half_re.g_weight[3].g_higher.u_multiplier_a.basis_copy[2]`` (clk_dp)
     - ``u_filter.u_half_re.g_weight[3].g_higher.u_multiplier_a.partial_low[22]/D`` (clk_dp)
     - 28
     - SDFHx1_R 85.1, AO32x1_L 47.3, AND2x2_SL 43.6
     - 899.8
     - -8.2
     - +29.7
   * - 3
     - ``u_filter.u_half_re.g_weight[5].g_higher.u_multiplier_b.basis_copy[9]`` (clk_dp)
     - ``u_filter.u_half_re.g_weight[5].g_higher.u_multiplier_b.partial_high[22]/D`` (clk_dp)
     - 26
     - SDFHx1_R 98.9, AO222x2_R 74.0, FAx1_R 47.7
     - 898.3
     - -7.5
     - +31.1

.. list-table:: setup, capture, SS
   :header-rows: 1

   * - rank
     - startpoint
     - endpoint
     - depth
     - largest stages (ps)
     - data path (ps)
     - clock skew (ps)
     - slack (ps)
   * - 1
     - ``u_filter.u_half_re.g_weight[3].g_higher.u_multiplier_a.basis_copy[2]`` (clk_dp)
     - ``u_filter.u_half_re.g_weight[3].g_higher.u_multiplier_a.partial_low[23]/D`` (clk_dp)
     - 28
     - SDFHx1_R 85.1, AO32x1_L 47.3, AND2x2_SL 43.6
     - 902.4
     - -8.2
     - +29.0
   * - 2
     - ``u_filter.u_half_re.g_weight[3].g_higher.u_multiplier_a.basis_copy[2]`` (clk_dp)
     - ``u_filter.u_half_re.g_weight[3].g_higher.u_multiplier_a.partial_low[22]/D`` (clk_dp)
     - 28
     - SDFHx1_R 85.1, AO32x1_L 47.3, AND2x2_SL 43.6
     - 899.8
     - -8.2
     - +29.7
   * - 3
     - ``u_filter.u_half_re.g_weight[5].g_higher.u_multiplier_b.basis_copy[9]`` (clk_dp)
     - ``u_filter.u_half_re.g_weight[5].g_higher.u_multiplier_b.partial_high[22]/D`` (clk_dp)
     - 26
     - SDFHx1_R 98.9, AO222x2_R 74.0, FAx1_R 47.7
     - 898.3
     - -7.5
     - +31.1

.. list-table:: hold, FF, worst path of each mode
   :header-rows: 1

   * - mode
     - startpoint
     - endpoint
     - depth
     - largest stages (ps)
     - data path (ps)
     - clock skew (ps)
     - slack (ps)
   * - func
     - ``ring_in_data[23]`` (clk_ring)
     - ``u_ring.in_data[23]/D`` (clk_ring)
     - 2
     - BUFx2_R 16.2, BUFx2_R 11.7, port 9.8
     - 37.7
     - +14.1
     - +7.6
   * - capture
     - ``u_eng.u_solve.exponent[2][3]`` (clk_dp)
     - ``u_eng.gradient_head[0]/SI`` (clk_dp)
     - 0
     - SDFHx1_R 37.7
     - 37.8
     - +11.8
     - +10.5

.. list-table:: shift, worst paths
   :header-rows: 1

   * - check
     - startpoint
     - endpoint
     - depth
     - largest stages (ps)
     - data path (ps)
     - clock skew (ps)
     - slack (ps)
   * - setup, SS
     - ``rst_dp_n``
     - ``u_eng.state[2]/D`` (scan_clk)
     - 16
     - BUFx5_R 89.2, INVx1_L 84.6, INVx3_R 78.7
     - 802.4
     - -
     - +165.6
   * - hold, FF
     - ``scan_in[0]`` (scan_clk)
     - ``u_tx.port_i[0]/SI`` (scan_clk)
     - 3
     - BUFx2_R 17.3, BUFx2_R 16.5, BUFx2_R 11.5
     - 50.3
     - +22.9
     - +9.5

The correlation update turns its ring of 36 entries by one each enabled cycle, and writes the decayed and accumulated head entry ``u_eng.u_corr.ring[0]`` into ``u_eng.u_corr.ring[35]`` in the same cycle. Its paths were timed with OpenSTA on the run's netlist, its SPEF and effective constraints of func at SS, and its libraries, with the same OCV setting. The first row is the worst path into the accumulator from any register and the second the worst path from the head entry itself.

.. list-table:: correlation recursion, func, SS
   :header-rows: 1

   * - path
     - startpoint
     - endpoint
     - depth
     - largest stages (ps)
     - data path (ps)
     - clock skew (ps)
     - slack (ps)
   * - into the accumulator
     - ``u_eng.u_corr.shift_select[11]`` (clk_dp)
     - ``u_eng.u_corr.ring[35][35]/D`` (clk_dp)
     - 21
     - SDFHx1_R 105.7, OA222x2_R 66.5, BUFx2_L 64.7
     - 880.1
     - -14.5
     - +53.6
   * - from the head entry
     - ``u_eng.u_corr.ring[0][15]`` (clk_dp)
     - ``u_eng.u_corr.ring[35][35]/D`` (clk_dp)
     - 21
     - SDFHx1_R 132.4, BUFx2_L 64.3, OA211x2_R 58.8
     - 871.9
     - -14.2
     - +62.1

.. list-table:: the timer against the sign-off run, func, SS
   :header-rows: 1

   * - figure
     - sign-off (ps)
     - timer (ps)
     - difference (ps)
   * - worst setup slack
     - +29.0
     - +29.0
     - +0.00
   * - worst hold slack
     - +37.9
     - +37.9
     - +0.00
   * - worst setup slack into ``u_eng.u_corr.ring[35]``
     - +53.6
     - +53.6
     - -0.02

What would be tried next, path by path:

- Setup 1 to 3 (func and capture): the basis bit drives an INVx1 at fanout 8 and an AND2x2 at fanout 19 before a ripple of MAJ and FA cells. Duplicating ``basis_copy`` or letting repair use SDFHx2 and SDFHx3 (every SDF cell is barred today, so each flop is SDFHx1) would come first, then a prefix adder for the partial product, or LVT for the 74 ps AO222x2_R of path 3.
- Hold in func: one more BUFx2_R on each ``ring_in_data`` net, or hanging ``u_ring.in_data`` on the leaf of the reference register to remove the 14 ps of skew. The path has 5.7 ns of setup to spare.
- Hold in capture: a scan-stitch net from the engine's gated branch onto the main tree. One hold buffer, or a stitch order in which chain neighbours share a branch.
- Shift setup: placing the ``u_rst_dp`` bypass cell at the ``rst_dp_n`` pin removes three slew buffers (about 80 ps), and a balanced tree for the bypassed reset, as ``scan_en`` has, would follow.
- Shift hold: balancing ``scan_clk`` at the two OCC multiplexers, which it reaches through four buffers on the transmit side and two on the receive side.
- Correlation recursion: replicating ``shift_select`` so that no BUFx2_L drives 24 loads, LVT for the shifter's OA222 and OA211 cells, and a second copy of ``ring[0]`` for the subtractor. Useful skew on ``ring[35]`` is cheap, because it feeds only the plain shift into ``ring[34]``.
