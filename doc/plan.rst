Osimo-ALIC specification
========================

The adjacent leakage interference canceller (``alic``) removes the distortion that the upstream amplifier of a DOCSIS 4.0 full-duplex cable modem leaks into the four downstream OFDM channels beside the FDX band. The distortion is modelled as a memory polynomial of the transmit signal. The block forms the first-, third- and fifth-order terms of every transmit sample, filters them with complex weights per channel and transmit-occupancy state, and subtracts the result from the received samples. An adaptation engine estimates the weights from captured blocks of basis terms and residual error.

One instance sits in the modem SoC between the receive channelizer and the OFDM demodulators. The block is one flat level in ASAP7, clocked at 1.0 GHz, with about 46,000 placed cells and 12 SRAM macros. The ports and registers are specified in the interface document (Osimo-ALIC interface), which is the reference for verification.

Data flow
---------

.. code-block:: text

   tx_* --> port regs --> basis generators --> FIFO write  ==(clk_tx | clk_dp)==>  FIFO read --> pairing
                                                                                                 |
   rx_* --> port regs ---------------------------------------------------------------------> pairing
                                                                                                 |
            weights (2 x fakeram7_64x256) <---- {chan, occ} -------------------------------------+
                      |                                                                          |
                      v                                                                          v
               weight copies --> 6 x TAPS complex products --> sum --> round --> subtract --> out_*
                                                                                        |
   capture (8 x fakeram_256x64) <-- basis, occupancy ---------- residual error <--------+
          |
          v
   adaptation engine --> read-modify-write of weights in idle slots

   ring_in_* --> ring node (registers, handshakes) --> ring_out_*

Transmit samples arrive on ``clk_tx`` at 819.2 MS/s with a channel tag and a 3-bit occupancy state. Receive samples arrive on ``clk_dp`` (1.0 GHz), valid on 1,024 of every 1,250 cycles on average. Both PLLs are locked to one reference, so the two sample rates are equal and the FIFO level is constant on average. Both streams carry the channels in the same order (0, 1, 2, 3).

Number formats
--------------

All values are two's complement. Every right shift is arithmetic and rounds toward minus infinity unless a rounding constant is added first.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - definition
   * - transmit sample (i, q)
     - 12 + 12
     - port value
   * - receive and output sample (i, q)
     - 14 + 14
     - port value
   * - power p
     - 24 (unsigned)
     - i*i + q*q, at most 2^23
   * - x1
     - 12 + 12
     - (i, q)
   * - x3
     - 16 + 16
     - ((i*p) >>> 19, (q*p) >>> 19), always in range
   * - x5
     - 16 + 16
     - ((x3i*p) >>> 23, (x3q*p) >>> 23), always in range
   * - basis vectors
     - 16 + 16
     - phi0 = 16*x1, phi1 = x3, phi2 = x5
   * - weight w(b, t)
     - 16 + 16
     - (wr, wi) for branch b = 0..2 and tap t = 0..TAPS-1
   * - residual error e
     - 14 + 14
     - the output sample of a paired sample as release 1.0 forms it, whatever the mute (from release 1.1)

The largest x3 and x5 magnitudes are reached at i = q = -2048, where p = 2^23 and both terms equal -2^15, so no saturation is needed in the basis generators.

Transmit side and FIFO
----------------------

The transmit port registers feed the basis generators, a pipeline of six multipliers on ``clk_tx`` (i*i, q*q, i*p, q*p, x3i*p, x3q*p). A sample is accepted while the transmit side is enabled (``TX_CTRL.enable``), out of reset, and not flushing the FIFO. Every accepted sample receives a 16-bit sequence number and is written into the FIFO as one 128-bit word. The first sample accepted after the transmit reset takes number 0. Up to release 1.6 every later accepted sample takes the next number.

From release 1.7 every ``clk_tx`` cycle after the first accepted sample is one sample period and takes one number, whether a sample is accepted in it or not. A transmit gap (``tx_valid`` low, ``TX_CTRL.enable`` 0 or a flush) therefore leaves its numbers unused and keeps the lag in time. Each word carries the count of unused numbers just before it, its gap, for the pairing's rule on pauses of both streams (Pairing).

.. list-table:: FIFO word
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - channel
   * - 4:2
     - occupancy state
   * - 16:5, 28:17
     - x1 i, q
   * - 44:29, 60:45
     - x3 i, q
   * - 76:61, 92:77
     - x5 i, q
   * - 108:93
     - sequence number
   * - 124:109
     - gap, modulo 2^16 (from release 1.7, zero before)
   * - 127:125
     - zero

The FIFO holds 64 words in two ``fakeregfile_64x64`` macros, bits 63:0 in one and 127:64 in the other. It is written on ``clk_tx`` and read on ``clk_dp``, with Gray-coded pointers crossing through two-flop synchronizers. The read side keeps the head word in a register, so the pairing logic can pop one word in every cycle. An accepted sample that finds the FIFO full is dropped, its sequence number is still used, and the overflow counter increments.

Pairing
-------

The pairing rule decides which FIFO word is subtracted from which receive sample. It uses the sequence numbers, so a restart never changes the transmit-to-receive lag that the weights were learned at.

The read side is in one of four states.

.. list-table::
   :header-rows: 1

   * - state
     - behaviour
   * - bypass
     - Entered by ``rst_dp_n`` and while ``CTRL.cancel_en`` is 0 or no configuration has arrived since the reset. Every sample passes uncancelled and FIFO words are discarded, one per cycle.
   * - search
     - The offset is unknown. Head words are discarded, one per cycle, until the head carries channel 0 and the FIFO holds at least ``PAIR_DEPTH`` words. A FIFO that holds more than ``PAIR_DEPTH`` + 8 words is trimmed, one word per cycle, until it holds at most ``PAIR_DEPTH`` words. This matters when the transmit stream starts first and fills the FIFO with its oldest words. The eight words between the two thresholds leave about ten cycles, in which a channel-0 receive sample arrives, so the lock comes at a level between ``PAIR_DEPTH`` and ``PAIR_DEPTH`` + 8. The next valid receive sample with channel 0 pops that word, and the offset D = head sequence - receive sequence (16-bit) is stored.
   * - locked
     - Every valid receive sample expects the word whose sequence number is E = receive sequence + D. A matching word with the same channel is popped and paired.
   * - resync
     - Head words older than E are discarded, one per cycle. A receive sample whose expected word is at the head is paired and the state returns to locked. Any other sample passes uncancelled.

The receive sequence counts every valid receive sample outside bypass and is cleared by ``rst_dp_n``. From release 1.7 it also moves on by a bridged gap (see below). The count of uncancelled samples (``CNT_UNCANCELLED``) takes every valid sample outside bypass that is not paired, in cycle 0, and every paired sample whose weight word is not valid, at the weight check in cycle 2. From release 1.1 a sample of a muted channel is counted in neither, by the mute decision that it carries (see Filter). In locked, a valid receive sample that finds the FIFO empty counts one underflow and enters resync, and one that finds a head with another sequence number enters resync without a count. Resync counts no underflow. A head with the expected sequence number but another channel counts a mismatch, is discarded, and drops the offset. The offset is also dropped when the transmit side is reset. Entering bypass drops the offset as well. Dropping the offset clears every weight valid bit, because the next search can lock at another lag. Every exit from locked clears the filter delay lines, aborts the capture block in progress, and counts a restart.

From release 1.7 a transmit gap keeps the lag in time, because its numbers stay unused. In locked, the receive samples of the gap find the FIFO empty (an underflow) or a head with a later number, so pairing enters resync and they pass uncancelled. Pairing returns to locked at the same lag once E reaches the head, and each such exit from locked counts a restart. If the word after the gap carries another channel than the receive sample at its number, a mismatch is counted, the offset is dropped and every weight valid bit is cleared. That happens when the gap is not a multiple of 4 samples and the transmitter continues its channel order. Release 1.6 numbered accepted samples only, so a transmit gap with the receive stream running shifted the lag or left pairing in resync.

The receive stream must stay within its bound (Osimo-ALIC interface, Sample streams). From release 1.7 a receive stream with no valid sample for 31 consecutive ``clk_dp`` cycles is beyond it and is taken as a pause of both streams. Every word with a nonzero gap that reaches the head while such a pause lasts, and the first one that reaches it within 128 valid receive samples after the pause, is bridged once. The receive sequence, and with it E, then moves on by the word's gap at once, while the offset D is unchanged. Pairing therefore keeps the relation by sample count across a pause of both streams, as release 1.6 did.

Each overflow or underflow moves the head away from E and the read side recovers through resync at the same lag. The pairing depth is 32 words by default, so pairing locks at a level of 32 to 40 words. The FIFO holds 66 words with the head register and the macro output register, and the pointer synchronizers let the two sides' views of the level differ by up to six words. The margin is therefore 66 - 40 - 6 = 20 words above the lock level and 32 - 6 = 26 words below it. The specification allows the running count of valid receive samples to differ from 0.8192 per ``clk_dp`` cycle by at most 20 samples, measured from any start, which fits both margins.

