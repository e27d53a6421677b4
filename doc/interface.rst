Osimo-ALIC interface
====================

This document specifies what is seen at the ports and registers of ``alic``, fully enough to verify the block from. Arithmetic, formats and internal behaviour are given in the specification (Osimo-ALIC specification).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - description
   * - ``clk_dp``
     - in
     - 1
     -
     - receive PLL clock, 1.0 GHz
   * - ``clk_tx``
     - in
     - 1
     -
     - transmit PLL clock, 819.2 MHz
   * - ``clk_ring``
     - in
     - 1
     -
     - register ring clock, 100 MHz
   * - ``scan_clk``
     - in
     - 1
     -
     - tester clock, 100 MHz, used in test mode only
   * - ``rst_dp_n``, ``rst_tx_n``, ``rst_ring_n``
     - in
     - 1 each
     - asynchronous
     - active-low resets of the three domains
   * - ``rx_valid``
     - in
     - 1
     - ``clk_dp``
     - receive sample valid
   * - ``rx_chan``
     - in
     - 2
     - ``clk_dp``
     - receive channel tag
   * - ``rx_i``, ``rx_q``
     - in
     - 14 each
     - ``clk_dp``
     - receive sample, signed
   * - ``out_valid``
     - out
     - 1
     - ``clk_dp``
     - cancelled sample valid
   * - ``out_chan``
     - out
     - 2
     - ``clk_dp``
     - channel tag of the cancelled sample
   * - ``out_i``, ``out_q``
     - out
     - 14 each
     - ``clk_dp``
     - cancelled sample, signed
   * - ``tx_valid``
     - in
     - 1
     - ``clk_tx``
     - transmit sample valid
   * - ``tx_chan``
     - in
     - 2
     - ``clk_tx``
     - transmit channel tag
   * - ``tx_occ``
     - in
     - 3
     - ``clk_tx``
     - transmit occupancy state
   * - ``tx_i``, ``tx_q``
     - in
     - 12 each
     - ``clk_tx``
     - transmit sample, signed
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - ``clk_ring``
     - register ring input
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - ``clk_ring``
     - register ring output
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - ``scan_clk``
     - scan chain ends
   * - ``test_mode``
     - in
     - 1
     - static
     - selects test clocking and bypasses the reset synchronizers
   * - ``occ_enable``
     - in
     - 2
     - static
     - capture domain select, bit 0 ``clk_dp``, bit 1 ``clk_tx``, at most one set
   * - ``occ_two_pulses``
     - in
     - 1
     - static
     - two capture pulses instead of one

Every sample and ring port is registered next to the pin. The timing budgets are counted from the mean clock arrival at the port registers: 400 ps on ``rx_*``, 650 ps on ``tx_*``, 450 ps on ``out_*`` and 4.0 ns each way on ``ring_*``. In ``shift`` the scan ports have 2.0 ns against ``scan_clk``.

Sample streams
--------------

A transmit sample is transferred in every ``clk_tx`` cycle with ``tx_valid`` high. A receive sample is transferred in every ``clk_dp`` cycle with ``rx_valid`` high. Both streams carry the channels in the order 0, 1, 2, 3, repeated.

The receive stream may carry at most one sample a cycle. Its running count of valid samples, from any cycle to any later cycle, must stay within 20 samples of 0.8192 times the number of cycles. A stream outside this bound can overflow or underflow the FIFO, which is counted and recovered from but leaves samples uncancelled.

Every valid receive sample leaves exactly 8 ``clk_dp`` cycles later on ``out_*``, with its channel tag. A sample that is not paired, or whose weight word is not valid, leaves with its value unchanged. From release 1.1 so does every sample of a muted channel (see Per-channel mute). No sample is dropped, reordered or delayed further.

