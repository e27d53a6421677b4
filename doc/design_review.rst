Design review
=============

The plan was reviewed against the statement of work before design work started, by reviewers who had no part in it, and a second time later by reading the plan and the requirements. The per-channel mute of release 1.1, the memory clock gates of release 1.2, the spare and revision cells of release 1.3, the 1.1 GHz speed grade of release 1.4, the compact outline of release 1.5 and the one weight memory of release 1.6 were reviewed the same way. Each finding below is a failing case that was shown, the fix taken, and the test or run that covers it. Bench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The transmit stream starts first and fills the FIFO in 78 ns, so the read side pairs at a lag of up to 64 words, which the 2-bit tag check cannot see because 64 is a multiple of 4. After a transmit reset alone the lag comes back about 20 words off.
     - serious
     - A pairing depth register and the search rule (discard to a channel-0 head, wait for the depth and a channel-0 receive sample). Restarts after underflow, overflow or a mismatch go through sequence numbers (see R2-1), and every cause is counted.
     - bench ``start_order`` and ``pair_errors``
   * - DR-2
     - 82% of 1.0 GHz is 820 MS/s against 819.2 MS/s of transmit, so a FIFO at 32 words empties after 40 us.
     - serious
     - Receive valid on 1,024 of every 1,250 cycles, both PLLs on one reference.
     - bench ``workload`` (100,000 cycles, no restart, ``FIGURE throughput_msps``)
   * - DR-3
     - Two back-to-back samples: the second one's weights arrive a cycle late when read ahead from the head word, and an engine read in an idle slot can replace held weights.
     - serious
     - The weights are read in the cycle after the pop with the popped word's address, and the basis word waits one cycle. Latency is 8 cycles.
     - bench ``weight_switch``
   * - DR-4
     - Port wire, gate, glitch-free OR and bypass multiplexer and a 260 ps tree add up to 360 ps, over the 350 ps insertion limit.
     - serious
     - The functional bypass is folded into the glitch-free multiplexer, so every mode passes two SLVT cells (about 55 ps). The port wire has its own budget line and a trial tree is built before RTL freeze.
     - insertion and skew script on every tree
   * - DR-5
     - Every macro has its pins on one vertical M4 edge. MY keeps them vertical, so north weight macros cannot face south, and R90 misaligns the supply stripes.
     - serious
     - R0 and MY only. The weight macros flank a central column with their pin edges facing it, and the FIFO write side reaches its macros over them on M5 to M7.
     - floorplan check in CI, congestion map at global route
   * - DR-6
     - The OCC's counter and synchronizer are clocked about 280 ps before the tree's registers, so a skew figure over every register misses the limit in every run.
     - serious
     - Skew and insertion are measured over the sinks behind the OCC output. The OCC's own registers are left out, and their path into the gate is timed as a gating check.
     - insertion and skew script, which prints its sink set
   * - DR-7
     - With ``scan_en`` on the OCC gate's test enable, the gate opens while the multiplexer still selects the PLL clock. If the switch back waits for the ``scan_en`` synchronizer, a tester edge soon after ``scan_en`` rises misses this domain.
     - serious
     - The OCC gate's test enable is tied low, and the multiplexer switches back right after the last pulse while ``scan_clk`` is low. The least time that ``scan_en`` stays low is specified.
     - OCC simulation (both OCCs, one and two pulses), bench ``occ``
   * - DR-8
     - The data-path side raises a status handshake, its reset then clears the held word and the ring samples the cleared word. After a data-path reset alone, ring reads still show written values. A write to a domain in reset waits and is applied later.
     - serious
     - The ring node sees each domain's reset, answers an access to a domain in reset with an error without accepting it, discards status captured during that reset, and sends the configuration again after it.
     - bench ``resets``, ``reset_sweep`` and ``ring``
   * - DR-9
     - With the weights read ahead, a write to a held head's address was seen by some later samples and not by others.
     - minor
     - The read order of DR-3. A write is seen by every sample whose read follows it at the macro port.
     - bench ``weight_switch``
   * - DR-10
     - A four-entry delay line holds only the previous term per channel, and the first entry of a captured block has no captured predecessor.
     - minor
     - A delay line of 4 x (TAPS - 1) entries per branch. The engine skips the first TAPS - 1 entries of a block for the later taps.
     - simulations at TAPS 1 and 3 against the model, bench ``adaptation``
   * - DR-11
     - About 890 macro inputs with 50 ps of hold at both corners take about 4,400 buffers, 9% more than the size estimate.
     - minor
     - The size estimate carries 6,500 placed buffers, ``TAPS`` is chosen from the placed count, and the capture channels are sized for the buffers.
     - placed cell count at the first placement and after the first tree
   * - DR-12
     - In shift ``scan_en`` may take almost a scan period to reach a scan enable, so an enable can still be shifting at the launch pulse, and no mode reports it.
     - minor
     - In ``shift`` a maximum delay of 1.0 ns from ``scan_en`` to every scan enable and clock-gate test enable, with its reason. The OCC waits longer than that.
     - sign-off timing in ``shift``
   * - DR-13
     - No reset clears the weight macros, so the first paired samples are cancelled with arbitrary weights.
     - minor
     - A valid bit per weight word, cleared by ``rst_dp_n`` and set by a ring write. Samples with an invalid word pass uncancelled and the engine leaves the word alone.
     - bench ``weight_switch``
   * - DR-14
     - The 36-bit shift, subtract and accumulate of the correlation update needs 870 to 970 ps in RVT at SS.
     - minor
     - LVT and SLVT are allowed on that path and the unit is placed as one group.
     - placed timing at SS, worst path of the correlation update

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - Pairing locks at lag L and the weights are learned there. A later restart by the depth rule just misses a channel-0 sample and locks four words later, so the valid weights are applied at lag L + 4 and add distortion.
     - serious
     - Every transmit word carries a 16-bit sequence number, dropped words included. The lock stores the offset between the two sequences and every later restart pairs at that offset. A transmit reset or a tag mismatch drops the offset and clears every weight valid bit.
     - bench ``pair_errors`` (offset read before and after underflow and overflow)
   * - R2-2
     - A foreign reset, asserted asynchronously, is used as data by the domain that sees it. Near a clock edge one flop sees it and another does not, leaving a request pending after an error answer, or corrupting one receive sample.
     - serious
     - Two plain synchronizer flops follow the asynchronous capture before any live logic uses a foreign reset. Each FIFO side freezes its pointer for 8 cycles before clearing it, so the other side has stopped first. The minimum reset length covers this.
     - bench ``resets`` and ``reset_sweep`` (reset swept across a handshake), crossing check
   * - R2-3
     - The only rule on ``rx_valid`` was 1,024 valid cycles in 1,250. A burst of 1,024 followed by 226 idle cycles overflows the FIFO after 39 idle cycles and underflows during the burst.
     - serious
     - The interface limits the running deviation of the valid count from 0.8192 a cycle to 20 samples, derived from the FIFO margin of 26 words after synchronizer and head-register delay.
     - bench ``load_limit`` (at +20 and -20, and beyond)
   * - R2-4
     - A 192-bit weight word written 32 bits at a time becomes valid after the first part. An engine read-modify-write around a ring write also loses the ring's word.
     - serious
     - The ring fills holding registers and commits the whole word in one idle slot, and only then sets the valid bit. An engine write-back to a word that the ring wrote after the engine's read is dropped and counted.
     - bench ``weight_switch``, ``engine_race`` and ``ring``

