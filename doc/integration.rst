Osimo-ALIC integration notes
============================

``alic`` is the adjacent leakage interference canceller of the modem SoC, placed between the receive channelizer and the OFDM demodulators. It is delivered as one flat hard block in ASAP7. Release 1.3 has the function and ports of release 1.2 and adds a pool of spare cells and eight revision cells to the base layers (Osimo-ALIC specification, Spare and revision cells). Its base is the RTL of release 1.2 with the revision cells, laid out anew by the release flow with the spare pool in the frozen outline, pins, macro places and power grid. Release 1.3 is ECO 2 on that base, a change of metal alone that sets the revision byte of ``ID``. Its die is 219.780 x 147.960 um with a core of 215.460 x 143.640 um, and it has 47,019 standard cells (tap and filler cells not counted), 468 of them spare cells, and 12 SRAM macros. "The record run" below is the record run of release 1.3 (README, Targets and results), and every figure of the layout comes from its build. The figures of the spare pool, the scan chains and ECO 2 come from a build of the base and of ECO 2 outside the record run. Its function, clocking and resets are specified in the Osimo-ALIC specification, and what is seen at its ports and registers in the Osimo-ALIC interface.

Placement in the SoC
--------------------

Each interface sits on the edge that faces the logic it serves. The pin sides and layers below are those of release 1.3, which keeps the pins of release 1.2.

.. list-table:: pins
   :header-rows: 1

   * - edge
     - ports
     - pin layer
   * - north
     - ``clk_dp``, ``rx_*``, ``out_*``
     - M5
   * - west
     - ``clk_tx``, ``tx_*``
     - M4
   * - south
     - ``clk_ring``, ``ring_*``, ``scan_clk``, ``scan_*``, ``test_mode``, ``occ_*``, ``rst_*``
     - M5

Signals inside the block route on M1 to M7, and M8 and M9 carry the block's power mesh over the whole outline. The SoC therefore routes no signal over the block on M1 to M9.

Hand-off views
--------------

Every view is built from the database of the release, which is the database that sign-off judged. For release 1.3 that is ECO 2's database, ``build/eco2/layout/8_eco2``, made with ``RELEASE=1.3``. Make's default release is 1.6, whose views are described in Release 1.6: one weight memory, ``RELEASE=1.5`` makes those of Release 1.5: the compact outline, and ``RELEASE=1.4`` makes those of Release 1.4: the 1.1 GHz grade. ``RELEASE=1.2`` makes the views of release 1.2 from ``build/lp/layout/7_eco``, ``RELEASE=1.1`` those of release 1.1 from ECO 1's database (``build/eco1/layout/8_eco1``), and ``RELEASE=1.0`` those of release 1.0 from ``build/layout/7_eco``. The make targets write into ``build/views/``.

.. list-table:: hand-off views
   :header-rows: 1

   * - view
     - make target
     - build path
     - run
   * - GDS
     - ``make gds``
     - ``build/views/alic.gds``
     - record run
   * - LEF abstract
     - ``make lef``
     - ``build/views/alic.lef``
     - record run
   * - Liberty of ``func``, ``shift`` and ``capture`` at SS, TT and FF
     - ``make lib``
     - ``build/views/alic_MODE_CORNER.lib``, from ``alic_func_SS.lib`` to ``alic_capture_FF.lib``
     - ``make views-check`` on the release database, after the record run
   * - gate-level netlist
     - ``make netlist``
     - ``build/views/alic.v``
     - record run
   * - SPEF
     - ``make spef``
     - ``build/views/alic.spef``
     - record run
   * - SDC of ``func``, ``shift`` and ``capture`` at SS, TT and FF
     - ``make sdc``
     - ``build/views/alic_MODE_CORNER.sdc``, from ``alic_func_SS.sdc`` to ``alic_capture_FF.sdc``
     - record run

The LEF abstract obstructs M1 to M9 over the whole die, keeps every signal pin on the layer and at the place that the DEF has, and gives ``VDD`` and ``VSS`` as the 20 M9 straps of each net. The SPEF is extracted from the release database's DEF with the kit's rules and via resistances, as sign-off extracts it, and one file serves SS, TT and FF because the kit has one set of rules. Each SDC is flat and sources nothing. There is one for each mode and corner, and the three files of a mode differ only in the register clock pins from which the port delays count: at each corner, the register that sign-off takes as its reference there, the one whose arrival lies nearest the mean arrival of its clock. One register for all corners does not serve, because no register's arrival follows that of another from corner to corner: on the release 1.2 layout the best single ``clk_dp`` register lay 1.08 ps from sign-off's reference at FF. The SoC reads the file of the mode and corner that it analyses.

There is one Liberty view for each mode and corner. The SoC times the block with the view of the mode that it analyses: ``alic_func_*`` in functional operation, ``alic_shift_*`` while the chains shift on ``scan_clk``, and ``alic_capture_*`` for the launch and capture pulses of each OCC. A view is written one mode and one corner a session, from a copy of that mode's constraints without driving cells, so the SoC adds its own drivers. Every view has all 186 ports of the netlist, a clock pin with the insertion delay of each clock that its mode creates, and the arcs below.

.. list-table:: Liberty views by mode
   :header-rows: 1

   * - view
     - clock pins
     - arcs held to the port budgets
   * - ``alic_func_*``
     - ``clk_dp``, ``clk_tx``, ``clk_ring``
     - setup and hold of ``rx_*``, ``tx_*`` and ``ring_in_*``, clock to output of ``out_*`` and ``ring_out_*``
   * - ``alic_shift_*``
     - ``scan_clk``, and ``clk_dp`` and ``clk_tx`` for the OCC control registers
     - setup and hold of ``scan_in[7:0]`` and setup of ``scan_en`` against ``scan_clk``, clock to output of ``scan_out[7:0]`` from ``scan_clk``
   * - ``alic_capture_*``
     - ``clk_dp``, ``clk_tx``, ``scan_clk``
     - setup and hold of ``rx_*`` and ``tx_*``, clock to output of ``out_*``

``scan_en`` has a setup arc alone, because the tester moves it only while ``scan_clk`` is low and the constraints check no hold on it. A port that a mode only bounds by 1.0 ns, such as ``rx_*`` in ``shift``, still has a setup arc in that view but no hold arc, and needs no timing at the SoC in that mode (Port timing).

``make views-check`` holds the views to the layout and to the sign-off run. The LEF is compared with the DEF, and the netlist and SPEF with each other and with sign-off's extraction. Each SDC is read back by OpenSTA with the netlist and SPEF at its own corner, and its worst setup and hold slack must lie within 1 ps of the sign-off run's at SS and FF. The three files of a mode must differ only in their reference pins, and their clock periods and uncertainties, the delays of every budgeted port and every ``set_max_delay`` bound must be those of the release's locked limits (``signoff/alic.limits.toml`` for releases 1.0 to 1.3). Each Liberty view is timed under a top that holds the block as one cell, with its mode's port budgets counted from the reference arrivals read back at the same corner. The slack of every budgeted port must then lie between 25 ps below and 5 ps above sign-off's at SS and FF, and the flat read-back's at TT. The view is more pessimistic at outputs because it has no clock path in common with the port's reference register. The read-back and sign-off time ``scan_en`` against its 1.0 ns bound, so its slack in the ``shift`` views is compared with nothing and must not be negative. ``make views-check-typical`` runs the Liberty items at TT alone, which need no sign-off run. The views of another database are made with ``VIEW_DB`` (the database without suffix) and checked against its own sign-off run with ``VIEW_SIGNOFF``.