From release 1.7 a transmit gap keeps the lag between the two streams in time. A gap is any run of ``clk_tx`` cycles in which no transmit sample is accepted, because ``tx_valid`` is low, ``TX_CTRL.enable`` is 0 or the FIFO is flushed. The receive samples that meet the gap leave uncancelled and are counted in ``CNT_UNCANCELLED``, and ``CNT_UNDERFLOW`` counts one if the FIFO runs empty. Cancellation resumes by itself at the same lag, with one count in ``CNT_RESTART`` for each exit from the locked state. A gap that is not a multiple of 4 samples, after which the transmit stream continues its channel order, ends in a channel mismatch instead, which is counted in ``CNT_MISMATCH``, clears every bit of ``WVALID`` and starts a new search. A receive stream with no valid sample for 31 consecutive ``clk_dp`` cycles is beyond its bound and is taken as a pause of both streams, across which pairing keeps the relation by sample count (Osimo-ALIC specification, Pairing). In release 1.6 and earlier a transmit gap with the receive stream running shifts the lag or leaves pairing in resync.

No sample is accepted by a domain in reset. While ``rst_dp_n`` is asserted ``out_valid`` is low, and while ``rst_tx_n`` is asserted transmit samples are ignored.

Register ring
-------------

The ring carries 32-bit words, one per ``clk_ring`` cycle with ``ring_in_valid`` high. A packet is two consecutive valid words, a header and then a data word, and any number of idle cycles may come between them. The first valid word that the master sends after ``rst_ring_n`` is a header (see After a reset).

.. list-table:: header word
   :header-rows: 1

   * - bits
     - field
   * - 31:24
     - node identifier (this node answers 0x41)
   * - 23
     - response, set by the node that answers
   * - 22
     - 1 write, 0 read
   * - 21:20
     - status, written by the answering node and ignored in a request: 0 OK, 1 error (domain in reset), 2 busy, 3 bad address or write to a read-only register
   * - 19:16
     - zero in an answer, ignored in a request
   * - 15:0
     - register address

Counted at the pins, every word on ``ring_in_*`` in ``clk_ring`` cycle n is on ``ring_out_*`` in cycle n + 2, apart from the words that the node drops after a ring reset (see After a reset). A packet for another node, and any packet whose response bit is already set, passes unchanged. A request packet for this node is answered in place: the header leaves with bit 23 set and the status, and the data word leaves as the read data of a read, or unchanged for a write. A request that is not accepted (status other than OK) changes nothing.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - ring
     - by release
     - 31:16 block code 0x0A11, 15:8 revision, 7:0 ``TAPS``
   * - 0x01
     - ``CTRL``
     - RW
     - dp
     - 0
     - 0 ``cancel_en``, 1 ``adapt_en``, 5:2 ``mute[3:0]``, bit 2 + c for channel c
   * - 0x02
     - ``PAIR_DEPTH``
     - RW
     - dp
     - 32
     - 5:0 pairing depth in words
   * - 0x03
     - ``ENG_PARAM``
     - RW
     - dp
     - 0x0E6
     - 3:0 ``LAMBDA``, 9:4 ``MU``
   * - 0x04
     - ``TX_CTRL``
     - RW
     - tx
     - 0
     - 0 ``enable``
   * - 0x05
     - ``ENG_CMD``
     - WO
     - dp
     -
     - 1:0 channel, 4:2 occupancy state: process one block
   * - 0x08 and up
     - ``WBUF0`` to ``WBUF(n-1)``
     - RW
     - ring
     - not reset
     - ``WBUFk`` = {wi, wr} of weight k = b*TAPS + t, n = max(3*TAPS, 4) registers (6 at TAPS = 2)
   * - 0x11
     - ``WCMD``
     - WO
     - dp
     -
     - 4:0 word address {channel, state}, 8 write (1) or read (0), 9 capture read whatever bit 8 holds, 11:10 capture channel, 19:12 capture entry
   * - 0x12
     - ``CMD_STATUS``
     - RO
     - ring
     - 0
     - 0 busy (for ``ENG_CMD`` only the hand-over to ``clk_dp``, ``ENG_STATUS`` shows the block), 1 last command failed by a ``clk_dp`` reset, 2 capture read refused, 3 engine command refused because the engine had turned busy
   * - 0x20
     - ``PAIR_STATUS``
     - RO
     - dp
     - 0
     - 1:0 state (0 bypass, 1 search, 2 locked, 3 resync), 2 offset valid, 31:16 offset D
   * - 0x21
     - ``CNT_UNDERFLOW``
     - RO
     - dp
     - 0
     - 15:0
   * - 0x22
     - ``CNT_OVERFLOW``
     - RO
     - tx
     - 0
     - 15:0
   * - 0x23
     - ``CNT_MISMATCH``
     - RO
     - dp
     - 0
     - 15:0
   * - 0x24
     - ``CNT_UNCANCELLED``
     - RO
     - dp
     - 0
     - 15:0, samples passed uncancelled outside bypass, those of a muted channel excepted
   * - 0x25
     - ``CNT_RESTART``
     - RO
     - dp
     - 0
     - 15:0, exits from the locked state
   * - 0x26
     - ``ENG_STATUS``
     - RO
     - dp
     - 0
     - 0 busy, 1 capture armed, 15:8 blocks finished, 31:16 write-backs dropped
   * - 0x27
     - ``WVALID``
     - RO
     - dp
     - 0
     - 31:0 weight valid bits, bit index {channel, state}
   * - 0x28
     - ``FIFO_LEVEL``
     - RO
     - dp
     - 0
     - 6:0 level seen by the read side

