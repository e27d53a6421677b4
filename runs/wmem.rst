Release 1.6: one weight memory
==============================

Release 1.6 is release 1.3's RTL with the weight memory patch and revision byte 0x16 (``wmem/``), synthesized against release 1.3's constraints and laid out anew with the spare pool in release 1.5's compact outline, with one ``fakeram7_64x256`` on the whole 192-bit weight word in place of two (Osimo-ALIC specification, One weight memory). Make builds it in ``build/wmem/``, the floorplan and the floorplan and scan check read its settings in ``flow/wmem.tcl``, and ``signoff/alic_wmem.toml`` signs it off with the locked limits ``signoff/alic_wmem.limits.toml``. The figures below come from the runs named with them, and the release's own from its record run.

Floorplan trials
----------------

Each trial is a build through placement, the clock tree with its repair, and global routing with repair, stopped before detailed routing (``make wmem-trial``, at 4 threads, with release 1.5's pin file). It gives what release 1.5's trials gave (the endpoints under +60 ps at placement by class, the first global route's overflow and wire, the overflow and the flow's slack after repair on the global routes, the hold buffers of the tree stage and the congestion map of the first global route) and, from ``make weight-paths`` at the tree stage, the worst setup slack from the weight macro's read pins to the weight copies and the macro input pins driven by a hold buffer. The trials are those of commit d777e41, each in a folder of its own::

    ALIC_TRIAL_BASE=flow/wmem.tcl ALIC_TRIAL_DENSITY=0.80 make BUILD=build/trials/west80 WMEM_OUTLINE=wmem/trials/density.tcl THREADS=4 wmem-trial
    ALIC_TRIAL_BASE=wmem/trials/east.tcl ALIC_TRIAL_DENSITY=0.80 make BUILD=build/trials/east80 WMEM_OUTLINE=wmem/trials/density.tcl THREADS=4 wmem-trial

and the same at 0.70 and 0.90. Release 1.5's column is its own flow, which is its trial at 0.80 with the pin file and the port buffers at their pins, built to the same stage by ``ALIC_TRIAL_DENSITY=0.80 make BUILD=build/trials/c80 COMPACT_OUTLINE=compact/trials/density.tcl RELEASE=1.5 THREADS=4 compact-trial`` and ``make weight-paths ENDPOINT_STAGE=4_cts`` on it. Its first global route gives 422,795 um, against the 407,295 um that its trial of d7c01ab gave with the pin placer's pins.

The west arrangement puts the merged macro at release 1.5's west weight place in MY, its pins facing east into the receive column, and centres the correlation fence in the freed east place (``fence_centre``, 145.361 105.480 um). The east arrangement puts the macro at the east place in R0, pins facing west, leaves the freed west place to the placer and starts the fence at its group's centroid, as release 1.5 does.

.. list-table:: weight arrangements at placement density 0.80, against release 1.5
   :header-rows: 1

   * - figure
     - west
     - east
     - release 1.5
   * - endpoints under +60 ps at placement, worst
     - 303, -6.0 ps (filter, other stages)
     - 287, -39.5 ps (engine)
     - 323, -5.5 ps (correlation recursion)
   * - filter multipliers, first stage, at placement
     - 101, +15.6 ps
     - 90, +20.9 ps
     - 118, +10.4 ps
   * - correlation recursion, at placement
     - 2, +51.5 ps
     - 10, +10.8 ps
     - 10, -5.5 ps
   * - first global route: overflow, wire length
     - 6 tracks, 402,965 um
     - 461 tracks, 405,224 um
     - 144 tracks, 422,795 um
   * - after repair on global routes
     - 4 edges over by 4 tracks
     - 408 edges over by 460 tracks
     - 131 edges over by 135 tracks
   * - flow's slack on global routes, setup and hold
     - +25.2 ps, +10.7 ps
     - +10.4 ps, +10.8 ps
     - +20.3 ps, +10.6 ps
   * - hold buffers at the tree stage
     - 819
     - 801
     - 831
   * - weight read paths: worst setup slack at the tree stage, SS, ``func``
     - +449.6 ps over 768 endpoints
     - +415.5 ps
     - +397.2 ps (imaginary), +580.9 ps (real), 384 endpoints each
   * - weight macro input pins driven by a hold buffer
     - 87 of 265
     - 107 of 265
     - 75 and 85 of 265
   * - congestion map (edges over capacity, by more than two tracks)
     - 6, 0
     - 223, 78
     - 92, 10

.. image:: ../doc/images/wmem_trial_west_congestion.png
   :width: 45%

.. image:: ../doc/images/wmem_trial_east_congestion.png
   :width: 45%

The west arrangement was chosen. Its first global route overflows on 6 tracks, against 461 for the east arrangement and 144 for release 1.5, with 4.7% less wire than release 1.5, and the correlation recursion, whose group now sits in the freed east place with room on every side, leaves the worst classes (2 endpoints under +60 ps, worst +51.5 ps). The east arrangement's congestion lies along the west and south edges of the correlation fence, which its first placement puts in the middle band below the macro (a square of 31.2 um at 145.6, 48.9 um), where the group's nets leave it, as they left release 1.5's fence at its top edge. The filter's first stage, which the specification expected to move with the array, stays within a few picoseconds in every trial, and the weight read paths keep more than 400 ps in both arrangements, against 397.2 ps on release 1.5's imaginary half.

.. image:: ../doc/images/wmem_trial_west_placed.png
   :width: 45%

.. image:: ../doc/images/wmem_trial_east_placed.png
   :width: 45%

The placed pictures show the west arrangement (left) with the fence in the freed east place and the north-east corner empty, and the east arrangement (right) with the fence in the middle band.

Placement density
-----------------

With one macro less the rows outside the macros, their halos and the channels carry about 52% standard cells, against about 60% in release 1.5, so the density target of 0.80 was set again on the west arrangement (Osimo-ALIC specification, One weight memory). The east arrangement was also tried at 0.90, where it overflowed on 384 tracks (194 edges on the map), so it stays behind.

.. list-table:: placement density target, west arrangement
   :header-rows: 1

   * - target
     - endpoints under +60 ps at placement, worst
     - first global route overflow, wire
     - after repair on global routes
     - flow's setup and hold slack there
     - hold buffers
     - weight inputs with a hold buffer
   * - 0.70
     - 279, +7.6 ps
     - 15 tracks, 416,346 um
     - 8 edges, 8 tracks
     - +18.5 ps, +10.2 ps
     - 887
     - 118
   * - 0.80
     - 303, -6.0 ps
     - 6 tracks, 402,965 um
     - 4 edges, 4 tracks
     - +25.2 ps, +10.7 ps
     - 819
     - 87
   * - 0.90
     - 262, +9.6 ps
     - 9 tracks, 386,365 um
     - 6 edges, 6 tracks
     - +20.3 ps, +10.1 ps
     - 726
     - 141

.. image:: ../doc/images/wmem_trial_west70_placed.png
   :width: 45%

.. image:: ../doc/images/wmem_trial_west90_placed.png
   :width: 45%

.. image:: ../doc/images/wmem_trial_west70_congestion.png
   :width: 45%

.. image:: ../doc/images/wmem_trial_west90_congestion.png
   :width: 45%

The placed pictures and congestion maps of the west arrangement at 0.70 (left) and 0.90 (right) show the same arrangement, with the rows filled more tightly at 0.90. The east arrangement at 0.90 keeps its congestion along the fence's west and south edges:

.. image:: ../doc/images/wmem_trial_east90_placed.png
   :width: 45%

.. image:: ../doc/images/wmem_trial_east90_congestion.png
   :width: 45%

The overflow is negligible at every target, so the choice between 0.80 and 0.90 was made on the routed block, since power is the release's aim. Both were carried through the whole flow and timed and powered by sign-off (``signoff run signoff/alic_wmem.toml --only parasitics,slack,power,goals``, the 0.90 build with ``-D build=build/trials/west90``). The goals group failed in both runs only because such a run measures no throughput, latency or die area.

.. list-table:: the routed block at 0.80 and 0.90 (sign-off, SS workload; power is an estimate)
   :header-rows: 1

   * - target
     - power
     - setup slack
     - hold slack
     - clock tree power
     - other logic power
   * - 0.80
     - 52.84 mW
     - +38.7 ps
     - +9.3 ps
     - 2.60 mW
     - 8.14 mW
   * - 0.90
     - 52.50 mW
     - +32.9 ps
     - +7.7 ps
     - 2.55 mW
     - 7.86 mW

Release 1.6 places at 0.90, which gave 0.34 mW less on shorter wires and fewer hold buffers, with 32.9 ps of setup slack. The release's own build (``make wmem`` at 8 threads) gave the same final DEF as the 0.90 trial at 4 threads, bit for bit.

Checks seen to fail
-------------------

- The floorplan and scan check fails release 1.6's placement with release 1.5's settings (``make RELEASE=1.6 OUTLINE_1.6=flow/compact.tcl floorplan-check``): ``FAIL utilization at floorplan 59.0% (target 65%)`` and ``FAIL macros: 11 placed, 12 expected (pair)``. The planted fault ``floorplan_wmem_settings`` names the second line. With ``flow/wmem.tcl`` it passes at 59.0%.
- With the merged macro mirrored at its place (the patch of the planted fault ``floorplan_merged_orientation``, built through placement in a copy of 815a1ce), the check gives ``FAIL u_wmem/g_merged/u_ram/u_macro: pin edge west, wanted east``.
- ``make wmem-pins`` failed on a floorplan built with the pin placer's pins in place of the pin file (``WMEM_PINS=``): ``wmem-pins: release 1.6's pins differ from compact/pins.tcl``.
- ``make wmem-feed-points`` failed with one feed point of ``signoff/alic_compact.power.toml`` changed by hand, as the planted fault ``feed_points_changed`` changes it: ``wmem-feed-points: the feed points of release 1.6 differ from signoff/alic_compact.power.toml``.
- The memory clock gate simulation fails with the merged gate's enable tied high (``GATE SIM FAIL`` on ``u_wmem.g_merged.u_ram.u_macro.clk`` alone), and kills the gate mutant written for the merged instance. The TAPS simulation fails when the merged macro is enabled for writes only (no reads counted, 400 unknown outputs at ``TAPS`` = 1). Before its output comparison was made four-state (``!==``), those unknown outputs passed. The four-state reset simulation fails on release 1.6 with the version byte of release 1.5 (``read of 0000 gave 0a111602, expected 0a111502``).
- ``scripts/wire_classes.py`` fails on a garbled coordinate, an unknown via, a missing NETS section or UNITS line and a ``SUBNET`` that it does not read, each with the line.

Mutants
-------

Sign-off's draw on the release 1.6 RTL catches 28 of 30 mutants over all modules and 16 of 20 in control logic. Its survivors are 14, 15, 91, 94, 97 and 101, the same changes under the same numbers as in release 1.2's draw, and ``make RELEASE=1.6 mutants`` answers them as there: 14 and 91 by the solver unit test, 15 by an equivalence proof, 94, 97 and 101 by model checking. The draw's mutant 9 is an OCC gate enable, which the bench's ``occ`` run catches, and no mutant of the merged memory's gate is drawn. Its one mutant of the merged memory (28, the gated clock stuck at 0) is caught by the bench's ring run. The gate mutant that the specification asks for is therefore an extra answer (``tests/mutants/mutant_merged_gate.patch``, the gate's enable tied high), which the gate simulation kills.

View check
----------

The first ``make RELEASE=1.6 views-check`` on the release build of d777e41 passed 131 of 132 items::

    FAIL netlist/memories: 1 fakeram7_64x256, 8 fakeram_256x64, 2 fakeregfile_64x64 (11, wanted 12), each the cell of its own LEF and Liberty

The view check counted the twelve macros of every earlier release, one more script that the review of the two weight macro names (W-1) had not listed. The count is now the release's (``VIEW_MEMORY_COUNT``, 11 for release 1.6), and the check passed 132 of 132 on the same views. With the old count it still fails.

Release 1.6 against release 1.5
-------------------------------

Release 1.6's figures come from its record run (``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of 815a1ce), and release 1.5's from its record run of 57f8503, except the path classes and the weight read paths. Those were counted on each release's final database by ``make endpoints ENDPOINT_STAGE=7_eco ENDPOINT_MARGIN=60`` and ``make weight-paths ENDPOINT_STAGE=7_eco``, the flow's own timer, not sign-off's. Every figure through the memories is an estimate, the power saving most of all: the abstract view charges the merged macro's read like a read of one of the two, and a real macro that reads 192 columns draws more than one that reads 96.

.. list-table:: release 1.6 against release 1.5
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.5
   * - macros, their area
     - 11, 7,642.2 um2
     - 12, 9,198.3 um2
   * - starting utilization, measured on the floorplan
     - 59.0%
     - 65.4%
   * - standard cells in the rows outside macros, halos and channels (expected)
     - about 52%
     - about 60%
   * - placement density target
     - 0.90
     - 0.80
   * - synthesized cells, placed cells of them the spare pool
     - 43,393; 47,072, 468
     - 43,380; 47,159, 468
   * - standard cell area, final
     - 7,279.1 um2
     - 7,330.6 um2
   * - wire length
     - 296,833 um (9.1% less)
     - 326,716 um
   * - power on the workload at SS (estimate)
     - 52.50 mW
     - 57.81 mW
   * - static drop at SS, VDD and VSS (estimate)
     - 1.50%, 1.46%
     - 1.57%, 1.49%
   * - insertion ``clk_dp``, SS and FF
     - 264.7 ps, 161.1 ps
     - 291.2 ps, 179.7 ps
   * - insertion ``clk_tx``, SS and FF
     - 182.4 ps, 112.4 ps
     - 186.2 ps, 116.5 ps
   * - skew ``clk_dp``, SS and FF
     - 25.8 ps, 18.8 ps
     - 35.6 ps, 21.0 ps
   * - skew ``clk_tx``, SS and FF
     - 18.1 ps, 16.3 ps
     - 18.8 ps, 18.2 ps
   * - SLVT share
     - 7.9%
     - 8.3%
   * - worst setup slack (SS, ``func`` and ``capture``)
     - +32.9 ps
     - +33.6 ps
   * - worst hold slack (FF)
     - +7.7 ps (``func``)
     - +8.7 ps (``shift``)
   * - weight read paths, worst setup slack at SS (the flow's timer)
     - +438.2 ps over 768 endpoints
     - +425.8 ps (imaginary), +586.9 ps (real)
   * - weight macro input pins driven by a hold buffer
     - 148 of 265
     - 83 and 95 of 265

.. list-table:: power by part, workload at SS (``make power-breakdown``; memory figures are Liberty power and estimates)
   :header-rows: 1

   * - part
     - release 1.6
     - release 1.5
   * - capture memories (8)
     - 1.03 mW
     - 1.03 mW
   * - weight memories
     - 2.49 mW (1)
     - 4.61 mW (2)
   * - FIFO memories (2)
     - 8.30 mW
     - 8.28 mW
   * - clock gates, flops, clock tree, other logic
     - 18.66 mW
     - 18.87 mW
   * - spare pool
     - 0.02 mW
     - 0.02 mW
   * - per-macro estimate
     - 22.00 mW
     - 25.00 mW
   * - total
     - 52.50 mW
     - 57.81 mW

The block takes 5.31 mW less, of which 3.00 mW is the per-macro estimate of the memory that is gone and 2.12 mW its Liberty power. The logic takes 0.21 mW less on 9.1% less wire, where the specification allowed 1.5 mW more for longer read wires. The merged macro's Liberty power (2.49 mW) is a little over half of the pair's, as the abstract view charges one read of one macro for each paired cycle. The clock trees are shorter and better balanced, with the correlation group's registers in the freed place and no macro there: ``clk_dp`` insertion fell by 26.5 ps and its skew by 9.8 ps at SS.

.. list-table:: endpoints under +60 ps by class, final database, SS, ``func``, the flow's timer
   :header-rows: 1

   * - class
     - release 1.6
     - release 1.5
   * - filter multipliers, first stage
     - 122, +25.8 ps
     - 90, +28.0 ps
   * - filter, other stages
     - 17, +34.7 ps
     - 7, +40.6 ps
   * - correlation recursion
     - 2, +42.9 ps
     - 0
   * - engine solver, gradient and multipliers
     - 149, +25.4 ps
     - 36, +44.8 ps
   * - basis generators
     - 11, +40.7 ps
     - 5, +31.9 ps
   * - all
     - 301, +25.4 ps
     - 138, +28.0 ps

Setup by class moved as the specification expected for the filter's first stage, by a few picoseconds. The engine class carries four times as many endpoints under +60 ps as in release 1.5, at +25.4 ps, which is the price of the denser placement: the routed block at 0.80 gave +38.7 ps at sign-off. Sign-off's worst setup stays within 0.7 ps of release 1.5's. The weight read paths keep more than 430 ps and are no criterion for the placement. More of the merged macro's write inputs carry a hold buffer (148 against 178 over both macros of release 1.5), because its whole write word now arrives from one side.

Wire by net class
-----------------

``runs/wire_classes.rst`` is generated by ``scripts/wire_classes.py`` from the final DEF of releases 1.3, 1.5 and 1.6 (``make wire-classes``). Its totals equal the router's own figures and sign-off's to the nanometre. The main lines, in um:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.3
     - release 1.5
     - release 1.6
   * - correlation unit logic (``u_eng.u_corr``)
     - 16,544
     - 40,348
     - 20,202
   * - filter logic
     - 77,461
     - 73,627
     - 74,041
   * - engine logic
     - 46,374
     - 41,724
     - 38,284
   * - capture memory inputs and outputs
     - 50,112
     - 52,451
     - 53,166
   * - weight memory inputs and outputs
     - 29,403
     - 25,753
     - 24,996
   * - scan enable
     - 11,269
     - 11,122
     - 8,590
   * - clock ``clk_dp``
     - 9,455
     - 8,942
     - 8,513
   * - total
     - 313,222
     - 326,716
     - 296,833

This answers release 1.5's open point on its longer wire. Release 1.5's correlation fence stood in the north-east corner, boxed in by the core's east edge, the imaginary weight memory 1.8 um to its west, the stacked capture pair 1.6 um below and an 8.4 um strip above, and it holds only the unit's 1,334 registers. The unit's gates therefore sat farther out (mean distance from the fence 7.0 um against 1.9 um in release 1.3, 929 of them in the strip above), and the nets that cross the fence's edge grew from 14,251 to 37,484 um. That alone is more than release 1.5's whole excess of 13,494 um. In release 1.6 the fence stands in the freed east place with room on every side and the class falls back to 20,202 um. Without the correlation unit's logic, release 1.5's wire is 3.5% and release 1.6's 6.8% shorter than release 1.3's, against the 11% by which the core's sides shrank. Why the rest falls short of that (the capture memory nets and the ring logic grew, and the filter logic shrank by 4.9% and 4.4% only) was not traced.

Earlier releases
----------------

Releases 1.0 to 1.5 keep their settings, floorplans, pins and feed points. The floorplan script, the placement script and release 1.5's settings file changed for release 1.6 (a weight arrangement that defaults to the pair, a fence centre that defaults to the centroid, and a corrected comment). Their final DEF and GDS, built from a clean checkout of 815a1ce with an empty build at 4 threads, are bit-identical to those of the builds of 98c03df (releases 1.0 to 1.4, table in the run record Compact outline) and of release 1.5's record run of 57f8503, all 14 files. In the same build, updated to 0cd2a52, ``make signoff-1.5 THREADS=8`` gave SIGNOFF PASS on ``signoff/alic_compact.toml`` (30 checks, the record comparison 17 of 17, 19 planted faults with ``floorplan_weight_orientation`` from ``signoff/alic_pair.faults.toml``), every own check and 132 of 132 view checks.

.. list-table:: final DEF and GDS of release 1.5, SHA-256, equal in both builds
   :header-rows: 1

   * - file
     - SHA-256
   * - ``build/compact/layout/7_eco.def``
     - ``ba6489cec2aa9a952cec8baeb964e3cf678545a343ab6ed306a29c9002c2b724``
   * - ``build/compact/layout/7_eco.gds``
     - ``262f381048915048a265c5e8da721c6c0ed62187a61af6c03aec01235fcbcd4d``

Record run
----------

The record run, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of 815a1ce with an empty build (25 minutes), gave SIGNOFF PASS on ``signoff/alic_wmem.toml``: 29 checks passed and the 19 planted faults of a non-release run were caught. Every own check passed and the view checks passed 132 of 132. Its final DEF is bit-identical to that of the 0.90 trial and of the working build. Its last lines::

    PASS  faults       19 of 19 items passed, 65 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS alic_wmem: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    views-check: 132 passed, 0 failed
    signoff 1.6: every check passed

Release runs
------------

The first release run, ``signoff run signoff/alic_wmem.toml --release -j 8`` on b3998fa with the record run's build (21 minutes), passed 29 checks and the record comparison (17 of 17) and ended SIGNOFF FAIL on the planted faults, 28 of 29::

    error floorplan_wmem_settings: the command fails without the fault: make: *** [Makefile:148: floorplan-check-place] Error 1

The fault planted nothing (``build = "true"``) and named release 1.5's settings in its command (``OUTLINE_1.6=flow/compact.tcl``), so the command failed on the clean project too, and sign-off rightly refused it. The fault now plants release 1.5's settings in place of release 1.6's in the copy (``cp flow/compact.tcl flow/wmem.tcl``) and runs the floorplan and scan check as the orientation fault does. By hand on the record build, the check passes on the clean checkout and fails with the planted settings (``FAIL macros: 11 placed, 12 expected (pair)``). The fault is planted only at a release, so the record run had not run it.

The release run on 5c42cbc, which adds to b3998fa only that fault, its record and pictures, gave SIGNOFF PASS: 30 checks passed, with the lock, the record comparison (17 of 17) and all 29 planted faults, ``floorplan_merged_orientation``, ``floorplan_wmem_settings`` and ``feed_points_changed`` among them::

    PASS  faults       29 of 29 items passed, 119 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS alic_wmem: 30 passed; not applicable: frozen, antenna, rebuilt, levels