Per-channel mute (release 1.1)
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M-1
     - The mute is applied at the output register, and capture macro B takes the output register, so a muted channel captures e = rx. With adaptation on, each block of that channel adds about one whole leakage model to its weights, and after the unmute the channel is worse than uncancelled.
     - serious
     - A residual register beside the output register, loaded as the output register of release 1.0, feeds macro B. The mute acts only in the output register's select, and the captured residual is specified as the release 1.0 output value whatever the mute.
     - bench ``mute`` (captured residuals and weights of the muted channel unchanged by the mute), model unit tests of the mute
   * - M-2
     - A muted channel with valid weights is counted in ``CNT_UNCANCELLED`` on every sample. One channel carries 0.8192 / 4 = 0.2048 samples per ns, so the 16-bit counter wraps every 65,536 / 0.2048 = 320,000 ns (320 us) and no longer shows the other channels' misses.
     - minor
     - Muted samples are never counted, neither unpaired nor without a valid weight word.
     - bench ``mute``, model unit tests of the mute
   * - M-3
     - A mute and an unmute of one channel in consecutive packets while a transfer of the configuration bundle is in flight are both answered OK, and the channel is never muted.
     - minor
     - Writes made during a transfer merge into the next one. The interface states this outcome among the requests that meet, with the least time (200 ns) that a mute bit must stay set to be certain to act.
     - bench ``mute``

