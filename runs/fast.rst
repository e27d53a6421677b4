Release 1.4: the 1.1 GHz speed grade
====================================

Release 1.4 is release 1.3's RTL with the patches of the grade (``fast/``), synthesized and laid out anew with the spare pool against the grade's constraints (``constraints/fast/``, generated from the 1.0 GHz ones by ``scripts/fast_constraints.py``). Make builds it in ``build/fast/`` and ``signoff/alic_fast.toml`` signs it off with the locked limits of the grade (Osimo-ALIC specification, 1.1 GHz speed grade). This record is not complete: the release is still in progress, and the figures below come from the runs named with them.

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

The bench passed all eleven runs at ``+period_ns=0.909`` with a precision of 100 fs (``--only bench``, 18 of 18 items), so the sign-off command takes that timescale and the fallback periods of 0.908 and 1.1084 ns are not needed. The mutant draw on this RTL met both bars and left eight survivors: 9, 14, 15, 91, 94, 97 and 101, which are those of release 1.2's draw, and 105 (``u_fifo.cnt_overflow[1]`` stuck at 0), which has no answer yet. The floorplan and scan check passed on the routed database, with version byte 0x14 in the revision cells.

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

Open
----

- The RTL changes of the closure order (basis byte recoding, prefix adders, the engine's fan-out, the counters) are not yet part of the release, so their gains are not recorded here.
- In this layout 81 signal pins stand up to 20.3 um along their edge from release 1.3's places, on the same edges and layers, because the pin placer works from the netlist. The grade must keep release 1.3's pins.
- Mutant 105 of the release 1.4 draw has no answer.
- No record or release run of ``signoff/alic_fast.toml`` has been made, and the final DEF and GDS of releases 1.0 to 1.3 have not yet been compared with a build of fe94bd8 from the final commit. The sums of that build are known: its releases 1.0 to 1.2 equal the build of ffde741.