Filter
------

For a paired sample of channel c with a valid weight word W(c, occupancy), the filter forms

.. code-block:: text

   S_r = sum over b, t of ( wr(b,t) * pr(b,t) - wi(b,t) * pi(b,t) )
   S_i = sum over b, t of ( wr(b,t) * pi(b,t) + wi(b,t) * pr(b,t) )
   y   = (S + 2^15) >>> 16                  each component
   out = saturate14(rx - y)                 each component

where p(b, t) is phi_b of the t-th earlier paired sample of the same channel (t = 0 is the sample itself). The sums are exact, with no rounding before the final shift. Samples that are not paired, or whose weight word is not valid, leave unchanged (out = rx).

From release 1.1 the output stage also takes a mute decision for every sample. In cycle 0, while the sample is in the receive port register, the bit of its channel in the ``clk_dp`` copy of ``CTRL.mute`` is taken and carried with the sample down the pipeline. A configuration bundle therefore acts from the sample that the port register captures at the edge that loads the ``clk_dp`` configuration register. The output register selects the cancelled value only when the filter cancels and the sample is not muted, so a muted sample leaves unchanged (out = rx), straight from the output register and with the same latency. A residual register beside the output register is loaded exactly as the output register of release 1.0, with the cancelled value when the filter cancels and with rx otherwise. It feeds the capture. Pairing, the delay lines, the filter, capture and adaptation therefore run exactly as when the channel is not muted, and clearing the bit resumes cancellation from the next sample with the lock and the weights intact. In bypass (``CTRL.cancel_en`` = 0) every sample passes uncancelled as before and the mute bits change nothing. With every mute bit clear the block behaves as release 1.0, cycle for cycle.

The earlier basis terms come from a delay line per channel and branch with TAPS - 1 entries. Every paired sample pushes its terms, whether its weights are valid or not. The delay lines are cleared by ``rst_dp_n`` and whenever pairing leaves the locked state.

``TAPS`` is a parameter from 1 to 3, set to 2. The array holds 4 x 3 x TAPS real 16 x 16 multipliers. The real parts of the weights live in one weight macro and feed the multipliers of the products wr*pr and wr*pi. The imaginary parts live in the other and feed wi*pi and wi*pr. Each macro therefore serves its own half of the array.

Weight memory
-------------

The 32 weight words (4 channels x 8 occupancy states) sit in two ``fakeram7_64x256`` macros at address {0, channel, occupancy}. Weight k = b*TAPS + t occupies bits 16k+15:16k, the real part in ``u_ram_re`` and the imaginary part in ``u_ram_im``. Unused bits are written as zero. From release 1.6 one macro holds both parts (One weight memory).

The filter reads the word in the cycle after the pop. A cycle without a filter read is an idle slot. Idle slots carry, in this order of priority, a ring write commit, a ring read, an engine read and an engine write. A write is seen by every filter read issued after it at the macro port and by none before. With receive samples on 82% of cycles, 18% of cycles are idle.

Each word has a valid bit. The bits are cleared by ``rst_dp_n`` and when the pairing offset is dropped. A ring write commit writes the whole word from the ring's holding registers in one idle slot and sets its bit. Engine writes never change a valid bit.

Capture
-------

Eight ``fakeram_256x64`` macros hold one 256-entry block per channel, macro A and macro B at the same entry address. The engine arms one channel at a time. Each paired sample of that channel writes macro A when it is popped and macro B when its residual is formed, which keeps the 64 bits of macro A out of the filter pipeline. From release 1.1 macro B takes the residual register instead of the output register. A muted channel would otherwise capture e = rx, and with adaptation on, every block would add about one whole leakage model to its weights.

.. list-table:: capture entry
   :header-rows: 1

   * - macro
     - bits
     - field
   * - A
     - 11:0, 23:12
     - x1 i, q
   * - A
     - 39:24, 55:40
     - x3 i, q
   * - A
     - 58:56
     - occupancy state
   * - A
     - 63:59
     - zero
   * - B
     - 15:0, 31:16
     - x5 i, q
   * - B
     - 45:32, 59:46
     - residual error i, q
   * - B
     - 63:60
     - zero

The block is full when entry 255 of macro B is written. An exit from the locked state restarts the block at entry 0. The engine reads only full blocks, so capture writes and engine reads never meet on one macro.

Adaptation engine
-----------------

The engine runs on ``clk_dp`` and serves the channels in turn. For each channel it keeps a Hermitian 3 x 3 basis-correlation estimate R as three real diagonal entries S00, S11, S22 and three complex entries S10, S20, S21, each 36 bits, cleared by ``rst_dp_n``. A block of channel c is processed for one occupancy state s in four steps.

1. Every entry of the block updates R. For each stored (i, j), with q = conj(phi_i) * phi_j computed exactly and shifted right by 12, the entry is replaced by S - (S >>> LAMBDA) + q, each component in 36-bit arithmetic. This update completes in one cycle, because a pipeline stage inside it would break the recursion.
2. The engine takes the valid bit of the word (c, s), ``LAMBDA`` and ``MU`` once, when the block's capture is full, and uses them for the whole block. If that bit is set, every entry with occupancy s adds e * conj(phi_b) of the entry t places earlier to the gradient g(b, t), for every branch b and every tap t with k >= t. The first TAPS - 1 entries of a block are skipped for the later taps, because their earlier terms were not captured. The accumulators are 40 bits wide and start from zero.
3. For each tap, the gradient is decorrelated by one forward Gauss-Seidel sweep over the branches with power-of-two diagonal terms. With n_b = floor(log2(S_bb)) and the ratio m_bj = saturate18(S_bj shifted left by 15 - n_j):

   .. code-block:: text

      v0 = g0
      v1 = saturate40(g1 - m10 * v0)
      v2 = saturate40(g2 - m20 * v0 - m21 * v1)
      dw_b = saturate16(v_b shifted left by 16 - n_b - MU)

   Each complex product is exact and shifted right by 15. A negative left shift is an arithmetic right shift. If any S_bb is zero or negative, the word is left alone.
4. The engine reads the word (c, s) in an idle slot, adds dw with 16-bit saturation, and writes it back in a later idle slot. The write-back is skipped if the word is not valid when read, and dropped and counted if a ring write commit reached the same word in between.

Two parts of the solver matter only at the edge of its range. Every q of a diagonal term is at most 2^19, so with ``LAMBDA`` at most 14 the term stays at or below 2^33 and reaches it only after some 230,000 entries (about 900 blocks) of full-scale transmit samples. The octaves of n_b from 33 up are therefore reached in no run of practical length. The sign test of S11 never decides alone, because ``|x5| <= |x3|`` for every sample, so S11 >= S22 at all times and S22 > 0 implies S11 > 0. Both are kept so that the solver is correct for any correlation it is given, and a unit test of the solver covers every n_b from 0 to 34 and every sign of each diagonal term.

LAMBDA sets the forgetting factor 1 - 2^-LAMBDA of R (reset value 6, 0 to 14). MU scales the step (reset value 14). The loop gain of one block is N x 2^(12 - MU - LAMBDA), where N is the number of entries of state s in the block. Because the power-of-two divisor lies between half the diagonal term and the term itself, the update is stable for a gain of at most 1. The reset values give a gain of 1 for a block whose 256 entries all carry one state, and less otherwise. The engine runs one block per ``ENG_CMD`` write, or continuously while ``CTRL.adapt_en`` is set, taking the channels in turn and advancing each channel's state after every block. A block arms its channel's capture when it starts and waits, busy and armed, until that channel has given 256 paired samples. Only ``rst_dp_n`` ends a block sooner. Clearing ``adapt_en`` lets the block in progress finish and starts no other.

Once its capture is full, a block at ``TAPS`` = 2 takes the cycles below.

.. list-table:: one block after its capture is full, ``TAPS`` = 2
   :header-rows: 1

   * - step
     - ``clk_dp`` cycles
   * - alignment with the 36-place ring of correlation estimates
     - 1 to 36
   * - a prefetch slot, 256 entry slots and the extraction of n and m, 36 cycles a slot
     - 9,290
   * - solve, 37 turns of the 12 gradient accumulators
     - 444
   * - scale, weight read and combine, 12 cycles each, then write-back and finish, and the waits for two idle slots
     - 39 or more
   * - whole block
     - about 9,800

A block therefore takes about 9.8 us once its capture is full. A block whose word is not valid, or whose correlation estimate cannot be solved, ends after the entries, about 9.3 us after the capture is full. At a steady lock a channel gives its 256 paired samples in 1.25 us (204.8 MS/s), and an ``ENG_CMD`` write reaches the engine about 30 ns after its data word is taken in, so a block takes about 11.1 us from the write to its end. ``ENG_STATUS`` shows the end with the age of a status snapshot (Register ring).

