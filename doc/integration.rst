Integration notes
=================

``alic`` is delivered as a hard block with its GDS, LEF abstract, Liberty views at SS and FF, gate-level netlist, SPEF and the constraints of its three modes. These notes state what the SoC must provide around it.

Placement in the SoC
--------------------

The receive input and the cancelled output are on the north edge, toward the channelizer and the demodulators. The transmit input and ``clk_tx`` are on the west edge, toward the modulator. The register ring, the scan ports, the resets and the test controls are on the south edge. ``clk_dp`` enters on the north edge and ``clk_ring`` and ``scan_clk`` on the south edge.

Signals inside the block use M1 to M7. M8 and M9 carry the block's power mesh, which the SoC grid joins from above. The SoC may route over the block on layers above M9 only.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - note
   * - ``clk_dp``
     - 1.000 ns
     - from the receive PLL
   * - ``clk_tx``
     - 1.2207 ns
     - from the transmit PLL, locked to the same reference as the receive PLL
   * - ``clk_ring``
     - 10 ns
     - register ring
   * - ``scan_clk``
     - 10 ns
     - tester, test mode only

Each fast clock passes the block's own OCC, a clock gate and an AND-OR multiplexer, before its tree. The insertion delay from each fast clock port to the registers and macros behind it is at most 350 ps in ``func`` and ``capture``, and the SoC tree balances the block against the channelizer and the demodulators with that figure. The measured figures are in the README of the repository.

Sample interfaces
-----------------

The channelizer must send receive samples with a running count within 20 samples of 0.8192 per ``clk_dp`` cycle, and both sample streams must carry the channels in the same order. Port budgets are 400 ps on ``rx_*``, 650 ps on ``tx_*`` and 450 ps on ``out_*``, counted from the mean clock arrival at the port registers. Each port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load.

Register ring
-------------

The node answers identifier 0x41 and forwards every word with a latency of two ``clk_ring`` cycles. Its ports have 4.0 ns each way. A ring master should wait for ``CMD_STATUS.busy`` to fall before it issues the next weight or capture command.

Resets
------

The three resets are asynchronous, active low, and must be asserted for at least 100 ns with every clock running. They may be asserted in any combination and released in any order. In test mode the reset synchronizers are bypassed and the tester drives the resets.

Power
-----

The block has one supply net ``VDD`` and one ground ``VSS``. The SoC joins the M9 mesh at its bump grid. The static drop budget of the block is 3% of the supply on each rail at the SS corner, fed at the SoC grid's connection points on M9 as listed in the sign-off configuration. In a hierarchy the drops of the levels add, so the SoC's own budget must leave this share to the block.

Test
----

Eight scan chains run from ``scan_in[k]`` to ``scan_out[k]`` on ``scan_clk``. The reset synchronizers and the OCC control registers are not on the chains. In capture the tester selects one domain with ``occ_enable``, holds ``scan_clk`` low, and keeps ``scan_en`` low for at least 40 ns. A ``scan_clk`` edge may follow the rise of ``scan_en`` after 2 ns.
