Second whole sign-off run
=========================

After the closure fixes the whole sign-off passed 27 checks, among them slack in all three modes at SS, TT and FF, clocks, crossings, electrical, DRC, LVS, static drop, coverage (lines and branches above 90%) and mutants. Two failed:

.. code-block:: text

   fail final/test=occ: fails from seed1, seed2, seed3, ones: BENCH FAIL: 54 errors in test occ, after:
        ERROR 256.100 ns: after shift: out_valid 0 out (1390, 5425), expected (291, -292)
   fail run: runs/signoff.csv has no row for alic: run once with --record, and commit it

The bench's ``occ`` run pulsed ``scan_clk`` with ``scan_en`` high and expected the receive pipeline to advance. In the RTL it does, but in the final netlist every flop is a scan flop and those pulses shift the chains. The run was rewritten to observe only what is the same in both: no shift pulses while ``scan_en`` is high, and pulses counted through state loaded beforehand. The record file is written by the final run with ``--record``.

The same round found that search could fail to lock again when only the receive stream paused, because one trim threshold let the trim run in step with the channel-0 samples. The search now trims with hysteresis, from above depth + 8 down to the depth.