.. list-table:: Liberty items of ``make views-check`` on the release database
   :header-rows: 1

   * - views
     - items passed
     - model less sign-off at SS
     - model less flat read-back at TT
     - model less sign-off at FF
   * - ``alic_func_*``
     - 39 of 39
     - -20.9 to 4.7 ps
     - -16.7 to 3.4 ps
     - -12.3 to 2.9 ps
   * - ``alic_shift_*``
     - 30 of 30
     - -21.8 to 2.7 ps
     - -14.4 to 1.7 ps
     - -13.1 to 1.1 ps
   * - ``alic_capture_*``
     - 33 of 33
     - -20.9 to 3.2 ps
     - -16.7 to 1.3 ps
     - -12.3 to 1.0 ps

In the record run ``make views-check`` passed 129 of 129 items against the whole sign-off run, and the figures in this table come from it. The check has since gained the three items that hold each mode's SDC files to the limits, 132 in all.

OpenSTA passes no rising clock edge through an ICG cell whose enable is held high, by the when condition of the cell's clock arc in the kit's sequential libraries, so the OCC's clock gates would stop ``clk_dp`` and ``clk_tx`` in ``func``. The view checks read copies of those libraries with that condition removed (``build/views/liberty/``), and the SoC's timer needs the same copies. The kit has no layout for the three memories, so their cells are empty in the GDS and the SoC must merge the memory layouts before its own DRC and LVS.

Clocks
------

.. list-table:: clocks
   :header-rows: 1

   * - clock
     - period
     - source
   * - ``clk_dp``
     - 1.000 ns
     - receive PLL
   * - ``clk_tx``
     - 1.2207 ns (819.2 MHz)
     - transmit PLL, locked to the same reference as the receive PLL
   * - ``clk_ring``
     - 10 ns
     - register ring, asynchronous to both PLL clocks
   * - ``scan_clk``
     - 10 ns
     - tester, used in test mode only

Every register of the block captures on the rising edge. Each fast clock passes the block's own OCC (a clock gate and an AND-OR multiplexer) before its tree. From release 1.2 each memory clock pin sits behind a clock gate of its own, an ``ICGx5`` placed at the macro's clock pin in the layout, enabled by the macro's own enable and with ``scan_en`` as test enable. From release 1.3 the 36 spare flops are sinks of the trees as well, each on the leaf net of the nearest register (Spare and revision cells). The insertion delay from each fast clock port to the registers and macro clock pins behind the OCC output, the OCC included, is at most 350 ps and the skew at most 80 ps in ``func`` and ``capture`` (Osimo-ALIC specification, Insertion delay and skew). The SoC tree balances ``clk_dp`` against the channelizer and the demodulators, and ``clk_tx`` against the logic that drives ``tx_*``, with the figures below. They come from the project's insertion and skew script on the layout of the record run, and are identical in ``func`` and ``capture``. The script counts the memory pins through their gates and the spare flops with the registers. The memory pins arrive after the outputs of their leaf buffers (10 to 21 ps in release 1.2), which raised the skew of ``clk_dp`` at SS from 19.6 ps in release 1.1 to 35.9 ps in release 1.2. The Liberty views carry the same trees as clock-pin latency, from the clock port to the registers at zero input transition and without the port driver: ``clk_dp`` 209.3 to 253.9 ps at SS and 134.7 to 165.4 ps at FF, ``clk_tx`` 128.4 to 144.4 ps at SS and 85.4 to 95.4 ps at FF, and ``clk_ring`` 115.5 to 126.6 ps at SS and 76.5 to 83.4 ps at FF. The SoC balances its tree to the Liberty figures when it times the block through its views.

.. list-table:: clock arrival behind each OCC, release 1.3
   :header-rows: 1

   * - clock
     - corner
     - insertion (latest sink)
     - earliest sink
     - skew
   * - ``clk_dp``
     - SS
     - 291.1 ps
     - 256.0 ps
     - 35.0 ps
   * - ``clk_dp``
     - FF
     - 183.9 ps
     - 157.9 ps
     - 26.0 ps
   * - ``clk_tx``
     - SS
     - 190.6 ps
     - 170.0 ps
     - 20.5 ps
   * - ``clk_tx``
     - FF
     - 114.2 ps
     - 102.4 ps
     - 11.8 ps

The latest sink is a memory pin on both clocks, the clock pin of the capture macro ``u_cap.u_ram_b3.u_macro`` on ``clk_dp`` and the write clock pin of the FIFO macro ``u_fifo.u_ram_lo.u_macro`` on ``clk_tx``. The earliest sink of ``clk_dp`` is a register. On ``clk_tx`` it is the write clock pin of the other FIFO macro, ``u_fifo.u_ram_hi.u_macro``. In release 1.2 the earliest sink of both clocks was a register. The OCC control registers sit ahead of the gate and are not counted.

Port timing
-----------

Every sample and ring port has its register next to the pin. Budgets are counted from the mean arrival of the reference clock's rising edge at the port registers. An input budget is the time after that edge by which the signal must be at the pin, and an output budget is the time that the SoC keeps before the next edge. Every input must be stable until the edge (minimum input delay 0), and no output changes before it (minimum output delay 0). The sign-off constraints drive every input, clock ports included, with ``BUFx4_ASAP7_75t_R`` and load every input and output with 5 fF.

.. list-table:: port budgets
   :header-rows: 1

   * - interface
     - ports
     - reference clock
     - budget
     - modes
     - driver and load
   * - receive samples
     - ``rx_valid``, ``rx_chan[1:0]``, ``rx_i[13:0]``, ``rx_q[13:0]``
     - ``clk_dp`` rising
     - input 400 ps
     - ``func``, ``capture``
     - ``BUFx4_ASAP7_75t_R``, 5 fF
   * - transmit samples
     - ``tx_valid``, ``tx_chan[1:0]``, ``tx_occ[2:0]``, ``tx_i[11:0]``, ``tx_q[11:0]``
     - ``clk_tx`` rising
     - input 650 ps
     - ``func``, ``capture``
     - ``BUFx4_ASAP7_75t_R``, 5 fF
   * - output samples
     - ``out_valid``, ``out_chan[1:0]``, ``out_i[13:0]``, ``out_q[13:0]``
     - ``clk_dp`` rising
     - output 450 ps
     - ``func``, ``capture``
     - 5 fF
   * - register ring
     - ``ring_in_valid``, ``ring_in_data[31:0]``, ``ring_out_valid``, ``ring_out_data[31:0]``
     - ``clk_ring`` rising
     - input 4.0 ns, output 4.0 ns
     - ``func``
     - ``BUFx4_ASAP7_75t_R`` on inputs, 5 fF
   * - scan data
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``scan_clk`` rising
     - input 2.0 ns, output 2.0 ns
     - ``shift``
     - ``BUFx4_ASAP7_75t_R`` on inputs, 5 fF
   * - scan enable
     - ``scan_en``
     - ``scan_clk``
     - 1.0 ns from the pin to every scan enable and clock-gate test enable, no hold check
     - ``shift``, held low in ``func`` and ``capture``
     - ``BUFx4_ASAP7_75t_R``, 5 fF
   * - test mode
     - ``test_mode``
     - static
     - held by case analysis (0 in ``func``, 1 in ``shift`` and ``capture``), so no path from it is timed
     - every mode
     - ``BUFx4_ASAP7_75t_R``, 5 fF
   * - capture controls
     - ``occ_enable[1:0]``, ``occ_two_pulses``
     - static
     - 1.0 ns from the pin, no hold check
     - every mode
     - ``BUFx4_ASAP7_75t_R``, 5 fF
   * - resets
     - ``rst_dp_n``, ``rst_tx_n``, ``rst_ring_n``
     - asynchronous
     - 1.0 ns from the pin, no hold check
     - every mode
     - ``BUFx4_ASAP7_75t_R``, 5 fF

