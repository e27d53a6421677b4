Release 1.7: port repairs
=========================

Release 1.7 is release 1.6 with four defects repaired that were shown at the ports of ``alic``, and revision byte 0x17. Its RTL is release 1.6's patch stack with ``repair/rtl_repair.patch`` and ``repair/rtl_revision.patch``, and ``repair/bench.patch`` gives the bench its three new runs. Make builds it in ``build/repair/`` with release 1.6's flow, settings (``flow/wmem.tcl``), pins and spare pool, and ``signoff/alic_repair.toml`` signs it off against release 1.6's locked limits, ``signoff/alic_wmem.limits.toml``. The figures below come from the runs named with them.

Defects and repairs
-------------------

.. list-table::
   :header-rows: 1

   * - defect
     - cause
     - repair
     - test, release 1.6, release 1.7
   * - ring framing inverted after ``rst_ring_n``
     - ``in_valid`` was cleared for two ``clk_ring`` edges after the release and ``expect_data`` toggled on every word that passed, so a packet that straddled the end of the synchronized reset lost its header and kept its data word
     - the node keeps the valid bits of the two words taken after the release and, after the reset, starts the framing from their count, and a data word leaves only behind its header, so a packet whose header was dropped is dropped whole
     - ``ring_reset``: 62 errors (the data word of an ``ID`` read left as a header, and every later header taken as a data word), pass
   * - a command accepted as ``rst_dp_n`` asserts lost without ``CMD_STATUS`` bit 1
     - ``cmd_written && dp_in_reset`` stood in the branch that excludes ``cmd_written``, and the handshake raises no request when it is aborted in the cycle of its start
     - a command written while the data path is seen in reset sets bit 1 in the cycle that would raise its request
     - ``command_reset``: 5 of each kind lost (answered OK, bit 1 clear, not done), pass (11 reads, 11 commits and 10 engine commands flagged, one read and one commit done, none lost)
   * - a transmit gap stops cancellation or shifts its lag
     - the transmit front numbered accepted samples only, while pairing counts every valid receive sample
     - every ``clk_tx`` cycle from the first accepted sample takes a number, so a gap leaves numbers unused and pairing keeps the lag in time, each FIFO word carries its gap, and a receive pause beyond the stream's bound bridges the gaps that go with it
     - ``tx_gap``: 22 errors (resync for ever after 804 ns without ``TX_CTRL.enable``, cancellation 12 cycles off after a 12-cycle gap, no mismatch after a 14-cycle gap), pass
   * - OCC state undefined after a power-up in test mode
     - the controller's registers had no reset and only a PLL edge with ``test_mode`` low set them
     - the controller is held at rest while the synchronized ``scan_en`` is high, from any state, and an open gate closes one edge before the selects move
     - ``tb_occ_power_up``: 152 of 768 power-up cases fail; ``tb_scan`` with ``+power_up``: 7 of 8 chains unknown; both pass