Memory clock gates (release 1.2)
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L-1
     - A gate only repeats its macro's enable, so a gate held open (its enable tied high, or its test enable inverted in ``func``) changes no port and no register. No run of the testbench kills such a mutant, and the saving is lost without any test failing.
     - serious
     - An own simulation of workload traffic and engine blocks counts, at each of the 14 memory clock pins in ``func``, every rising edge with the macro's enable low and fails on any, and checks that every edge with the enable high still arrives. It is seen to fail on a gate with its enable tied high. The gates stay in the mutant draw.
     - gate simulation (``make gate-sim``), planted fault ``gate_enable_high``
   * - L-2
     - The saving rests on the power report of release 1.1, whose breakdown is only in the analysis's own files, so a reader cannot tell what the gates can remove and what no gate removes.
     - minor
     - The release record restates the breakdown from the sign-off power report before and after the change: each memory kind, the flops, the tree and the leakage, with the 1.9 mW of memory leakage and non-clock pin switching that no gate removes.
     - release 1.2 record (power before and after)

Spare cells and revision (release 1.3)
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S-1
     - A spare flop with its clock pin on a ``TIELO`` has no clock in any mode. Timing lists it as an unclocked register, so the constraint check of sign-off fails in ``func``, ``shift`` and ``capture`` on every cluster, and in the early run of CI as well. Left off the chains, the flop would also add an exception to the Test section's list of flops off the chains.
     - serious
     - Each spare flop is clocked from its region's clock as an ordinary sink of the tree, with its data input tied low, and is stitched into a chain like every other flop.
     - sign-off of the base in all three modes, floorplan and scan check (spare flops on the tree and in the chains)
   * - S-2
     - Bits 9 and 12 of ``ID`` are 0 and synthesis folds them away, and the read data merges into the D pins of ``ring_out_data``, which also carry the packets for other nodes. A spare gate that sets a bit on address 0 alone changes the data word of a foreign packet after a header that leaves the address at 0 (0xcafe_f00d passes as 0xcafe_f20d). The correct read-select term takes about eleven two-input operations, more than one cluster holds.
     - serious
     - Bits 15:8 of ``ID`` come from revision cells, a kept ``TIEHI`` and ``TIELO`` per bit, and ECO 2 moves the nets of two bits from one tie to the other.
     - bench ``ring`` (foreign packet in a burst, ``ID`` reads) on the release 1.3 RTL and netlists with the ECO 2 bench patch
   * - S-3
     - An incremental global and detailed route of the routed database also moves neighbouring nets and clock trunks on M5 to M7, so a frozen list of untouched layers either fails or holds only M8 and M9.
     - serious
     - The changed nets are routed in a session of their own with every other net held and the new wiring kept to the lowest layers. The ECO configuration lists every untouched layer, holds cells added, removed, moved and resized at 0, and holds the rerouted nets to the changed bits' own.
     - sign-off's frozen check on the ECO 2 database
   * - S-4
     - The four-state reset simulation expects ``ID`` = 0x0A11_0100 plus ``TAPS``, so it fails on release 1.3, and a new constant would break releases 1.0 to 1.2.
     - minor
     - Make passes the expected version byte of each release to the simulation.
     - four-state simulation in the sign-off of every release

