module alic_engine #(
  parameter int TAPS = 2
) (
  input  logic                   clk_dp,
  input  logic                   rst_dp,
  input  logic                   scan_en,

  input  logic                   cfg_valid,
  input  logic                   cfg_adapt_en,
  input  logic [3:0]             cfg_lambda,
  input  logic [5:0]             cfg_mu,

  input  logic                   eng_cmd,
  input  logic [1:0]             eng_cmd_chan,
  input  logic [2:0]             eng_cmd_state,
  output logic                   eng_busy,

  output logic                   cap_arm,
  output logic [1:0]             cap_arm_chan,
  input  logic                   cap_armed,
  input  logic                   cap_full,
  output logic                   cap_rd,
  output logic [1:0]             cap_rd_chan,
  output logic [7:0]             cap_rd_addr,
  input  logic [63:0]            cap_rd_a,
  input  logic [63:0]            cap_rd_b,

  input  logic                   rng_cap_req,
  input  logic [1:0]             rng_cap_chan,
  input  logic [7:0]             rng_cap_entry,
  output logic                   rng_cap_ack,
  output logic                   rng_cap_refused,
  output logic [63:0]            rng_cap_a,
  output logic [63:0]            rng_cap_b,

  output logic                   eng_wm_req,
  output logic                   eng_wm_write,
  output logic [4:0]             eng_wm_addr,
  output logic [16*3*TAPS-1:0]   eng_wm_wre,
  output logic [16*3*TAPS-1:0]   eng_wm_wim,
  input  logic                   eng_wm_ack,
  input  logic [16*3*TAPS-1:0]   eng_wm_rre,
  input  logic [16*3*TAPS-1:0]   eng_wm_rim,
  input  logic                   eng_wm_rvalid,
  input  logic                   eng_wm_dropped,
  input  logic [31:0]            wvalid,

  output logic [7:0]             eng_blocks,
  output logic [15:0]            eng_dropped
);

  localparam int GRADIENTS = 6 * TAPS;
  localparam int INDEX_BITS = $clog2(GRADIENTS);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(GRADIENTS - 1);

  typedef enum logic [3:0] {
    IDLE,
    SETTLE,
    FILL,
    ALIGN,
    BLOCK,
    SOLVE,
    SCALE,
    READ,
    COMBINE,
    WRITE,
    FINISH
  } state_t;

  state_t          state;
  logic            clock_run;
  logic            gated_clk;
  logic [1:0]      settle_count;
  logic [1:0]      block_chan;
  logic [2:0]      block_state;
  logic            block_auto;
  logic            block_valid;
  logic [3:0]      lambda;
  logic [5:0]      mu;
  logic [1:0]      auto_chan;
  logic [2:0]      auto_state [4];

  logic [5:0]            phase;
  logic [5:0]            align_target;
  logic [5:0]            cycle;
  logic [8:0]            slot;
  logic [INDEX_BITS-1:0] gradient_head;
  logic [1:0]            solve_tap;
  logic [2:0]            solve_op;
  logic [1:0]            solve_level;
  logic                  write_pending;
  logic [INDEX_BITS-1:0] write_index;
  logic                  word_ready;
  logic                  solvable;

  logic            ring_wait;
  logic            ring_read;
  logic            engine_data;
  logic            ring_read_next;
  logic            engine_read_next;
  logic [7:0]      engine_addr_next;
  logic [5:0]      next_cycle;
  logic [8:0]      next_slot;

  assign eng_busy = (state != IDLE);

  alic_clock_gate u_clock_gate (
    .clk        (clk_dp),
    .enable     (clock_run | rst_dp),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // sequencer
  assign align_target = 6'd31 + 6'(block_chan);

  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      state <= IDLE;
      clock_run <= 1'b0;
      cap_arm <= 1'b0;
      eng_wm_req <= 1'b0;
      eng_blocks <= '0;
      eng_dropped <= '0;
      auto_chan <= '0;
      for (int chan = 0; chan < 4; chan++) begin
        auto_state[chan] <= '0;
      end
    end else begin
      cap_arm <= 1'b0;
      case (state)
        IDLE: begin
          settle_count <= '0;
          if (eng_cmd) begin
            block_chan <= eng_cmd_chan;
            block_state <= eng_cmd_state;
            block_auto <= 1'b0;
            cap_arm <= 1'b1;
            cap_arm_chan <= eng_cmd_chan;
            state <= SETTLE;
          end else if (cfg_valid && cfg_adapt_en) begin
            block_chan <= auto_chan;
            block_state <= auto_state[auto_chan];
            block_auto <= 1'b1;
            cap_arm <= 1'b1;
            cap_arm_chan <= auto_chan;
            state <= SETTLE;
          end
        end

        // cap_full of the previous block may still be high for a cycle or two
        SETTLE: begin
          settle_count <= settle_count + 2'd1;
          if (settle_count == 2'd2) begin
            state <= FILL;
          end
        end

        FILL: begin
          if (cap_full) begin
            block_valid <= wvalid[{block_chan, block_state}];
            lambda <= cfg_lambda;
            mu <= cfg_mu;
            clock_run <= 1'b1;
            state <= ALIGN;
          end
        end

        ALIGN: begin
          if (phase == align_target) begin
            state <= BLOCK;
          end
        end

        BLOCK: begin
          if (slot == 9'd258 && cycle == 6'd2) begin
            if (block_valid && solvable) begin
              state <= SOLVE;
            end else begin
              clock_run <= 1'b0;
              state <= FINISH;
            end
          end
        end

        SOLVE: begin
          if (gradient_head == LAST_INDEX && solve_tap == 2'(TAPS)) begin
            state <= SCALE;
          end
        end

        SCALE: begin
          if (gradient_head == LAST_INDEX) begin
            eng_wm_req <= 1'b1;
            eng_wm_write <= 1'b0;
            eng_wm_addr <= {block_chan, block_state};
            state <= READ;
          end
        end

        READ: begin
          if (eng_wm_ack) begin
            eng_wm_req <= 1'b0;
            if (!eng_wm_rvalid) begin
              clock_run <= 1'b0;
              state <= FINISH;
            end
          end else if (word_ready && gradient_head == LAST_INDEX) begin
            state <= COMBINE;
          end
        end

        COMBINE: begin
          if (gradient_head == LAST_INDEX) begin
            clock_run <= 1'b0;
            eng_wm_req <= 1'b1;
            eng_wm_write <= 1'b1;
            state <= WRITE;
          end
        end

        WRITE: begin
          if (eng_wm_ack) begin
            eng_wm_req <= 1'b0;
            if (eng_wm_dropped) begin
              eng_dropped <= eng_dropped + 16'd1;
            end
            state <= FINISH;
          end
        end

        FINISH: begin
          eng_blocks <= eng_blocks + 8'd1;
          if (block_auto) begin
            auto_state[block_chan] <= auto_state[block_chan] + 3'd1;
            auto_chan <= auto_chan + 2'd1;
          end
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_dp) begin
    if (state == SCALE) begin
      word_ready <= 1'b0;
    end else if (state == READ && eng_wm_ack && eng_wm_rvalid) begin
      word_ready <= 1'b1;
    end
  end

  // ring position, mirrors every enabled edge of the gated clock
  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      phase <= '0;
    end else if (clock_run) begin
      phase <= (phase == 6'd35) ? 6'd0 : phase + 6'd1;
    end
  end

  always_ff @(posedge clk_dp) begin
    if (state == ALIGN) begin
      gradient_head <= INDEX_BITS'(GRADIENTS - 2);
    end else if (clock_run) begin
      gradient_head <= (gradient_head == LAST_INDEX) ? '0 : gradient_head + 1'b1;
    end
  end

  // block timing: 36 cycles per entry, slot 0 is the prefetch
  assign next_cycle = (cycle == 6'd35) ? 6'd0 : cycle + 6'd1;
  assign next_slot = (cycle == 6'd35) ? slot + 9'd1 : slot;

  always_ff @(posedge clk_dp) begin
    if (state == ALIGN) begin
      cycle <= 6'd1;
      slot <= '0;
    end else if (state == BLOCK) begin
      cycle <= next_cycle;
      slot <= next_slot;
    end
  end

  // solve rounds: one pass of the gradient ring each
  always_ff @(posedge clk_dp) begin
    if (state == BLOCK) begin
      solve_tap <= '0;
      solve_op <= '0;
      solve_level <= '0;
      write_pending <= 1'b0;
    end else if (state == SOLVE && gradient_head == LAST_INDEX && solve_tap != 2'(TAPS)) begin
      write_pending <= (solve_level == 2'd2) && (solve_op != 3'd2) && (solve_op != 3'd4);
      case (solve_op)
        3'd0: write_index <= INDEX_BITS'(6 * solve_tap + 2);
        3'd1: write_index <= INDEX_BITS'(6 * solve_tap + 3);
        3'd3: write_index <= INDEX_BITS'(6 * solve_tap + 4);
        default: write_index <= INDEX_BITS'(6 * solve_tap + 5);
      endcase
      if (solve_level == 2'd2) begin
        solve_level <= '0;
        if (solve_op == 3'd5) begin
          solve_op <= '0;
          solve_tap <= solve_tap + 2'd1;
        end else begin
          solve_op <= solve_op + 3'd1;
        end
      end else begin
        solve_level <= solve_level + 2'd1;
      end
    end
  end

  // entry registers
  logic               entry_active;
  logic [11:0]        cur_x1i;
  logic [11:0]        cur_x1q;
  logic signed [15:0] cur_x3i;
  logic signed [15:0] cur_x3q;
  logic signed [15:0] cur_x5i;
  logic signed [15:0] cur_x5q;
  logic signed [13:0] cur_ei;
  logic signed [13:0] cur_eq;
  logic [2:0]         cur_occ;
  logic [11:0]        past_x1;
  logic signed [15:0] past_x3;
  logic signed [15:0] past_x5;
  logic               load_imaginary;

  assign load_imaginary = (cycle != 6'd35) && (cycle >= 6'(GRADIENTS - 1));

  always_ff @(posedge gated_clk) begin
    if (engine_data && cycle == 6'd35) begin
      cur_x1i <= cap_rd_a[11:0];
      cur_x1q <= cap_rd_a[23:12];
      cur_x3i <= cap_rd_a[39:24];
      cur_x3q <= cap_rd_a[55:40];
      cur_occ <= cap_rd_a[58:56];
      cur_x5i <= cap_rd_b[15:0];
      cur_x5q <= cap_rd_b[31:16];
      cur_ei <= cap_rd_b[45:32];
      cur_eq <= cap_rd_b[59:46];
    end
    if (engine_data) begin
      past_x1 <= load_imaginary ? cap_rd_a[23:12] : cap_rd_a[11:0];
      past_x3 <= load_imaginary ? cap_rd_a[55:40] : cap_rd_a[39:24];
      past_x5 <= load_imaginary ? cap_rd_b[31:16] : cap_rd_b[15:0];
    end
  end

  assign entry_active = (state == BLOCK) && (slot >= 9'd1) && (slot <= 9'd256);

  // correlation products: two per entry of R, one entry every four cycles
  logic               r_select;
  logic               r_second;
  logic [1:0]         r_row;
  logic [1:0]         r_column;
  logic               r_imaginary;
  logic signed [15:0] cur_real [3];
  logic signed [15:0] cur_imag [3];
  logic signed [15:0] r_a;
  logic signed [15:0] r_b;

  assign cur_real[0] = {cur_x1i, 4'b0};
  assign cur_imag[0] = {cur_x1q, 4'b0};
  assign cur_real[1] = cur_x3i;
  assign cur_imag[1] = cur_x3q;
  assign cur_real[2] = cur_x5i;
  assign cur_imag[2] = cur_x5q;

  assign r_select = entry_active && (cycle <= 6'd33) && !cycle[1];
  assign r_second = cycle[0];

  always_comb begin
    case (cycle[5:2])
      4'd0: {r_row, r_column, r_imaginary} = {2'd0, 2'd0, 1'b0};
      4'd1: {r_row, r_column, r_imaginary} = {2'd1, 2'd1, 1'b0};
      4'd2: {r_row, r_column, r_imaginary} = {2'd2, 2'd2, 1'b0};
      4'd3: {r_row, r_column, r_imaginary} = {2'd1, 2'd0, 1'b0};
      4'd4: {r_row, r_column, r_imaginary} = {2'd1, 2'd0, 1'b1};
      4'd5: {r_row, r_column, r_imaginary} = {2'd2, 2'd0, 1'b0};
      4'd6: {r_row, r_column, r_imaginary} = {2'd2, 2'd0, 1'b1};
      4'd7: {r_row, r_column, r_imaginary} = {2'd2, 2'd1, 1'b0};
      default: {r_row, r_column, r_imaginary} = {2'd2, 2'd1, 1'b1};
    endcase
  end

  assign r_a = r_second ? cur_imag[r_row] : cur_real[r_row];
  assign r_b = (r_imaginary ^ r_second) ? cur_imag[r_column] : cur_real[r_column];

  // gradient products: each component takes its real-part product in the
  // first pass and its imaginary-part product in the second
  logic               g_select;
  logic               g_pass;
  logic [5:0]         g_component;
  logic [1:0]         g_tap;
  logic [2:0]         g_rest;
  logic signed [15:0] g_phi;
  logic signed [13:0] g_error;
  logic               g_clear;
  logic               g_accumulate;
  logic               g_negate;

  assign g_select = entry_active && (cycle < 6'(2 * GRADIENTS));
  assign g_pass = (cycle >= 6'(GRADIENTS));
  assign g_component = g_pass ? cycle - 6'(GRADIENTS) : cycle;
  assign g_tap = 2'(g_component / 6'd6);
  assign g_rest = 3'(g_component % 6'd6);

  always_comb begin
    case (g_rest[2:1])
      2'd0: g_phi = {past_x1, 4'b0};
      2'd1: g_phi = past_x3;
      default: g_phi = past_x5;
    endcase
  end

  assign g_error = (g_pass ^ g_rest[0]) ? cur_eq : cur_ei;
  assign g_clear = g_select && (slot == 9'd1) && !g_pass;
  assign g_accumulate = g_select && block_valid && (slot > 9'(g_tap)) && (cur_occ == block_state);
  assign g_negate = g_pass & g_rest[0];

  // solve products: m times one 16-bit limb of v, most significant limb first
  logic                  s_select;
  logic                  s_first;
  logic                  s_real;
  logic [1:0]            s_pair;
  logic [INDEX_BITS-1:0] s_index;
  logic signed [16:0]    s_limb;
  logic signed [17:0]    s_factor;
  logic signed [39:0]    gradient_value;

  assign s_real = (solve_op == 3'd0) || (solve_op == 3'd2) || (solve_op == 3'd3);
  assign s_pair = (solve_op <= 3'd1) ? 2'd0 : ((solve_op == 3'd2) || (solve_op == 3'd4)) ? 2'd1 : 2'd2;
  assign s_index = INDEX_BITS'(6 * solve_tap + (((solve_op == 3'd3) || (solve_op == 3'd5)) ? 2 : 0));
  assign s_first = (gradient_head == s_index);
  assign s_select = (state == SOLVE) && (solve_tap != 2'(TAPS))
                    && (s_first || gradient_head == s_index + 1'b1);

  always_comb begin
    case (solve_level)
      2'd0: s_limb = 17'($signed(gradient_value[39:32]));
      2'd1: s_limb = {1'b0, gradient_value[31:16]};
      default: s_limb = {1'b0, gradient_value[15:0]};
    endcase
  end

  // shared multiplier for R and the solve
  localparam int TAG_BITS = 8;

  logic signed [17:0] wide_a;
  logic signed [16:0] wide_b;
  logic [TAG_BITS-1:0] wide_tag;
  logic signed [34:0] wide_product;
  logic [TAG_BITS-1:0] wide_product_tag;

  assign wide_a = s_select ? s_factor : 18'(r_a);
  assign wide_b = s_select ? s_limb : 17'(r_b);
  assign wide_tag = {r_select,
                     r_second,
                     r_second & r_imaginary,
                     s_select,
                     s_first,
                     s_first && solve_level == 2'd0,
                     !s_first && s_real,
                     !s_first && solve_level == 2'd2};

  alic_engine_multiplier #(
    .A_WIDTH  (18),
    .B_WIDTH  (17),
    .SPLIT    (8),
    .TAG_WIDTH(TAG_BITS)
  ) u_wide_multiplier (
    .clk        (gated_clk),
    .a          (wide_a),
    .b          (wide_b),
    .tag        (wide_tag),
    .product    (wide_product),
    .product_tag(wide_product_tag)
  );

  // q = (first +/- second) >>> 12
  logic signed [31:0] r_first_product;
  logic signed [31:0] r_second_product;
  logic signed [32:0] r_sum;
  logic signed [21:0] r_increment;
  logic               r_update;

  always_ff @(posedge gated_clk) begin
    if (wide_product_tag[7] && !wide_product_tag[6]) begin
      r_first_product <= wide_product[31:0];
    end
  end

  assign r_second_product = wide_product[31:0];
  assign r_sum = wide_product_tag[5] ? 33'(r_first_product) - 33'(r_second_product)
                                     : 33'(r_first_product) + 33'(r_second_product);
  assign r_increment = 22'(r_sum >>> 12);
  assign r_update = wide_product_tag[7] & wide_product_tag[6];

  logic signed [35:0] correlation_head;

  alic_corr_update u_corr (
    .clk      (gated_clk),
    .clear    (rst_dp),
    .update   (r_update),
    .lambda   (lambda),
    .increment(r_increment),
    .head     (correlation_head)
  );

  // gradient multiplier
  logic signed [29:0] g_product;
  logic [2:0]         g_product_tag;

  alic_engine_multiplier #(
    .A_WIDTH  (16),
    .B_WIDTH  (14),
    .SPLIT    (7),
    .TAG_WIDTH(3)
  ) u_gradient_multiplier (
    .clk        (gated_clk),
    .a          (g_phi),
    .b          (g_error),
    .tag        ({g_clear, g_accumulate, g_negate}),
    .product    (g_product),
    .product_tag(g_product_tag)
  );

  // solve
  logic               extract;
  logic [3:0]         extract_entry;
  logic [1:0]         scale_branch;
  logic signed [15:0] scaled;
  logic               solve_write;
  logic signed [46:0] solve_offset;

  assign extract = (state == BLOCK) && cycle[1:0] == 2'd1
                   && ((slot == 9'd257 && cycle >= 6'd5) || (slot == 9'd258 && cycle == 6'd1));
  assign extract_entry = (cycle >= 6'd5) ? 4'((cycle - 6'd5) >> 2) : 4'd8;
  assign scale_branch = 2'((gradient_head % INDEX_BITS'(6)) >> 1);
  assign solve_write = (state == SOLVE) && write_pending && (gradient_head == write_index);

  alic_engine_solve u_solve (
    .clk             (gated_clk),
    .extract         (extract),
    .entry           (extract_entry),
    .correlation     (correlation_head),
    .scale           (state == SCALE),
    .branch          (scale_branch),
    .mu              (mu),
    .gradient        (gradient_value),
    .scaled          (scaled),
    .solvable        (solvable),
    .pair            (s_pair),
    .imaginary       (s_first ^ s_real),
    .factor          (s_factor),
    .start           (state == BLOCK),
    .product_valid   (wide_product_tag[4]),
    .product_first   (wide_product_tag[3]),
    .product_restart (wide_product_tag[2]),
    .product_subtract(wide_product_tag[1]),
    .product_last    (wide_product_tag[0]),
    .product         (wide_product),
    .write           (solve_write),
    .offset          (solve_offset)
  );

  alic_engine_gradient #(
    .TAPS(TAPS)
  ) u_gradient (
    .clk        (gated_clk),
    .clear      (g_product_tag[2]),
    .accumulate (g_product_tag[1]),
    .negate     (g_product_tag[0]),
    .product    (g_product),
    .solve_write(solve_write),
    .offset     (solve_offset),
    .scale_write(state == SCALE),
    .scaled     (scaled),
    .load_word  (state == READ && eng_wm_ack && eng_wm_rvalid),
    .word_re    (eng_wm_rre),
    .word_im    (eng_wm_rim),
    .combine    (state == COMBINE),
    .index      (gradient_head),
    .head       (gradient_value),
    .new_re     (eng_wm_wre),
    .new_im     (eng_wm_wim)
  );

  // capture reads: entry k at cycle 34 of slot k, earlier entries for each later tap
  always_comb begin
    engine_read_next = 1'b0;
    engine_addr_next = next_slot[7:0];
    if (state == BLOCK) begin
      if (next_cycle == 6'd34 && next_slot <= 9'd255) begin
        engine_read_next = 1'b1;
      end
      for (int tap = 0; tap < TAPS; tap++) begin
        for (int pass = 0; pass < 2; pass++) begin
          if ((tap != 0 || pass != 0) && next_cycle == 6'(6 * tap + pass * GRADIENTS - 2)
              && next_slot > 9'(tap) && next_slot <= 9'd256) begin
            engine_read_next = 1'b1;
            engine_addr_next = 8'(next_slot - 9'd1 - 9'(tap));
          end
        end
      end
    end
  end

  assign ring_read_next = rng_cap_req && !ring_wait && !eng_busy && !cap_armed;

  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      cap_rd <= 1'b0;
      ring_read <= 1'b0;
      engine_data <= 1'b0;
      ring_wait <= 1'b0;
      rng_cap_ack <= 1'b0;
      rng_cap_refused <= 1'b0;
    end else begin
      cap_rd <= engine_read_next | ring_read_next;
      ring_read <= ring_read_next;
      engine_data <= cap_rd & !ring_read;
      rng_cap_ack <= cap_rd & ring_read;
      rng_cap_refused <= 1'b0;
      if (rng_cap_req && !ring_wait) begin
        ring_wait <= 1'b1;
        if (eng_busy || cap_armed) begin
          rng_cap_ack <= 1'b1;
          rng_cap_refused <= 1'b1;
        end
      end else if (rng_cap_ack) begin
        ring_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_dp) begin
    cap_rd_chan <= ring_read_next ? rng_cap_chan : block_chan;
    cap_rd_addr <= ring_read_next ? rng_cap_entry : engine_addr_next;
  end

  assign rng_cap_a = cap_rd_a;
  assign rng_cap_b = cap_rd_b;

endmodule
