module engine_miter #(
  parameter int TAPS = 2
) (
  input logic clk_dp,
  input logic rst_dp,
  input logic scan_en,
  input logic cfg_valid,
  input logic cfg_adapt_en,
  input logic [3:0] cfg_lambda,
  input logic [5:0] cfg_mu,
  input logic eng_cmd,
  input logic [1:0] eng_cmd_chan,
  input logic [2:0] eng_cmd_state,
  input logic cap_armed,
  input logic cap_full,
  input logic [63:0] cap_rd_a,
  input logic [63:0] cap_rd_b,
  input logic rng_cap_req,
  input logic [1:0] rng_cap_chan,
  input logic [7:0] rng_cap_entry,
  input logic eng_wm_ack,
  input logic [16*3*TAPS-1:0] eng_wm_rre,
  input logic [16*3*TAPS-1:0] eng_wm_rim,
  input logic eng_wm_rvalid,
  input logic eng_wm_dropped,
  input logic [31:0] wvalid
);


  logic eng_busy_original;
  logic eng_busy_mutant;
  logic cap_arm_original;
  logic cap_arm_mutant;
  logic [1:0] cap_arm_chan_original;
  logic [1:0] cap_arm_chan_mutant;
  logic cap_rd_original;
  logic cap_rd_mutant;
  logic [1:0] cap_rd_chan_original;
  logic [1:0] cap_rd_chan_mutant;
  logic [7:0] cap_rd_addr_original;
  logic [7:0] cap_rd_addr_mutant;
  logic rng_cap_ack_original;
  logic rng_cap_ack_mutant;
  logic rng_cap_refused_original;
  logic rng_cap_refused_mutant;
  logic [63:0] rng_cap_a_original;
  logic [63:0] rng_cap_a_mutant;
  logic [63:0] rng_cap_b_original;
  logic [63:0] rng_cap_b_mutant;
  logic eng_wm_req_original;
  logic eng_wm_req_mutant;
  logic eng_wm_write_original;
  logic eng_wm_write_mutant;
  logic [4:0] eng_wm_addr_original;
  logic [4:0] eng_wm_addr_mutant;
  logic [16*3*TAPS-1:0] eng_wm_wre_original;
  logic [16*3*TAPS-1:0] eng_wm_wre_mutant;
  logic [16*3*TAPS-1:0] eng_wm_wim_original;
  logic [16*3*TAPS-1:0] eng_wm_wim_mutant;
  logic [7:0] eng_blocks_original;
  logic [7:0] eng_blocks_mutant;
  logic [15:0] eng_dropped_original;
  logic [15:0] eng_dropped_mutant;

  alic_engine #(.TAPS(TAPS)) u_original (
    .clk_dp(clk_dp),
    .rst_dp(rst_dp),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_adapt_en(cfg_adapt_en),
    .cfg_lambda(cfg_lambda),
    .cfg_mu(cfg_mu),
    .eng_cmd(eng_cmd),
    .eng_cmd_chan(eng_cmd_chan),
    .eng_cmd_state(eng_cmd_state),
    .cap_armed(cap_armed),
    .cap_full(cap_full),
    .cap_rd_a(cap_rd_a),
    .cap_rd_b(cap_rd_b),
    .rng_cap_req(rng_cap_req),
    .rng_cap_chan(rng_cap_chan),
    .rng_cap_entry(rng_cap_entry),
    .eng_wm_ack(eng_wm_ack),
    .eng_wm_rre(eng_wm_rre),
    .eng_wm_rim(eng_wm_rim),
    .eng_wm_rvalid(eng_wm_rvalid),
    .eng_wm_dropped(eng_wm_dropped),
    .wvalid(wvalid),
    .eng_busy(eng_busy_original),
    .cap_arm(cap_arm_original),
    .cap_arm_chan(cap_arm_chan_original),
    .cap_rd(cap_rd_original),
    .cap_rd_chan(cap_rd_chan_original),
    .cap_rd_addr(cap_rd_addr_original),
    .rng_cap_ack(rng_cap_ack_original),
    .rng_cap_refused(rng_cap_refused_original),
    .rng_cap_a(rng_cap_a_original),
    .rng_cap_b(rng_cap_b_original),
    .eng_wm_req(eng_wm_req_original),
    .eng_wm_write(eng_wm_write_original),
    .eng_wm_addr(eng_wm_addr_original),
    .eng_wm_wre(eng_wm_wre_original),
    .eng_wm_wim(eng_wm_wim_original),
    .eng_blocks(eng_blocks_original),
    .eng_dropped(eng_dropped_original)
  );

  alic_engine_mutant #(.TAPS(TAPS)) u_mutant (
    .clk_dp(clk_dp),
    .rst_dp(rst_dp),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_adapt_en(cfg_adapt_en),
    .cfg_lambda(cfg_lambda),
    .cfg_mu(cfg_mu),
    .eng_cmd(eng_cmd),
    .eng_cmd_chan(eng_cmd_chan),
    .eng_cmd_state(eng_cmd_state),
    .cap_armed(cap_armed),
    .cap_full(cap_full),
    .cap_rd_a(cap_rd_a),
    .cap_rd_b(cap_rd_b),
    .rng_cap_req(rng_cap_req),
    .rng_cap_chan(rng_cap_chan),
    .rng_cap_entry(rng_cap_entry),
    .eng_wm_ack(eng_wm_ack),
    .eng_wm_rre(eng_wm_rre),
    .eng_wm_rim(eng_wm_rim),
    .eng_wm_rvalid(eng_wm_rvalid),
    .eng_wm_dropped(eng_wm_dropped),
    .wvalid(wvalid),
    .eng_busy(eng_busy_mutant),
    .cap_arm(cap_arm_mutant),
    .cap_arm_chan(cap_arm_chan_mutant),
    .cap_rd(cap_rd_mutant),
    .cap_rd_chan(cap_rd_chan_mutant),
    .cap_rd_addr(cap_rd_addr_mutant),
    .rng_cap_ack(rng_cap_ack_mutant),
    .rng_cap_refused(rng_cap_refused_mutant),
    .rng_cap_a(rng_cap_a_mutant),
    .rng_cap_b(rng_cap_b_mutant),
    .eng_wm_req(eng_wm_req_mutant),
    .eng_wm_write(eng_wm_write_mutant),
    .eng_wm_addr(eng_wm_addr_mutant),
    .eng_wm_wre(eng_wm_wre_mutant),
    .eng_wm_wim(eng_wm_wim_mutant),
    .eng_blocks(eng_blocks_mutant),
    .eng_dropped(eng_dropped_mutant)
  );

  // the receive clock toggles in every step, and the relation holds at the first step and after every step
  (* gclk *) logic step;
  logic clk_last;
  logic first = 1'b1;
  logic related;

  always @(posedge step) begin
    clk_last <= clk_dp;
    first <= 1'b0;
  end

  // the two copies, register by register
  // Only engine_data differs in its own domain, and only in the cycle after a ring read, while the
  // engine clock is stopped. The entry registers may differ outside a block, which reloads them in its
  // first slot, and a multiplier stage may differ while its tag shows no use.
  `define SAME(name) related &= (u_original.name == u_mutant.name)

  always @* begin
    related = 1'b1;

    `SAME(state);
    `SAME(clock_run);
    `SAME(settle_count);
    `SAME(block_chan);
    `SAME(block_state);
    `SAME(block_auto);
    `SAME(block_valid);
    `SAME(lambda);
    `SAME(mu);
    `SAME(auto_chan);
    `SAME(auto_state[0]);
    `SAME(auto_state[1]);
    `SAME(auto_state[2]);
    `SAME(auto_state[3]);
    `SAME(cap_arm);
    `SAME(cap_arm_chan);
    `SAME(eng_wm_req);
    `SAME(eng_wm_write);
    `SAME(eng_wm_addr);
    `SAME(eng_blocks);
    `SAME(eng_dropped);
    `SAME(word_ready);
    `SAME(phase);
    `SAME(gradient_head);
    `SAME(cycle);
    `SAME(slot);
    `SAME(solve_tap);
    `SAME(solve_op);
    `SAME(solve_level);
    `SAME(write_pending);
    `SAME(write_index);
    `SAME(cap_rd);
    `SAME(ring_read);
    `SAME(ring_wait);
    `SAME(rng_cap_ack);
    `SAME(rng_cap_refused);
    `SAME(cap_rd_chan);
    `SAME(cap_rd_addr);
    `SAME(r_first_product);
    `SAME(u_clock_gate.u_cell.enable_latched);
    related &= (u_original.cycle <= 6'd35);
    related &= (u_original.state <= 4'd10);
    related &= (u_original.gradient_head <= 4'd11);
    if (u_original.state == 4'd4 && u_original.slot <= 9'd255) begin
      if (u_original.cycle == 6'd34) related &= u_original.cap_rd;
      if (u_original.cycle == 6'd35) related &= u_original.engine_data && u_mutant.engine_data;
    end
    related &= (u_original.write_index <= 4'd11);
    related &= (u_original.clock_run == (u_original.state >= 4'd3 && u_original.state <= 4'd8));
    related &= (!u_original.ring_read
                || (u_original.ring_wait
                    && (u_original.state == 4'd0 || (u_original.state == 4'd1 && u_original.settle_count == 2'd0))));

    related &= (u_original.engine_data == u_mutant.engine_data
                || (u_mutant.engine_data
                    && (u_original.state == 4'd0 || (u_original.state == 4'd1 && u_original.settle_count <= 2'd1))));

    if (u_original.state == 4'd4 && u_original.slot >= 9'd1) begin
      `SAME(cur_x1i);
      `SAME(cur_x1q);
      `SAME(cur_x3i);
      `SAME(cur_x3q);
      `SAME(cur_x5i);
      `SAME(cur_x5q);
      `SAME(cur_ei);
      `SAME(cur_eq);
      `SAME(cur_occ);
      `SAME(past_x1);
      `SAME(past_x3);
      `SAME(past_x5);
    end

    `SAME(u_wide_multiplier.operand_tag);
    `SAME(u_wide_multiplier.partial_tag);
    `SAME(u_wide_multiplier.product_tag);
    if (u_original.u_wide_multiplier.operand_tag[7] || u_original.u_wide_multiplier.operand_tag[4]) begin
      `SAME(u_wide_multiplier.a_operand);
      `SAME(u_wide_multiplier.b_operand);
    end
    if (u_original.u_wide_multiplier.partial_tag[7] || u_original.u_wide_multiplier.partial_tag[4]) begin
      `SAME(u_wide_multiplier.low_part);
      `SAME(u_wide_multiplier.high_part);
    end
    if (u_original.u_wide_multiplier.product_tag[7] || u_original.u_wide_multiplier.product_tag[4]) begin
      `SAME(u_wide_multiplier.product);
    end

    `SAME(u_gradient_multiplier.operand_tag);
    `SAME(u_gradient_multiplier.partial_tag);
    `SAME(u_gradient_multiplier.product_tag);
    if (u_original.u_gradient_multiplier.operand_tag[1]) begin
      `SAME(u_gradient_multiplier.a_operand);
      `SAME(u_gradient_multiplier.b_operand);
    end
    if (u_original.u_gradient_multiplier.partial_tag[1]) begin
      `SAME(u_gradient_multiplier.low_part);
      `SAME(u_gradient_multiplier.high_part);
    end
    if (u_original.u_gradient_multiplier.product_tag[1]) begin
      `SAME(u_gradient_multiplier.product);
    end

    `SAME(u_corr.ring[0]);
    `SAME(u_corr.ring[1]);
    `SAME(u_corr.ring[2]);
    `SAME(u_corr.ring[3]);
    `SAME(u_corr.ring[4]);
    `SAME(u_corr.ring[5]);
    `SAME(u_corr.ring[6]);
    `SAME(u_corr.ring[7]);
    `SAME(u_corr.ring[8]);
    `SAME(u_corr.ring[9]);
    `SAME(u_corr.ring[10]);
    `SAME(u_corr.ring[11]);
    `SAME(u_corr.ring[12]);
    `SAME(u_corr.ring[13]);
    `SAME(u_corr.ring[14]);
    `SAME(u_corr.ring[15]);
    `SAME(u_corr.ring[16]);
    `SAME(u_corr.ring[17]);
    `SAME(u_corr.ring[18]);
    `SAME(u_corr.ring[19]);
    `SAME(u_corr.ring[20]);
    `SAME(u_corr.ring[21]);
    `SAME(u_corr.ring[22]);
    `SAME(u_corr.ring[23]);
    `SAME(u_corr.ring[24]);
    `SAME(u_corr.ring[25]);
    `SAME(u_corr.ring[26]);
    `SAME(u_corr.ring[27]);
    `SAME(u_corr.ring[28]);
    `SAME(u_corr.ring[29]);
    `SAME(u_corr.ring[30]);
    `SAME(u_corr.ring[31]);
    `SAME(u_corr.ring[32]);
    `SAME(u_corr.ring[33]);
    `SAME(u_corr.ring[34]);
    `SAME(u_corr.ring[35]);
    `SAME(u_corr.shift_select);
    `SAME(u_corr.q);
    `SAME(u_solve.exponent[0]);
    `SAME(u_solve.exponent[1]);
    `SAME(u_solve.exponent[2]);
    `SAME(u_solve.positive);
    `SAME(u_solve.coupling[0]);
    `SAME(u_solve.coupling[1]);
    `SAME(u_solve.coupling[2]);
    `SAME(u_solve.coupling[3]);
    `SAME(u_solve.coupling[4]);
    `SAME(u_solve.coupling[5]);
    `SAME(u_solve.accumulator);
    `SAME(u_solve.offset_add);
    `SAME(u_solve.offset);
    `SAME(u_gradient.ring[0]);
    `SAME(u_gradient.old_weight[0]);
    `SAME(u_gradient.ring[1]);
    `SAME(u_gradient.old_weight[1]);
    `SAME(u_gradient.ring[2]);
    `SAME(u_gradient.old_weight[2]);
    `SAME(u_gradient.ring[3]);
    `SAME(u_gradient.old_weight[3]);
    `SAME(u_gradient.ring[4]);
    `SAME(u_gradient.old_weight[4]);
    `SAME(u_gradient.ring[5]);
    `SAME(u_gradient.old_weight[5]);
    `SAME(u_gradient.ring[6]);
    `SAME(u_gradient.old_weight[6]);
    `SAME(u_gradient.ring[7]);
    `SAME(u_gradient.old_weight[7]);
    `SAME(u_gradient.ring[8]);
    `SAME(u_gradient.old_weight[8]);
    `SAME(u_gradient.ring[9]);
    `SAME(u_gradient.old_weight[9]);
    `SAME(u_gradient.ring[10]);
    `SAME(u_gradient.old_weight[10]);
    `SAME(u_gradient.ring[11]);
    `SAME(u_gradient.old_weight[11]);

  end

  always @* begin
    assume (first || clk_dp != clk_last);
    assume (!scan_en);
    if (first) assume (related);
    assert (related);
    assert (eng_busy_original == eng_busy_mutant);
    assert (cap_arm_original == cap_arm_mutant);
    assert (cap_arm_chan_original == cap_arm_chan_mutant);
    assert (cap_rd_original == cap_rd_mutant);
    assert (cap_rd_chan_original == cap_rd_chan_mutant);
    assert (cap_rd_addr_original == cap_rd_addr_mutant);
    assert (rng_cap_ack_original == rng_cap_ack_mutant);
    assert (rng_cap_refused_original == rng_cap_refused_mutant);
    assert (rng_cap_a_original == rng_cap_a_mutant);
    assert (rng_cap_b_original == rng_cap_b_mutant);
    assert (eng_wm_req_original == eng_wm_req_mutant);
    assert (eng_wm_write_original == eng_wm_write_mutant);
    assert (eng_wm_addr_original == eng_wm_addr_mutant);
    assert (eng_wm_wre_original == eng_wm_wre_mutant);
    assert (eng_wm_wim_original == eng_wm_wim_mutant);
    assert (eng_blocks_original == eng_blocks_mutant);
    assert (eng_dropped_original == eng_dropped_mutant);
  end

endmodule