1.1 GHz speed grade (release 1.4)
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F-1
     - At a time precision of 1 ps the bench's ``clk_dp`` at ``+period_ns=0.909`` has half periods of 455 ps, while ``clk_tx`` keeps its exact mean of 1.1096 ns. Words are written at 901.21 MS/s and read at 900.22 MS/s, so the FIFO gains about a word a microsecond and overflows 24 to 32 us after lock, and the workload run fails on its overflow and restart counters on RTL and netlists. The throughput figure still reads 901.2, because the bench computes it from ``period_ns``.
     - serious
     - The design description of release 1.4 gives the bench a precision of 100 fs, and the own simulations use the same.
     - bench ``workload`` at 0.909 ns, with its counters and the final FIFO level in the release 1.4 record
   * - F-2
     - Radix-4 recoding of the 16-bit weight gives the same eight rows as the AND array over the 8-bit basis byte, so it gains nothing on the first filter stage, whose paths start at ``basis_copy``, and adds 192 flops.
     - minor
     - The basis byte is recoded in the cycle where the basis word waits ahead of its copy register (five rows), and the final adders become prefix adders.
     - placed path record before and after each RTL change
   * - F-3
     - A grade still missed after three attempts would leave no release, where a missed figure should stay on the pending list and the hand-off go on.
     - minor
     - The plan keeps a missed grade on the pending list with its best figure and cause and releases from the best routed database, saying so in the release notes.
     - none; the release notes and the pending list, if it happens

Compact outline (release 1.5)
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C-1
     - Every sign-off configuration reads the one feed-point file, written from the 219.78 x 147.96 um layout. On the 197.10 x 132.84 um die 89 of its 450 points lie outside the die and 10 more beyond the ends of the M9 straps, so the compact drop check either fails or feeds the mesh where the SoC has no bump. Writing that file again from the compact layout would change the drop figures of releases 1.0 to 1.4.
     - serious
     - The compact outline has a feed-point file of its own, written from its final DEF by the same script and included only by its configuration. The integration notes give its bump table, about 15 VDD and 12 VSS bumps at the same pitch.
     - sign-off's drop check on the compact build, with a feed-point fault planted on it, and on release 1.3 unchanged afterwards
   * - C-2
     - The floorplan and scan check reads the settings of release 1.3, so it expects 52% starting utilization against about 65%, channels of 16.16 um between facing capture pin edges, and no stacked pair. A new core given to the flow through the trial override turns the outline item off, so the 193.104 x 128.790 um core that the outline script gives at 65% (26,279 um2 of die) would pass CI and fail only the die area goal of the full sign-off.
     - serious
     - A settings variant for the compact outline, read by both the floorplan script and the check, holds the core, the measured starting utilization and the channel rule of the chosen arrangement. The outline item stays on.
     - floorplan and scan check on the compact floorplan in CI, and the planted fault ``floorplan_compact_core``, which stretches the rows to the 193.104 x 128.790 um core and fails it
   * - C-3
     - Counted as release 1.3 counts its rows (placed cells over the rows outside the macros, their halos and the capture channels, about 40%), the compact rows carry about 60%, far more than the utilization of the whole core suggests, and the placement density was chosen at the lower load.
     - minor
     - The specification states the row density of about 60%, and the floorplan trials set the placement density again.
     - run record Release 1.5: the compact outline (density, global-route overflow and congestion map of each floorplan trial)
   * - C-4
     - The correlation fence is a square sized for 50% density and clamped only to the core. The compact middle band is 35.8 um between halos, so a centroid a little off the band's middle puts the fence over a macro and crowds the group.
     - minor
     - The fence is clipped to the rows and placed where at least twice the group's area is free.
     - place stage, which reports the fence's free area and stops below twice the group's area