Release 1.1 adds the ``mute`` field of ``CTRL`` and leaves muted samples out of ``CNT_UNCANCELLED``. A ``CTRL`` write writes bits 5:0 together. Bits outside a register's fields, those of ``WCMD`` and ``ENG_CMD`` included, are ignored on a write and read as zero. Any other address, and a write to a read-only register, is answered with status 3. Reads of a write-only register return zero, and every answer other than OK carries a zero data word. Counters are 16 bits, but for the 8-bit count of finished blocks in ``ENG_STATUS``, wrap, and are cleared only by their domain's reset. The flags of ``CMD_STATUS`` are cleared when the next command is accepted. A command's flag can be set a little before busy falls, and is final once busy is low. ``WBUF`` is not reset, so a weight word that is still being committed stays intact across ``rst_ring_n``.

Identification
~~~~~~~~~~~~~~

``ID`` holds the block code in bits 31:16, the revision in bits 15:8 and the ``TAPS`` parameter in bits 7:0 (nn below, 0x02 in the laid-out block).

.. list-table::
   :header-rows: 1

   * - release
     - ``ID``
   * - 1.0
     - 0x0A11_01nn
   * - 1.1
     - 0x0A11_01nn
   * - 1.2
     - 0x0A11_01nn
   * - 1.3
     - 0x0A11_13nn
   * - 1.4
     - 0x0A11_14nn
   * - 1.5
     - 0x0A11_15nn
   * - 1.6
     - 0x0A11_16nn
   * - 1.7
     - 0x0A11_17nn

Release 1.4 is the 1.1 GHz speed grade of release 1.3, with the same register map. Firmware tells it by the revision byte alone.

Release 1.5 is release 1.3 in a smaller outline, with the same ports and register map. Firmware tells it by the revision byte alone as well.

Release 1.6 is release 1.5 with one weight memory in place of two, with the same ports, register map and weight word. Its revision byte is 0x16.

Release 1.7 is release 1.6 with the repairs that this document marks from release 1.7, with the same ports and register map. Its revision byte is 0x17.

From release 1.3 the revision byte is driven by metal-programmable cells, a tie-high and a tie-low cell per bit with the bit connected to one of them, so a later change of metal alone can set it.

Configuration and status
~~~~~~~~~~~~~~~~~~~~~~~~

