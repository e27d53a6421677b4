module alic_ring_dp_side #(
  parameter int TAPS = 2,
  parameter int WORDS = (3 * TAPS > 4) ? 3 * TAPS : 4,
  parameter int STATUS_WIDTH = 148
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    cfg_req,
  input  logic [17:0]             cfg_bundle,
  output logic                    cfg_ack,
  input  logic                    status_req,
  output logic                    status_ack,
  output logic [STATUS_WIDTH-1:0] status_bundle,
  input  logic                    cmd_req,
  input  logic [1:0]              cmd_kind,
  input  logic [14:0]             cmd_field,
  input  logic [32*WORDS-1:0]     cmd_words,
  output logic                    cmd_ack,
  output logic [32*WORDS-1:0]     cmd_result,
  output logic                    cmd_refused,

  output logic                    cfg_valid,
  output logic                    cfg_cancel_en,
  output logic                    cfg_adapt_en,
  output logic [5:0]              cfg_depth,
  output logic [3:0]              cfg_lambda,
  output logic [5:0]              cfg_mu,

  input  logic [1:0]              pair_state,
  input  logic                    offset_valid,
  input  logic [15:0]             offset,
  input  logic [15:0]             cnt_underflow,
  input  logic [15:0]             cnt_mismatch,
  input  logic [15:0]             cnt_uncancelled,
  input  logic [15:0]             cnt_restart,
  input  logic                    eng_busy,
  input  logic                    cap_armed,
  input  logic [7:0]              eng_blocks,
  input  logic [15:0]             eng_dropped,
  input  logic [31:0]             wvalid,
  input  logic [6:0]              fifo_level,

  output logic                    eng_cmd,
  output logic [1:0]              eng_cmd_chan,
  output logic [2:0]              eng_cmd_state,

  output logic                    rng_wm_req,
  output logic                    rng_wm_write,
  output logic [4:0]              rng_wm_addr,
  output logic [16*3*TAPS-1:0]    rng_wm_wre,
  output logic [16*3*TAPS-1:0]    rng_wm_wim,
  input  logic                    rng_wm_ack,
  input  logic [16*3*TAPS-1:0]    rng_wm_rre,
  input  logic [16*3*TAPS-1:0]    rng_wm_rim,

  output logic                    rng_cap_req,
  output logic [1:0]              rng_cap_chan,
  output logic [7:0]              rng_cap_entry,
  input  logic                    rng_cap_ack,
  input  logic                    rng_cap_refused,
  input  logic [63:0]             rng_cap_a,
  input  logic [63:0]             rng_cap_b
);

  logic cfg_start;
  logic status_start;
  logic cmd_start;
  logic cmd_done;

  // configuration
  alic_handshake_receive u_cfg (
    .clk  (clk),
    .rst  (rst),
    .req  (cfg_req),
    .done (cfg_start),
    .start(cfg_start),
    .ack  (cfg_ack)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid <= 1'b0;
      cfg_cancel_en <= 1'b0;
      cfg_adapt_en <= 1'b0;
      cfg_depth <= 6'd32;
      cfg_lambda <= 4'd6;
      cfg_mu <= 6'd14;
    end else if (cfg_start) begin
      cfg_valid <= 1'b1;
      {cfg_mu, cfg_lambda, cfg_depth, cfg_adapt_en, cfg_cancel_en} <= cfg_bundle;
    end
  end

  // status snapshot
  alic_handshake_receive u_status (
    .clk  (clk),
    .rst  (rst),
    .req  (status_req),
    .done (status_start),
    .start(status_start),
    .ack  (status_ack)
  );

  always_ff @(posedge clk) begin
    if (status_start) begin
      status_bundle <= {fifo_level, wvalid, eng_dropped, eng_blocks, cap_armed, eng_busy,
                        cnt_restart, cnt_uncancelled, cnt_mismatch, cnt_underflow,
                        offset, offset_valid, pair_state};
    end
  end

  // commands
  alic_handshake_receive u_cmd (
    .clk  (clk),
    .rst  (rst),
    .req  (cmd_req),
    .done (cmd_done),
    .start(cmd_start),
    .ack  (cmd_ack)
  );

  alic_command_sequencer #(
    .TAPS (TAPS),
    .WORDS(WORDS)
  ) u_sequencer (
    .clk            (clk),
    .rst            (rst),
    .start          (cmd_start),
    .kind           (cmd_kind),
    .done           (cmd_done),
    .result         (cmd_result),
    .refused        (cmd_refused),
    .eng_busy       (eng_busy),
    .eng_cmd        (eng_cmd),
    .rng_wm_req     (rng_wm_req),
    .rng_wm_ack     (rng_wm_ack),
    .rng_wm_rre     (rng_wm_rre),
    .rng_wm_rim     (rng_wm_rim),
    .rng_cap_req    (rng_cap_req),
    .rng_cap_ack    (rng_cap_ack),
    .rng_cap_refused(rng_cap_refused),
    .rng_cap_a      (rng_cap_a),
    .rng_cap_b      (rng_cap_b)
  );

  // held command fields go straight to the units, since the ring keeps them stable until the acknowledge
  assign eng_cmd_chan = cmd_field[1:0];
  assign eng_cmd_state = cmd_field[4:2];
  assign rng_wm_write = cmd_kind == 2'd2;
  assign rng_wm_addr = cmd_field[4:0];
  assign rng_cap_chan = cmd_field[6:5];
  assign rng_cap_entry = cmd_field[14:7];

  always_comb begin
    for (int k = 0; k < 3 * TAPS; k++) begin
      rng_wm_wre[16*k+:16] = cmd_words[32*k+:16];
      rng_wm_wim[16*k+:16] = cmd_words[32*k+16+:16];
    end
  end

endmodule
