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

The block has one supply net ``VDD`` and one ground ``VSS``. Cells take them from rails on M1 and M2, which join
straps on M5 and M6 at a 5.4 um pitch. Above them a mesh of 1.6 um straps on M8 (east to west) and M9 (north to
south) has one VDD and one VSS strap every 10.8 um, and 0.544 um M7 straps under the M9 straps carry the via
stacks from M6 up to the mesh. The memories take their M4 supply pins from the M5 and M6 straps that run over
them. The SoC joins the block on M9 only.

The drop analysis feeds the mesh at the SoC's bumps and nowhere else. The bump array assumed over the block is:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - pitch of each rail, in both directions
     - 43.2 um
   * - VSS bumps
     - at the centres of the squares of VDD bumps
   * - pad
     - 16 um square
   * - bumps over the block
     - 20 VDD, 15 VSS
   * - first VDD bump, in block coordinates
     - (10.76, 9.32) um

The pitch follows from the block's size of about 220 x 148 um. It is four times the M9 strap pitch, so that every
VDD bump lies over a VDD strap and a VSS strap runs 3.2 um from the centre of every VSS bump, inside its pad. It is
also the coarsest such multiple that puts at least three rows of each rail over the block's 148 um height. At
64.8 um the VSS rail would get two rows. The 16 um pads leave 14.5 um between neighbouring pads on the 30.5 um
diagonal. The SoC must place the block so that its bumps fall as in the table.

Each pad joins every strap of its rail that runs under it, and the sign-off configuration feeds the mesh at
points 2 um apart along those straps over the length of the pad. Because M9 is thin, a single point for each bump
would read about twice the drop. The points are generated from the routed layout by ``make power-sources``, which
must be run again when the outline or the mesh changes.

The limit is 3% of the supply on each rail at SS (18.9 mV at 0.63 V), with the power of the workload run (83 mW). The
memories are taken at 2.0 mW for each ``fakeram_256x64``, 3.0 mW for each ``fakeram7_64x256`` and 1.5 mW for each
``fakeregfile_64x64``, so the figures below are estimates.

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - at
     - worst drop at a standard cell
   * - VDD
     - 18.5 mV (2.93%)
     - ``u_fifo.u_ram_lo.u_macro``
     - 8.9 mV
   * - VSS
     - 13.3 mV (2.10%)
     - ``u_fifo.u_ram_hi.u_macro``
     - 6.7 mV

The FIFO macros draw the most current for their area, and their supply pins see the worst drop. In a hierarchy
the drops of the levels add, so the SoC's own budget must leave this share to the block.

Test
----

Eight scan chains run from ``scan_in[k]`` to ``scan_out[k]`` on ``scan_clk``. The reset synchronizers and the OCC control registers are not on the chains. In capture the tester selects one domain with ``occ_enable``, holds ``scan_clk`` low, and keeps ``scan_en`` low for at least 40 ns. A ``scan_clk`` edge may follow the rise of ``scan_en`` after 2 ns.