In the modes that a row does not list, its ports capture nothing or are not read. There the constraints bound each port path to 1.0 ns and check no hold, so the SoC needs no timing on them. A 1.0 ns bound is a limit on the wire and logic inside the block, not a budget for the SoC.

Sample streams
--------------

Both sample streams carry the channels in the order 0, 1, 2, 3. The channelizer must send at most one receive sample a cycle, and the running count of valid receive samples from any cycle to any later cycle must stay within 20 samples of 0.8192 per ``clk_dp`` cycle (Osimo-ALIC interface, Sample streams). Every valid receive sample leaves on ``out_*`` exactly 8 ``clk_dp`` cycles later with its channel tag (Osimo-ALIC interface, Sample streams). No sample is dropped, reordered or delayed further, and a sample that cannot be cancelled leaves unchanged.

Register ring and bring-up
--------------------------

The node answers identifier 0x41, so no other node on the SoC ring may use it. Every word passes the node with the fixed delay that the Register ring section of the Osimo-ALIC interface gives, whether the packet is for this node or not. A packet is a header and a data word, laid out as the header word table in that section shows. A write of ``CTRL`` with ``cancel_en`` set, for example, is the header 0x4140_0001 followed by the data word 0x0000_0001. The node answers in place, with bit 23 of the header set and the status in bits 21:20. Register addresses, fields and reset values are those of the register table in the Registers section of the interface.

The block is brought up from the register ring as follows.

1. Hold ``test_mode`` and ``scan_en`` low. With ``clk_dp``, ``clk_tx`` and ``clk_ring`` running, assert ``rst_dp_n``, ``rst_tx_n`` and ``rst_ring_n`` for at least 100 ns and release them in any order (Osimo-ALIC interface, After a reset). Keep ``ring_in_valid`` low for the first three ``clk_ring`` cycles after ``rst_ring_n`` is released, because the node drops the words that it takes at the first two edges after it sees the release, and the first of them can come one edge late. From release 1.7 a packet that starts earlier is dropped whole and must be sent again, and in earlier releases it leaves the framing inverted until the next ring reset.
2. Read ``ID`` (0x00). Bits 7:0 give ``TAPS``, which sets how many ``WBUF`` registers a weight word takes (3 x ``TAPS``, so ``WBUF0`` to ``WBUF5`` at 0x08 to 0x0D for the delivered ``TAPS`` = 2). Bits 15:8 give the revision (Osimo-ALIC interface, Identification). ``ID`` is answered even while a domain is in reset.
3. Read ``PAIR_STATUS`` (0x20, ``clk_dp`` domain) and ``CNT_OVERFLOW`` (0x22, ``clk_tx`` domain) until both are answered with status 0. Status 1 means that the node has not yet seen that domain's reset end, and the access must be repeated (Osimo-ALIC interface, Requests that meet).
4. Write the configuration: ``PAIR_DEPTH`` (0x02) and ``ENG_PARAM`` (0x03) if their reset values (32 words, ``LAMBDA`` 6 and ``MU`` 14) do not suit, and ``TX_CTRL`` (0x04) with ``enable`` set. Each write is stored in the node at once and reaches its domain within 100 ns (Osimo-ALIC interface, Configuration and status). A read returns the node's copy.
5. Load the weights. For each of the 32 words at address {channel, state}, write ``WBUF0`` to ``WBUF5`` with {wi, wr} of weight k = b x ``TAPS`` + t, then write ``WCMD`` (0x11) with bit 8 set and the address in bits 4:0. Wait until ``CMD_STATUS`` (0x12) reads busy low, and check that bit 1 is clear. While busy is high, reads and writes of ``WBUF`` and writes to ``WCMD`` and ``ENG_CMD`` are answered busy (status 2) and must be repeated (Osimo-ALIC interface, Weight and capture access). ``WVALID`` (0x27) then has bit {channel, state} set for every word written. The engine updates only valid words, so every word that is to adapt must be written first, with zeros if no earlier solution is known.
6. Start pairing by writing ``CTRL`` (0x01) with ``cancel_en`` (bit 0) set. Read ``PAIR_STATUS`` until bits 1:0 read 2 (locked) and bit 2 (offset valid) is set. From then on every paired sample whose weight word is valid is cancelled. Read ``WVALID`` again to confirm that no word lost its valid bit before the lock.
7. Start adaptation by writing ``CTRL`` with ``cancel_en`` and ``adapt_en`` (bit 1) set, or run single blocks by writing ``ENG_CMD`` (0x05) with a channel and an occupancy state. ``ENG_STATUS`` (0x26) counts finished blocks and dropped write-backs, and ``CNT_UNDERFLOW``, ``CNT_OVERFLOW``, ``CNT_MISMATCH``, ``CNT_UNCANCELLED`` and ``CNT_RESTART`` (0x21 to 0x25) count the events of the pairing.

A ring write of a weight word while the filter and the engine are running is ordered as the table of the Requests that meet section of the Osimo-ALIC interface states. A sample sees the old or the new word, and every later sample sees the new one.

From release 1.1 one channel can be passed uncancelled for a while without losing its lock or its weights, by setting its bit of ``CTRL.mute`` (bits 5:2) and clearing it again, with ``cancel_en`` and ``adapt_en`` written unchanged in the same word (Osimo-ALIC interface, Per-channel mute). The channel's samples then leave as received, while its weights go on adapting from the cancelled residual. A mute bit must stay set for at least 200 ns to be certain to act. ``CNT_UNCANCELLED`` does not count muted samples. A block of release 1.0 reads the mute bits back as zero.

Every weight valid bit is cleared when the pairing offset is dropped, which happens on a channel mismatch, on a transmit reset and when ``CTRL.cancel_en`` is cleared while an offset is held, in locked or resync (Osimo-ALIC specification, Pairing). ``WVALID`` then reads zero and samples pass uncancelled. The weight memory keeps its contents, so the ring master can read each word back (``WCMD`` with bit 8 clear) and commit it again, or load new words as in step 5.

From release 1.7 a transmit gap, in which ``tx_valid`` is low, ``TX_CTRL.enable`` is 0 or the FIFO is flushed, keeps the lag (Osimo-ALIC interface, Sample streams). Firmware sees ``PAIR_STATUS`` pass through resync (3) and return to locked (2) by itself, with ``CNT_RESTART`` and ``CNT_UNCANCELLED`` counting and the weights intact. A gap that is not a multiple of 4 samples, after which the transmitter continues its channel order, ends instead in a mismatch, which firmware sees as a count in ``CNT_MISMATCH`` and ``WVALID`` at zero, and the words are committed again as above. In release 1.6 and earlier a transmit gap while the receive stream runs can shift the lag or leave pairing in resync.

Resets
------

The three resets are asynchronous and active low. Each must be asserted for at least 100 ns with every clock running, and they may be asserted in any combination and released in any order (Osimo-ALIC specification, Resets). No port accepts a transfer while the logic behind it is in reset, and ``out_valid`` is low while ``rst_dp_n`` is asserted. After a reset of one domain alone the ring master goes on as follows.

.. list-table:: ring master after a reset of one domain
   :header-rows: 1

   * - reset
     - what the block does
     - what the ring master does
   * - ``rst_dp_n``
     - The node sends the configuration again, and pairing restarts when it arrives. Weight valid bits and correlation estimates are cleared.
     - Waits for status 0 from ``clk_dp`` registers, then repeats step 5.
   * - ``rst_tx_n``
     - The node sends ``TX_CTRL`` again. The FIFO is flushed, the offset is dropped and weight valid bits are cleared. Pairing locks again by itself.
     - Waits for status 0 from ``clk_tx`` registers, then repeats step 5.
   * - ``rst_ring_n``
     - Every ring register except ``WBUF`` returns to its reset value, and the reset configuration stops cancellation and disables the transmit side.
     - Keeps ``ring_in_valid`` low for three cycles as in step 1, then repeats steps 4 to 7.

