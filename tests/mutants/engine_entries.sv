module engine_entries #(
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

  alic_engine #(.TAPS(TAPS)) u_engine (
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
    .eng_busy(),
    .cap_arm(),
    .cap_arm_chan(),
    .cap_armed(cap_armed),
    .cap_full(cap_full),
    .cap_rd(),
    .cap_rd_chan(),
    .cap_rd_addr(),
    .cap_rd_a(cap_rd_a),
    .cap_rd_b(cap_rd_b),
    .rng_cap_req(rng_cap_req),
    .rng_cap_chan(rng_cap_chan),
    .rng_cap_entry(rng_cap_entry),
    .rng_cap_ack(),
    .rng_cap_refused(),
    .rng_cap_a(),
    .rng_cap_b(),
    .eng_wm_req(),
    .eng_wm_write(),
    .eng_wm_addr(),
    .eng_wm_wre(),
    .eng_wm_wim(),
    .eng_wm_ack(eng_wm_ack),
    .eng_wm_rre(eng_wm_rre),
    .eng_wm_rim(eng_wm_rim),
    .eng_wm_rvalid(eng_wm_rvalid),
    .eng_wm_dropped(eng_wm_dropped),
    .wvalid(wvalid),
    .eng_blocks(),
    .eng_dropped()
  );

  // The first clk_dp edge must be a reset. A start state that no reset leads to can hold a ring read
  // inside a block, and from there the flags can be set while the entries are in use.
  logic started = 1'b0;

  always @(posedge clk_dp) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) assume (rst_dp);
  end

  // the mutant's engine_data is the RTL's or this one
  logic stray = 1'b0;

  always @(posedge clk_dp) begin
    stray <= !rst_dp && u_engine.cap_rd && u_engine.ring_read;
  end

  // set while the mutant's entry registers may hold another word
  logic current_differs = 1'b0;
  logic past_differs = 1'b0;

  always @(posedge u_engine.gated_clk) begin
    if (u_engine.engine_data && u_engine.cycle == 6'd35) begin
      current_differs <= 1'b0;
    end else if (stray && u_engine.cycle == 6'd35) begin
      current_differs <= 1'b1;
    end
    if (u_engine.engine_data) begin
      past_differs <= 1'b0;
    end else if (stray) begin
      past_differs <= 1'b1;
    end
  end

  always @* begin
    if (u_engine.entry_active) begin
      assert (!current_differs);
      assert (!past_differs);
    end
  end

endmodule