One weight memory (release 1.6)
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W-1
     - The floorplan script looks up the weight memories as ``u_wmem/u_ram_re`` and ``u_wmem/u_ram_im`` and stops with "no fakeram7_64x256 instance matches \*u_wmem/u_ram_im/\*". The congestion map of a trial exits unless 12 macros are placed. The floorplan and scan check wants the west weight memory's pins facing east and the east one's facing west, so it fails one merged memory at the east place. The gate mutant patch (mutant 9) edits ``u_ram_re`` and no longer applies, and the planted orientation fault mirrors ``u_ram_im``, so a release run of release 1.6 with release 1.5's fault files fails.
     - serious
     - Each of these has a release 1.6 variant beside the old one, keyed on the weight arrangement or the release: the weight placement, the macro count and edge rule of the check, the congestion map (11 macros), the trial target, a gate mutant patch for the merged instance, and an orientation fault on the merged memory in release 1.6's fault file. The view check's memory count (12) was found by the first view check of release 1.6 and has its variant too. The pair's orientation fault moves to a fault file of its own that releases 1.0 to 1.5 include.
     - a floorplan trial with its congestion map at each weight place (``make wmem-trial``), the planted faults of the release run, among them ``floorplan_merged_orientation``, and ``make mutants`` on release 1.6
   * - W-2
     - Laid out with release 1.5's settings, the check expects 65% starting utilization against about 59%, more than its tolerance of two points, and 12 macros. Setting the density and the fence rule again in that file would move release 1.5's placement and break its bit-for-bit build. The freed place also adds about 1,700 um2 of rows, so the rows carry about 52% standard cells, not the 59% that the utilization suggests.
     - serious
     - Release 1.6 has a settings file of its own, read by the floorplan script and the check, with release 1.5's core and channel rule, about 59% starting utilization, its own density target and fence rule, and the weight arrangement. The specification states the row load of about 52%.
     - the floorplan and scan check on release 1.6, seen to fail with release 1.5's settings by the planted fault ``floorplan_wmem_settings``, and release 1.5's final DEF and GDS unchanged
   * - W-3
     - The weight memory unit instantiates the wrapper twice, once on the real and once on the imaginary half of the word, so no change inside the wrapper can put both halves in one macro.
     - serious
     - The patch also changes the unit's instantiation to one instance (``u_ram``) on the 192-bit word while the word fits one macro, and keeps two instances at ``TAPS`` = 3. Ports, arbitration, valid bits and gate enable stay. The mutants are drawn from the release 1.6 RTL.
     - the locked bench with release 1.6's bench patches on its RTL and netlists, the ``TAPS`` 1 and 3 simulations, and the mutant answers
   * - W-4
     - The weight read ends at the weight copies with several hundred ps to spare, while the worst first-stage class (+28 ps) runs from ``basis_copy`` into the multipliers. A read path 100 ps longer changes no worst figure, and the array's new placement is what moves it, so a setup expectation tied to the read path judges the wrong paths.
     - minor
     - Setup is expected by path class against release 1.5's classes, and the weight read paths are judged as a criterion of their own, reported by the trial target.
     - the path classes of each trial and of the final database against release 1.5's
   * - W-5
     - Release 1.5's chosen trial gave 407,295 um of wire on its global routes and its final database 326,716 um, so a trial set beside the final figure looks 25% longer. A table of release 1.6 against release 1.5 alone also cannot tell where release 1.5's 4.3% over release 1.3 came from.
     - minor
     - Trials are compared with release 1.5's trial at the same density, and final databases with final databases. The final wire is given by net class for releases 1.3, 1.5 and 1.6.
     - the wire table of the run record One weight memory