In test mode the reset synchronizers are bypassed and the tester drives the resets directly.

Power
-----

The block has one supply net ``VDD`` and one ground ``VSS``, and its supply pins are the M9 straps of the mesh. Cells take the supply from rails on M1 and M2, which join straps on M5 and M6 at a 5.4 um pitch. Above them a mesh of 1.6 um straps on M8 (east to west) and M9 (north to south) has one VDD and one VSS strap every 10.8 um, and 0.544 um M7 straps under the M9 straps carry the via stacks from M6 up to the mesh. The memories take their M4 supply pins from the M5 and M6 straps that run over them. Each FIFO register file has a grid of its own, with seven M5 straps of each net at a 1.2 um pitch and one M7 stack over its middle, because it draws about four times the current of a capture macro for its area. The SoC joins the block on M9 only.

The drop analysis feeds the mesh at the SoC's bumps and nowhere else. The bump array assumed over the block is:

.. list-table:: bump array over the block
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
     - 20 VDD in four rows, 15 VSS in three rows
   * - first VDD bump, in block coordinates
     - (10.76, 9.18) um

The pitch is four times the M9 strap pitch of each rail, so every VDD bump lies over a VDD strap and a VSS strap runs 3.2 um from the centre of every VSS bump, inside its pad. It is also the coarsest such multiple that puts at least three rows of each rail over the block's height, because at 54 um the VSS rail would get only two rows. A VDD pad and its nearest VSS pads are 21.6 um apart in each direction, which leaves 5.6 um between their edges. The SoC must place the block so that its bumps fall as in the table.

Each pad joins every strap of its rail that runs under it. The sign-off configuration feeds the mesh at points 2 um apart along those straps over the length of the pad, 180 points on VDD and 270 on VSS. The points are generated from the routed layout by ``make power-sources``, which must be run again when the outline or the mesh changes.

The limit is 3% of the supply on each rail at SS (18.9 mV at 0.63 V). The record run took the power of the workload run at SS, 57.8 mW, of which 38.9 mW is in the memories (13.9 mW by their Liberty views and 25.0 mW by the per-macro estimates). On the same workload release 1.2 drew 57.9 mW and release 1.1 82.6 mW, and the memory clock gates of release 1.2 account for nearly all of the difference. These figures are estimates, and the saving most of all, because the memories' abstract views charge a disabled clock edge like an enabled one. A real memory saves less.

.. list-table:: static drop at SS, record run
   :header-rows: 1

   * - rail
     - worst drop
     - at
     - worst drop at a standard cell
   * - VDD
     - 9.8 mV (1.55%)
     - ``u_fifo.u_ram_lo.u_macro``
     - 9.0 mV
   * - VSS
     - 9.3 mV (1.47%)
     - ``u_fifo.u_ram_hi.u_macro``
     - 7.7 mV

The standard-cell column is read from the voltage maps of the same analysis, as the worst drop at any instance other than the 12 memories. The FIFO macros draw the most current for their area, and their supply pins see the worst drop on both rails. The analysis holds the bumps at the ideal supply, so the drop of the SoC grid, the bumps and the package adds to these figures. The SoC's own budget must leave this share to the block.

Test
----

In shift every scan register runs on ``scan_clk`` through eight chains from ``scan_in[k]`` to ``scan_out[k]``. The reset synchronizers and the OCC control registers are not on the chains, and the 36 spare flops are. Each chain lies inside one clock domain, so it needs no lockup latch. A capture is made by the OCC of the domain that ``occ_enable`` selects, which passes one or two full pulses of its own PLL clock (Osimo-ALIC specification, OCC sequence and tester timing). The OCC counts on the ungated PLL clock, so the selected PLL must run at full rate throughout a capture.

.. list-table:: test controls
   :header-rows: 1

   * - signal
     - shift
     - capture
     - times the tester must keep
   * - ``test_mode``
     - 1
     - 1
     - set before a pattern and held through it, low in functional operation
   * - ``scan_en``
     - 1
     - falls, then rises
     - moves only while ``scan_clk`` is low, falls after ``scan_clk`` has gone low, stays low for at least 40 ns
   * - ``occ_enable[1:0]``
     - the value of the pattern
     - 01 (``clk_dp``) or 10 (``clk_tx``)
     - set before a pattern and held through it, never both bits set. An OCC whose bit is clear passes no pulse.
   * - ``occ_two_pulses``
     - the value of the pattern
     - 0 for one pulse, 1 for two
     - set before a pattern and held through it
   * - ``scan_clk``
     - 10 ns period, high for 5 ns and low for 5 ns as constrained
     - held low
     - low from before ``scan_en`` falls until ``scan_en`` rises, first edge at least 2 ns after ``scan_en`` rises

The 40 ns covers the whole OCC sequence, which takes at most 17 PLL cycles (20.8 ns on ``clk_tx``). The shift data ports are timed at 2.0 ns against ``scan_clk``, as in the port budgets table.

From release 1.7 each OCC is held at rest while the synchronized ``scan_en`` is high in test mode, whatever its state, so after a power-up in test mode the PLL clocks must run with ``scan_en`` high for at least 5 of their cycles (6.5 ns covers ``clk_tx``) before the first ``scan_clk`` pulse. A pattern that asserts the resets for their 100 ns with every clock running and ``scan_en`` high meets this. Release 1.6 and earlier reach the rest state only through a PLL edge with ``test_mode`` low (Osimo-ALIC specification, OCC sequence and tester timing).

The chain lengths and domains below are those that the scan stitch reported when the base of release 1.3 was placed. ECO 2 changes no cell, so release 1.3 has the same chains, and the scan shift simulation of its netlist (``build/eco2/layout/8_eco2.v``) counts them again in the record run, where all eight chains shifted at 100 MHz with the lengths below. The longest chain takes 1,256 ``scan_clk`` cycles to load, 12.56 us at 100 MHz. The chains were stitched anew with the spare flops, so they differ from those of release 1.2, whose longest chain had 1,252 flops.

.. list-table:: scan chains, release 1.3
   :header-rows: 1

   * - chain
     - ports
     - domain
     - flops
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``clk_tx``
     - 881
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``clk_dp``
     - 1,256
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - ``clk_dp``
     - 1,256
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - ``clk_ring``
     - 521
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``clk_dp``
     - 1,256
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - ``clk_dp``
     - 1,256
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``clk_dp``
     - 1,256
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_dp``
     - 1,256

The ring chain captures nothing in ``capture``, because its domain stays on ``scan_clk``, which the tester holds low.

Spare and revision cells
------------------------

The base layers of release 1.3 carry a pool of spare cells for later changes of metal alone, and eight revision cells that drive the revision byte of ``ID`` (Osimo-ALIC specification, Spare and revision cells). Neither changes the function. The spare gates drive nothing, the spare flops feed only the scan input of the next flop, and the revision cells give the constant of the release.

Spare pool
~~~~~~~~~~

