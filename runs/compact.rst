Release 1.5: the compact outline
================================

Release 1.5 is release 1.3's RTL with revision byte 0x15 (``compact/rtl_revision.patch``), synthesized against release 1.3's constraints and laid out anew with the spare pool in a die of 197.100 x 132.840 um, 19.5% less area than release 1.3's (Osimo-ALIC specification, Compact outline). Make builds it in ``build/compact/``, the floorplan and the floorplan and scan check read the outline's settings in ``flow/compact.tcl``, and ``signoff/alic_compact.toml`` signs it off with the locked limits ``signoff/alic_compact.limits.toml``. The figures below come from the runs named with them, and the release's own from its record run.

Floorplan trials
----------------

Each trial is a build through placement, the clock tree with its repair, and global routing with repair, stopped before detailed routing (``make compact-trial``, at 4 threads, with the pin placer's pins in place of the pin file). It gives the endpoints under +60 ps at placement by class (ideal clocks, SS, ``func``), the first global route's overflow and wire length, the overflow left after repair on the global routes and the flow's own slack there, the hold buffers of the tree stage's repair, those among them that drive a memory pin, and the congestion map of the first global route (``scripts/congestion_map.py``). The trials below are those of commit d7c01ab, each in a folder of its own::

    make BUILD=build/trials/narrow COMPACT_OUTLINE=compact/trials/narrow.tcl COMPACT_PINS= THREADS=4 compact-trial
    ALIC_TRIAL_DENSITY=0.80 make BUILD=build/trials/d80 COMPACT_OUTLINE=compact/trials/density.tcl COMPACT_PINS= THREADS=4 compact-trial

The first two trials compare the capture arrangements at the release's density target of 0.80. The narrow arrangement puts the eight capture memories in one row with four channels of 14.256 um, whose rows are tapped at both ends. Its placement, built again from a clean checkout of ee61121 with the same trial settings (``make BUILD=... COMPACT_OUTLINE=compact/trials/narrow.tcl COMPACT_PINS= THREADS=4`` up to ``compact/layout/3_place.def``), has 640 such rows of 12.312 um, and ``scripts/tap_reach.py`` on it finds no site more than 6.10 um from a tap in them, against 12.47 um in the other 908 rows, with every row tapped. The stacked arrangement keeps three pairs along the south edge with the channels of release 1.3 (16.20 um) and stacks the fourth pair at the east edge in R0, both pin edges facing west into one channel of 16.20 um. To keep that channel clear, the east weight memory stands 0.43 um west of the column rule's place.

.. list-table:: capture arrangements, placement density 0.80
   :header-rows: 1

   * - figure
     - narrow channels
     - stacked fourth pair
   * - endpoints under +60 ps at placement
     - 336, worst -133.8 ps (filter first stage)
     - 307, worst -33.4 ps (correlation recursion)
   * - first global route: overflow, wire length
     - 805 tracks, 436,939 um
     - 67 tracks, 407,295 um
   * - after repair on global routes
     - 776 edges over by 962 tracks
     - 40 edges over by 42 tracks
   * - flow's slack on global routes, setup and hold
     - +16.4 ps, +10.3 ps
     - +16.7 ps, +10.4 ps
   * - hold buffers at the tree stage, of them at memory pins
     - 521, 34 at capture pins
     - 932, 64 at capture pins
   * - congestion map (edges over capacity, by more than two tracks)
     - 342, 143
     - 49, 3

.. image:: ../doc/images/compact_trial_narrow_congestion.png
   :width: 48%
.. image:: ../doc/images/compact_trial_stacked_congestion.png
   :width: 48%

A first pair of trials at a density target of 0.70, on the working tree just before commit 7b02a34 (the east weight memory still at its column place, the same fence rule), gave the same order: 1,539 tracks of first-route overflow and 454,971 um of wire for the narrow row, 222 tracks and 431,392 um for the stacked pair, and 344 against 175 endpoints under +60 ps at placement.

The stacked arrangement was chosen. Its first global route overflows on a twelfth of the narrow row's tracks, with 7% less wire, and its placement misses fewer endpoints. Its tree repair adds more hold buffers, 64 of them at capture memory inputs, which its channels of 16.20 um hold without crowding. Both trials had their worst placement paths in classes that repair closes later, and both global routes ended within 0.3 ps of each other.

In every trial the congestion lies along the top edge of the correlation fence, which the first placement puts in the north-east corner beside the east weight memory (the map shows no other hot spot). The group's nets leave the fence northward across that edge. At density 0.80 the line is short and little over capacity, so the fence stays as the specification gives it.

.. image:: ../doc/images/compact_trial_narrow_placed.png
   :width: 48%
.. image:: ../doc/images/compact_trial_stacked_placed.png
   :width: 48%

The placed pictures show the narrow row (left) and the stacked pair (right), with the soft-blocked channels hatched. The stacked pair's channel runs up the east side of the core to the top of ``u_ram_b3``, 16.21 um clear of the east weight memory.

Placement density
-----------------

The compact rows outside the macros, their halos and the channels carry about 60% standard cells, against about 40% in release 1.3, so the density target of 0.70 was set again (Osimo-ALIC specification, Compact outline). Four targets were tried on the stacked arrangement.

.. list-table:: placement density target, stacked arrangement
   :header-rows: 1

   * - target
     - endpoints under +60 ps at placement, worst
     - first global route overflow
     - wire length
     - after repair on global routes
     - flow's setup slack there
     - hold buffers
   * - 0.62
     - 291, -11.7 ps
     - 1,322
     - 481,135 um
     - 1,385 edges, 1,670 tracks
     - -107.4 ps
     - 901
   * - 0.70
     - 357, -169.6 ps
     - 210
     - 421,275 um
     - 188 edges, 195 tracks
     - +11.2 ps
     - 1,090
   * - 0.80
     - 307, -33.4 ps
     - 67
     - 407,295 um
     - 40 edges, 42 tracks
     - +16.7 ps
     - 932
   * - 0.90
     - 392, -391.4 ps
     - 459
     - 427,688 um
     - 413 edges, 424 tracks
     - +17.9 ps
     - 698

0.80 gave the least overflow and the shortest wires and is the release's target. At 0.62 repair on the global routes left -107.4 ps. At 0.90 the first placement put the correlation group in the middle band (fence at 145.8, 49.0 um), and the overflow rose again. The worst placement figure of a trial is a poor guide on its own: moving the east weight memory by 0.43 um moved the worst endpoint at 0.70 from -33.3 to -169.6 ps, while the global routes of both builds ended above +11 ps.

Checks seen to fail
-------------------

- The floorplan and scan check failed the stacked pair at 15.73 um clear of the east weight memory, in the first stacked trial, before that memory was moved (``pins west face one channel with u_cap/u_ram_b3/u_macro stacked, 15.73 um clear``). It fails the outline item on the 193.104 x 128.790 um core that the outline script gives at 65% (the planted fault ``floorplan_compact_core``).
- The place stage stopped on a fence with too little free room, when its search still reached only 10.8 um around the centroid: ``correlation fence: 694.5 um2 of rows free, under twice the group's 486.3 um2`` (density 0.80, before the search was widened to 43.2 um).
- ``make compact-pins`` failed on a pin file with one place changed by hand.
- The floorplan and scan check fails the first record build (below), whose chain 4 ends on a synchronizer's first stage, since it traces through inverters (``FAIL chain scan_in[4]: last flop u_ring/u_registers/u_cmd/u_sync/stage1$_DFF_P_ is no synchronizer first stage``). Before that fix it passed the same build.

Record runs that failed
-----------------------

The first record run, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of 9515bcf, passed every own check and 28 sign-off checks, the 19 planted faults among them, and failed one: the crossing check found the ring domain's command synchronizer (``u_ring.u_registers.u_cmd.u_sync.stage1``) at the end of scan chain 4, feeding ``scan_out[4]``. The scan stitch moves a synchronizer's first stage away from a chain's end, but it traced the stage's data input back through buffers only, and the sending register (``u_ring.u_dp_side.u_cmd.ack``) reaches it through an inverter, because the kit's flops have only an inverted output. The floorplan and scan check had the same blind spot. Both now trace through inverters as well (603d5c4). The chains of releases 1.0 to 1.4 end on no such stage, so their layouts do not change. In the compact layout chain 4 now ends on ``u_ring/ring_out_data[18]``, and the rest of the layout follows from the new order.

The second record run, from a clean checkout of 603d5c4, gave SIGNOFF PASS on ``signoff/alic_compact.toml`` (29 checks passed, 19 planted faults caught, setup +30.0 ps, hold +6.9 ps, 57.68 mW) and passed every own check, but the view checks failed one item of 132::

    FAIL liberty/func/SS/budgets/ring_*/hold: worst 0.0329 ns at ring_in_data[7], sign-off 0.0289 ns;
      model less sign-off over 66 of 66 ports -9.8 to 5.3 ps (from -25 to +5)

The Liberty views leave out the derate of the SoC's driver at each input, so they read a few picoseconds optimistic, and the check allows 5 ps for it. The ring inputs' pins stand in the mouth of the channel between ``u_ram_a1`` and ``u_ram_b1``, where the global placer does not go, and their port buffers had drifted about 45 um north of the pins, above the capture row (median y 45.9 um). The driver's wire grew with them, and with it the part of the arc that the views do not derate. Release 1.4 had its ring buffers as far from their pins and read 4.6 ps there. The place stage now puts each input port buffer back at its pin before legalization in the compact outline (``port_buffers_at_pins``, ee61121), which brings the ring buffers to within 3.5 um of the south edge. The earlier releases keep their placement.

The third record run, from a clean checkout of ee61121, gave SIGNOFF PASS on ``signoff/alic_compact.toml`` (29 checks passed, 19 planted faults caught, setup +33.6 ps, hold +8.7 ps, 57.81 mW) and passed every own check, and the view checks passed the ring hold item but failed another one of 132::

    FAIL sdc/shift/FF/hold: 0.009773 ns read back, sign-off 0.008711 ns, gap 1.062 ps (at most 1)

Each SDC view counts its port delays from the register whose mean of early and late arrival lies nearest the mean over its clock's registers, as sign-off does at each corner. At FF in ``shift`` two ``scan_clk`` registers lay within a femtosecond of that mean, ``u_eng.u_wide_multiplier.product_tag[4]`` 0.46 fs below it and ``u_filter.u_half_re.sum_b[2]`` 0.63 fs above it, and the view timer wrote its arrivals rounded to 1 fs, which made the second one the nearer. Sign-off took the first, whose early arrival stands 1.06 ps earlier, and the worst hold path of the mode is a scan input path counted from that reference. The view timer now writes its times to the attosecond (57f8503), the views take sign-off's register, and ``make views-check`` on the same database passed 132 of 132, with a gap of 0.000 ps on every SDC item. The database and the sign-off figures are unchanged by it, since only the views are made again.

The first release run, ``signoff run signoff/alic_compact.toml --release -j 8`` on 0ad7364 with the record run's build, passed 29 checks and the record comparison (17 of 17) and ended SIGNOFF FAIL on the planted faults, 26 of 27::

    error floorplan_compact_core: the command prints 'matches the frozen outline 192.78 x 128.52 um' without the fault too

The fault planted the 193.104 x 128.790 um core, and the floorplan and scan check failed it (``FAIL core 193.104 x 128.521 um matches the frozen outline 192.78 x 128.52 um``), but the text that the fault named is also in the line that the check prints when the core is right, so the fault proved nothing. Its text is now ``FAIL core 193.104 x``, which the check prints only for the planted core. The fault is planted only at a release, so the record runs had not run it.

The release run on 4a54dd5, which adds to 0ad7364 only that text and documents, gave SIGNOFF PASS: 30 checks passed, with the lock, the record comparison (17 of 17) and all 27 planted faults, ``floorplan_compact_core`` among them.

Earlier releases
----------------

Releases 1.0 to 1.4 keep their settings, floorplans, pins and feed points. Their final DEF and GDS, built from clean checkouts of ee61121 and of 98c03df (the last commit of release 1.4) with empty builds at 8 threads, are bit-identical, all 12 files. The one later commit before the record run, 57f8503, changes only the view timer's script, which no layout stage reads.

.. list-table:: final DEF and GDS of the earlier releases, SHA-256, equal in both builds
   :header-rows: 1

   * - release
     - file
     - SHA-256
   * - 1.0
     - ``build/layout/7_eco.def``
     - ``aa65922a7e90a254fd0a160af0a6068550e1a708942f9f3d1485595bb90f052e``
   * - 1.0
     - ``build/layout/7_eco.gds``
     - ``fffa02d01d71e9d691e652431bbdaded2eaf04ebffdb41ebbd631b95d08fc4c6``
   * - 1.1 (ECO 1)
     - ``build/eco1/layout/8_eco1.def``
     - ``e675e40941888134df324ab0fc119b23282f8adb2ab0f052c80d72389fdfa28d``
   * - 1.1 (ECO 1)
     - ``build/eco1/layout/8_eco1.gds``
     - ``f1e44f972624b9a2eb363d43d76f2a98e051c2ea4e7995beba84d3b669a4d2fd``
   * - 1.2
     - ``build/lp/layout/7_eco.def``
     - ``e1a74d883c91c855000d43360397ea6601818ee7e14423d4e140ca5ba28ff0fd``
   * - 1.2
     - ``build/lp/layout/7_eco.gds``
     - ``d164d35b5e36d1c5a29b490857cbbacc50296fe4feadb3682244ded09640929b``
   * - 1.3 base
     - ``build/spares/layout/7_eco.def``
     - ``5e4d17df7e6a3055b5e31a6b6055f1b60e24c9c24858de2f7172311556905e87``
   * - 1.3 base
     - ``build/spares/layout/7_eco.gds``
     - ``ba118c347e6924f40f228550f8edc4635e2b468e285bf2b8d8cfde77793d10a8``
   * - 1.3 (ECO 2)
     - ``build/eco2/layout/8_eco2.def``
     - ``5a846486b6423519cde995b2d2ee6e39ae56523299d8f8b5c641bd3b106a179f``
   * - 1.3 (ECO 2)
     - ``build/eco2/layout/8_eco2.gds``
     - ``26dda9a53131cab3c6fc91ff8df30849583b96a817c04b855c1811c1fc012bf9``
   * - 1.4
     - ``build/fast/layout/7_eco.def``
     - ``16b7bf7d2692704c8c24e7cc653132fe55b98e9dd339031a24b0923cdb74f06e``
   * - 1.4
     - ``build/fast/layout/7_eco.gds``
     - ``f525d69fd42a9f2f57c14bb0adca76bdf4d2a2a5cf9c6aab6b64e8ed148c2158``

Release 1.5 against release 1.3
-------------------------------

Release 1.5's figures come from its record run (``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of 57f8503, its sign-off of ``signoff/alic_compact.toml`` and its own checks), and release 1.3's from its record run of 44fbb8c, except the path classes. Those were counted by ``make endpoints ENDPOINT_STAGE=7_eco ENDPOINT_MARGIN=60`` on the final database of each release, release 1.5 in the record run's build and release 1.3's base (``RELEASE=1.3-base``, whose timing equals ECO 2's) in the build that compared the earlier releases. That timer is the flow's own, not sign-off's, and its worst slack lies below sign-off's on both releases (+28.0 against +33.6 ps, +19.2 against +24.8 ps). Every figure through the memories is an estimate.

.. list-table:: release 1.5 against release 1.3
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.3
   * - die
     - 197.100 x 132.840 um, 26,182.8 um2
     - 219.780 x 147.960 um, 32,518.6 um2
   * - core
     - 192.780 x 128.520 um, 24,776.1 um2
     - 215.460 x 143.640 um, 30,948.7 um2
   * - starting utilization, measured on the floorplan
     - 65.4%
     - 52%
   * - standard cell and macro area over the core, final
     - 66.7% (7,330.6 + 9,198.3 um2)
     - 53.3% (7,304.7 + 9,198.3 um2)
   * - placement density target
     - 0.80
     - 0.70
   * - placed cells, of them the spare pool
     - 47,159, 468
     - 47,019, 468
   * - synthesized cells
     - 43,380
     - 43,300
   * - wire length
     - 326,716 um (4.3% more)
     - 313,222 um
   * - power on the workload at SS (estimate)
     - 57.81 mW
     - 57.79 mW
   * - static drop at SS, VDD and VSS (estimate)
     - 1.57%, 1.49%
     - 1.55%, 1.47%
   * - insertion ``clk_dp``, SS and FF
     - 291.2 ps, 179.7 ps
     - 291.1 ps, 183.9 ps
   * - insertion ``clk_tx``, SS and FF
     - 186.2 ps, 116.5 ps
     - 190.6 ps, 114.2 ps
   * - skew ``clk_dp``, SS and FF
     - 35.6 ps, 21.0 ps
     - 35.0 ps, 26.0 ps
   * - skew ``clk_tx``, SS and FF
     - 18.8 ps, 18.2 ps
     - 20.5 ps, 11.8 ps
   * - SLVT share
     - 8.3%
     - 9.1%
   * - worst setup slack (SS, ``func`` and ``capture``)
     - +33.6 ps
     - +24.8 ps
   * - worst hold slack (FF)
     - +8.7 ps (``shift``)
     - +8.5 ps
   * - endpoints under +60 ps at SS in ``func``, by the flow's timer on the final database
     - 138, worst +28.0 ps
     - 329, worst +19.2 ps

The compact core holds the same logic at 0.80 placement density where release 1.3 placed at 0.70. Setup slack rose by 8.8 ps, and the endpoints under +60 ps fell from 329 to 138, in the engine most of all (162 to 36). The wire grew by 4.3%, where the specification expected about 10% less from a fifth less area. The channels and halos keep their widths in the smaller core, and the fourth pair's channel runs up the east edge; how much of the wire each of these and the repair on global routes account for was not measured. Power stays within 0.02 mW of release 1.3's, and the drop rose by 0.02 points on each rail, fed at 15 VDD and 12 VSS points over the smaller die. The clock figures are within 5 ps of release 1.3's but for the ``clk_tx`` skew at FF (18.2 against 11.8 ps), and the stacked pair's memory pins (``u_ram_a3``, ``u_ram_b3``) are among the latest sinks of ``clk_dp``.

.. list-table:: endpoints under +60 ps by class, final database, SS, ``func``, the flow's timer
   :header-rows: 1

   * - class
     - release 1.5
     - release 1.3
   * - filter multipliers, first stage
     - 90, +28.0 ps
     - 125, +19.3 ps
   * - filter, other stages
     - 7, +40.6 ps
     - 22, +25.8 ps
   * - correlation recursion
     - 0
     - 2, +31.0 ps
   * - engine solver, gradient and multipliers
     - 36, +44.8 ps
     - 162, +19.2 ps
   * - basis generators
     - 5, +31.9 ps
     - 16, +30.6 ps
   * - pairing counters
     - 0
     - 2, +38.2 ps
   * - all
     - 138, +28.0 ps
     - 329, +19.2 ps