Register ring
-------------

Control and status go through a node on the SoC's register ring, clocked by ``clk_ring`` (100 MHz). The protocol and the register map are in the interface document. The ring registers hold the master copy of the configuration. The configuration of the ``clk_dp`` domain (``CTRL``, ``PAIR_DEPTH``, ``ENG_PARAM``) crosses as one bundle by a four-phase request and acknowledge handshake with the data held. From release 1.1 the bundle also carries the four mute bits of ``CTRL``, 22 bits in all. The node sends the bundle once for each write and after each reset, so the handshake is idle between writes. A write is stored one ``clk_ring`` cycle after the node takes in its data word, the request rises in the next cycle, and the ``clk_dp`` domain loads the new values three of its cycles later. At the nominal clocks every receive sample that arrives 25 ns or more after the data word was taken in therefore sees the write, unless a transfer of the bundle was still in flight, which the write then waits for. ``TX_CTRL`` crosses to ``clk_tx`` the same way. Status crosses back as snapshots that the node requests continuously. Weight words and capture entries are moved by commands through the same kind of handshake.

Each edge of the handshake is seen through a two-flop synchronizer and acted on by the register after it. A change is therefore acted on within three cycles of the receiving clock. The first stage takes it at most one cycle after it arrives (a change inside the setup window of the nearest edge is taken at the next one), the second stage one cycle later and the register that acts one cycle after that. The constraints bound each crossing to 1.0 ns of data-path delay.

.. list-table:: one transfer of the configuration bundle, longest case
   :header-rows: 1

   * - step
     - cycles
     - ns
   * - request rises, ``clk_dp`` loads the bundle and raises the acknowledge
     - 3 ``clk_dp``
     - 3
   * - acknowledge rises, request falls
     - 3 ``clk_ring``
     - 30
   * - request falls, acknowledge falls
     - 3 ``clk_dp``
     - 3
   * - acknowledge falls, the next request can rise
     - 3 ``clk_ring``
     - 30
   * - four crossings of 1.0 ns
     -
     - 4
   * - whole transfer
     -
     - 70

A write that finds a transfer just started waits up to 70 ns for it, and the transfer that carries it loads within 4 ns of its request. With the 10 ns in which the node stores it, a write therefore lands at most 10 + 70 + 4 = 84 ns after its data word was taken in, which the interface states as 100 ns. Writes made during a transfer merge, because the next transfer carries the ring copy as it is when that transfer starts. A mute bit is certain to reach ``clk_dp`` only if it stays set in the ring copy for two whole transfers, the one that may be in flight at the write and the one that carries it. That is 140 ns, specified as 200 ns.

Each status snapshot is one transfer of a handshake of the same kind, whose next request the node raises as soon as the handshake is idle. The ``clk_dp`` side takes the snapshot at the edge at which it raises the acknowledge, and the node loads it at the edge at which it acts on the acknowledge and lowers the request. A snapshot is replaced when the next one is loaded.

.. list-table:: age of a status snapshot, longest case
   :header-rows: 1

   * - step
     - cycles
     - ns
   * - acknowledge rises with the snapshot, the node loads it and lowers the request
     - 3 ``clk_ring``
     - 30
   * - request falls, acknowledge falls
     - 3 ``clk_dp``
     - 3
   * - acknowledge falls, the next request rises
     - 3 ``clk_ring``
     - 30
   * - request rises, ``clk_dp`` takes the next snapshot and raises the acknowledge
     - 3 ``clk_dp``
     - 3
   * - acknowledge rises, the node loads the next snapshot
     - 3 ``clk_ring``
     - 30
   * - five crossings of 1.0 ns
     -
     - 5
   * - snapshot taken to its replacement
     -
     - 101

A read returns the snapshot that the node holds after the edge that takes in its data word. The replacement is loaded at a ``clk_ring`` edge, and a read whose data word is taken in at that edge already returns it. A read of a ``clk_dp`` status register therefore returns a snapshot taken at most 101 - 10 = 91 ns before its data word is taken in. For ``CNT_OVERFLOW`` the two steps on ``clk_tx`` take 3 cycles of 1.2207 ns each, so its snapshot is at most 92.3 ns old, which the interface states as 93 ns. At the nominal clocks every acknowledge reaches the node well before the next ``clk_ring`` edge, so a snapshot is taken every 60 ns and a read returns one at most about 78 ns old.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup / hold uncertainty
   * - ``clk_dp``
     - receive PLL, through its OCC
     - 1.000 ns
     - 30 / 8 ps
   * - ``clk_tx``
     - transmit PLL, through its OCC
     - 1.2207 ns
     - 37 / 8 ps
   * - ``clk_ring``
     - port, through a test multiplexer
     - 10 ns
     - 30 / 8 ps
   * - ``scan_clk``
     - tester
     - 10 ns
     - 30 / 8 ps

The three functional clocks are asynchronous to each other. Every crossing uses a two-flop synchronizer or a handshake with held data, and is bounded to 1.0 ns of data-path delay in the constraints.

Each OCC is built from a two-flop synchronizer of ``scan_en``, a small state machine and counter on the ungated PLL clock, an integrated clock gate (``ICGx2_ASAP7_75t_SL``) and a glitch-free AND-OR multiplexer (``AO22x2_ASAP7_75t_SL``) between the gated PLL clock and ``scan_clk``. The functional path passes the same two cells, with the gate held open and the multiplexer on the PLL clock while ``test_mode`` is low. The gate's own test enable is tied low. The ``clk_ring`` domain takes ``clk_ring`` or ``scan_clk`` through one more AND-OR cell selected by ``test_mode``.

Memory clock gates
~~~~~~~~~~~~~~~~~~

From release 1.2 each of the 14 memory clock pins is driven by a clock gate of its own inside the memory's wrapper, through the same clock-gate wrapper as the OCC and the engine (``ICGx2_ASAP7_75t_SL``). The gate's enable is the macro's own enable, so the macro sees exactly the rising edges at which it acts.

.. list-table::
   :header-rows: 1

   * - wrapper
     - memories
     - clock pin
     - gate enable
   * - ``alic_ram_capture``
     - ``u_cap.u_ram_a0`` to ``u_ram_b3`` (8)
     - ``clk`` on ``clk_dp``
     - ``ce_in``
   * - ``alic_ram_weight``
     - ``u_wmem.u_ram_re``, ``u_ram_im``
     - ``clk`` on ``clk_dp``
     - ``ce_in``
   * - ``alic_ram_fifo``
     - ``u_fifo.u_ram_lo``, ``u_ram_hi``
     - ``rclk`` on ``clk_dp``
     - ``ren_in``
   * - ``alic_ram_fifo``
     - ``u_fifo.u_ram_lo``, ``u_ram_hi``
     - ``wclk`` on ``clk_tx``
     - ``wen_in``

The gate's latch takes the enable while the clock is low, and a macro with its enable low does nothing at an edge, so the function is that of release 1.1 and no timing exception is added. The enable path into each gate is timed by the gate's own setup and hold arcs. The test enable is ``scan_en``, as for every clock gate other than the OCC's, so every memory is clocked on each shift cycle as before. The datapath flops are not gated. The filter and the basis generators hold their value only on the 18% of cycles without a sample, which is worth less than 1 mW.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The specification allows at most 350 ps of insertion delay and 80 ps of skew in each fast domain, in ``func`` and ``capture``, at both corners. Both are measured from the clock port to every register and macro clock pin behind the OCC output, the OCC included. The OCC's own control registers sit ahead of its gate and exchange no data with the domain, so they are left out of the skew figure, and their path into the gate is timed as a clock-gating check.

.. list-table:: insertion budget at SS
   :header-rows: 1

   * - part
     - ps
   * - port to OCC
     - 15
   * - OCC gate and multiplexer (SLVT)
     - 55
   * - clock tree
     - 250
   * - kept in reserve
     - 30
   * - total
     - 350

Each clock port lies on the edge nearest its domain and each OCC is placed at the centre of its domain's sinks. The tree uses SLVT buffers routed on M5 to M7, and the macro clock pins hang on the register tree, not on a tree of their own.

From release 1.2 each memory clock gate is placed beside its memory's clock pin and is a node of the register tree. It takes the place of the memory's own buffer, on the input net of the nearest register leaf buffer of its clock. The ``ICGx2`` of the RTL is about 45 ps slower at SS than that leaf buffer, so the layout sizes the 14 memory gates up to ``ICGx5``, which brings each memory pin to within 10 to 21 ps after the output of its leaf buffer. Hanging an ``ICGx2`` one buffer level higher instead balanced the memory pins as well, but the long wires to the gates slowed the leaves below that net by up to 20 ps. The layout script tries the leaf's input net and the two nets above it and keeps the one that brings the memory pin nearest the leaf output. The insertion and skew figures are measured through every gate to its memory pin.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - timed clocks
   * - ``func``
     - 0
     - 0
     - ``clk_dp``, ``clk_tx``, ``clk_ring``
   * - ``shift``
     - 1
     - free
     - ``scan_clk`` on every scan register, ``clk_dp`` and ``clk_tx`` on the OCC control registers
   * - ``capture``
     - 1
     - 0
     - ``clk_dp`` and ``clk_tx`` at full rate, ``scan_clk`` on the ring domain