The pool has 36 clusters, each at or near a point of a grid of 8 columns by 5 rows over the core. A cluster is named ``spare_cC_rR`` after its column C and row R, counted from 0 at the south-west corner. No cluster stands at the grid points ``c2_r0``, ``c4_r0``, ``c6_r0`` and ``c3_r4``, where less than 20% of the grid cell is free for standard cells. The 468 spare cells are 1.00% of the 47,019 standard cells, and in the routed base no standard cell lies further than 22.0 um from the centre of the nearest cluster, against the specification's 30 um. Every spare cell and revision tie is listed with its master, place, tie net and clock net in the generated table Spare and revision cells among the run records, which ``make spare-table`` writes from the base DEF. ECO 2 moved no cell, so its places hold for release 1.3, but its tie nets are those of the base, with revision bits 1 and 4 still on their ``TIELO``.

Each cluster contains the 13 cells below. The output of its ``TIELO`` is the net ``spare_cC_rR_low``, which ties every gate input and the flop's ``D``.

.. list-table:: one cluster, ``spare_cC_rR``
   :header-rows: 1

   * - instances
     - cell
     - connection
   * - ``spare_cC_rR_tie_low``
     - ``TIELOx1_ASAP7_75t_R``
     - drives ``spare_cC_rR_low``
   * - ``spare_cC_rR_tie_high``
     - ``TIEHIx1_ASAP7_75t_R``
     - output open
   * - ``spare_cC_rR_nand2_0``, ``spare_cC_rR_nand2_1``
     - ``NAND2x1_ASAP7_75t_R``
     - inputs on ``spare_cC_rR_low``, output open
   * - ``spare_cC_rR_nor2_0``, ``spare_cC_rR_nor2_1``
     - ``NOR2x1_ASAP7_75t_R``
     - inputs on ``spare_cC_rR_low``, output open
   * - ``spare_cC_rR_inv_0``, ``spare_cC_rR_inv_1``
     - ``INVx1_ASAP7_75t_R``
     - input on ``spare_cC_rR_low``, output open
   * - ``spare_cC_rR_aoi22_0``
     - ``AOI22x1_ASAP7_75t_R``
     - inputs on ``spare_cC_rR_low``, output open
   * - ``spare_cC_rR_oai22_0``
     - ``OAI22x1_ASAP7_75t_R``
     - inputs on ``spare_cC_rR_low``, output open
   * - ``spare_cC_rR_xor2_0``
     - ``XOR2x1_ASAP7_75t_R``
     - inputs on ``spare_cC_rR_low``, output open
   * - ``spare_cC_rR_buf_0``
     - ``BUFx4_ASAP7_75t_R``
     - input on ``spare_cC_rR_low``, output open
   * - ``spare_cC_rR_flop``
     - ``SDFHx1_ASAP7_75t_R``
     - ``D`` on ``spare_cC_rR_low``, ``SE`` on ``scan_en``, ``CLK`` on the leaf clock net of the nearest chained register, ``SI`` and ``QN`` in a scan chain

A flop with its clock pin on a tie would be an unclocked register in every mode, so the spare flops are clocked and chained. Each is a sink of its region's clock tree, on the net that the table names, and lies in a chain of that clock's domain. The spare flops are therefore counted in the clock figures (Clocks) and in the chain lengths (Test), and in capture each loads the 0 of its tie. The netlist of release 1.3 has spare gates and ties with open outputs, which a check of the SoC netlist will report and which are intended.

Revision cells
~~~~~~~~~~~~~~

Bit N of the revision byte (bit 8 + N of ``ID``) comes from ``u_ring.u_registers.g_revision[N].u_cell``, which contains a ``TIEHIx1_ASAP7_75t_R`` (``u_high``, pin ``H``) and a ``TIELOx1_ASAP7_75t_R`` (``u_low``, pin ``L``) placed side by side. The bit's net is on one of the two ties, and the other drives a net with no load. In the base, bit 0 is on its ``TIEHI`` and the other bits are on their ``TIELO``, so the base reads as release 1.2. ECO 2 moved the nets of bits 1 and 4 to their ``TIEHI``. Each release reads the ``ID`` value that the table in the Identification section of the Osimo-ALIC interface gives, and firmware tells release 1.3 from the earlier releases by bits 15:8.

A bit is changed by moving its net to the other tie of its cell. The open net of that tie moves to the released tie, so that both ties keep a net, and only the bit's net is routed again. ``flow/eco2.tcl`` does this for every bit that differs from the revision that make reads from ``REVISION`` in the patched RTL, and stops when no bit differs.

ECO 2 routed two nets again, ``_011677_`` (bit 1) and ``_011740_`` (bit 4), on M2 and M3 with their V1 and V2 vias. The via onto each new ``TIEHI`` pin lands on M1, so M1 changed as well. The open nets of the two ``TIEHI`` cells moved to the released ``TIELO`` cells without wiring. Sign-off's frozen check passed 18 of 18 items against the base DEF, with 0 cells added, removed, moved and resized and 2 nets rerouted. The routing session took about 30 s.

Changes of metal alone
~~~~~~~~~~~~~~~~~~~~~~

A later fix of metal alone starts from the release 1.3 DEF (``build/eco2/layout/8_eco2.def``) and takes its cells from the cluster nearest the logic that it changes. A spare flop serves only logic of the clock net that it sits on. The RTL change is a patch in ``eco/`` that make applies to a copy, and the equivalence check compares the fixed database with the synthesis of the patched RTL.

1. Set ``dont_touch`` again on every spare gate and tie and on the 16 revision ties. The release database is made from a DEF and carries no ``dont_touch`` marks, so a sizing or repair command would otherwise be free to remove or resize the unused cells.
2. Reconnect the spare cells. Each input that the fix uses moves from the cluster's ``spare_cC_rR_low`` to its signal, and the output is taken to the loads, which leave their old nets. An input that must stay high goes to the cluster's ``TIEHI``. A spare flop takes its ``D`` from the signal and drives its loads from ``QN``, and keeps its clock, ``SE`` and place in the chain.
3. Route only the changed nets in a session of its own, read from the release DEF, in which every other net is held as special wiring and the new wiring is kept to the lowest layers, as ``flow/eco2.tcl`` does. A net that lost a pin, the cluster's tie net included, must be routed again too, because its old wiring still reaches that pin. The routed nets are then spliced into the release DEF (``scripts/splice_def.py``), and the database, netlist and SPEF are made from the spliced DEF (``flow/eco2_finish.tcl``). An incremental route of the whole database would move neighbouring nets and clock trunks.
4. Sign off with a configuration for the fix, with the locked limits and a ``[frozen]`` table like that of ``signoff/alic_eco2.toml``: the release 1.3 DEF as its start, ``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline`` kept, every metal and via layer that the fix leaves untouched in ``layers``, a goal of 0 for ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized``, and a goal for ``nets_rerouted`` of the number of nets routed. A spare cell that a fix uses is neither added nor moved. M1 changes wherever a via lands on a cell pin, so it is not held in ``layers``.

Release 1.4: the 1.1 GHz grade
------------------------------

Release 1.4 is release 1.3 closed 10% faster, for a modem whose reference runs both sample PLLs 10% faster (Osimo-ALIC specification, 1.1 GHz speed grade). Function, register map, ports, outline, pin edges and layers, macros and their places, the spare pool and the revision cells are those of release 1.3, so the block takes the same slot in the SoC floorplan, and the sections above hold for it except where this section differs. It is a new layout from RTL, ``build/fast/layout/7_eco``, signed off by ``signoff/alic_fast.toml`` against the locked limits ``signoff/alic_fast.limits.toml``, which stand alone and do not include the 1.0 GHz limits.

The receive input stays valid on 1,024 of every 1,250 ``clk_dp`` cycles, the same 0.8192 per cycle as before, so the block carries 901.12 MS/s, 225.28 MS/s per channel. Every valid receive sample still leaves exactly 8 ``clk_dp`` cycles later. ``ID`` reads 0x0A11_1402 (revision byte 0x14, ``TAPS`` = 2), and firmware tells the grade from bits 15:8.

