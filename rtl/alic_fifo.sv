module alic_fifo (
  input  logic         clk_tx,
  input  logic         clk_dp,
  input  logic         rst_tx,
  input  logic         rst_dp,
  input  logic         rst_tx_n,
  input  logic         rst_dp_n,
  input  logic         test_mode,
  input  logic         push,
  input  logic [127:0] push_word,
  output logic         push_ready,
  output logic [15:0]  cnt_overflow,
  input  logic         pop,
  output logic         head_valid,
  output logic [127:0] head_word,
  output logic [6:0]   level,
  output logic         tx_flush_seen
);

  // dp reset as seen by the write side
  logic dp_reset_sync_n;
  logic dp_reset_seen_n;

  alic_reset_sync u_dp_reset_sync (
    .clk      (clk_tx),
    .rst_in_n (rst_dp_n),
    .test_mode(test_mode),
    .rst_out_n(dp_reset_sync_n)
  );

  alic_sync #(.WIDTH(1)) u_dp_reset_seen (
    .clk(clk_tx),
    .d  (dp_reset_sync_n),
    .q  (dp_reset_seen_n)
  );

  // write side flush sequencing
  logic       write_flush;
  logic [7:0] write_flush_history;
  logic       write_stopped;
  logic       write_halt;

  assign write_flush = rst_tx | ~dp_reset_seen_n;

  always_ff @(posedge clk_tx) begin
    write_flush_history <= {write_flush_history[6:0], write_flush};
    write_stopped <= write_flush | (|write_flush_history[6:0]);
  end

  assign write_halt = write_flush | write_stopped;
  assign push_ready = ~write_halt;

  // write pointer
  logic [6:0] write_count;
  logic [6:0] write_count_next;
  logic [6:0] write_gray;
  logic [6:0] read_gray;
  logic [6:0] read_gray_seen;
  logic       full;
  logic       write_enable;

  alic_sync #(.WIDTH(7)) u_read_pointer_sync (
    .clk(clk_tx),
    .d  (read_gray),
    .q  (read_gray_seen)
  );

  assign full = write_gray == {~read_gray_seen[6:5], read_gray_seen[4:0]};
  assign write_enable = push & ~write_halt & ~full;
  assign write_count_next = write_count + 7'd1;

  // pointers stay frozen for eight cycles of flush before they clear, so the read side has stopped first
  always_ff @(posedge clk_tx) begin
    if (write_flush_history[7]) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_count <= write_count_next;
      write_gray <= write_count_next ^ (write_count_next >> 1);
    end
  end

  // overflow count
  always_ff @(posedge clk_tx) begin
    if (rst_tx) begin
      cnt_overflow <= '0;
    end else if (push & ~write_halt & full) begin
      cnt_overflow <= cnt_overflow + 16'd1;
    end
  end

  // tx reset as seen by the read side
  logic tx_reset_sync_n;
  logic tx_reset_seen_n;

  alic_reset_sync u_tx_reset_sync (
    .clk      (clk_dp),
    .rst_in_n (rst_tx_n),
    .test_mode(test_mode),
    .rst_out_n(tx_reset_sync_n)
  );

  alic_sync #(.WIDTH(1)) u_tx_reset_seen (
    .clk(clk_dp),
    .d  (tx_reset_sync_n),
    .q  (tx_reset_seen_n)
  );

  assign tx_flush_seen = ~tx_reset_seen_n;

  // read side flush sequencing
  logic       read_flush;
  logic [7:0] read_flush_history;
  logic       read_stopped;
  logic       read_halt;

  assign read_flush = rst_dp | ~tx_reset_seen_n;

  always_ff @(posedge clk_dp) begin
    read_flush_history <= {read_flush_history[6:0], read_flush};
    read_stopped <= read_flush | (|read_flush_history[6:0]);
  end

  assign read_halt = read_flush | read_stopped;

  // read pointer and prefetch
  logic [6:0]   read_count;
  logic [6:0]   read_count_next;
  logic [6:0]   write_gray_seen;
  logic         memory_empty;
  logic         head_loaded;
  logic         buffer_valid;
  logic         load_head;
  logic         read_enable;
  logic [108:0] head_data;

  // word bits 127:109 are always zero and are not read back
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  alic_sync #(.WIDTH(7)) u_write_pointer_sync (
    .clk(clk_dp),
    .d  (write_gray),
    .q  (write_gray_seen)
  );

  // the macro output holds the word after the head, so a pop in every cycle finds its successor read
  assign memory_empty = write_gray_seen == read_gray;
  assign load_head = buffer_valid & (~head_loaded | pop);
  assign read_enable = ~read_halt & ~memory_empty & (~buffer_valid | load_head);
  assign read_count_next = read_count + 7'd1;

  always_ff @(posedge clk_dp) begin
    if (read_flush_history[7]) begin
      read_count <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_count <= read_count_next;
      read_gray <= read_count_next ^ (read_count_next >> 1);
    end
  end

  always_ff @(posedge clk_dp) begin
    if (read_halt) begin
      head_loaded <= 1'b0;
      buffer_valid <= 1'b0;
    end else begin
      head_loaded <= load_head | (head_loaded & ~pop);
      buffer_valid <= read_enable | (buffer_valid & ~load_head);
    end
  end

  always_ff @(posedge clk_dp) begin
    if (load_head) begin
      head_data <= read_data[108:0];
    end
  end

  // no pop is taken in the first cycle of a flush either
  assign head_valid = head_loaded & ~read_halt;
  assign head_word = {19'd0, head_data};

  // level seen by the read side
  logic [6:0] write_count_seen;

  always_ff @(posedge clk_dp) begin
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      write_count_seen[bit_index] <= ^(write_gray_seen >> bit_index);
    end
  end

  always_ff @(posedge clk_dp) begin
    if (read_halt) begin
      level <= '0;
    end else begin
      level <= write_count_seen - read_count + {6'd0, head_loaded} + {6'd0, buffer_valid};
    end
  end

  // storage
  alic_ram_fifo u_ram_lo (
    .write_clk    (clk_tx),
    .write_enable (write_enable),
    .write_address(write_count[5:0]),
    .write_data   (push_word[63:0]),
    .read_clk     (clk_dp),
    .read_enable  (read_enable),
    .read_address (read_count[5:0]),
    .read_data    (read_data[63:0])
  );

  alic_ram_fifo u_ram_hi (
    .write_clk    (clk_tx),
    .write_enable (write_enable),
    .write_address(write_count[5:0]),
    .write_data   (push_word[127:64]),
    .read_clk     (clk_dp),
    .read_enable  (read_enable),
    .read_address (read_count[5:0]),
    .read_data    (read_data[127:64])
  );

endmodule
