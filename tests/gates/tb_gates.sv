`timescale 1ns/1ps

module tb_gates;
  import alic_tb_pkg::*;

  // one weight macro from release 1.6
`ifdef MERGED_WEIGHT_MEMORY
  localparam int WEIGHT_PINS = 1;
`else
  localparam int WEIGHT_PINS = 2;
`endif
  localparam int FIFO_PIN = 8 + WEIGHT_PINS;
  localparam int PINS = FIFO_PIN + 4;
  localparam int SHOWN = 3;
  localparam int BLOCKS = 4;

  alic_tb bench ();

  // each memory clock pin with its source clock and the enable of its macro
  logic [PINS-1:0] source_clk;
  logic [PINS-1:0] enable;
  logic [PINS-1:0] pin_clk;
  string pin_name[PINS];

`define GATE_PIN(INDEX, WRAPPER, SOURCE, ENABLE, PIN) \
  assign source_clk[INDEX] = bench.dut.WRAPPER.SOURCE; \
  assign enable[INDEX] = bench.dut.WRAPPER.u_macro.ENABLE; \
  assign pin_clk[INDEX] = bench.dut.WRAPPER.u_macro.PIN; \
  initial pin_name[INDEX] = `"WRAPPER.u_macro.PIN`";

  `GATE_PIN(0, u_cap.u_ram_a0, clk, ce_in, clk)
  `GATE_PIN(1, u_cap.u_ram_a1, clk, ce_in, clk)
  `GATE_PIN(2, u_cap.u_ram_a2, clk, ce_in, clk)
  `GATE_PIN(3, u_cap.u_ram_a3, clk, ce_in, clk)
  `GATE_PIN(4, u_cap.u_ram_b0, clk, ce_in, clk)
  `GATE_PIN(5, u_cap.u_ram_b1, clk, ce_in, clk)
  `GATE_PIN(6, u_cap.u_ram_b2, clk, ce_in, clk)
  `GATE_PIN(7, u_cap.u_ram_b3, clk, ce_in, clk)
`ifdef MERGED_WEIGHT_MEMORY
  `GATE_PIN(8, u_wmem.g_merged.u_ram, clk, ce_in, clk)
`else
  `GATE_PIN(8, u_wmem.u_ram_re, clk, ce_in, clk)
  `GATE_PIN(9, u_wmem.u_ram_im, clk, ce_in, clk)
`endif
  `GATE_PIN(FIFO_PIN, u_fifo.u_ram_lo, read_clk, ren_in, rclk)
  `GATE_PIN(FIFO_PIN + 1, u_fifo.u_ram_lo, write_clk, wen_in, wclk)
  `GATE_PIN(FIFO_PIN + 2, u_fifo.u_ram_hi, read_clk, ren_in, rclk)
  `GATE_PIN(FIFO_PIN + 3, u_fifo.u_ram_hi, write_clk, wen_in, wclk)