Each new test was run on release 1.6's RTL with the revision byte 0x17 and failed there for the defect's reason, and on release 1.7's RTL, where it passes. The scan shift from power-up was run on release 1.6's placed netlist (seven chains out as X, because the controllers' registers stay unknown) and on release 1.7's.

Transmit numbering and the pauses of the bench
----------------------------------------------

The first trial numbered every ``clk_tx`` cycle from the transmit reset. The offset D then counted the cycles before the first sample, and the bench's D check of the ``workload`` run failed (D 8,259 read, 65,492 at the output). With the first accepted sample taking number 0, as before, that check passed, but the runs that stop both streams and start them again failed, because the bench's receive stream stops with the transmit stream and the pairing then waited through the gap for receive samples that never came: ``pair_errors`` (5,033 errors), ``adaptation`` (60), ``engine_race`` (2,008), ``mute`` (7,961), the memory clock gate simulation (81,419) and the TAPS simulation (362 at each width). The interface bounds the receive stream to 20 samples from 0.8192 a cycle, so such a stop is outside it, and release 1.7 takes a receive stream without a valid sample for 31 cycles as a pause of both streams, across which the gaps of the transmit stream are bridged and the pairing by sample count stays. The earlier runs then passed, but for ``mute`` and the gate simulation.

Those two had a transmit gap with the receive stream running. The engine block that both take from the bench gives each stream a budget of 1,024 samples, and the transmit budget runs out six ``clk_tx`` cycles before the receive stream's, after which the runs set both budgets to unlimited. Release 1.6 paired across that gap by sample count, which is the defect, and release 1.7 keeps it in time. A gap of six samples continues the channel order, so release 1.7 counts a mismatch and clears the weights there. From release 1.7 the ``mute`` run's block and the gate simulation keep both streams running through the block, and their checks are unchanged. The gate simulation's counts change by 25 edges at the weight and FIFO pins (``tb/README.rst``).

The mute bypass simulation then failed on ``PAIR_STATUS`` (0x15EB_0006 read, 0x0348_0006 expected), and the transmit gap test found the cause: the pause flag was set again in every cycle of the pause, so a word with a gap waiting at the head was bridged in every cycle. Each word is now bridged once, and a lock in the cycle of a bridge stores D against the bridged receive sequence.

The proof of sign-off mutant 97, which holds the OCC's PLL select on in test mode, failed on the first release 1.7 OCC. From a power-up state with the gate open, the rest moved the gate and both selects at one edge, so the PLL pulse of that edge reached the domain cut short, and whole with the mutant. The gate now closes one edge before the selects move, and the mutant is proved equal with the unchanged miter.

Layout
------

Release 1.7 is laid out anew by release 1.6's flow, with release 1.6's settings, pins and spare pool, so no trial was needed. Sign-off's slack check (``--only slack,electrical``) was run on each layout of the RTL as it stood.

.. list-table:: layouts of release 1.7, sign-off slack at SS and FF
   :header-rows: 1

   * - RTL
     - flow's setup and hold
     - sign-off setup, hold
   * - first repair (4e2c94d)
     - +20.0 ps, +11.7 ps
     - +26.3 ps, +11.6 ps
   * - gap bridged once, OCC gate closed first (2b5d62c, before the record run)
     - +25.1 ps, +10.1 ps
     - not run separately
   * - record run of 3353d5d
     - as 2b5d62c (the same RTL)
     - +31.5 ps, +10.8 ps

Release 1.7 against release 1.6
-------------------------------

The record run, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of 3353d5d with an empty ``build/``, gave SIGNOFF PASS on ``signoff/alic_repair.toml`` (28 checks passed, 20 planted faults caught, the lock not compared in that checkout), every own check and 132 of 132 view checks. The release run, ``signoff run signoff/alic_repair.toml --release -j 8`` on 0d77bd5 with the record build, gave SIGNOFF PASS with 30 checks passed, the lock, the record comparison (17 of 17) and all 30 planted faults. A record run of 2b5d62c before it stopped on sign-off's design check, which takes at most 12 bench runs and found 15, so the three new runs became cases of the runs of their subjects.

.. list-table:: record runs
   :header-rows: 1

   * - figure
     - release 1.7
     - release 1.6
   * - setup slack, SS
     - +31.5 ps
     - +32.9 ps
   * - hold slack, FF
     - +10.8 ps (func, shift and capture)
     - +7.7 ps (func)
   * - power on the workload at SS (estimate)
     - 52.73 mW
     - 52.50 mW
   * - ``clk_dp`` insertion and skew, SS / FF
     - 259.9 / 163.6 ps, 24.3 / 20.2 ps
     - 264.7 / 161.1 ps, 25.8 / 18.8 ps
   * - ``clk_tx`` insertion and skew, SS / FF
     - 194.7 / 118.2 ps, 22.6 / 12.9 ps
     - 182.4 / 112.4 ps, 18.1 / 16.3 ps
   * - SLVT share
     - 10.2%
     - 7.9%
   * - static drop, VDD / VSS
     - 1.50% / 1.46%
     - 1.50% / 1.46%
   * - synthesized cells, placed standard cells
     - 43,489, 47,192
     - 43,393, 47,072
   * - wire
     - 297,993 um
     - 296,833 um
   * - spare reach
     - 19.0 um
     - 19.6 um
   * - bench runs in sign-off's bench check
     - 67 s
     - 42 s

The repairs add 96 synthesized cells. The power rises by 0.23 mW, all of it in the logic, and the SLVT share by 2.3 points. Where the flow's repair placed the extra SLVT cells was not traced.

Not run or not checked
----------------------

- ``make signoff-1.6`` was not run whole after the ring framing fault moved to its own file and the gate simulation's stimulus changed. The gate simulation was run on release 1.6's RTL and passed with the counts of ``tb/README.rst``.
- The scan shift from a power-up in a random two-state start (``make scan-power-up-random-sim``) was run on seeds 1 to 9 of release 1.6 and 1.7's first repair, not on the final netlist, and is not an own check.
- Releases 1.0 to 1.5 were not rebuilt for release 1.7.
