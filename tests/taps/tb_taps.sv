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

  // From release 1.6 the weight word sits in one macro while it fits, so TAPS=1 must run on the merged instance
  // and TAPS=3 on the two halves. Each macro must be written and read, or the run proves nothing about it.
`ifdef MERGED_WEIGHT_MEMORY
  localparam int MACROS = 3;
  int macro_writes[MACROS] = '{default: 0};
  int macro_reads[MACROS] = '{default: 0};
  string macro_name[MACROS] = '{"TAPS=1 u_wmem.g_merged.u_ram", "TAPS=3 u_wmem.g_halves.u_ram_re",
                                "TAPS=3 u_wmem.g_halves.u_ram_im"};

  // enables are stable at the falling edge and act at the next rising one
`define COUNT_ACCESSES(INDEX, MACRO) \
  always @(negedge clk_dp) begin \
    if (MACRO.ce_in === 1'b1 && MACRO.we_in === 1'b1) macro_writes[INDEX]++; \
    if (MACRO.ce_in === 1'b1 && MACRO.we_in === 1'b0) macro_reads[INDEX]++; \
  end

  `COUNT_ACCESSES(0, u_taps1.dut.u_wmem.g_merged.u_ram.u_macro)
  `COUNT_ACCESSES(1, u_taps3.dut.u_wmem.g_halves.u_ram_re.u_macro)
  `COUNT_ACCESSES(2, u_taps3.dut.u_wmem.g_halves.u_ram_im.u_macro)

`undef COUNT_ACCESSES
`endif

  function automatic int unused_macros();
    int unused = 0;
`ifdef MERGED_WEIGHT_MEMORY
    for (int n = 0; n < MACROS; n++) begin
      $display("%s: %0d writes, %0d reads", macro_name[n], macro_writes[n], macro_reads[n]);
      if (macro_writes[n] == 0 || macro_reads[n] == 0) begin
        $display("FAIL taps: %s not both written and read", macro_name[n]);
        unused++;
      end
    end
`endif
    return unused;
  endfunction

  initial begin
    check_periods("taps");

    fork
      wait (done_one && done_three);
      #5ms;
    join_any
    if (!(done_one && done_three)) begin
      $display("FAIL taps: timed out");
      $fatal(1, "taps simulation timed out");
    end else if (unused_macros() != 0) begin
      $fatal(1, "taps simulation left a weight macro unused");
    end else if (errors_one + errors_three != 0) begin
      $display("FAIL taps: %0d errors at TAPS=1, %0d at TAPS=3", errors_one, errors_three);
      $fatal(1, "taps simulation failed");
    end else begin
      $display("PASS taps: TAPS=1 and TAPS=3 match the model");
    end
    $finish;
  end

endmodule