In ``shift`` a maximum delay of 1.0 ns bounds ``scan_en`` to every scan enable and clock-gate test enable, so that every enable has settled well within the OCC's wait.

OCC sequence and tester timing
------------------------------

In ``test_mode`` the OCC rests with the multiplexer on ``scan_clk`` and the gate closed. A capture is performed as follows.

1. The tester drives ``scan_clk`` low and then drives ``scan_en`` low.
2. The OCC whose ``occ_enable`` bit is set sees the synchronized ``scan_en`` low (two or three PLL cycles) and waits 8 more PLL cycles.
3. It removes the ``scan_clk`` select in one cycle and sets the PLL select in the next. Both happen while both inputs of the multiplexer are low.
4. It opens the gate for exactly one PLL cycle, or two when ``occ_two_pulses`` is set, so one or two full PLL pulses reach the domain.
5. It closes the gate and, in the next cycle, switches back to ``scan_clk`` while ``scan_clk`` is still low.
6. It rearms only after the synchronized ``scan_en`` is high again.

When ``test_mode`` rises, the OCC starts in the state of step 6, so entering test mode never starts a capture before a shift has been seen.

From release 1.7 each OCC is held at rest (multiplexer on ``scan_clk``, gate closed) from any state while the synchronized ``scan_en`` is high in test mode. The rest state is therefore reached from any power-up state at the third PLL clock edge after ``scan_en`` is high with the PLL clocks running, through the two synchronizer stages and the register, or at the fourth when the gate was open, because an open gate closes one cycle before the selects move, so that no pulse is cut short. The capture sequence itself is unchanged, because the tester keeps ``scan_en`` low through it. Release 1.6 and earlier reach the rest state only through a PLL edge with ``test_mode`` low.

The whole sequence takes at most 17 PLL cycles, 20.8 ns on ``clk_tx``. The tester must therefore keep ``scan_en`` low for at least 40 ns and ``scan_clk`` low from before ``scan_en`` falls until ``scan_en`` rises. A ``scan_clk`` edge may follow the rise of ``scan_en`` after 2 ns, because the multiplexer is back on ``scan_clk`` long before. At most one ``occ_enable`` bit may be set. An OCC whose bit is clear passes no pulse.

From release 1.7, after a power-up in test mode, the PLL clocks must run with ``scan_en`` high for at least 5 of their cycles (6.5 ns covers ``clk_tx``) before the first ``scan_clk`` pulse, which allows one more edge for a rise of ``scan_en`` inside a setup window. A pattern that asserts the resets for their 100 ns with all clocks running and ``scan_en`` high meets this.

Resets
------

``rst_dp_n``, ``rst_tx_n`` and ``rst_ring_n`` are active low, asserted asynchronously and released through a two-flop synchronizer in their own domain. Control registers use the synchronized reset synchronously, because no ASAP7 scan flop has an asynchronous reset. Data registers have no reset. In ``test_mode`` each synchronizer is bypassed, so the tester controls the resets directly. Weight and capture memories are never cleared by a reset.

A domain that sees another domain's reset does so through a reset synchronizer that asserts asynchronously, followed by two plain synchronizer flops. Only the output of the plain flops reaches live logic, because an asynchronous assertion could otherwise be seen by some flops of one cycle and not by others.

.. list-table:: reset of one domain alone
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_dp_n``
     - The receive path, pairing, filter, capture control, engine and the ``clk_dp`` side of the ring crossings return to reset. The FIFO is flushed. All weight valid bits and the correlation estimates are cleared. Outputs are invalid during the reset and the domain stays in bypass until the ring node has sent the configuration again.
   * - ``rst_tx_n``
     - The transmit side returns to reset and stops accepting samples. The FIFO is flushed, the pairing offset is dropped and every weight valid bit is cleared. Receive samples pass uncancelled until pairing locks again. The transmit side stays disabled until the ring node has sent ``TX_CTRL`` again.
   * - ``rst_ring_n``
     - The ring node and every ring register return to reset values, and the node sends the reset configuration to both domains. Cancellation therefore stops until ``CTRL`` is written again. A handshake in progress is completed or abandoned cleanly, because every request waits for the acknowledge to fall before the next one.

When a domain enters reset, the ring node abandons any handshake with it, marks a pending command as failed, and answers every write, command and status read for that domain with an error, without accepting it. A status snapshot taken while the domain was in reset is discarded. From release 1.7 the node also marks as failed an accepted command whose data word it takes in while it already sees the ``clk_dp`` reset. Such a command raises no request.

The ring node's own logic is held in reset through the first and the second ``clk_ring`` edge after ``rst_ring_n`` is seen released, so the words taken at those edges are dropped. The first edge is the one that takes the pin released, and a release inside that edge's setup window is taken at the next one. Words taken while ``rst_ring_n`` is asserted are dropped and never counted, so the master sends nothing before the release. From release 1.7 the node keeps the valid bits of the two words after the release, and when their count is odd, which means that a header was dropped, it drops the next word as that header's data word, whenever it comes, without answering or passing it on. Every later packet is framed as the master sent it. Release 1.6 and earlier start the framing at the third edge whatever was dropped, so a dropped header inverts the framing until the next ring reset.

Each FIFO side keeps its pointer frozen for 8 of its own cycles after it sees either reset, and only then clears it and holds it at zero while either reset is seen. The other side has therefore stopped before a pointer jumps by more than one Gray step.

Every reset must be asserted for at least 100 ns, with all clocks running. This covers the slowest chain that a reset must clear: the reset synchronizer and two plain flops on ``clk_ring`` (30 ns), the abandoned handshake, the 8-cycle pointer freeze on ``clk_tx`` (9.8 ns), and the 8-cycle pipeline of ``clk_dp``. Resets may be asserted together and released in any order.

Latency
-------

Latency is counted in ``clk_dp`` cycles from the edge that captures a receive sample in its port register to the edge that launches its output from the output register. The specification allows at most 10 cycles. The design takes 8.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - 0
     - receive port registers, FIFO head word in the read-side register
   * - 1
     - pop, weight address to both macros, delay-line read, capture macro A write
   * - 2
     - weight read (218 ps in the abstract view, an estimate), registered in copies at each multiplier group
   * - 3, 4
     - real multipliers, two stages
   * - 5, 6
     - carry-save sum of all products for I and for Q, then the final adders
   * - 7
     - subtraction from the delayed receive sample, rounding, saturation
   * - 8
     - output register and, from release 1.1, the residual register beside it, capture macro B write

Size
----