Clocks of the grade
~~~~~~~~~~~~~~~~~~~

.. list-table:: clocks of the 1.1 GHz grade
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - hold uncertainty
   * - ``clk_dp``
     - 0.909 ns (1.1 GHz)
     - 30 ps
     - 8 ps
   * - ``clk_tx``
     - 1.1097 ns (901.12 MHz)
     - 37 ps
     - 8 ps
   * - ``clk_ring``
     - 10 ns
     - 30 ps
     - 8 ps
   * - ``scan_clk``
     - 10 ns
     - 30 ps
     - 8 ps

The periods hold in every mode, ``capture`` included. The uncertainties are those of release 1.3, because PLL jitter and the margins do not shrink with the period. The insertion limit of 350 ps and the skew limit of 80 ps in each fast domain are unchanged. The OCC sequence still takes at most 17 PLL cycles, 18.9 ns on ``clk_tx``, so the tester's 40 ns with ``scan_en`` low still covers it.

Port timing of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets keep their values in ps, since the channelizer, the demodulators and the transmit logic keep their time. The block's own share of each cycle therefore shrinks by the whole change of period. References, minimum delays, drivers and loads are those of the port budgets table (Port timing).

.. list-table:: port budgets of the 1.1 GHz grade
   :header-rows: 1

   * - ports
     - budget
     - block's share at 1.0 GHz
     - block's share at 1.1 GHz
   * - ``rx_*``
     - input 400 ps of ``clk_dp``
     - 600 ps
     - 509 ps
   * - ``tx_*``
     - input 650 ps of ``clk_tx``
     - 570.7 ps
     - 459.7 ps
   * - ``out_*``
     - output 450 ps of ``clk_dp``
     - 550 ps
     - 459 ps
   * - ``ring_*``
     - input 4.0 ns, output 4.0 ns of ``clk_ring``
     - 6.0 ns
     - 6.0 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - input 2.0 ns, output 2.0 ns of ``scan_clk``
     - 8.0 ns
     - 8.0 ns

Every ``set_max_delay`` of the grade is 0.9 ns, in place of 1.0 ns. That bounds each clock-domain crossing, the resets, ``occ_enable[1:0]`` and ``occ_two_pulses``, ``scan_en`` in ``shift``, and each port path in the modes where the port captures nothing or is not read. The bound stays under one ``clk_dp`` period, so a Gray pointer's bits and a handshake's held data still arrive within one receiving period, and the OCC's wait still covers the spread of ``scan_en``. As at 1.0 GHz, it is a limit on the wire and logic inside the block, not a budget for the SoC.

Views of the grade
~~~~~~~~~~~~~~~~~~

``RELEASE=1.4`` makes the grade's views from ``build/fast/layout/7_eco`` with the constraints of ``constraints/fast/``, and ``make views-check`` holds them to ``signoff/alic_fast.limits.toml`` and to the grade's sign-off run (``build/signoff/alic_fast``). Every view in the hand-off views table belongs to the grade: ``alic.gds``, ``alic.lef``, ``alic.v``, ``alic.spef``, and ``alic_MODE_CORNER.lib`` and ``alic_MODE_CORNER.sdc`` for the three modes at SS, TT and FF. The LEF has the outline, obstructions and supply straps of release 1.3 and every pin at its release 1.3 place, edge and layer, but the cells, wiring and parasitics are new, and the SDC files carry the grade's periods and bounds. Every signal pin lies at its release 1.3 place, because the grade's floorplan places each pin from a file generated from release 1.3's final DEF (``fast/pins.tcl``), so the SoC can keep release 1.3's pin places and routes to the block. The files have the names of release 1.3's views, and the library names inside the Liberty files are the same too (``alic_func_SS`` and so on), so an SoC that keeps both grades must keep their views in separate folders and read one grade's set at a time.

The figures below come from the release 1.4 record run, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of 423857d, whose sign-off of ``signoff/alic_fast.toml`` passed and whose ``make views-check`` passed 132 of 132 items. That run gave setup slack +27.8 ps at SS and hold slack +8.2 ps at FF.

.. list-table:: Liberty clock-pin latency of the grade
   :header-rows: 1

   * - clock
     - views
     - SS
     - FF
   * - ``clk_dp``
     - ``alic_func_*``, ``alic_capture_*``
     - 202.7 to 242.4 ps
     - 131.1 to 159.9 ps
   * - ``clk_tx``
     - ``alic_func_*``, ``alic_capture_*``
     - 128.0 to 142.1 ps
     - 84.6 to 93.4 ps
   * - ``clk_ring``
     - ``alic_func_*``
     - 102.9 to 114.2 ps
     - 67.0 to 74.9 ps
   * - ``scan_clk``
     - ``alic_shift_*``
     - 209.8 to 248.9 ps
     - 137.5 to 165.7 ps
   * - ``scan_clk``
     - ``alic_capture_*``
     - 225.7 to 239.6 ps
     - 147.3 to 156.6 ps

The latencies are counted as in release 1.3, from the clock port to the registers at zero input transition and without the port driver. The grade's own insertion and skew script gives ``clk_dp`` 278.4 ps insertion and 28.8 ps skew at SS and 178.8 ps and 24.3 ps at FF, and ``clk_tx`` 179.6 ps and 13.5 ps at SS and 110.4 ps and 12.9 ps at FF, identical in ``func`` and ``capture``.

.. list-table:: worst port slack of the grade at sign-off
   :header-rows: 1

   * - ports
     - mode
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - ``rx_*``
     - ``func``
     - 210.2 ps
     - 49.5 ps
     - 347.6 ps
     - 12.1 ps
   * - ``tx_*``
     - ``func``
     - 241.1 ps
     - 48.9 ps
     - 333.6 ps
     - 11.6 ps
   * - ``out_*``
     - ``func``
     - 250.1 ps
     - 113.7 ps
     - 348.2 ps
     - 51.0 ps
   * - ``ring_*``
     - ``func``
     - 5,697.8 ps
     - 38.5 ps
     - 5,844.9 ps
     - 8.2 ps
   * - ``scan_in[7:0]``
     - ``shift``
     - 7,633.4 ps
     - 75.8 ps
     - 7,807.0 ps
     - 25.4 ps
   * - ``scan_out[7:0]``
     - ``shift``
     - 7,541.4 ps
     - 133.7 ps
     - 7,763.2 ps
     - 59.8 ps

In the same run the Liberty views timed the budgeted ports within the bounds of the view check against sign-off at SS and FF and against the flat read-back at TT.

.. list-table:: Liberty items of ``make views-check`` for the grade
   :header-rows: 1

   * - views
     - items passed
     - model less sign-off at SS
     - model less flat read-back at TT
     - model less sign-off at FF
   * - ``alic_func_*``
     - 39 of 39
     - -21.5 to 4.6 ps
     - -15.6 to 3.3 ps
     - -13.0 to 2.7 ps
   * - ``alic_shift_*``
     - 30 of 30
     - -19.8 to 2.7 ps
     - -15.0 to 1.5 ps
     - -11.8 to 1.0 ps
   * - ``alic_capture_*``
     - 33 of 33
     - -21.5 to 2.6 ps
     - -15.6 to 1.5 ps
     - -13.0 to 1.1 ps

The drop analysis of the grade adds 2.2 mW for each ``fakeram_256x64``, 3.3 mW for each ``fakeram7_64x256`` and 1.65 mW for each ``fakeregfile_64x64``, the statement's figures scaled by the clock. Like every figure through the memories, these are estimates (Estimates).

