module occ_miter (
  input logic pll_clk,
  input logic scan_clk,
  input logic test_mode,
  input logic scan_en,
  input logic enable,
  input logic two_pulses
);

  logic clk_original;
  logic clk_mutant;

  alic_occ u_original (
    .pll_clk   (pll_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .enable    (enable),
    .two_pulses(two_pulses),
    .clk_out   (clk_original)
  );

  alic_occ_mutant u_mutant (
    .pll_clk   (pll_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .enable    (enable),
    .two_pulses(two_pulses),
    .clk_out   (clk_mutant)
  );

  // one step of the proof is one instant of time, so each input may move in any step
  logic clk_original_before = 1'b0;
  logic clk_mutant_before = 1'b0;
  logic pll_before = 1'b0;
  logic test_mode_before = 1'b0;
  logic [1:0] falls = 2'd2;
  logic moved;
  logic settling;

  assign moved = test_mode != test_mode_before;
  assign settling = moved || falls != 2'd2;

  always @($global_clock) begin
    clk_original_before <= clk_original;
    clk_mutant_before <= clk_mutant;
    pll_before <= pll_clk;
    test_mode_before <= test_mode;
    if (moved) begin
      falls <= 2'd0;
    end else if (pll_before && !pll_clk && falls != 2'd2) begin
      falls <= falls + 2'd1;
    end
  end

  // test_mode is static in a test: it never moves with a PLL rising edge or twice within two PLL falls,
  // and scan_clk stays low from a move until the second PLL fall after it
  always @* begin
    assume (!moved || (falls == 2'd2 && !(pll_clk && !pll_before)));
    assume (!settling || !scan_clk);
  end

  // the clk_tx domain has only rising-edge registers, so equal rising edges give equal behaviour
  always @* begin
    assert ((clk_original && !clk_original_before) == (clk_mutant && !clk_mutant_before));
  end

endmodule