The array width sets the size. Synthesis of the frozen RTL at the slow corner (``make size``, which runs the project's synthesis script at each width) gives:

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - cells
     - registers
     - standard-cell area (um2)
     - placed cells, estimated
   * - 1
     - 30,880
     - 6,689
     - 4,473
     - 33,100
   * - 2
     - 42,700
     - 8,891
     - 6,242
     - 45,806 (laid out)
   * - 3
     - 56,101
     - 11,157
     - 8,136
     - 60,200

Scan replaces flops one for one, and tap cells, port buffers, the clock trees and hold repair add 7.3% to the cell count at ``TAPS`` = 2. The estimates for 1 and 3 apply that ratio. ``TAPS`` = 2 comes nearest the 50,000 placed cells first planned, and the planned size is about 46,000 placed cells. The cell counts include the 12 macros, and the areas leave them out (8,997 um2 in synthesis). Repair in the layout then takes the standard-cell area to about 7,200 um2 at ``TAPS`` = 2.

Floorplan
---------

The outline is a 1.5:1 rectangle, wider than tall, fixed at RTL freeze from the scan-inserted netlist's cell area and the macro area at 52% utilization. Signals route on M1 to M7, and M8 and M9 carry power. This outline and the floorplan below are those of releases 1.0 to 1.4. Release 1.5 has a smaller outline and a different floorplan (Compact outline), which release 1.6 keeps with one weight memory in place of two (One weight memory).

.. list-table:: macros
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (um2)
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 2
     - 468
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 2
     - 3,112
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 8
     - 5,618
   * - total
     -
     - 12
     - 9,198

With the planned 7,500 um2 of standard cells, the core is (7,500 + 9,198) / 0.52 = 32,100 um2, or about 219 x 146 um. Every macro has its signal pins on the west edge in M4 when placed in R0, so macros are placed in R0 or MY only, with the pin edge facing the logic that it serves.

- The transmit port registers, the basis generators and the FIFO write side lie in a band along the west edge, with ``clk_tx`` and the ``tx_*`` pins. The FIFO macros stand at the east side of the band with their pin edges facing east to the read side. The write side reaches their pins over the macros on M5 to M7.
- The weight macros lie along the north edge either side of a central column that holds the receive and output registers under the ``rx_*`` and ``out_*`` pins. The west macro is in MY and the east one in R0, so both pin edges face the column.
- The filter array fills the centre, each half under its weight macro.
- The capture macros lie along the south edge in back-to-back pairs (R0 and MY), two pin edges facing each shared channel. Each channel is sized for the hold buffers of its 64-bit inputs, about five buffers a pin. The adaptation engine lies between the capture macros and the filter, and its correlation update is placed as one compact group.
- The ring node and the scan, reset and test pins lie at the west end of the south edge.

Power
-----

Standard-cell rails run on M1 and M2 and straps on M5 and M6. M7 carries signals and the via stacks between M6 and M8. M8 and M9 carry the mesh that the SoC grid joins. The macro power pins on M4 join the M5 and M6 straps over each macro. The static drop is limited to 3% of the supply on each rail at the SS corner, fed at the SoC grid's connection points described in the integration notes.

The FIFO register files draw the most current for their area, about four times that of a capture macro. Each has a grid of its own: seven M5 straps of each net at a 1.2 um pitch across the array, tied to its M4 rails and to the M6 straps, and one M7 stack over its middle up to the M8 straps. With the core straps alone, two M5 straps a net met the rails, and the stacks stood beside the macro, so most of the drop built up inside its outline.

The drop analysis takes each macro's power from its typical-only Liberty view on the workload and adds 2.0 mW for each ``fakeram_256x64``, 3.0 mW for each ``fakeram7_64x256`` and 1.5 mW for each ``fakeregfile_64x64``. These figures, and every timing figure through the abstract SRAM views, are estimates.

Release 1.1 draws 82.6 mW at SS on the workload run. The per-macro figures above add 25.0 mW, and the memories' own Liberty power is 38.6 mW. Each memory view charges 1.345 pJ on each edge of each clock pin whatever its enable, so 36.7 mW of that is the 14 memory clock pins, 2.69 mW a pin on ``clk_dp`` and 2.20 mW on ``clk_tx``.

.. list-table:: memory clock pins of release 1.1, workload run at SS
   :header-rows: 1

   * - memories
     - clock pin power (mW)
     - enable high
   * - 8 capture
     - 21.5
     - never
   * - 2 weight
     - 5.4
     - 74% of cycles
   * - 2 FIFO
     - 9.8
     - ``ren_in`` 74%, ``wen_in`` 91%

The flops take 8.2 mW, the tree 2.7 mW and the leakage 1.9 mW. The engine's 2,095 flops take almost nothing, because their clock is already gated. The memory clock gates of release 1.2 remove the edges at which a memory's enable is low, which is expected to bring the block to about 58 mW, against a goal of at most 60 mW. That saving is an estimate, because the abstract views charge a disabled edge like an enabled one and a real memory spends less on a disabled edge than on an enabled one, so it saves less.

Test
----

Every flop except the reset synchronizers and the OCC control registers is replaced by a scan flop after the floorplan. Eight chains are stitched by location after a first global placement, each inside one clock domain, so no lockup latch is needed, and no chain ends on the first stage of a synchronizer. Clock gates other than the OCC gates take ``scan_en`` on their test enable, the memory clock gates of release 1.2 included. ``scan_en`` is distributed by a buffer tree. The OCC control registers are not scanned, and from release 1.7 ``scan_en`` brings them to rest from any power-up state (OCC sequence and tester timing).

Threshold voltages
------------------

RVT is the primary flavour for flops and most logic. LVT and SLVT serve critical paths (the correlation update among them) and the clock tree. SLVT is limited to 25% of the cells, counted by the project's own script.

Spare and revision cells
------------------------

From release 1.3 the base layers carry a pool of spare cells for late fixes and a revision field that a change of metal alone can set. Function, ports, outline, pins, macro places, power grid and limits are those of release 1.2. The release 1.3 base is release 1.2's RTL with the revision cells added, laid out by the release flow with the spare pool, and release 1.3 is ECO 2 on that base. Release 1.2 still builds bit for bit, because the flow inserts the pool only when it lays out the base.

Revision cells
~~~~~~~~~~~~~~

Bits 15:8 of ``ID`` come from eight revision cells, one per bit. Each cell contains a ``TIEHIx1_ASAP7_75t_R`` and a ``TIELOx1_ASAP7_75t_R``, and the bit's net is connected to one of them. Both ties are kept through synthesis and layout, all 16 are ``dont_touch``, and the open tie of each bit is placed beside the tie that drives the bit. A change of the bit is then a short wire from one tie to the other and leaves the base layers as they are. The base reads 0x01 in these bits, as releases 1.0 to 1.2 do.

Spare gates on the read multiplexer cannot make the same change. Without the revision cells the version bits are constants that synthesis folds into the ring's read multiplexer, whose output merges into the D pins of ``ring_out_data``. Those pins also carry the packets for other nodes, so a gate that sets a bit on address 0 alone also changes the data word of a foreign packet whose header leaves the address at 0. A correct change needs the whole read-select term at those D pins (ring valid, data phase, live access, access allowed and address 0), about eleven two-input operations, which is more than one cluster of spare cells holds.

Spare cells
~~~~~~~~~~~

The pool is a grid of clusters over the core, 8 columns by 5 rows, each cluster placed at or near the grid point at the centre of its grid cell. Each cluster contains the cells below, all in the main RVT flavour.

.. list-table:: one cluster
   :header-rows: 1

   * - cell
     - count
     - connection
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - inputs on the cluster's ``TIELO``, output open
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - inputs on the cluster's ``TIELO``, output open
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - input on the cluster's ``TIELO``, output open
   * - ``AOI22x1_ASAP7_75t_R``
     - 1
     - inputs on the cluster's ``TIELO``, output open
   * - ``OAI22x1_ASAP7_75t_R``
     - 1
     - inputs on the cluster's ``TIELO``, output open
   * - ``XOR2x1_ASAP7_75t_R``
     - 1
     - inputs on the cluster's ``TIELO``, output open
   * - ``BUFx4_ASAP7_75t_R``
     - 1
     - input on the cluster's ``TIELO``, output open
   * - ``SDFHx1_ASAP7_75t_R``
     - 1
     - ``D`` on the cluster's ``TIELO``, ``SE`` on ``scan_en``, ``CLK`` on the clock of the nearest chained register, in a scan chain
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - drives every tied input of the cluster
   * - ``TIEHIx1_ASAP7_75t_R``
     - 1
     - output open

A cluster is named ``spare_cC_rR`` after its column C and row R, counted from 0 at the south-west corner. Its cells are named after the cluster and their kind (``spare_c3_r2_nand2_1``, ``spare_c3_r2_flop``), and the net of its ``TIELO`` is ``spare_cC_rR_low``. The gates and the ties are ``dont_touch``.

The core is 215.46 x 143.64 um, so the grid pitches are 26.9 um and 28.7 um, and no point of a grid cell lies further than 19.7 um in a straight line from the grid point at its centre. The rest of the 30 um reach is left for grid points that are moved or dropped around the memories. A grid point is dropped where less than 20% of its grid cell is free for standard cells, and otherwise its cluster goes to the nearest free place. Macros with their 1.08 um halo and hard blockages count as closed. The soft blockages of the channels between the capture memories count as open, because repair buffers may be placed there. In the base layout four grid points are dropped (three in the row of the capture memories and one between the weight memories), so the pool has 36 clusters and 468 cells, 1.0% of the placed standard cells, and the farthest standard cell lies 22.0 um from a cluster.

The placement stage inserts the pool after the first global placement and before the scan chains are stitched. The pool cells are held fixed through the incremental global placement and are then released to legalization, which puts each at the nearest legal place. Before legalization the stage measures the straight-line distance from the centre of every standard cell, tap cells excepted, to the nearest cluster's place, and it stops if any distance exceeds 30 um.

The spare flops are not tied off like the gates. A flop whose clock pin sits on a tie has no clock in any mode, so timing lists it as an unclocked register and the constraint check of sign-off fails in all three modes, and such a flop would have to stay off the chains. Each spare flop is therefore clocked from the clock net of the nearest chained register, as an ordinary sink of its region's tree, and the scan stitch puts it in a chain like every other flop. The Test section's list of flops off the chains is unchanged. The spare flops are not ``dont_touch``, because a ``dont_touch`` flop stops the clock tree builder.

The pool is counted apart from the rest of the block in the size and Vt records and in the power report, so that these figures compare with those of release 1.2. The floorplan and scan check holds the pool as well: the number of clusters and their mix, the reach, the tied inputs, and the spare flops on the tree and in the chains.

Neither the pool nor the revision cells change the function. The spare gates drive nothing, the spare flops feed only the scan input of the next flop, and the revision cells give the constant that release 1.2 reads. The equivalence checks and the testbench therefore judge the base as they judge release 1.2, with the same bench and vectors, and the base is signed off with the limits of release 1.2, the power goal included.

ECO 2
~~~~~

Release 1.3 sets bits 15:8 of ``ID`` to 0x13, so ``ID`` reads 0x0A11_13nn. Revision bits 1 and 4 (bits 9 and 12 of ``ID``) move from their ``TIELO`` to their ``TIEHI``. The block code, the ``TAPS`` field and everything else are unchanged. The RTL change is a patch of the revision constant, and the testbench change is a patch of the four expected ``ID`` values in the locked bench and of nothing else. Make applies each patch to a copy. Release 1.3 must pass the patched bench on RTL and netlists, the foreign-packet burst and the ``ID`` reads included.

ECO 2 is a stage on the routed base database. It moves each changed bit's net from its ``TIELO`` to its ``TIEHI`` and routes only those nets, in a session of its own in which every other net is held as fixed wiring and the new wiring is kept to the lowest metal layers. The new wiring is then spliced into the base. An ordinary incremental route of the database would also move neighbouring nets and clock trunks on M5 to M7, and the untouched layers could no longer be named. No cell is added, removed, moved or resized, and the spare pool is left whole for later fixes.

Release 1.3 is signed off with the limits of release 1.2, and the change is held to metal against the base database by the following frozen items and goals.

.. list-table::
   :header-rows: 1

   * - item
     - held to
   * - ``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline``
     - the base
   * - every metal and via layer that ECO 2 leaves untouched
     - the base
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0
   * - ``nets_rerouted``
     - at most the nets of the changed bits

The equivalence check compares the ECO database with the synthesis of the patched RTL. The four-state reset simulation reads ``ID`` after reset and compares the version byte with the one that make passes for each release, 0x01 for releases 1.0 to 1.2 and the base and 0x13 for release 1.3. A constant in the simulation would fail either release 1.3 or the earlier releases.

1.1 GHz speed grade
-------------------

Release 1.4 is release 1.3 closed 10% faster, for a modem whose reference runs both sample PLLs 10% faster. Function, register map, ports, pins, outline, macros and their places, the spare pool and the revision cells are those of release 1.3, so the faster part fits the same slot of the SoC floorplan. ``ID`` reads 0x0A11_14nn.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.4
     - release 1.3
   * - ``clk_dp``
     - 0.909 ns (1.1 GHz)
     - 1.000 ns
   * - ``clk_tx``
     - 1.1097 ns (901.12 MHz)
     - 1.2207 ns
   * - ``clk_ring``, ``scan_clk``
     - 10 ns
     - 10 ns
   * - throughput at 82% valid
     - 901.12 MS/s, 225.28 MS/s per channel
     - 819.2 MS/s
   * - latency
     - 8 ``clk_dp`` cycles
     - 8 ``clk_dp`` cycles
   * - bound on crossings and asynchronous inputs
     - 0.9 ns
     - 1.0 ns
   * - power on the workload run at SS
     - at most 66.0 mW
     - at most 60.0 mW

The setup and hold uncertainties (30 and 37 ps, 8 ps) and the port budgets (400 ps on ``rx_*``, 650 ps on ``tx_*``, 450 ps on ``out_*``, 4.0 ns on ``ring_*``) keep their values, because PLL jitter and the neighbours' time do not shrink with the period. The block's own share of the cycle therefore falls to 479 ps after the receive ports, 429 ps before the outputs and 423 ps after the transmit ports. The crossing bound stays under one ``clk_dp`` period, so a Gray pointer's bits and a handshake's held data still arrive within one receiving period, and the OCC's wait of eight cycles still covers the spread of ``scan_en``. The macro power estimates of the drop analysis scale with the clock to 2.2, 3.3 and 1.65 mW. The power goal is release 1.2's 60 mW at the same energy per sample. About 63.6 mW is expected before any upsizing: release 1.3's 32.8 mW of cell and memory Liberty power times 1.1, plus 27.5 mW of macro estimates.

Every ``clk_dp`` endpoint of release 1.3 with less than 91 ps of slack at SS, and every ``clk_tx`` endpoint with less than 111 ps, misses the grade. Timed at the new periods, the release 1.3 layout misses on 441 endpoints.

.. list-table:: release 1.3 layout at the grade's periods, ``func`` at SS
   :header-rows: 1

   * - unit
     - failing endpoints
     - worst slack
   * - filter multipliers, first stage (``basis_copy`` to ``partial_low`` and ``partial_high``)
     - 179
     - -66.2 ps
   * - filter, other stages
     - 46
     - -57.9 ps
   * - engine solver, gradient and their multipliers
     - 173
     - -52.8 ps
   * - basis generators (``clk_tx``)
     - 36
     - -76.4 ps
   * - correlation recursion (``u_eng.u_corr``)
     - 3
     - -41.2 ps
   * - pairing counters (``offset``, ``cnt_uncancelled``)
     - 4
     - -44.6 ps

Closure goes in this order, each step judged at placement. First the RTL, within the same cycles of the cycle table: work moves between existing stages, the basis byte is recoded for the multipliers in the cycle where it waits ahead of the operand copies (five partial-product rows in place of eight), final adders become prefix adders, counters and compares are split or precomputed, and the engine's paths are shortened. No stage is added on the receive path and no multicycle path is used. A change on the transmit side keeps every port cycle. The correlation recursion stays one cycle. Then threshold voltages (LVT, then SLVT within the 25% limit) and sizing, then placement and clocks, with the filter halves and the correlation group kept compact under their macros. Useful skew is allowed within the insertion and skew limits and is recorded where it is used. The floorplan stays unless a path report shows that a macro's place limits the grade.

The bench and its vectors, with the ECO 1 and ECO 2 bench patches, are those of release 1.3. Release 1.4 adds a bench patch that changes only the expected ``ID``, and runs every bench run at ``+period_ns=0.909``, which also sets the bench's ``clk_tx`` to 1.2207 times that period. The bench's time precision is 100 fs in release 1.4. At 1 ps the simulator rounds the 454.5 ps half period of ``clk_dp`` to 455 ps while ``clk_tx`` keeps its exact mean, and the FIFO gains a word every microsecond and overflows in the workload run. The project's own simulations use the same precision and run at the new periods where they have clocks of their own. The four-state reset simulation expects version byte 0x14.

Release 1.4 is a new layout from RTL, with the spare pool and the revision cells, against constraints of its own at the grade's periods. Its RTL is release 1.3's with the grade's patches. Releases 1.0 to 1.3 keep their constraints, build bit for bit and stay signed off by their own configurations. If the grade is missed after three different, well-founded attempts, the miss stays on the pending list with its best figure and cause, the release goes on from the best routed database, and the release notes say that it is not signed off at 1.1 GHz.

Compact outline
---------------

Release 1.5 is release 1.3 in a smaller outline, for an SoC floorplan that leaves the block a slot about a fifth smaller. Function, register map, ports and the edge of each interface, the twelve macros, the 1.0 GHz clocks and their constraints, the spare pool and the revision cells are those of release 1.3. So is every limit other than the die area, the power goal included (at most 60.0 mW on the workload run at SS, as for releases 1.2 and 1.3). Latency stays exactly 8 ``clk_dp`` cycles. ``ID`` reads 0x0A11_15nn.

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - release 1.5
     - release 1.3
   * - die
     - 197.100 x 132.840 um (26,182.8 um2)
     - 219.780 x 147.960 um (32,518.6 um2)
   * - core
     - 192.780 x 128.520 um
     - 215.460 x 143.640 um
   * - sites x rows
     - 3,570 x 476
     - 3,990 x 532
   * - die area goal
     - 26,182 to 26,183 um2
     - 32,518 to 32,519 um2
   * - starting utilization
     - 65.4% measured on the floorplan (about 65% estimated)
     - 52%
   * - standard cells over the free rows
     - about 60%
     - about 40%
   * - placement density target
     - 0.80
     - 0.70

The core keeps the margin of 2.16 um on each side, so the die is 192.780 + 4.320 = 197.100 um wide and 128.520 + 4.320 = 132.840 um tall. The core is exactly 3,570 sites of 0.054 um by 476 rows of 0.270 um, and 192.780 / 128.520 = 1.5. The die is 19.5% smaller than that of release 1.3.

The outline is set by the slot, not by a utilization. The scan-inserted cells of release 1.3 and the macros take about 16,100 um2, which is 52% of the release 1.3 core (30,948.7 um2) and 16,100 / 24,776.1 = 65% of the compact core. The figure measured on the compact floorplan is the one that the settings hold and the floorplan check compares.

The utilization of the whole core understates the load on the rows where standard cells can go. Release 1.3 places about 7,400 um2 of standard cells. Outside the macros, their halos and the soft-blocked capture channels the compact core keeps about 12,400 um2 of rows, so the same cells fill about 60% of them, against about 40% in release 1.3. The placement density of 0.70 was chosen at the lower load (run record Placement density and the correlation group), so it was set again in the floorplan trials of the chosen arrangement, with the density and the global-route overflow of each trial recorded. The first global route overflowed on 1,322 edges at 0.62, 210 at 0.70, 67 at 0.80 and 459 at 0.90, and 0.80 also gave the shortest wires, so release 1.5 places at 0.80.

Floorplan
~~~~~~~~~

The data flow and the edge of each interface are those of release 1.3, and the floorplan is laid out again for the smaller core rather than scaled. The transmit band and the FIFO stack stay at the west edge, the weight memories at the north edge either side of the receive and output column, and the filter halves under their weight memories. The floorplan script and the floorplan and scan check both read a settings variant for the compact outline, which holds the core, the measured starting utilization and the channel rule of the chosen capture arrangement. The check keeps its outline item, so a core of any other size fails it, for example the 193.104 x 128.790 um that the outline script gives at 65%. Releases 1.0 to 1.4 keep their settings.

The capture row of release 1.3 no longer fits. Eight memories at a step of 16.956 um take 135.6 um, and four channels of 16.16 um (a tapped row of 14 um and two halos of 1.08 um) take 64.6 um more, 200.3 um in all against a core 192.78 um wide. Two arrangements keep the A and B pin edges of each receive channel facing one channel:

- Four narrow channels. The 192.78 - 135.65 = 57.13 um left beside the memories gives four channels of 14.26 um on whole sites, with rows of about 12.1 um between the halos. Such rows are shorter than the 14 um below which a row beside a macro gets no tap cell, so the channel rule is derived again from the reach of the taps. The end taps of a 12.1 um row leave no cell more than about 6 um from a tap, half of the 12.5 um that the 25 um tap distance allows elsewhere.
- A stacked fourth pair. Three pairs keep the release 1.3 channels along the south edge, 6 x 16.956 + 3 x 16.16 = 150.2 um. The fourth pair is stacked at the east edge, 2 x 42.0 + 2.16 = 86.2 um tall, with both memories in R0 and their pin edges facing west into the core. The check must then accept the core west of the stack as the channel of that pair.

The arrangement was chosen by trial, each judged at placement and on its global routes before any detailed routing: the congestion map, the global-route overflow, the hold buffers at the memory inputs (about 740 a channel at five a pin were allowed for), the endpoints under +60 ps by class and the wire length. Release 1.5 uses the stacked fourth pair. Its first global route overflowed on a twelfth of the narrow channels' tracks with 7% less wire, and the channels keep the 14 um tap row of release 1.3. Every channel is 16.20 um wide (300 sites), at least 16.16 um between a pin edge and the macro that it faces. The east weight memory stands 0.43 um further west than the column rule puts it, so that it clears the stacked pair's channel by 16.21 um, and the receive column is 32.45 um wide. The trials are recorded in the run record Compact outline.

The core is 15.12 um shorter than that of release 1.3, and the whole difference falls on the middle band between the capture and the weight memories. The band shrinks from 53.0 um to 37.9 um, or 35.8 um between halos. The filter, the engine and the correlation group are placed as groups where the placed picture shows room, and their worst paths are compared with the path classes of release 1.3. The correlation fence is a square sized for 50% density, 31.2 um for the 486 um2 of the group in release 1.3. In a band of 35.8 um between halos that leaves 2.3 um on either side, so a fence clamped only to the core covers part of a macro once its centroid lies more than 2.3 um off the middle of the band. The fence is therefore clipped to the rows and placed where at least twice the group's area is free. The place stage reports the free area of the fence and stops when it is less than twice the group's area.

Each interface keeps its edge and its region. ``rx_*``, ``out_*`` and ``clk_dp`` (63 pins) lie on the north edge in the column between the weight memories, ``tx_*`` and ``clk_tx`` (31 pins) on the west edge beside the FIFO, and the ring, scan, reset, test and OCC pins with ``clk_ring`` (92 pins) at the west end of the south edge. Along each edge the pins keep the order of release 1.3. Their places come from a file generated for the compact outline, and the integration notes give the new pin table.

Power
~~~~~

The power grid keeps the layers, widths and pitches of release 1.3, the separate grid over each FIFO register file and the M8 and M9 mesh. The SoC's bumps keep their pitch of 43.2 um on each rail. Over a die of 197.1 x 132.84 um that gives about 15 VDD bumps (five columns in three rows) and 12 VSS bumps (four columns in three rows), against 20 and 15 over release 1.3.

The drop analysis is fed at the bumps of the compact die and nowhere else. The feed points of release 1.3 do not serve, because 89 of their 450 points lie outside the compact die and 10 more lie beyond the ends of the M9 straps. The compact outline therefore has a feed-point file of its own, written from its final DEF by the same feed-point script and included by the compact configuration alone. The feed points of releases 1.0 to 1.4 are not written again, so their drop figures stand as recorded. The integration notes give the compact bump table. The static drop stays limited to 3% per rail at SS. It is expected to rise a little, with the same current in less area.

Spare pool
~~~~~~~~~~

The clusters keep their contents and the 30 um reach, on a grid of 8 x 5 clusters set for the compact core. The pitches are 192.78 / 8 = 24.1 um and 128.52 / 5 = 25.7 um, so no point of a grid cell lies further than 17.6 um from the grid point at its centre. With the grid points that are dropped around the memories, the farthest standard cell is expected about 28 um from a cluster.

Verification and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~

About 47,000 placed cells are expected, as in release 1.3. Wire length should fall by about 10%, as the sides of the core do (192.78 / 215.46 = 0.89). Power should be at or a little under the 57.8 mW of release 1.3 and setup near its +24.8 ps. The capture channels and the middle band are where the layout is most likely to fall short.

Release 1.5 is a new layout from RTL, with the spare pool and the revision cells. Its RTL is release 1.3's with one more patch, which sets the revision byte to 0x15 (revision bit 1 back to its ``TIELO`` and bit 2 to its ``TIEHI``). It is synthesized against the constraints of release 1.3 and signed off by the compact configuration with the locked limits, in all three modes at SS, TT and FF, and by the project's checks. The bench and its vectors, with the ECO 1 and ECO 2 bench patches, are those of release 1.3. Release 1.5 adds a bench patch that changes only the expected ``ID``, and the four-state reset simulation expects version byte 0x15. Releases 1.0 to 1.4 keep building bit for bit and stay signed off by their own configurations. If the outline is still missed after three different, well-founded floorplans, the miss stays on the pending list with its best figure and cause, the release goes on from the best routed database in the compact outline, and the release notes say that it is not signed off.

One weight memory
-----------------

Release 1.6 is release 1.5 with its two weight memories merged into one, for an SoC that keeps the compact slot and wants less power from it. Function, register map, ports, pins, die and core, bumps, the 1.0 GHz clocks and their constraints, the capture and FIFO memories and their places, the spare pool and the revision cells are those of release 1.5. Latency stays exactly 8 ``clk_dp`` cycles, and every sample, weight read and weight write keeps the cycle that it has in release 1.5. ``ID`` reads 0x0A11_16nn.

Weight memory
~~~~~~~~~~~~~

At ``TAPS`` = 2 each ``fakeram7_64x256`` of release 1.5 holds 32 words of 96 bits, 19% of its 64 x 256 bits, and both memories are read on every paired cycle. Release 1.6 keeps the whole 192-bit word in one memory, so the block has 11 macros.

The weight memory unit (``alic_weight_mem``) keeps its ports, its slot arbitration, the valid bits, the gate enable and its read, ring and engine paths. Only its instantiation of the memory wrapper (``alic_ram_weight``) changes. The word fits one macro while 96 x ``TAPS`` is at most 256, so ``TAPS`` 1 and 2 use one wrapper instance on the whole word, and ``TAPS`` = 3 (288 bits) keeps the two instances of release 1.3 under new names.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - generate block
     - wrapper instances
     - macros
     - memory clock gates
   * - 1, 2
     - ``g_merged``
     - ``u_wmem.g_merged.u_ram``
     - ``u_wmem.g_merged.u_ram.u_macro``
     - ``u_wmem.g_merged.u_ram.u_clock_gate``
   * - 3
     - ``g_halves``
     - ``u_wmem.g_halves.u_ram_re``, ``u_wmem.g_halves.u_ram_im``
     - ``u_macro`` in each
     - ``u_clock_gate`` in each

The merged instance has one memory clock gate with the enable of release 1.2 (the macro's ``ce_in``), so 13 memory clock pins are gated in place of 14. The one macro takes both halves of a word in one write and gives both in one read. Both halves were already written together in release 1.3, so no write mask is needed.

The bit map is the wrapper's own (parameter ``HALVES`` = 2). Bit j of half h lies in column h x W + j, where W = 48 x ``TAPS`` is the width of a half. At ``TAPS`` = 2 the real half therefore lies in columns 0 to 95 and the imaginary half in columns 96 to 191, with weight k in columns 16k+15:16k and 96+16k+15:96+16k. Columns 192 to 255 are written with zeros and never read. The read pins lie along the macro's pin edge in column order at a pitch of 0.048 um, so the 16 bits of one weight, which are the operand of one multiplier group, leave the edge within 0.77 um, and each half within 4.6 um. The ring and the engine see the word of release 1.3 (Weight memory).

Limits and power
~~~~~~~~~~~~~~~~

Release 1.6 has a locked limits file of its own, which holds the limits of release 1.5 with a lower power goal. Power on the workload run at SS must be at most 54.0 mW. That is release 1.5's 57.8 mW less the statement's 3.0 mW estimate for one ``fakeram7_64x256`` and about 2.3 mW of that memory's Liberty power, with about 1.5 mW allowed for longer read wires and more buffering. The die area goal stays at 26,182 to 26,183 um2. The per-macro estimates stay the statement's, which for 8 capture, 1 weight and 2 FIFO memories come to 8 x 2.0 + 3.0 + 2 x 1.5 = 22.0 mW, against 25.0 mW for the 12 macros of release 1.5.

The expected figures below start from release 1.5's sign-off power report on the workload run at SS (run record Compact outline). They are expectations, and every figure through the memories is an estimate. The saving is the least certain of them, because the abstract view charges the merged macro's read like the read of one of the two, while a real macro that reads 192 columns draws more than one that reads 96.

.. list-table:: power by part, workload run at SS
   :header-rows: 1

   * - part
     - release 1.5, measured
     - release 1.6, expected
   * - capture memories (8)
     - 1.03 mW
     - 1.03 mW
   * - weight memories
     - 4.61 mW (2)
     - about 2.3 mW (1)
   * - FIFO memories (2)
     - 8.28 mW
     - 8.28 mW
   * - flops, clock tree and gates, other logic
     - 18.87 mW
     - about 18.9 mW
   * - spare pool
     - 0.02 mW
     - 0.02 mW
   * - per-macro estimate
     - 25.00 mW
     - 22.00 mW
   * - total
     - 57.81 mW
     - about 52.5 mW

Insertion (at most 350 ps), skew (at most 80 ps) and SLVT (at most 25% of cells) stay with the project's scripts.

Floorplan
~~~~~~~~~

The outline, the pin file, the bumps, the capture row with its stacked pair, the transmit band and the FIFO stack are those of release 1.5. The merged memory stands at one of release 1.5's two weight places on the north edge, with its pin edge facing the receive and output column, and the other place is left to standard cells.

The floorplan script and the floorplan and scan check both read a settings file of release 1.6 (``flow/wmem.tcl``). It holds release 1.5's core and channel rule, the measured starting utilization, the placement density target and correlation fence rule of release 1.6, and the weight arrangement. The settings of release 1.5 stay as they are, so release 1.5 keeps building bit for bit. The starting utilization is release 1.5's 65.4% less one memory of 1,556 um2 in the core of 24,776 um2, or 59%. The load on the rows falls more, because they are a smaller area than the core. The freed weight place, with the memory's halo, adds about 1,700 um2 of rows, so the rows outside the macros, their halos and the channels grow to about 14,100 um2 and carry about 52% standard cells, against about 60% in release 1.5. The placement density target of 0.80 and the fence rule were chosen at the higher load and are set again in the trials.

Two arrangements are tried:

- West place. The merged memory stands at the west place in MY, its pins facing east into the receive column. The correlation group moves into the freed east place, where release 1.5's imaginary weight memory stood (33.250 x 46.800 um at 128.736, 82.080 um), and its fence is centred there. In release 1.5 the only congestion of every trial lay along the top edge of the correlation fence, in the north-east corner beside that memory.
- East place. The merged memory stands at the east place in R0, its pins facing west. The freed west place takes the filter and pairing logic nearest the FIFO's read side.

Each trial is built through placement, the clock tree and global routing, and is judged before any detailed routing on the following, each against release 1.5's chosen trial at the same stage and density:

- the filter's first-stage class (``basis_copy`` to the partial products), which moves with the placement of the array,
- the weight read paths from the macro to the weight copies, a criterion of their own that the trial target reports, because the read has several hundred ps to spare after the macro's 218 ps and seldom sets a worst figure,
- the congestion map and the global-route overflow,
- the hold buffers at the macro's inputs,
- the wire length and the placed picture.

Wire is compared at one stage at a time. A trial is set against release 1.5's trial at the same density (407,295 um on the first global route at 0.80), and a final database against release 1.5's final database (326,716 um). The record also gives the final wire by net class for releases 1.3, 1.5 and 1.6. The arrangement is chosen by trial and recorded in the run record One weight memory.

Every script or file that names the two weight memories or counts twelve macros has a release 1.6 variant beside the old one, keyed on the weight arrangement of the settings or on the release. Releases 1.0 to 1.5 keep the old ones.

.. list-table::
   :header-rows: 1

   * - item
     - two weight memories
     - release 1.6
   * - weight placement in the floorplan script
     - ``u_ram_re`` in MY at the west place, ``u_ram_im`` in R0 at the east place
     - the merged memory at the place that the weight arrangement names, in MY at the west place and in R0 at the east place
   * - macro count in the floorplan and scan check
     - 12
     - 11
   * - weight edge rule in the check
     - each pin edge faces the column
     - the pin edge faces the column (east at the west place, west at the east place), and the memory stands on that side of the north pins
   * - congestion map
     - 12 macros
     - ``--macros 11``
   * - memory count of the view check
     - 12
     - 11
   * - trial target
     - ``make compact-trial`` (release 1.5)
     - ``make wmem-trial``, which also reports the weight read paths and the hold buffers at the macro's inputs
   * - pins
     - release 1.5's pin file
     - the same file, and ``make wmem-pins`` shows every pin of release 1.6's floorplan where that file puts it
   * - memory clock gate simulation
     - 14 pins, ``u_wmem.u_ram_re`` and ``u_ram_im``
     - 13 pins, ``u_wmem.g_merged.u_ram``
   * - mutant table
     - the gate mutant patch on ``u_ram_re``
     - a gate mutant patch on the merged instance
   * - planted weight orientation fault
     - the imaginary memory mirrored, in a fault file for the pair that releases 1.0 to 1.5 include
     - the merged memory mirrored, in release 1.6's fault file

Power grid
~~~~~~~~~~

The power grid, the separate grid over each FIFO register file and the M8 and M9 mesh are those of release 1.5, so the feed points are release 1.5's as well. ``make wmem-feed-points`` writes them again from release 1.6's final DEF by the same feed-point script and compares them with release 1.5's file, and the drop analysis of release 1.6 is fed from that file. The static drop stays limited to 3% per rail at SS.

Spare pool
~~~~~~~~~~

The clusters keep their contents and the 30 um reach, on a grid set for the free area of release 1.6, which the freed weight place enlarges. Every standard cell must lie within 30 um of a cluster on legal places.

Verification and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~

About 47,000 placed cells are expected, as in release 1.5. Setup is expected by path class against release 1.5's classes, not as one worst figure. The first-stage class of the filter (+28.0 ps on release 1.5's final database by the flow's timer) moves with the new placement of the array, and the weight read paths are judged apart from it. Timing through the memory is an estimate.

Release 1.6 is a new layout from RTL, with the spare pool and the revision cells, in the compact outline. Its RTL is release 1.3's with its patches, then a weight memory patch and a revision patch that sets the revision byte to 0x16 (from release 1.3, revision bit 0 back to its ``TIELO`` and bit 2 to its ``TIEHI``). It is synthesized against the constraints of release 1.3 and signed off by a configuration of its own with the locked limits, in all three modes at SS, TT and FF. The bench and its vectors, with the ECO 1 and ECO 2 bench patches, are those of release 1.3. Release 1.6 adds a bench patch that changes only the expected ``ID``, and must pass the patched bench on RTL and netlists. The mutants come from sign-off's draw on the release 1.6 RTL, and each survivor is answered by a test, as the gate mutant of release 1.2 was.

The project's checks of release 1.6 are:

- the scan shift simulation through all eight chains and the OCC simulation,
- the ``TAPS`` 1 and 3 simulations, which exercise the merged and the split memory,
- the four-state reset simulation, expecting version byte 0x16,
- insertion and skew, and the SLVT count,
- the memory clock gate simulation on 13 pins and the mute simulations,
- the FIFO level check,
- the floorplan and scan check with the spare pool and the revision cells,
- the pin and feed-point comparisons against release 1.5's files,
- the mutant answers.

Releases 1.0 to 1.5 keep building bit for bit and stay signed off by their own configurations. If 54.0 mW or timing is still missed after three different, well-founded attempts, the miss stays on the pending list with its best figure and cause, the release goes on from the best routed database, and the release notes say that release 1.6 is not signed off.
