module fifo_miter (
  input logic         clk_tx,
  input logic         clk_dp,
  input logic         rst_tx,
  input logic         rst_dp,
  input logic         rst_tx_n,
  input logic         rst_dp_n,
  input logic         test_mode,
`ifdef MEMORY_CLOCK_GATES
  input logic         scan_en,
`endif
  input logic         push,
  input logic [127:0] push_word,
  input logic         pop
);

  logic         push_ready_original;
  logic         push_ready_mutant;
  logic [15:0]  cnt_overflow_original;
  logic [15:0]  cnt_overflow_mutant;
  logic         head_valid_original;
  logic         head_valid_mutant;
  logic [127:0] head_word_original;
  logic [127:0] head_word_mutant;
  logic [6:0]   level_original;
  logic [6:0]   level_mutant;
  logic         tx_flush_seen_original;
  logic         tx_flush_seen_mutant;

  alic_fifo u_original (
    .clk_tx       (clk_tx),
    .clk_dp       (clk_dp),
    .rst_tx       (rst_tx),
    .rst_dp       (rst_dp),
    .rst_tx_n     (rst_tx_n),
    .rst_dp_n     (rst_dp_n),
    .test_mode    (test_mode),
`ifdef MEMORY_CLOCK_GATES
    .scan_en      (scan_en),
`endif
    .push         (push),
    .push_word    (push_word),
    .push_ready   (push_ready_original),
    .cnt_overflow (cnt_overflow_original),
    .pop          (pop),
    .head_valid   (head_valid_original),
    .head_word    (head_word_original),
    .level        (level_original),
    .tx_flush_seen(tx_flush_seen_original)
  );

  alic_fifo_mutant u_mutant (
    .clk_tx       (clk_tx),
    .clk_dp       (clk_dp),
    .rst_tx       (rst_tx),
    .rst_dp       (rst_dp),
    .rst_tx_n     (rst_tx_n),
    .rst_dp_n     (rst_dp_n),
    .test_mode    (test_mode),
`ifdef MEMORY_CLOCK_GATES
    .scan_en      (scan_en),
`endif
    .push         (push),
    .push_word    (push_word),
    .push_ready   (push_ready_mutant),
    .cnt_overflow (cnt_overflow_mutant),
    .pop          (pop),
    .head_valid   (head_valid_mutant),
    .head_word    (head_word_mutant),
    .level        (level_mutant),
    .tx_flush_seen(tx_flush_seen_mutant)
  );

  // The relation holds at the first step and must hold at every later one. Both copies starting from zeros
  // is one such state.
  (* gclk *) logic step;
  logic first = 1'b1;
  logic related;
  logic [63:0] words_same;

  always @(posedge step) begin
    first <= 1'b0;
  end

  for (genvar word = 0; word < 64; word++) begin : g_words
    assign words_same[word] =
      u_original.u_ram_lo.u_macro.memory[word] == u_mutant.u_ram_lo.u_macro.memory[word]
      && u_original.u_ram_hi.u_macro.memory[word] == u_mutant.u_ram_hi.u_macro.memory[word];
  end

  // Every register is the same in both copies, but for the read register of the upper macro, which only
  // has to match while it holds the next word.
  `define SAME(name) related &= (u_original.name == u_mutant.name)

  always @* begin
    related = &words_same;
    `SAME(u_dp_reset_sync.stage1);
    `SAME(u_dp_reset_sync.stage2);
    `SAME(u_dp_reset_seen.stage1);
    `SAME(u_dp_reset_seen.q);
    `SAME(u_tx_reset_sync.stage1);
    `SAME(u_tx_reset_sync.stage2);
    `SAME(u_tx_reset_seen.stage1);
    `SAME(u_tx_reset_seen.q);
    `SAME(u_read_pointer_sync.stage1);
    `SAME(u_read_pointer_sync.q);
    `SAME(u_write_pointer_sync.stage1);
    `SAME(u_write_pointer_sync.q);
    `SAME(write_flush_history);
    `SAME(write_stopped);
    `SAME(write_count);
    `SAME(write_gray);
    `SAME(cnt_overflow);
    `SAME(read_flush_history);
    `SAME(read_stopped);
    `SAME(read_count);
    `SAME(read_gray);
    `SAME(head_loaded);
    `SAME(buffer_valid);
    `SAME(head_data);
    `SAME(write_count_seen);
    `SAME(level);
    `SAME(u_ram_lo.u_macro.rdata_out);
    if (u_original.buffer_valid) `SAME(u_ram_hi.u_macro.rdata_out);
  end

  always @* begin
    if (first) assume (related);
    assert (related);
    assert (push_ready_original == push_ready_mutant);
    assert (cnt_overflow_original == cnt_overflow_mutant);
    assert (head_valid_original == head_valid_mutant);
    assert (head_word_original == head_word_mutant);
    assert (level_original == level_mutant);
    assert (tx_flush_seen_original == tx_flush_seen_mutant);
  end

endmodule
