First whole sign-off run
========================

The first complete flow (synthesis to GDS in 71 s at 8 threads) was signed off in 19 minutes. 19 checks passed, among them size, structure, equivalence with the synthesized netlist, the RTL comparison, gate-level simulation, LVS, placement, routing and power. These failed:

.. code-block:: text

   fail setup/func/SS: -0.2372 ns, rx_q[2] to u_rx.s0_q[2]$_DFF_P_/D; 59 of 18637 endpoints miss
   fail hold/shift/FF: -0.046496 ns, u_ring.u_registers.wbuf[5][19]$_DFFE_PP_/QN to u_wmem.u_ram_im.u_macro/wd_in[83]; 184 of 18541 endpoints miss
   fail slew/func/TT: 82.933 ps (at most 60), u_eng.slot[0]$_DFFE_PP_/CLK; 177 of 8890 pins over
   fail port_buffers: 8 ports meet logic with no buffer or pad between
   fail reset/rst_dp_n: rst_dp_n reaches u_eng.u_clock_gate.u_cell.ENA, which is no flip-flop, ...
   fail rule/M7.W.2: 45 of 'Max. horizontal width of M7 : 640nm'
   fail rule/V6.S.1-2-3: 507 of 'Min. spacing between V6 : 45nm'
   fail drop/VDD: power.sources: ['M9', 8.36, 12.96] lies on no wire of VDD
   fail lines: 67.333 % (at least 90); branches: 56.632 % (at least 90)
   fail all: 43.333 % (at least 85), 13 of 30 mutants caught

Diagnosis:

- The input path held twenty hold buffers (about 700 ps). The stages after the clock tree read the constraints again without marking the tree as built, so the port delays were timed against an ideal clock, every input missed hold by the insertion delay, and repair filled the inputs with buffers.
- The flow repairs hold with the functional constraints only, where ``scan_en`` is held low, so scan paths and the crossings that become ``scan_clk`` paths in shift were never repaired.
- The engine's gated branch behind ``u_eng.u_clock_gate`` got no sized tree.
- The functional constraints did not hold ``test_mode`` at 0, so the reset synchronizers' test bypass carried the raw reset to every register.
- The grid's M6 to M7 via arrays were too dense and the M7 straps too wide for the kit's deck.
- The feed points in the sign-off configuration had been typed for an earlier outline.
- Only the workload run of the testbench was listed, which explains the low coverage and mutant scores.

The fixes follow in the next runs. The figures through the SRAM macros are estimates, because their views are abstract and typical only.
