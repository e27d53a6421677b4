module alic_pairing (
  input  logic               clk_dp,
  input  logic               rst_dp,
  input  logic               cfg_valid,
  input  logic               cfg_cancel_en,
  input  logic [5:0]         cfg_depth,
  input  logic               s0_valid,
  input  logic [1:0]         s0_chan,
  input  logic               head_valid,
  // word bits 127:109 are always zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]       head_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [6:0]         level,
  input  logic               tx_flush_seen,
  input  logic               w2_valid,
  output logic               pop,
  output logic               p1_valid,
  output logic [1:0]         p1_chan,
  output logic               p1_paired,
  output logic [2:0]         p1_occ,
  output logic signed [11:0] p1_x1i,
  output logic signed [11:0] p1_x1q,
  output logic signed [15:0] p1_x3i,
  output logic signed [15:0] p1_x3q,
  output logic signed [15:0] p1_x5i,
  output logic signed [15:0] p1_x5q,
  output logic               lock_lost,
  output logic               invalidate_all,
  output logic [1:0]         pair_state,
  output logic               offset_valid,
  output logic [15:0]        offset,
  output logic [15:0]        cnt_underflow,
  output logic [15:0]        cnt_mismatch,
  output logic [15:0]        cnt_uncancelled,
  output logic [15:0]        cnt_restart
);

  localparam logic [1:0] BYPASS = 2'd0;
  localparam logic [1:0] SEARCH = 2'd1;
  localparam logic [1:0] LOCKED = 2'd2;
  localparam logic [1:0] RESYNC = 2'd3;

  // head word fields
  logic [1:0]  head_chan;
  logic [15:0] head_seq;

  assign head_chan = head_word[1:0];
  assign head_seq = head_word[108:93];

  // sample decision
  logic [1:0]  state;
  logic [1:0]  state_next;
  logic [15:0] rx_seq;
  logic [15:0] expected;
  logic        seq_match;
  logic        chan_match;
  logic        head_old;
  logic        paired;
  logic        lock;
  logic        underflow;
  logic        mismatch;
  logic        counting;

  // the level register still counts a word popped in the previous cycle
  logic       pop_last;
  logic [6:0] level_now;

  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      pop_last <= 1'b0;
    end else begin
      pop_last <= pop;
    end
  end

  assign level_now = level - {6'd0, pop_last};

  // search trim
  // A transmit stream that starts first leaves its oldest words in a full fifo, so search trims
  // from above depth + 8 down to depth. A single threshold could trim in step with the
  // channel-0 receive samples and never lock, which the eight-word window prevents.
  logic trimming;

  always_ff @(posedge clk_dp) begin
    if (rst_dp || state != SEARCH) begin
      trimming <= 1'b0;
    end else if (level_now > {1'b0, cfg_depth} + 7'd8) begin
      trimming <= 1'b1;
    end else if (level_now <= {1'b0, cfg_depth}) begin
      trimming <= 1'b0;
    end
  end

  assign seq_match = head_seq == expected;
  assign chan_match = head_chan == s0_chan;
  assign head_old = (head_seq - expected) >= 16'h8000;
  assign counting = state != BYPASS;

  always_comb begin
    state_next = state;
    pop = 1'b0;
    paired = 1'b0;
    lock = 1'b0;
    underflow = 1'b0;
    mismatch = 1'b0;
    if (!(cfg_valid && cfg_cancel_en)) begin
      state_next = BYPASS;
      pop = head_valid;
    end else if (state == BYPASS) begin
      state_next = SEARCH;
      pop = head_valid;
    end else if (tx_flush_seen) begin
      state_next = SEARCH;
    end else begin
      case (state)
        SEARCH: begin
          if (head_valid && (head_chan != 2'd0 || (trimming && level_now > {1'b0, cfg_depth}))) begin
            pop = 1'b1;
          end else if (head_valid && level_now >= {1'b0, cfg_depth} && s0_valid && s0_chan == 2'd0) begin
            pop = 1'b1;
            paired = 1'b1;
            lock = 1'b1;
            state_next = LOCKED;
          end
        end
        LOCKED: begin
          if (s0_valid) begin
            if (!head_valid) begin
              underflow = 1'b1;
              state_next = RESYNC;
            end else if (seq_match && chan_match) begin
              pop = 1'b1;
              paired = 1'b1;
            end else if (seq_match) begin
              pop = 1'b1;
              mismatch = 1'b1;
              state_next = SEARCH;
            end else begin
              state_next = RESYNC;
            end
          end
        end
        default: begin
          if (head_valid) begin
            if (s0_valid && seq_match && chan_match) begin
              pop = 1'b1;
              paired = 1'b1;
              state_next = LOCKED;
            end else if (s0_valid && seq_match) begin
              pop = 1'b1;
              mismatch = 1'b1;
              state_next = SEARCH;
            end else if (head_old) begin
              pop = 1'b1;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      state <= BYPASS;
      offset_valid <= 1'b0;
      offset <= '0;
      rx_seq <= '0;
    end else begin
      state <= state_next;
      if (lock) begin
        offset_valid <= 1'b1;
        offset <= head_seq - rx_seq;
      end else if (state_next == SEARCH || state_next == BYPASS) begin
        offset_valid <= 1'b0;
      end
      if (s0_valid && counting) begin
        rx_seq <= rx_seq + 16'd1;
      end
    end
  end

  // expected sequence number of the next sample, rx_seq + offset
  always_ff @(posedge clk_dp) begin
    if (lock) begin
      expected <= head_seq + 16'd1;
    end else if (s0_valid && counting) begin
      expected <= expected + 16'd1;
    end
  end

  assign pair_state = state;

  // pulses to the filter, capture and weight memory
  logic flush_seen_before;
  logic leave_locked;

  assign leave_locked = state == LOCKED && state_next != LOCKED;

  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      flush_seen_before <= 1'b0;
      lock_lost <= 1'b0;
      invalidate_all <= 1'b0;
    end else begin
      flush_seen_before <= tx_flush_seen;
      lock_lost <= leave_locked;
      // bypass drops the offset too, and the next lock may come at another lag
      invalidate_all <= mismatch | (tx_flush_seen & ~flush_seen_before) | (offset_valid & state_next == BYPASS);
    end
  end

  // cycle 1 registers
  logic p2_paired;

  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      p1_valid <= 1'b0;
      p1_paired <= 1'b0;
      p2_paired <= 1'b0;
    end else begin
      p1_valid <= s0_valid;
      p1_paired <= paired;
      p2_paired <= p1_paired;
    end
  end

  always_ff @(posedge clk_dp) begin
    p1_chan <= s0_chan;
    p1_occ <= head_word[4:2];
    p1_x1i <= head_word[16:5];
    p1_x1q <= head_word[28:17];
    p1_x3i <= head_word[44:29];
    p1_x3q <= head_word[60:45];
    p1_x5i <= head_word[76:61];
    p1_x5q <= head_word[92:77];
  end

  // counters
  logic       uncancelled_now;
  logic       weight_missing;
  logic [1:0] uncancelled_step;

  assign uncancelled_now = s0_valid & counting & ~paired;
  assign weight_missing = p2_paired & ~w2_valid;
  assign uncancelled_step = {1'b0, uncancelled_now} + {1'b0, weight_missing};

  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      cnt_underflow <= '0;
      cnt_mismatch <= '0;
      cnt_uncancelled <= '0;
      cnt_restart <= '0;
    end else begin
      cnt_underflow <= cnt_underflow + {15'd0, underflow};
      cnt_mismatch <= cnt_mismatch + {15'd0, mismatch};
      cnt_uncancelled <= cnt_uncancelled + {14'd0, uncancelled_step};
      cnt_restart <= cnt_restart + {15'd0, leave_locked};
    end
  end

endmodule