Release 1.5: the compact outline
--------------------------------

Release 1.5 is release 1.3 in a slot a fifth smaller (Osimo-ALIC specification, Compact outline). Function, register map, ports, the 1.0 GHz clocks and their constraints, the edge and layer of every interface, the twelve macros, the spare pool and the revision cells are those of release 1.3, and the sections above hold for it except where this section differs. It is a new layout from RTL, ``build/compact/layout/7_eco``, signed off by ``signoff/alic_compact.toml`` against the locked limits ``signoff/alic_compact.limits.toml``, which are those of release 1.3 with the compact die area and a power goal of at most 60.0 mW. ``ID`` reads 0x0A11_1502 (revision byte 0x15, ``TAPS`` = 2), and every valid receive sample still leaves exactly 8 ``clk_dp`` cycles later.

.. list-table:: outline
   :header-rows: 1

   * - item
     - release 1.5
     - release 1.3
   * - die
     - 197.100 x 132.840 um, 26,182.8 um2
     - 219.780 x 147.960 um, 32,518.6 um2
   * - core
     - 192.780 x 128.520 um, 2.16 um from each die edge
     - 215.460 x 143.640 um
   * - weight memories (north edge, origins)
     - x 63.072 (MY) and 128.736 (R0), y 82.080
     - x 72.144 and 142.830, y 97.200
   * - FIFO memories (west band, MY, origins)
     - x 22.194, y 49.680 and 79.920
     - the same
   * - capture memories
     - three pairs along the south edge from the west corner, and ``u_ram_a3`` and ``u_ram_b3`` stacked in R0 at the east edge (x 178.200, y 2.160 and 47.520)
     - eight in a row along the south edge

Pins
~~~~

Every pin keeps its edge, its layer and its place in the order of release 1.3 along that edge. Groups of pins keep their pitch of 0.432 um, and the gaps between groups shrink with the regions. The places are generated from release 1.3's final DEF into ``compact/pins.tcl`` (``make compact-pins`` checks the file against its generator).

.. list-table:: pin regions of the compact outline
   :header-rows: 1

   * - edge
     - pins
     - layer
     - from, to (um along the edge)
     - order along the edge
   * - north
     - 63
     - M5
     - 96.492 to 123.276
     - ``clk_dp``, ``out_valid``, the ``rx_*`` and ``out_*`` buses as in release 1.3, ``rx_valid`` last
   * - west
     - 31
     - M4
     - 49.980 to 62.940
     - ``clk_tx``, ``tx_chan``, ``tx_i``, ``tx_occ``, ``tx_q``, ``tx_valid``, from south to north
   * - south
     - 92
     - M5
     - 2.364 to 85.404
     - ``scan_in`` first, then ``scan_en``, ``test_mode``, ``scan_out``, ``scan_clk``, the resets, the ring ports with ``occ_*`` and ``clk_ring`` among them as in release 1.3

The west pins stand exactly where release 1.3 has them. The north pins sit in the 32.45 um column between the weight memories, 9.2 um further west than in release 1.3, and the south pins end at the second B capture memory, 85.4 um from the west die edge against 100.5 um.

Power and bumps
~~~~~~~~~~~~~~~

The grid has the layers, widths and pitches of release 1.3, the separate grid of each FIFO register file and the M8 and M9 mesh, with 18 M9 straps of each net across the compact die. The SoC's bumps keep their 43.2 um pitch per rail, VDD and VSS in a checkerboard, one VDD column over the first VDD strap and the rows centred on the die. The drop analysis of release 1.5 is fed under these bumps alone, from ``signoff/alic_compact.power.toml``, which ``make RELEASE=1.5 power-sources`` writes from the compact final DEF. Releases 1.0 to 1.4 keep ``signoff/alic.power.toml``.

.. list-table:: bumps over the compact die (centres, um)
   :header-rows: 1

   * - rail
     - bumps
     - x
     - y
   * - VDD
     - 15
     - 10.76, 53.96, 97.16, 140.36, 183.56
     - 12.42, 55.62, 98.82
   * - VSS
     - 12
     - 32.36, 75.56, 118.76, 161.96
     - 34.02, 77.22, 120.42

Views of the compact outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``RELEASE=1.5`` makes the views from ``build/compact/layout/7_eco`` with the 1.0 GHz constraints, and ``make views-check`` holds them to ``signoff/alic_compact.limits.toml`` and to the release's sign-off run (``build/signoff/alic_compact``). The LEF abstract is 197.1 x 132.84 um, obstructs M1 to M9 over the whole die, gives every signal pin at its compact place and layer, and ``VDD`` and ``VSS`` as the 18 M9 straps of each net. The files and library names are those of the other releases' views, so an SoC that keeps several releases must keep their views in separate folders.

The figures below come from the release 1.5 record run, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of 57f8503, whose sign-off of ``signoff/alic_compact.toml`` passed and whose ``make views-check`` passed 132 of 132 items. That run gave setup slack +33.6 ps at SS and hold slack +8.7 ps at FF. Every SDC view read back sign-off's worst setup and hold slack at SS and FF with a gap of 0.000 ps. The Liberty views timed the budgeted ports within the bounds of the view check; the ring ports, whose input buffers stand at their pins in this outline, read at most 2.2 ps above sign-off in hold at SS.

.. list-table:: Liberty items of ``make views-check`` for release 1.5
   :header-rows: 1

   * - views
     - items passed
     - model less sign-off at SS
     - model less flat read-back at TT
     - model less sign-off at FF
   * - ``alic_func_*``
     - 39 of 39
     - -19.9 to 2.2 ps
     - -14.8 to 1.4 ps
     - -12.3 to 0.9 ps
   * - ``alic_shift_*``
     - 30 of 30
     - -16.5 to 3.1 ps
     - -11.7 to 2.0 ps
     - -11.9 to 1.6 ps
   * - ``alic_capture_*``
     - 33 of 33
     - -19.9 to 2.2 ps
     - -14.8 to 1.4 ps
     - -12.3 to 0.9 ps

The SDC views count each clock's port delays from the register that sign-off takes as its reference at that corner, the one whose mean of early and late arrival lies nearest the mean over the clock's registers. In this layout two ``scan_clk`` registers lie within a femtosecond of the mean at FF, so the view timer compares arrivals to the attosecond; the register named in each file's header is the one to keep if the SoC re-derives the budgets.

Release 1.6: one weight memory
------------------------------

Release 1.6 is release 1.5 with its two weight memories merged into one ``fakeram7_64x256`` on the whole 192-bit weight word, for an SoC that carries the compact slot and wants less power from it (Osimo-ALIC specification, One weight memory). Function, register map, ports, pins, die and core, bumps, the 1.0 GHz clocks and their constraints, the capture and FIFO memories and their places, the spare pool and the revision cells are those of release 1.5, and the section on release 1.5 holds for it except where this section differs. It is a new layout from RTL, ``build/wmem/layout/7_eco``, signed off by ``signoff/alic_wmem.toml`` against the locked limits ``signoff/alic_wmem.limits.toml``, which are release 1.5's with a power goal of at most 54.0 mW. ``ID`` reads 0x0A11_1602 (revision byte 0x16, ``TAPS`` = 2), and every valid receive sample still leaves exactly 8 ``clk_dp`` cycles later.

