`timescale 1ps/1ps

module tb_taps;

  logic clk_dp = 1'b0;
  logic clk_tx = 1'b0;
  logic clk_ring = 1'b0;

  // clk_dp and clk_tx periods in ns from the command line
  function automatic realtime period_ns(input string name, input realtime default_ns);
    realtime value;
    value = default_ns;
    void'($value$plusargs({name, "=%f"}, value));
    return value;
  endfunction

  // Each phase is a whole number of simulator steps, and the high phase is the shorter one where the period
  // has an odd number of them.
  function automatic realtime phase_ps(input realtime period, input bit high);
    realtime step;
    longint steps;
    step = 10.0 ** ($timeprecision - $timeunit);
    steps = longint'(period * 1000.0 / step);
    return high ? (steps / 2) * step : (steps - steps / 2) * step;
  endfunction

  realtime dp_high = phase_ps(period_ns("dp_period_ns", 1.0), 1'b1);
  realtime dp_low = phase_ps(period_ns("dp_period_ns", 1.0), 1'b0);
  realtime tx_high = phase_ps(period_ns("tx_period_ns", 1.221), 1'b1);
  realtime tx_low = phase_ps(period_ns("tx_period_ns", 1.221), 1'b0);

  always begin
    #(dp_low) clk_dp = 1'b1;
    #(dp_high) clk_dp = 1'b0;
  end
  always begin
    #(tx_low) clk_tx = 1'b1;
    #(tx_high) clk_tx = 1'b0;
  end

  always #5000 clk_ring = ~clk_ring;

  logic done_one;
  logic done_three;
  int errors_one;
  int errors_three;

  taps_bench #(.TAPS(1), .CASE("tests/cases/taps1")) u_taps1 (
    .clk_dp  (clk_dp),
    .clk_tx  (clk_tx),
    .clk_ring(clk_ring),
    .done    (done_one),
    .errors  (errors_one)
  );

  taps_bench #(.TAPS(3), .CASE("tests/cases/taps3")) u_taps3 (
    .clk_dp  (clk_dp),
    .clk_tx  (clk_tx),
    .clk_ring(clk_ring),
    .done    (done_three),
    .errors  (errors_three)
  );

  initial begin
    realtime dp_period;
    realtime tx_period;

    // a period that the simulator's precision cannot make fails at once
    dp_period = 1000.0 * period_ns("dp_period_ns", 1.0);
    tx_period = 1000.0 * period_ns("tx_period_ns", 1.221);
    if ($timeprecision < $timeunit) $timeformat(-12, 1, "", 0);
    $display("NOTE clk_dp %0.1f ps, clk_tx %0.1f ps", dp_high + dp_low, tx_high + tx_low);
    if (dp_high + dp_low - dp_period > 0.01 || dp_period - dp_high - dp_low > 0.01 ||
        tx_high + tx_low - tx_period > 0.01 || tx_period - tx_high - tx_low > 0.01) begin
      $display("FAIL taps: clk_dp %0.2f ps and clk_tx %0.2f ps are not whole steps of the simulator's precision",
               dp_period, tx_period);
      $fatal(1, "taps simulation clocks");
    end

    fork
      wait (done_one && done_three);
      #5ms;
    join_any
    if (!(done_one && done_three)) begin
      $display("FAIL taps: timed out");
      $fatal(1, "taps simulation timed out");
    end else if (errors_one + errors_three != 0) begin
      $display("FAIL taps: %0d errors at TAPS=1, %0d at TAPS=3", errors_one, errors_three);
      $fatal(1, "taps simulation failed");
    end else begin
      $display("PASS taps: TAPS=1 and TAPS=3 match the model");
    end
    $finish;
  end

endmodule
