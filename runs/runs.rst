Runs
====

Each row is one run of the flow from the synthesized netlist. Slack is the worst over every mode and corner that the run reports, in ps. Overflow is in global-route edges, DRC counts markers of the kit deck (router markers in brackets), and area is the standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - synthesis trial
     - 6fc9cd4
     - synthesis
     - -97 (ideal clocks)
     - -13,109
     -
     -
     -
     - 6,069
     -
   * - density study
     - 6fc9cd4
     - global route
     - +10.5
     - 0
     - +10.0
     - 1 to 153
     -
     - 7,021
     - placement_density
   * - first flow
     - 0673d73
     - GDS
     - +17.9 (flow, func SS)
     - 0
     - +10.1
     - 3
     - (0)
     - 7,353
     -
   * - first sign-off
     - 0673d73
     - sign-off
     - -237.2
     - -7,516
     - -46.5
     - 3
     - 552 (0)
     - 7,353
     - first_signoff
   * - closure
     - b60780b to a09790d
     - sign-off checks
     - +26.9
     - 0
     - +7.1
     - 1 to 3
     - 0 (0)
     - 7,240
     - timing_closure
   * - second sign-off
     - 8da7a7d
     - sign-off
     - +29.8
     - 0
     - +7.6
     - 1 to 3
     - 0 (0)
     - 7,162
     - second_signoff
   * - final sign-off
     - c83dd17
     - sign-off, PASS
     - +29.8
     - 0
     - +7.6
     - 1 to 3
     - 0 (0)
     - 7,162
     - final_signoff
   * - drop margin
     - 24d33e2, built in a folder of its own
     - sign-off checks
     - +29.0
     - 0
     - +7.6
     - 7
     - 0 (0)
     - 7,162
     - drop_margin
   * - sign-off record and release
     - 1a24d76, b6f3c50
     - sign-off, PASS
     - +29.0
     - 0
     - +7.6
     - 7
     - 0 (0)
     - 7,162
     - release
   * - ECO 1, record and release 1.1
     - 9cfd048, d265095
     - sign-off, PASS
     - +28.7
     - 0
     - +7.6
     - not reported by the incremental route
     - 0 (0)
     - 7,200
     - eco1
   * - release 1.2, ``ICGx2`` memory gates on the leaf buffers' input nets
     - working tree ahead of 54233d1
     - sign-off
     - +28.3
     - 0
     - +7.5
     - not recorded
     - 0 (0)
     - not recorded
     - lp
   * - release 1.2, ``ICGx2`` memory gates one level higher
     - 54233d1
     - sign-off and view checks
     - +27.3
     - 0
     - +7.1
     - not recorded
     - 0 (0)
     - not recorded
     - lp
   * - release 1.2, ``ICGx5`` memory gates, record and release
     - 559cf76, 21feaca
     - sign-off, PASS
     - +26.4
     - 0
     - +7.2
     - 2
     - 0 (0)
     - 7,240
     - lp
   * - release 1.3 base, first placements (reach stop with the channels closed, then 936 open supply pins)
     - working tree ahead of ae6119f
     - placement, stopped
     -
     -
     -
     -
     -
     -
     - spares
   * - release 1.3 base, pool supplies by global connection
     - ae6119f
     - sign-off, every group but one planted fault and the record
     - +24.8
     - 0
     - +8.5
     - 19
     - 0 (0)
     - 7,305
     - spares
   * - ECO 2, first stages (global route kept to M3, then the released ties left without a net)
     - working tree ahead of ae6119f
     - ECO stage, frozen check
     -
     -
     -
     -
     -
     -
     - eco2
   * - release 1.3, base and ECO 2, record
     - 44fbb8c
     - sign-off, PASS
     - +24.8
     - 0
     - +8.5
     - 19
     - 0 (0)
     - 7,305
     - spares, eco2
   * - release 1.3 layout timed at 0.909 ns (``--only slack``)
     - fe94bd8
     - sign-off timing
     - -76.4
     - 441 endpoints
     - +8.5
     -
     -
     - 7,305
     - fast
   * - release 1.4, RTL unchanged, pin placer
     - 3651e8f
     - sign-off, FAIL (record, faults)
     - +33.7
     - 0
     - +7.3
     -
     -
     -
     - fast
   * - release 1.4, engine change
     - e8004c3
     - sign-off power and slack
     - +23.7
     - 0
     - +7.5
     -
     -
     -
     - fast
   * - release 1.4, filter change
     - e8004c3
     - sign-off power and slack
     - +28.0
     - 0
     - +8.8
     -
     -
     -
     - fast
   * - release 1.4, record, first attempt
     - a908c49
     - sign-off, FAIL (one planted fault)
     - +27.8
     - 0
     - +8.2
     - 3
     - 0 (0)
     - 7,384
     - fast
   * - release 1.4, record
     - 423857d
     - sign-off, PASS
     - +27.8
     - 0
     - +8.2
     - 3
     - 0 (0)
     - 7,384
     - fast
   * - release 1.4, release run
     - f036ffc
     - sign-off ``--release``, PASS
     - +27.8
     - 0
     - +8.2
     - 3
     - 0 (0)
     - 7,384
     - fast
   * - release 1.5 trial, narrow channels, density 0.80
     - d7c01ab
     - global route
     - +16.4
     - 0
     - +10.3
     - 342
     -
     -
     - compact
   * - release 1.5 trial, stacked pair, density 0.62
     - d7c01ab
     - global route
     - -107.4
     - -196.8
     - +10.1
     - 543
     -
     -
     - compact
   * - release 1.5 trial, stacked pair, density 0.70
     - d7c01ab
     - global route
     - +11.2
     - 0
     - +11.0
     - 99
     -
     -
     - compact
   * - release 1.5 trial, stacked pair, density 0.80
     - d7c01ab
     - global route
     - +16.7
     - 0
     - +10.4
     - 49
     -
     -
     - compact
   * - release 1.5 trial, stacked pair, density 0.90
     - d7c01ab
     - global route
     - +17.9
     - 0
     - +10.3
     - 243
     -
     -
     - compact
   * - release 1.5, record, first attempt
     - 9515bcf
     - sign-off, FAIL (crossings: a chain ends on a synchronizer)
     - +31.1
     - 0
     - +10.4
     -
     - 0 (0)
     - 7,356
     - compact
   * - release 1.5, record, second attempt
     - 603d5c4
     - sign-off PASS, view checks FAIL (one Liberty hold item)
     - +30.0
     - 0
     - +6.9
     -
     - 0 (0)
     - 7,317
     - compact
   * - release 1.5, record, third attempt
     - ee61121
     - sign-off PASS, view checks FAIL (one SDC hold item)
     - +33.6
     - 0
     - +8.7
     -
     - 0 (0)
     - 7,331
     - compact
   * - release 1.5, record
     - 57f8503
     - sign-off, PASS
     - +33.6
     - 0
     - +8.7
     -
     - 0 (0)
     - 7,331
     - compact
   * - release 1.5, release run, first attempt
     - 0ad7364
     - sign-off ``--release``, FAIL (one planted fault's text)
     - +33.6
     - 0
     - +8.7
     -
     - 0 (0)
     - 7,331
     - compact
   * - release 1.5, release run
     - 4a54dd5
     - sign-off ``--release``, PASS
     - +33.6
     - 0
     - +8.7
     -
     - 0 (0)
     - 7,331
     - compact
   * - release 1.6 trial, west place, density 0.70
     - d777e41
     - global route
     - +18.5
     - 0
     - +10.2
     - 15
     -
     -
     - wmem
   * - release 1.6 trial, west place, density 0.80
     - d777e41
     - global route
     - +25.2
     - 0
     - +10.7
     - 6
     -
     -
     - wmem
   * - release 1.6 trial, west place, density 0.90
     - d777e41
     - global route
     - +20.3
     - 0
     - +10.1
     - 9
     -
     -
     - wmem
   * - release 1.6 trial, east place, density 0.80
     - d777e41
     - global route
     - +10.4
     - 0
     - +10.8
     - 223
     -
     -
     - wmem
   * - release 1.6 trial, east place, density 0.90
     - d777e41
     - global route
     - +16.7
     - 0
     - +10.7
     - 194
     -
     -
     - wmem
   * - release 1.5 flow to global routes, for comparison
     - d777e41
     - global route
     - +20.3
     - 0
     - +10.6
     - 92
     -
     -
     - wmem
   * - release 1.6, west place, density 0.80, sign-off timing and power
     - d777e41
     - sign-off ``--only``, timing and power passed
     - +38.7
     - 0
     - +9.3
     -
     -
     -
     - wmem
   * - release 1.6, west place, density 0.90, sign-off timing and power
     - d777e41
     - sign-off ``--only``, timing and power passed
     - +32.9
     - 0
     - +7.7
     -
     -
     - 7,279
     - wmem
   * - release 1.6, whole sign-off before the record
     - d777e41
     - sign-off, FAIL (record only: no row yet); 29 checks and 19 planted faults passed
     - +32.9
     - 0
     - +7.7
     -
     - 0 (0)
     - 7,279
     - wmem
   * - release 1.6, view checks of that run
     - d777e41
     - views, FAIL (131 of 132: the netlist's memory count)
     - +32.9
     - 0
     - +7.7
     -
     - 0 (0)
     - 7,279
     - wmem
   * - release 1.6, record
     - 815a1ce
     - sign-off, PASS; views 132 of 132
     - +32.9
     - 0
     - +7.7
     -
     - 0 (0)
     - 7,279
     - wmem
   * - release 1.6, release run, first attempt
     - b3998fa
     - sign-off ``--release``, FAIL (one planted fault failed without the fault)
     - +32.9
     - 0
     - +7.7
     -
     - 0 (0)
     - 7,279
     - wmem
   * - release 1.6, release run
     - 5c42cbc
     - sign-off ``--release``, PASS
     - +32.9
     - 0
     - +7.7
     -
     - 0 (0)
     - 7,279
     - wmem
   * - release 1.5, whole sign-off again
     - 0cd2a52
     - sign-off, PASS; views 132 of 132
     - +33.6
     - 0
     - +8.7
     -
     - 0 (0)
     - 7,331
     - wmem
   * - release 1.7, first layout
     - 4e2c94d
     - 7_eco; sign-off slack and electrical
     - +26.3
     - 0
     - +11.6
     -
     -
     -
     - repair
   * - release 1.7, record run
     - 3353d5d
     - sign-off, PASS; views 132 of 132
     - +31.5
     - 0
     - +10.8
     -
     - 0 (0)
     - 7,338
     - repair
   * - release 1.7, release run
     - 0d77bd5
     - sign-off ``--release``, PASS
     - +31.5
     - 0
     - +10.8
     -
     - 0 (0)
     - 7,338
     - repair