A write to ``CTRL``, ``PAIR_DEPTH`` or ``ENG_PARAM`` is stored in the ring node at once and reaches the ``clk_dp`` domain with the rest of that bundle within 100 ns of the cycle in which the node takes in the data word. A write that finds a transfer of the bundle in flight waits for it, and every write made meanwhile is merged into the next transfer, which carries the ring node's copy as it stands when that transfer starts. ``TX_CTRL`` reaches ``clk_tx`` the same way. Reads of these registers return the ring node's copy.

Status registers return the last snapshot that the ring node received. The node requests snapshots continuously, and a status read returns a snapshot taken at most 93 ns before the node takes in the read's data word (Osimo-ALIC specification, Register ring). An event that happens in the same cycle as a snapshot is counted in the next one, so the order of a counter read against an increment is free.

Per-channel mute
~~~~~~~~~~~~~~~~

From release 1.1 firmware can pass one channel uncancelled for a while and resume at once, with the lock and every weight intact. A channel is muted while its bit of ``CTRL.mute`` is set. Each sample of a muted channel leaves on ``out_*`` with its received value (out = rx) and the usual latency. Pairing, the filter delay lines, capture and adaptation go on exactly as if the channel were not muted. The residual that is captured for adaptation is the value that the output would carry without the mute, so the weights of a muted channel keep adapting. The other channels are not affected in any way.

The mute bits reach ``clk_dp`` in the configuration bundle together with the rest of ``CTRL``. Each receive sample takes its channel's bit once, in the cycle in which the sample is in its port register, and keeps that decision to the output. A bundle therefore acts from the receive sample that the port register captures at the ``clk_dp`` edge that loads the bundle, which is the sample presented on ``rx_*`` in the cycle before that edge. Every earlier sample leaves as decided before.

A muted sample is never counted in ``CNT_UNCANCELLED``, neither when it is not paired nor when its weight word is not valid, so the counter keeps its meaning for the other channels.

While ``cancel_en`` is 0 every channel passes uncancelled, as in release 1.0, and the mute bits change nothing.

.. list-table:: mute bits and resets
   :header-rows: 1

   * - reset
     - effect on the mute bits
   * - ``rst_ring_n``
     - The ring node's copy is cleared, and the reset configuration (every mute bit clear, ``cancel_en`` 0) is sent to ``clk_dp``.
   * - ``rst_dp_n``
     - The ``clk_dp`` copy is cleared, and the domain stays in bypass until the ring node sends the bundle again. The bundle then carries the ring node's copy, which the reset leaves as it was.
   * - ``rst_tx_n``
     - None.

The ``ID`` register is the same in releases 1.0 to 1.2. Firmware tells a release 1.1 block by writing a mute bit and reading ``CTRL`` back, because release 1.0 reads bits 5:2 as zero.

Weight and capture access
~~~~~~~~~~~~~~~~~~~~~~~~~

A weight word is written by writing ``WBUF0`` to ``WBUF(3*TAPS-1)`` and then ``WCMD`` with bit 8 set. The whole word is written to the weight memory in one idle slot and its valid bit is set, so no sample ever uses a partly written word. A weight word is read by writing ``WCMD`` with bit 8 clear. When ``CMD_STATUS.busy`` falls, ``WBUF`` holds the word. A capture entry is read by writing ``WCMD`` with bit 9 set. When busy falls, ``WBUF0`` and ``WBUF1`` hold macro A (low, high) and ``WBUF2`` and ``WBUF3`` hold macro B. The capture read is refused (``CMD_STATUS`` bit 2) while the engine is busy or a capture is armed.

