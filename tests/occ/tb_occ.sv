`timescale 1ps/1ps

module tb_occ #(
  // a nonzero value makes the bench expect the wrong count, to show that it fails
  parameter int PULSE_ERROR = 0
);

  localparam realtime SCAN_HALF = 5000;

  `include "clock_periods.svh"

  logic clk_dp = 1'b0;
  logic clk_tx = 1'b0;
  logic clk_ring = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_dp_n = 1'b0;
  logic rst_tx_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b0;
  logic [1:0] occ_enable = 2'b00;
  logic occ_two_pulses = 1'b0;

  always begin
    #(dp_low) clk_dp = 1'b1;
    #(dp_high) clk_dp = 1'b0;
  end
  always begin
    #(tx_low) clk_tx = 1'b1;
    #(tx_high) clk_tx = 1'b0;
  end
  always #5000 clk_ring = ~clk_ring;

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
    .rst_dp_n      (rst_dp_n),
    .rst_tx_n      (rst_tx_n),
    .rst_ring_n    (rst_ring_n),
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
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .test_mode     (test_mode),
    .occ_enable    (occ_enable),
    .occ_two_pulses(occ_two_pulses)
  );

  // domain clocks as the registers see them
  wire domain_clock [2];
  assign domain_clock[0] = dut.u_occ_dp.clk_out;
  assign domain_clock[1] = dut.u_occ_tx.clk_out;

  string domain_name [2] = '{"clk_dp", "clk_tx"};
  realtime pll_high [2] = '{dp_high, tx_high};
  realtime pll_period [2] = '{dp_high + dp_low, tx_high + tx_low};

  int errors = 0;
  bit checking = 1'b0;
  bit in_capture = 1'b0;
  int rises [2] = '{0, 0};
  realtime rise_time [2];
  realtime previous_rise [2];

  task automatic fail(input string message);
    errors++;
    $display("FAIL at %s ps: %s", ps($realtime), message);
  endtask

  // edge monitors
  for (genvar d = 0; d < 2; d++) begin : g_monitor
    always @(posedge domain_clock[d]) begin
      if (checking && in_capture && rises[d] > 0 && !near($realtime - rise_time[d], pll_period[d])) begin
        fail($sformatf("%s pulses %s ps apart, not at full rate", domain_name[d], ps($realtime - rise_time[d])));
      end
      previous_rise[d] = rise_time[d];
      rise_time[d] = $realtime;
      rises[d]++;
    end

    always @(negedge domain_clock[d]) begin
      realtime width;
      realtime expected;
      width = $realtime - rise_time[d];
      expected = in_capture ? pll_high[d] : SCAN_HALF;
      if (checking && rises[d] > 0 && !near(width, expected)) begin
        fail($sformatf("%s pulse %s ps wide, expected %s ps", domain_name[d], ps(width), ps(expected)));
      end
    end
  end

  task automatic scan_pulse();
    scan_clk = 1'b1;
    #(SCAN_HALF);
    scan_clk = 1'b0;
    #(SCAN_HALF);
  endtask

  task automatic expect_shift(input int cycles, input string phase);
    int start [2];
    for (int d = 0; d < 2; d++) begin
      start[d] = rises[d];
    end
    repeat (cycles) begin
      scan_pulse();
    end
    for (int d = 0; d < 2; d++) begin
      if (rises[d] - start[d] != cycles) begin
        fail($sformatf("%s: %s saw %0d of %0d scan_clk edges", phase, domain_name[d], rises[d] - start[d], cycles));
      end
    end
  endtask

  task automatic capture(input int domain, input int pulses);
    int start [2];
    int expected;
    realtime edge_time;
    string label;
    label = $sformatf("%s with %0d pulse(s)", domain_name[domain], pulses);

    occ_enable = 2'b01 << domain;
    occ_two_pulses = pulses == 2;
    expect_shift(4, {label, ", shift before capture"});

    // Capture with scan_clk held low. The scan_en window and the 2 ns before the next scan_clk edge are the
    // tester's timing, which does not follow the PLL periods.
    #(SCAN_HALF);
    for (int d = 0; d < 2; d++) begin
      start[d] = rises[d];
      rises[d] = 0;
    end
    in_capture = 1'b1;
    scan_en = 1'b0;
    #60000;
    in_capture = 1'b0;
    for (int d = 0; d < 2; d++) begin
      expected = d == domain ? pulses + PULSE_ERROR : 0;
      if (rises[d] != expected) begin
        fail($sformatf("%s: %s got %0d capture pulses, expected %0d", label, domain_name[d], rises[d], expected));
      end
      rises[d] += start[d];
    end

    // first scan_clk edge 2 ns after scan_en rises
    scan_en = 1'b1;
    #2000;
    edge_time = $realtime;
    for (int d = 0; d < 2; d++) begin
      start[d] = rises[d];
    end
    scan_clk = 1'b1;
    #1;
    for (int d = 0; d < 2; d++) begin
      if (rises[d] != start[d] + 1 || !near(rise_time[d], edge_time)) begin
        fail($sformatf("%s: the scan_clk edge 2 ns after scan_en rose did not reach %s", label, domain_name[d]));
      end
    end
    #(SCAN_HALF - 1);
    scan_clk = 1'b0;
    #(SCAN_HALF);
    expect_shift(4, {label, ", shift after capture"});
    $display("%s: %0d errors so far", label, errors);
  endtask

  initial begin
    // a period that the simulator's precision cannot make would be checked against the wrong pulses
    if (!near(pll_period[0], 1000.0 * period_ns("dp_period_ns", 1.0)) ||
        !near(pll_period[1], 1000.0 * period_ns("tx_period_ns", 1.221))) begin
      fail($sformatf("clk_dp %s ps and clk_tx %s ps are not the periods asked for at this precision",
                     ps(pll_period[0]), ps(pll_period[1])));
    end
    $display("NOTE clk_dp %s ps, clk_tx %s ps (high %s ps)", ps(pll_period[0]), ps(pll_period[1]), ps(tx_high));

    #20000;
    test_mode = 1'b1;
    #20000;
    rst_dp_n = 1'b1;
    rst_tx_n = 1'b1;
    rst_ring_n = 1'b1;
    #10000;
    checking = 1'b1;

    for (int domain = 0; domain < 2; domain++) begin
      for (int pulses = 1; pulses <= 2; pulses++) begin
        capture(domain, pulses);
      end
    end

    // a disabled controller must stay on scan_clk through a capture window
    occ_enable = 2'b00;
    capture_none();

    if (errors == 0) begin
      $display("PASS occ: both controllers, one and two pulses");
    end else begin
      $display("FAIL occ: %0d errors", errors);
      $fatal(1, "occ simulation failed");
    end
    $finish;
  end

  task automatic capture_none();
    #(SCAN_HALF);
    for (int d = 0; d < 2; d++) begin
      rises[d] = 0;
    end
    in_capture = 1'b1;
    scan_en = 1'b0;
    #60000;
    in_capture = 1'b0;
    for (int d = 0; d < 2; d++) begin
      if (rises[d] != 0) begin
        fail($sformatf("no controller enabled: %s got %0d pulses", domain_name[d], rises[d]));
      end
    end
    scan_en = 1'b1;
    #2000;
    expect_shift(2, "no controller enabled, shift after capture");
  endtask

endmodule
