`timescale 1ns/100fs

module tb_fifo_counters;

  // 64 macro words, the macro output register and the head register
  localparam int DEPTH = 66;
  localparam int FIRST_OVERFLOWS = 300;
  localparam realtime DP_PERIOD = 0.909;
  localparam realtime TX_PERIOD = 1.1097;

  logic clk_tx = 1'b0;
  logic clk_dp = 1'b0;

  always #(TX_PERIOD / 2) clk_tx = ~clk_tx;
  always #(DP_PERIOD / 2) clk_dp = ~clk_dp;

  // each domain's own reset comes from the top's synchronizer
  logic rst_tx_n = 1'b1;
  logic rst_dp_n = 1'b1;
  logic tx_reset_n;
  logic dp_reset_n;
  logic rst_tx;
  logic rst_dp;

  alic_reset_sync u_tx_reset (.clk(clk_tx), .rst_in_n(rst_tx_n), .test_mode(1'b0), .rst_out_n(tx_reset_n));
  alic_reset_sync u_dp_reset (.clk(clk_dp), .rst_in_n(rst_dp_n), .test_mode(1'b0), .rst_out_n(dp_reset_n));

  assign rst_tx = !tx_reset_n;
  assign rst_dp = !dp_reset_n;

  logic         push = 1'b0;
  logic [127:0] push_word = '0;
  logic         push_ready;
  logic [15:0]  cnt_overflow;
  logic         pop = 1'b0;
  logic         head_valid;
  logic [127:0] head_word;
  logic [6:0]   level;
  logic         tx_flush_seen;

  alic_fifo dut (.*, .test_mode(1'b0), .scan_en(1'b0));

  int errors = 0;
  int checks = 0;
  int expected = 0;
  int words_offered = 0;
  int first_word = 0;

  // the first 20 failures are printed
  function automatic void check(bit good, string message);
    checks++;
    if (!good) begin
      errors++;
      if (errors <= 20) $display("ERROR %s", message);
    end
  endfunction

  function automatic void check_count(string what);
    check(cnt_overflow === 16'(expected),
          $sformatf("%s: CNT_OVERFLOW %0d, expected %0d", what, cnt_overflow, 16'(expected)));
  endfunction

  // one push in one clk_tx cycle, with the count checked right after the edge that takes it
  task automatic push_once(string what, bit overflows);
    @(negedge clk_tx);
    check(push_ready === 1'b1, $sformatf("%s: push_ready low", what));
    push = 1'b1;
    push_word = 128'(words_offered);
    @(posedge clk_tx);
    #0.1;
    push = 1'b0;
    words_offered++;
    if (overflows) expected = (expected + 1) % 65536;
    check_count(what);
  endtask

  // A push is offered in every cycle in which the FIFO refuses it, from the assertion of the resets until the
  // write side is ready again. None of them may be counted.
  task automatic reset_domains(string what, bit tx, bit dp);
    int cycles;
    cycles = 0;
    @(negedge clk_tx);
    if (tx) begin
      rst_tx_n = 1'b0;
      expected = 0;
    end
    if (dp) rst_dp_n = 1'b0;
    do begin
      if (cycles == 16) begin
        rst_tx_n = 1'b1;
        rst_dp_n = 1'b1;
      end
      push = push_ready === 1'b0;
      push_word = '1;
      @(posedge clk_tx);
      #0.1;
      check_count(what);
      @(negedge clk_tx);
      cycles++;
    end while ((cycles <= 16 || push_ready !== 1'b1) && cycles < 200);
    push = 1'b0;
    check(push_ready === 1'b1, $sformatf("%s: push_ready still low after %0d cycles", what, cycles));
  endtask

  // every push up to the depth is taken, then the pointers settle
  task automatic fill(string what);
    first_word = words_offered;
    for (int index = 0; index < DEPTH; index++) begin
      push_once($sformatf("%s, push %0d", what, index + 1), 1'b0);
    end
    repeat (8) @(negedge clk_tx);
    check(level === 7'(DEPTH), $sformatf("%s: level %0d, expected %0d", what, level, DEPTH));
  endtask

  task automatic overflow(string what, int pushes);
    for (int index = 0; index < pushes; index++) begin
      push_once($sformatf("%s, overflowing push %0d", what, index + 1), 1'b1);
    end
  endtask

  initial begin
    reset_domains("start-up reset", 1'b1, 1'b1);

    // each of bits 8:0 set and cleared again, the count checked after every push
    fill("first fill");
    overflow("full FIFO", FIRST_OVERFLOWS);
    check(level === 7'(DEPTH), $sformatf("after %0d overflows: level %0d", FIRST_OVERFLOWS, level));

    // a pop frees one word, whose push is taken and not counted
    @(negedge clk_dp);
    check(head_valid === 1'b1 && head_word === 128'(first_word),
          $sformatf("head before the pop: valid %b, word %0d, expected word %0d", head_valid, head_word, first_word));
    pop = 1'b1;
    @(posedge clk_dp);
    #0.1;
    pop = 1'b0;
    repeat (8) @(negedge clk_tx);
    push_once("push after a pop", 1'b0);
    push_once("second push after a pop", 1'b1);

    // the dp reset flushes the FIFO but leaves the count alone
    reset_domains("rst_dp_n alone", 1'b0, 1'b1);

    // through the wrap from 65535 to 0
    fill("fill after rst_dp_n");
    overflow("full FIFO", 65536 - expected + 3);

    reset_domains("rst_tx_n alone", 1'b1, 1'b0);

    if (errors > 0) $error("FAIL: %0d of %0d checks", errors, checks);
    else $display("PASS: %0d checks, %0d words offered", checks, words_offered);
    $finish;
  end

endmodule
