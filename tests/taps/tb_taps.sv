`timescale 1ps/1ps

module tb_taps;

  logic clk_dp = 1'b0;
  logic clk_tx = 1'b0;
  logic clk_ring = 1'b0;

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
    check_periods("taps");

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