While a command is busy, reads and writes of ``WBUF`` and writes to ``WCMD`` and ``ENG_CMD`` are answered busy (status 2) and not accepted.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - filter read and ring or engine access to the weight memory
     - The filter read wins. Other accesses wait for an idle slot.
   * - ring write commit and engine access in one idle slot
     - The ring write goes first.
   * - ring write commit and a filter read of the same word
     - Every filter read issued after the write at the macro port sees the new word, and every read before it the old one. A receive sample therefore sees the old or the new word and, once a sample has seen the new word, every later sample does.
   * - ring write commit to the word that the engine is updating
     - The engine's write-back is dropped and counted in ``ENG_STATUS``. The ring's word stays.
   * - engine update of a word that is not valid
     - The engine leaves the word alone.
   * - ``ENG_CMD`` while the engine is busy
     - Answered busy and not accepted once the status snapshot shows the engine busy. A command taken in before that is accepted, refused by the engine and flagged in ``CMD_STATUS`` bit 3.
   * - capture arm and engine read
     - The engine arms a channel only after it has finished reading it, so the two never meet.
   * - counter read and counter increment
     - The order is free. The read returns the last snapshot.
   * - access to a domain in reset
     - A write, a command or a status read for a domain that the ring node sees in reset is answered with status 1 and not accepted. The node sees an assertion two ``clk_ring`` edges late and a release up to four cycles late (After a reset). Reads of ``ID``, ``WBUF``, ``CMD_STATUS`` and the configuration copies are answered normally.
   * - access that two rules answer
     - Status 3 comes before status 1, and status 1 before status 2. A read of ``ENG_CMD`` or ``WCMD`` is answered OK with zero data in every state.
   * - reset during a command
     - The command is abandoned, ``CMD_STATUS`` bit 1 is set and busy falls. The weight word may or may not have been written, and an abandoned weight or capture read leaves ``WBUF`` as it was. From release 1.7 bit 1 is set for every accepted command that a ``clk_dp`` reset abandons, also for one whose data word the node takes in while it already sees the reset, so that its request never rises. Release 1.6 and earlier leave bit 1 clear for such a command.
   * - ``CTRL`` writes that set and then clear a mute bit in consecutive packets with no transfer of the configuration bundle in flight (from release 1.1)
     - Both are answered OK. The first write starts a transfer at once and the second waits for the next one, so the channel is muted from the landing of the first, within 25 ns of its data word, to the landing of the second, within 100 ns of its data word.
   * - ``CTRL`` writes that set and then clear a mute bit in consecutive packets while a transfer of the configuration bundle is in flight (from release 1.1)
     - Both are answered OK and the channel is never muted, because both writes are merged into the next transfer. A mute is certain to act only if its bit stays set in the ring node for at least 200 ns, the time of two whole transfers (the one that may be in flight at the write and the one that carries it).

After a reset
-------------

After ``rst_dp_n`` or ``rst_tx_n`` ends, the ring node sends that domain's configuration again, and the domain leaves bypass only when it has arrived. An access taken in up to four ``clk_ring`` cycles after a domain's reset ends may still be answered with status 1, because the node sees the release through a reset synchronizer and two plain flops, whose first stage can take it one edge late (Osimo-ALIC specification, Resets). After ``rst_ring_n`` every ring register holds its reset value, and the reset configuration is sent to both domains, which stops cancellation until ``CTRL`` is written again.

The master sends nothing while ``rst_ring_n`` is asserted. A word taken at the first or the second ``clk_ring`` edge after ``rst_ring_n`` is seen released is dropped, because the node's ring logic is still in reset. The first edge is the one that takes the pin released, and a release inside that edge's setup window is taken at the next one. From release 1.7 a packet whose header is dropped is dropped whole, so its data word, whenever it comes, is neither answered nor passed on, and every later packet is framed as the master sent it. A master that starts at the third edge or later is therefore answered, and one that starts earlier sees its first packet vanish and must send it again. In release 1.6 and earlier the node takes the first word after the two edges as a header, so the master must send nothing before the third edge.

Every reset must be asserted for at least 100 ns with all clocks running.

Test interface
--------------

``test_mode``, ``occ_enable`` and ``occ_two_pulses`` are static during a test. In shift, ``scan_clk`` clocks every scan register through eight chains from ``scan_in[k]`` to ``scan_out[k]``. In capture the tester holds ``scan_clk`` low, lowers ``scan_en`` for at least 40 ns, and the selected OCC passes one or two full PLL pulses to its domain, as the specification describes.