`undef GATE_PIN

  // checks start when the start-up resets are released
  bit active = 1'b0;
  realtime active_from = 0.0;

  initial begin
    wait (bench.rst_dp_n === 1'b1 && bench.rst_tx_n === 1'b1 && bench.rst_ring_n === 1'b1);
    active = 1'b1;
    active_from = $realtime;
  end

  int edges[PINS];
  int enabled_edges[PINS];
  int disabled_edges[PINS];
  int edges_while_disabled[PINS];
  int missing_edges[PINS];
  int extra_edges[PINS];

  initial begin
    for (int n = 0; n < PINS; n++) begin
      edges[n] = 0;
      enabled_edges[n] = 0;
      disabled_edges[n] = 0;
      edges_while_disabled[n] = 0;
      missing_edges[n] = 0;
      extra_edges[n] = 0;
    end
  end

  for (genvar n = 0; n < PINS; n++) begin : g_pin
    logic enable_taken;
    bit phase_checked = 1'b0;
    bit phase_enabled = 1'b0;
    realtime phase_start = 0.0;
    int phase_edges = 0;

    // Hold the enable in a latch that is open while the source clock is low. The macro's enable changes in the
    // time step of the edge that launches it, so a sample taken at that edge could already see the new value.
    always @(source_clk[n] or enable[n]) begin
      if (source_clk[n] === 1'b0) enable_taken = enable[n];
    end

    always @(posedge source_clk[n]) begin
      if (active) begin
        if (enable_taken === 1'b1) begin
          enabled_edges[n]++;
        end else begin
          disabled_edges[n]++;
        end
        phase_enabled = enable_taken === 1'b1;
        phase_checked = 1'b1;
        phase_start = $realtime;
      end
    end

    always @(posedge pin_clk[n]) begin
      if (active) begin
        edges[n]++;
        if (source_clk[n] === 1'b1) phase_edges++;
        if (source_clk[n] !== 1'b1 || enable_taken !== 1'b1) begin
          edges_while_disabled[n]++;
          if (edges_while_disabled[n] <= SHOWN) begin
            $error("%s: rising edge at %0.3f ns with the enable low", pin_name[n], $realtime);
          end
        end
      end
    end

    // the pin must follow every enabled source edge once, within the high phase of that edge
    always @(negedge source_clk[n]) begin
      if (phase_checked && phase_enabled && phase_edges == 0) begin
        missing_edges[n]++;
        if (missing_edges[n] <= SHOWN) begin
          $error("%s: enabled source edge at %0.3f ns did not reach the pin", pin_name[n], phase_start);
        end
      end
      if (phase_checked && phase_edges > 1) begin
        extra_edges[n]++;
        if (extra_edges[n] <= SHOWN) begin
          $error("%s: %0d rising edges in the source clock phase from %0.3f ns", pin_name[n], phase_edges,
                 phase_start);
        end
      end
      phase_edges = 0;
      phase_checked = 1'b0;
    end
  end

  // functional mode throughout
  int mode_errors = 0;

  always @(posedge bench.clk_dp) begin
    if (active && (bench.test_mode !== 1'b0 || bench.scan_en !== 1'b0)) begin
      mode_errors++;
      if (mode_errors == 1) $error("test_mode or scan_en not low at %0.3f ns", $realtime);
    end
  end

  // One engine block on each channel while the workload runs, so that every capture macro is written and
  // read. The bench's scoreboard is told of each new weight word, as its own runs do.
  int blocks_done = 0;
  int blocks_updated = 0;

  initial begin
    weights_t delta;
    weights_t expected_word;
    weights_t back;
    logic [4:0] address;
    int state;
    int first_rx;

    wait (bench.started);
    if (bench.test_name != "workload") $error("tb_gates runs the workload, not %s", bench.test_name);
    wait (bench.sb_strict);
    #2000.0;
    bench.engine.taps = bench.taps;
    for (int chan = 0; chan < BLOCKS; chan++) begin
      state = $urandom_range(7);
      address = 5'(chan * 8 + state);

      // Both streams run on through the block. The budgets of engine_block would stop the transmit stream a few
      // samples ahead of the receive stream, and from release 1.7 the block keeps the lag in time across such a
      // gap, not the pairing by sample count that the scoreboard holds.
      fork
        bench.engine_block(chan, state, first_rx, delta);
        begin
          wait (bench.tx_budget > 0);
          bench.tx_budget = -1;
          bench.rx_budget = -1;
        end
      join
      bench.traffic(1'b1);
      expected_word = bench.engine.updated ? add_weights(bench.sb_weight[address], delta, bench.taps) :
                                             bench.sb_weight[address];
      bench.sb_weight_next[address] = expected_word;
      bench.sb_valid_next[address] = 1'b1;
      bench.sb_has_next[address] = bench.engine.updated;
      bench.wait_engine();
      bench.traffic(1'b1);
      bench.read_weights(address, back);
      if (back !== expected_word) begin
        $error("engine block on channel %0d state %0d: weights %h, expected %h", chan, state, back, expected_word);
      end
      bench.settle_weights();
      $display("NOTE engine block on channel %0d state %0d done at %0.1f ns, word %s", chan, state, $realtime,
               bench.engine.updated ? "updated" : "left alone");
      blocks_done++;
      if (bench.engine.updated) blocks_updated++;
    end
  end

  // summary
  final begin
    int failed;
    failed = 0;
    $display("GATES checked from %0.1f to %0.1f ns, %0d engine blocks (%0d updated a word)", active_from, $realtime,
             blocks_done, blocks_updated);
    for (int n = 0; n < PINS; n++) begin
      $display("GATES %s: %0d edges seen, %0d enabled and %0d disabled source edges, ", pin_name[n], edges[n],
               enabled_edges[n], disabled_edges[n], "%0d edges with the enable low, %0d missing, %0d extra",
               edges_while_disabled[n], missing_edges[n], extra_edges[n]);
      if (edges_while_disabled[n] > 0 || missing_edges[n] > 0 || extra_edges[n] > 0) begin
        $error("%s: %0d edges with the enable low, %0d enabled source edges missing, %0d extra edges", pin_name[n],
               edges_while_disabled[n], missing_edges[n], extra_edges[n]);
        failed++;
      end else if (enabled_edges[n] == 0 || disabled_edges[n] == 0) begin
        $error("%s: %0d enabled and %0d disabled source edges, the run must give both", pin_name[n],
               enabled_edges[n], disabled_edges[n]);
        failed++;
      end
    end
    if (!active) begin
      $error("the start-up resets were never released");
      failed++;
    end
    if (mode_errors > 0) failed++;
    if (blocks_done != BLOCKS) begin
      $error("%0d of %0d engine blocks finished before the run ended", blocks_done, BLOCKS);
      failed++;
    end
    if (bench.errors != 0) begin
      $error("the bench counted %0d errors", bench.errors);
      failed++;
    end
    if (failed == 0) begin
      $display("GATE SIM PASS: %0d memory clock pins, every enabled source edge passed and none with the enable low",
               PINS);
    end else begin
      $error("GATE SIM FAIL: %0d checks failed", failed);
    end
  end

endmodule
