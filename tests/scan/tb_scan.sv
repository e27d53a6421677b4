`timescale 1ps/1ps

module tb_scan;

  `include "scan_chains.svh"

  localparam int CHAINS = 8;
  localparam int PATTERN = 96;

  logic clk_dp = 1'b0;
  logic clk_tx = 1'b0;
  logic clk_ring = 1'b0;
  logic scan_clk = 1'b0;

  `include "clock_periods.svh"

  always begin
    #(dp_low) clk_dp = 1'b1;
    #(dp_high) clk_dp = 1'b0;
  end
  always begin
    #(tx_low) clk_tx = 1'b1;
    #(tx_high) clk_tx = 1'b0;
  end

  always #5000 clk_ring = ~clk_ring;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic rst_n = 1'b1;
  logic [7:0] scan_in = '0;

  logic out_valid;
  logic [1:0] out_chan;
  logic [13:0] out_i;
  logic [13:0] out_q;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic [7:0] scan_out;

  alic dut (
    .clk_dp        (clk_dp),
    .clk_tx        (clk_tx),
    .clk_ring      (clk_ring),
    .scan_clk      (scan_clk),
    .rst_dp_n      (rst_n),
    .rst_tx_n      (rst_n),
    .rst_ring_n    (rst_n),
    .rx_valid      (1'b0),
    .rx_chan       (2'd0),
    .rx_i          (14'd0),
    .rx_q          (14'd0),
    .out_valid     (out_valid),
    .out_chan      (out_chan),
    .out_i         (out_i),
    .out_q         (out_q),
    .tx_valid      (1'b0),
    .tx_chan       (2'd0),
    .tx_occ        (3'd0),
    .tx_i          (12'd0),
    .tx_q          (12'd0),
    .ring_in_valid (1'b0),
    .ring_in_data  (32'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .test_mode     (test_mode),
    .occ_enable    (2'b00),
    .occ_two_pulses(1'b0)
  );

  // a walking one, alternating bits, a fixed word and a run of ones, then zeros
  function automatic logic pattern_bit(input int index);
    logic [31:0] word;
    word = 32'hC3A5_96E1;
    if (index == 0) return 1'b1;
    if (index < 16) return 1'b0;
    if (index < 48) return index[0];
    if (index < 80) return word[index - 48];
    if (index < 88) return 1'b1;
    return 1'b0;
  endfunction

  // zeros flush whatever the functional clocks left in the chains before the pattern goes in
  int flush;
  int cycles;
  bit power_up;
  logic [7:0] observed [];

  function automatic logic stream_bit(input int index);
    return index < flush ? 1'b0 : pattern_bit(index - flush);
  endfunction

  initial begin
    int errors;
    int measured;
    logic expected;
    string lengths;

    check_periods("scan");

    flush = 16;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] + 16 > flush) flush = CHAIN_LENGTH[chain] + 16;
    end
    cycles = 2 * flush + PATTERN;
    observed = new[cycles + 1];

    // from power-up the controllers start in an unknown state with test_mode already high, and only a
    // 120 ns reset with the PLLs running comes before the first shift
    power_up = $test$plusargs("power_up");
    if (power_up) begin
      test_mode = 1'b1;
      scan_en = 1'b1;
      rst_n = 1'b0;
      #120000;
      rst_n = 1'b1;
      #10000;
    end else begin
      // the clock controllers take their select registers from functional mode, then settle on scan_clk
      #50000;
      test_mode = 1'b1;
      scan_en = !$test$plusargs("scan_en_low");
      #50000;
    end

    scan_in = {CHAINS{stream_bit(0)}};
    for (int edge_index = 1; edge_index <= cycles; edge_index++) begin
      #5000 scan_clk = 1'b1;
      #5000 scan_clk = 1'b0;
      observed[edge_index] = scan_out;
      scan_in = {CHAINS{stream_bit(edge_index)}};
    end

    errors = 0;
    lengths = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      int chain_errors;
      int first;
      measured = -1;
      for (int edge_index = flush; edge_index <= cycles && measured < 0; edge_index++) begin
        if ((observed[edge_index][chain] ^ CHAIN_INVERTS[chain]) === 1'b1) measured = edge_index - flush;
      end
      chain_errors = 0;
      // from power-up the first bit shifted in is checked as well
      first = power_up ? CHAIN_LENGTH[chain] : CHAIN_LENGTH[chain] + 1;
      for (int edge_index = first; edge_index <= flush + CHAIN_LENGTH[chain] + PATTERN; edge_index++) begin
        expected = stream_bit(edge_index - CHAIN_LENGTH[chain]) ^ CHAIN_INVERTS[chain];
        if (observed[edge_index][chain] !== expected) begin
          if (chain_errors < 4) begin
            $display("FAIL scan chain %0d: shift %0d gave %b, expected %b", chain, edge_index,
                     observed[edge_index][chain], expected);
          end
          chain_errors++;
        end
      end
      if (measured != CHAIN_LENGTH[chain]) begin
        $display("FAIL scan chain %0d: the walking one came out after %0d shifts, the netlist holds %0d flops", chain,
                 measured, CHAIN_LENGTH[chain]);
        chain_errors++;
      end
      $display("%s scan chain %0d: %0d flops, %0d shifts measured, %s at scan_out, %0d errors",
               chain_errors == 0 ? "ok  " : "FAIL", chain, CHAIN_LENGTH[chain], measured,
               CHAIN_INVERTS[chain] ? "inverted" : "not inverted", chain_errors);
      lengths = {lengths, $sformatf(" %0d", measured)};
      errors += chain_errors;
    end

    if (errors == 0) begin
      $display("PASS scan: %0d chains shifted at 100 MHz%s, lengths%s", CHAINS,
               power_up ? " from power-up in test mode" : "", lengths);
    end else begin
      $display("FAIL scan: %0d errors, lengths%s", errors, lengths);
      $fatal(1, "scan shift simulation failed");
    end
    $finish;
  end

endmodule