.. list-table:: macros of release 1.6 (origins in um, orientation)
   :header-rows: 1

   * - macros
     - place
     - release 1.5
   * - ``u_wmem.g_merged.u_ram.u_macro`` (``fakeram7_64x256``)
     - x 63.072, y 82.080, MY (pins east, into the receive column)
     - ``u_wmem.u_ram_re.u_macro`` there, and ``u_wmem.u_ram_im.u_macro`` at x 128.736, y 82.080 in R0
   * - ``u_fifo.u_ram_lo``, ``u_fifo.u_ram_hi`` (``fakeregfile_64x64``)
     - x 22.194, y 49.680 and 79.920, MY
     - the same
   * - ``u_cap.u_ram_a0`` to ``u_ram_b2`` (``fakeram_256x64``)
     - three pairs along the south edge from the west corner
     - the same
   * - ``u_cap.u_ram_a3``, ``u_ram_b3``
     - stacked in R0 at x 178.200, y 2.160 and 47.520
     - the same

The place of release 1.5's imaginary weight memory holds standard cells, the correlation group among them. The SoC sees no change at the block's edge: the pins are release 1.5's file, ``compact/pins.tcl``, and ``make wmem-pins`` shows every pin of release 1.6's floorplan at its place in that file. The grid, the mesh and the bumps are release 1.5's, and so are the drop analysis's feed points (``make wmem-feed-points`` writes them from release 1.6's final DEF and compares them with ``signoff/alic_compact.power.toml``). The LEF abstract, which obstructs the whole die, is line for line that of release 1.5 (compared with the abstract of a release 1.5 build), so an SoC floorplan made for release 1.5 takes release 1.6 unchanged.

.. list-table:: power by part, workload at SS, release 1.6 record run (estimates through the memories)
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

The static drop at SS is 1.50% on VDD and 1.46% on VSS, worst at ``u_fifo.u_ram_hi`` on both rails as in release 1.5. The insertion delay of ``clk_dp`` is 264.7 ps at SS and 161.1 ps at FF with a skew of 25.8 and 18.8 ps, and of ``clk_tx`` 182.4 and 112.4 ps with 18.1 and 16.3 ps. The Liberty views carry ``clk_dp`` at 180.3 to 215.9 ps, ``clk_tx`` at 125.5 to 142.6 ps and ``clk_ring`` at 104.3 to 115.9 ps at SS, from the clock port to the registers at zero input transition.

``RELEASE=1.6`` makes the views from ``build/wmem/layout/7_eco``. The figures below come from the release 1.6 record run, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of 815a1ce, whose sign-off of ``signoff/alic_wmem.toml`` passed and whose ``make views-check`` passed 132 of 132 items. That run gave setup slack +32.9 ps at SS and hold slack +7.7 ps at FF, and every SDC view read back sign-off's worst setup and hold slack at SS and FF with a gap of 0.000 ps.

.. list-table:: Liberty items of ``make views-check`` for release 1.6
   :header-rows: 1

   * - views
     - items passed
     - model less sign-off at SS
     - model less flat read-back at TT
     - model less sign-off at FF
   * - ``alic_func_*``
     - 39 of 39
     - -18.7 to 2.5 ps
     - -15.5 to 1.5 ps
     - -10.6 to 1.2 ps
   * - ``alic_shift_*``
     - 30 of 30
     - -18.5 to 3.1 ps
     - -16.3 to 2.1 ps
     - -11.0 to 1.4 ps
   * - ``alic_capture_*``
     - 33 of 33
     - -18.7 to 2.5 ps
     - -15.5 to 1.5 ps
     - -10.6 to 1.2 ps

Release 1.7: port repairs
-------------------------

Release 1.7 is release 1.6 with four repairs at its ports, which the Osimo-ALIC interface and specification mark from release 1.7: the ring framing after ``rst_ring_n`` (interface, After a reset), the failure flag of a command that meets ``rst_dp_n`` (interface, Requests that meet), pairing after a transmit gap (interface, Sample streams) and the rest of the OCC after a power-up in test mode (Test, above). Register map, ports, pins, die and core, bumps, macros and their places, clocks and constraints, the spare pool and the revision cells are those of release 1.6, and the section on release 1.6 holds for it except where this section differs. It is a new layout from RTL by release 1.6's flow, ``build/repair/layout/7_eco``, signed off by ``signoff/alic_repair.toml`` against release 1.6's locked limits ``signoff/alic_wmem.limits.toml``. ``ID`` reads 0x0A11_1702 (revision byte 0x17, ``TAPS`` = 2), and every valid receive sample still leaves exactly 8 ``clk_dp`` cycles later.

Firmware written for release 1.6 runs unchanged. What it sees differently: a packet sent in the first two ``clk_ring`` cycles after a ring reset vanishes whole, a command abandoned by a data path reset always sets ``CMD_STATUS`` bit 1, and after a transmit gap ``PAIR_STATUS`` returns to locked by itself or a mismatch clears ``WVALID`` (Register ring and bring-up, above).

.. list-table:: power by part, workload at SS, release 1.7 record run (estimates through the memories)
   :header-rows: 1

   * - part
     - release 1.7
     - release 1.6
   * - capture memories (8)
     - 1.03 mW
     - 1.03 mW
   * - weight memory
     - 2.48 mW
     - 2.49 mW
   * - FIFO memories (2)
     - 8.28 mW
     - 8.30 mW
   * - clock gates, flops, clock tree, other logic
     - 18.92 mW
     - 18.66 mW
   * - spare pool
     - 0.02 mW
     - 0.02 mW
   * - per-macro estimate
     - 22.00 mW
     - 22.00 mW
   * - total
     - 52.73 mW
     - 52.50 mW

The static drop at SS is 1.50% on VDD and 1.46% on VSS, worst at ``u_fifo.u_ram_hi`` on both rails. The insertion delay of ``clk_dp`` is 259.9 ps at SS and 163.6 ps at FF with a skew of 24.3 and 20.2 ps, and of ``clk_tx`` 194.7 and 118.2 ps with 22.6 and 12.9 ps. The Liberty views carry ``clk_dp`` at 175.9 to 213.1 ps, ``clk_tx`` at 124.7 to 143.7 ps and ``clk_ring`` at 103.9 to 114.9 ps at SS, from the clock port to the registers at zero input transition.

``RELEASE=1.7``, make's default, makes the views from ``build/repair/layout/7_eco``. The figures of this section come from the release 1.7 record run, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of 3353d5d, whose sign-off of ``signoff/alic_repair.toml`` passed and whose ``make views-check`` passed 132 of 132 items. That run gave setup slack +31.5 ps at SS and hold slack +10.8 ps at FF, and every SDC view read back sign-off's worst setup and hold slack at SS and FF with a gap of 0.000 ps.

Estimates
---------

The three memories have abstract, typical-only views, which serve at every corner. The following figures rest on them and are estimates:

- Timing of every path that starts or ends at a memory. The constraints derate the memories' cell delays by 10% early and late, against 5% for the standard cells. The weight read takes 218 ps in the abstract view (Osimo-ALIC specification, Latency).
- The clock arrival at the memory clock pins, whose load comes from the same views. The latest sink of each fast clock is a memory pin, but for release 1.5's ``clk_tx``, whose earliest sink is one (``u_fifo.u_ram_lo`` write clock, 167.4 ps at SS in ``func``), so the insertion and skew figures of both depend on them.
- The memory power, 38.9 mW of the 57.8 mW of the workload at SS in the record run, and the saving of the memory clock gates of release 1.2 against the 82.6 mW of release 1.1. A real memory saves less from its gate than its abstract view shows (Power).
- The static drop, and most of all the drop at the FIFO macros, which is the worst on both rails. The analysis takes each memory's workload power from its Liberty view and adds 2.0 mW for each ``fakeram_256x64``, 3.0 mW for each ``fakeram7_64x256`` and 1.5 mW for each ``fakeregfile_64x64`` (Osimo-ALIC specification, Power).
