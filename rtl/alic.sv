module alic #(
  parameter int TAPS = 2
) (
  input  logic               clk_dp,
  input  logic               clk_tx,
  input  logic               clk_ring,
  input  logic               scan_clk,
  input  logic               rst_dp_n,
  input  logic               rst_tx_n,
  input  logic               rst_ring_n,

  input  logic               rx_valid,
  input  logic [1:0]         rx_chan,
  input  logic signed [13:0] rx_i,
  input  logic signed [13:0] rx_q,

  output logic               out_valid,
  output logic [1:0]         out_chan,
  output logic signed [13:0] out_i,
  output logic signed [13:0] out_q,

  input  logic               tx_valid,
  input  logic [1:0]         tx_chan,
  input  logic [2:0]         tx_occ,
  input  logic signed [11:0] tx_i,
  input  logic signed [11:0] tx_q,

  input  logic               ring_in_valid,
  input  logic [31:0]        ring_in_data,
  output logic               ring_out_valid,
  output logic [31:0]        ring_out_data,

  input  logic               scan_en,
  // scan_in reaches the chains only when they are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]         scan_out,
  input  logic               test_mode,
  input  logic [1:0]         occ_enable,
  input  logic               occ_two_pulses
);

  localparam int WEIGHT_WIDTH = 16 * 3 * TAPS;

  // clocks
  logic dp_clock;
  logic tx_clock;
  logic ring_clock;

  alic_occ u_occ_dp (
    .pll_clk   (clk_dp),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .enable    (occ_enable[0]),
    .two_pulses(occ_two_pulses),
    .clk_out   (dp_clock)
  );

  alic_occ u_occ_tx (
    .pll_clk   (clk_tx),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .enable    (occ_enable[1]),
    .two_pulses(occ_two_pulses),
    .clk_out   (tx_clock)
  );

  alic_clock_mux u_ring_clk_mux (
    .clk_a   (clk_ring),
    .select_a(!test_mode),
    .clk_b   (scan_clk),
    .select_b(test_mode),
    .clk_out (ring_clock)
  );

  // resets
  logic dp_reset_n;
  logic tx_reset_n;
  logic ring_reset_n;
  logic rst_dp;
  logic rst_tx;
  logic rst_ring;

  alic_reset_sync u_rst_dp (
    .clk      (dp_clock),
    .rst_in_n (rst_dp_n),
    .test_mode(test_mode),
    .rst_out_n(dp_reset_n)
  );

  alic_reset_sync u_rst_tx (
    .clk      (tx_clock),
    .rst_in_n (rst_tx_n),
    .test_mode(test_mode),
    .rst_out_n(tx_reset_n)
  );

  alic_reset_sync u_rst_ring (
    .clk      (ring_clock),
    .rst_in_n (rst_ring_n),
    .test_mode(test_mode),
    .rst_out_n(ring_reset_n)
  );

  assign rst_dp = !dp_reset_n;
  assign rst_tx = !tx_reset_n;
  assign rst_ring = !ring_reset_n;

  // configuration from the ring
  logic       cfg_valid;
  logic       cfg_cancel_en;
  logic       cfg_adapt_en;
  logic [5:0] cfg_depth;
  logic [3:0] cfg_lambda;
  logic [5:0] cfg_mu;
  logic       cfg_tx_valid;
  logic       cfg_tx_enable;

  // transmit side and FIFO
  logic         push;
  logic         push_ready;
  logic [127:0] push_word;
  logic [15:0]  cnt_overflow;
  logic         pop;
  logic         head_valid;
  logic [127:0] head_word;
  logic [6:0]   fifo_level;
  logic         tx_flush_seen;

  alic_tx_front u_tx (
    .clk_tx       (tx_clock),
    .rst_tx       (rst_tx),
    .tx_valid     (tx_valid),
    .tx_chan      (tx_chan),
    .tx_occ       (tx_occ),
    .tx_i         (tx_i),
    .tx_q         (tx_q),
    .cfg_tx_valid (cfg_tx_valid),
    .cfg_tx_enable(cfg_tx_enable),
    .push_ready   (push_ready),
    .push         (push),
    .push_word    (push_word)
  );

  alic_fifo u_fifo (
    .clk_tx       (tx_clock),
    .clk_dp       (dp_clock),
    .rst_tx       (rst_tx),
    .rst_dp       (rst_dp),
    .rst_tx_n     (rst_tx_n),
    .rst_dp_n     (rst_dp_n),
    .test_mode    (test_mode),
    .push         (push),
    .push_word    (push_word),
    .push_ready   (push_ready),
    .cnt_overflow (cnt_overflow),
    .pop          (pop),
    .head_valid   (head_valid),
    .head_word    (head_word),
    .level        (fifo_level),
    .tx_flush_seen(tx_flush_seen)
  );

  // receive path and pairing
  logic               s0_valid;
  logic [1:0]         s0_chan;
  // no unit reads the cycle 1 valid, since every one of them acts on p1_paired
  /* verilator lint_off UNUSEDSIGNAL */
  logic               p1_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]         p1_chan;
  logic               p1_paired;
  logic [2:0]         p1_occ;
  logic signed [11:0] p1_x1i;
  logic signed [11:0] p1_x1q;
  logic signed [15:0] p1_x3i;
  logic signed [15:0] p1_x3q;
  logic signed [15:0] p1_x5i;
  logic signed [15:0] p1_x5q;
  logic               lock_lost;
  logic               invalidate_all;
  logic [1:0]         pair_state;
  logic               offset_valid;
  logic [15:0]        offset;
  logic [15:0]        cnt_underflow;
  logic [15:0]        cnt_mismatch;
  logic [15:0]        cnt_uncancelled;
  logic [15:0]        cnt_restart;
  logic               f7_cancel;
  logic signed [19:0] f7_yi;
  logic signed [19:0] f7_yq;
  logic               o8_valid;
  logic [1:0]         o8_chan;
  logic signed [13:0] o8_i;
  logic signed [13:0] o8_q;

  alic_rx_path u_rx (
    .clk      (dp_clock),
    .rst      (rst_dp),
    .rx_valid (rx_valid),
    .rx_chan  (rx_chan),
    .rx_i     (rx_i),
    .rx_q     (rx_q),
    .s0_valid (s0_valid),
    .s0_chan  (s0_chan),
    .f7_cancel(f7_cancel),
    .f7_yi    (f7_yi),
    .f7_yq    (f7_yq),
    .o8_valid (o8_valid),
    .o8_chan  (o8_chan),
    .o8_i     (o8_i),
    .o8_q     (o8_q)
  );

  assign out_valid = o8_valid;
  assign out_chan = o8_chan;
  assign out_i = o8_i;
  assign out_q = o8_q;

  logic                    w2_valid;
  logic [WEIGHT_WIDTH-1:0] w2_re;
  logic [WEIGHT_WIDTH-1:0] w2_im;

  alic_pairing u_pair (
    .clk_dp         (dp_clock),
    .rst_dp         (rst_dp),
    .cfg_valid      (cfg_valid),
    .cfg_cancel_en  (cfg_cancel_en),
    .cfg_depth      (cfg_depth),
    .s0_valid       (s0_valid),
    .s0_chan        (s0_chan),
    .head_valid     (head_valid),
    .head_word      (head_word),
    .level          (fifo_level),
    .tx_flush_seen  (tx_flush_seen),
    .w2_valid       (w2_valid),
    .pop            (pop),
    .p1_valid       (p1_valid),
    .p1_chan        (p1_chan),
    .p1_paired      (p1_paired),
    .p1_occ         (p1_occ),
    .p1_x1i         (p1_x1i),
    .p1_x1q         (p1_x1q),
    .p1_x3i         (p1_x3i),
    .p1_x3q         (p1_x3q),
    .p1_x5i         (p1_x5i),
    .p1_x5q         (p1_x5q),
    .lock_lost      (lock_lost),
    .invalidate_all (invalidate_all),
    .pair_state     (pair_state),
    .offset_valid   (offset_valid),
    .offset         (offset),
    .cnt_underflow  (cnt_underflow),
    .cnt_mismatch   (cnt_mismatch),
    .cnt_uncancelled(cnt_uncancelled),
    .cnt_restart    (cnt_restart)
  );

  // weights and filter
  logic                    rng_wm_req;
  logic                    rng_wm_write;
  logic [4:0]              rng_wm_addr;
  logic [WEIGHT_WIDTH-1:0] rng_wm_wre;
  logic [WEIGHT_WIDTH-1:0] rng_wm_wim;
  logic                    rng_wm_ack;
  logic [WEIGHT_WIDTH-1:0] rng_wm_rre;
  logic [WEIGHT_WIDTH-1:0] rng_wm_rim;
  logic                    eng_wm_req;
  logic                    eng_wm_write;
  logic [4:0]              eng_wm_addr;
  logic [WEIGHT_WIDTH-1:0] eng_wm_wre;
  logic [WEIGHT_WIDTH-1:0] eng_wm_wim;
  logic                    eng_wm_ack;
  logic [WEIGHT_WIDTH-1:0] eng_wm_rre;
  logic [WEIGHT_WIDTH-1:0] eng_wm_rim;
  logic                    eng_wm_rvalid;
  logic                    eng_wm_dropped;
  logic [31:0]             wvalid;

  alic_weight_mem #(
    .TAPS(TAPS)
  ) u_wmem (
    .clk           (dp_clock),
    .rst           (rst_dp),
    .p1_paired     (p1_paired),
    .p1_chan       (p1_chan),
    .p1_occ        (p1_occ),
    .invalidate_all(invalidate_all),
    .w2_re         (w2_re),
    .w2_im         (w2_im),
    .w2_valid      (w2_valid),
    .rng_wm_req    (rng_wm_req),
    .rng_wm_write  (rng_wm_write),
    .rng_wm_addr   (rng_wm_addr),
    .rng_wm_wre    (rng_wm_wre),
    .rng_wm_wim    (rng_wm_wim),
    .rng_wm_ack    (rng_wm_ack),
    .rng_wm_rre    (rng_wm_rre),
    .rng_wm_rim    (rng_wm_rim),
    .eng_wm_req    (eng_wm_req),
    .eng_wm_write  (eng_wm_write),
    .eng_wm_addr   (eng_wm_addr),
    .eng_wm_wre    (eng_wm_wre),
    .eng_wm_wim    (eng_wm_wim),
    .eng_wm_ack    (eng_wm_ack),
    .eng_wm_rre    (eng_wm_rre),
    .eng_wm_rim    (eng_wm_rim),
    .eng_wm_rvalid (eng_wm_rvalid),
    .eng_wm_dropped(eng_wm_dropped),
    .wvalid        (wvalid)
  );

  alic_filter #(
    .TAPS(TAPS)
  ) u_filter (
    .clk      (dp_clock),
    .rst      (rst_dp),
    .p1_paired(p1_paired),
    .p1_chan  (p1_chan),
    .lock_lost(lock_lost),
    .p1_x1i   (p1_x1i),
    .p1_x1q   (p1_x1q),
    .p1_x3i   (p1_x3i),
    .p1_x3q   (p1_x3q),
    .p1_x5i   (p1_x5i),
    .p1_x5q   (p1_x5q),
    .w2_re    (w2_re),
    .w2_im    (w2_im),
    .w2_valid (w2_valid),
    .f7_cancel(f7_cancel),
    .f7_yi    (f7_yi),
    .f7_yq    (f7_yq)
  );

  // capture and adaptation
  logic        cap_arm;
  logic [1:0]  cap_arm_chan;
  logic        cap_armed;
  logic        cap_full;
  logic        cap_rd;
  logic [1:0]  cap_rd_chan;
  logic [7:0]  cap_rd_addr;
  logic [63:0] cap_rd_a;
  logic [63:0] cap_rd_b;

  alic_capture u_cap (
    .clk_dp      (dp_clock),
    .rst_dp      (rst_dp),
    .p1_chan     (p1_chan),
    .p1_paired   (p1_paired),
    .p1_occ      (p1_occ),
    .p1_x1i      (p1_x1i),
    .p1_x1q      (p1_x1q),
    .p1_x3i      (p1_x3i),
    .p1_x3q      (p1_x3q),
    .p1_x5i      (p1_x5i),
    .p1_x5q      (p1_x5q),
    .lock_lost   (lock_lost),
    .o8_i        (o8_i),
    .o8_q        (o8_q),
    .cap_arm     (cap_arm),
    .cap_arm_chan(cap_arm_chan),
    .cap_armed   (cap_armed),
    .cap_full    (cap_full),
    .cap_rd      (cap_rd),
    .cap_rd_chan (cap_rd_chan),
    .cap_rd_addr (cap_rd_addr),
    .cap_rd_a    (cap_rd_a),
    .cap_rd_b    (cap_rd_b)
  );

  logic        eng_cmd;
  logic [1:0]  eng_cmd_chan;
  logic [2:0]  eng_cmd_state;
  logic        eng_busy;
  logic [7:0]  eng_blocks;
  logic [15:0] eng_dropped;
  logic        rng_cap_req;
  logic [1:0]  rng_cap_chan;
  logic [7:0]  rng_cap_entry;
  logic        rng_cap_ack;
  logic        rng_cap_refused;
  logic [63:0] rng_cap_a;
  logic [63:0] rng_cap_b;

  alic_engine #(
    .TAPS(TAPS)
  ) u_eng (
    .clk_dp         (dp_clock),
    .rst_dp         (rst_dp),
    .scan_en        (scan_en),
    .cfg_valid      (cfg_valid),
    .cfg_adapt_en   (cfg_adapt_en),
    .cfg_lambda     (cfg_lambda),
    .cfg_mu         (cfg_mu),
    .eng_cmd        (eng_cmd),
    .eng_cmd_chan   (eng_cmd_chan),
    .eng_cmd_state  (eng_cmd_state),
    .eng_busy       (eng_busy),
    .eng_blocks     (eng_blocks),
    .eng_dropped    (eng_dropped),
    .cap_arm        (cap_arm),
    .cap_arm_chan   (cap_arm_chan),
    .cap_armed      (cap_armed),
    .cap_full       (cap_full),
    .cap_rd         (cap_rd),
    .cap_rd_chan    (cap_rd_chan),
    .cap_rd_addr    (cap_rd_addr),
    .cap_rd_a       (cap_rd_a),
    .cap_rd_b       (cap_rd_b),
    .eng_wm_req     (eng_wm_req),
    .eng_wm_write   (eng_wm_write),
    .eng_wm_addr    (eng_wm_addr),
    .eng_wm_wre     (eng_wm_wre),
    .eng_wm_wim     (eng_wm_wim),
    .eng_wm_ack     (eng_wm_ack),
    .eng_wm_rre     (eng_wm_rre),
    .eng_wm_rim     (eng_wm_rim),
    .eng_wm_rvalid  (eng_wm_rvalid),
    .eng_wm_dropped (eng_wm_dropped),
    .wvalid         (wvalid),
    .rng_cap_req    (rng_cap_req),
    .rng_cap_chan   (rng_cap_chan),
    .rng_cap_entry  (rng_cap_entry),
    .rng_cap_ack    (rng_cap_ack),
    .rng_cap_refused(rng_cap_refused),
    .rng_cap_a      (rng_cap_a),
    .rng_cap_b      (rng_cap_b)
  );

  // ring node
  alic_ring_node #(
    .TAPS(TAPS)
  ) u_ring (
    .clk_ring       (ring_clock),
    .rst_ring       (rst_ring),
    .clk_dp         (dp_clock),
    .rst_dp         (rst_dp),
    .clk_tx         (tx_clock),
    .rst_tx         (rst_tx),
    .rst_dp_n       (rst_dp_n),
    .rst_tx_n       (rst_tx_n),
    .test_mode      (test_mode),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cfg_valid      (cfg_valid),
    .cfg_cancel_en  (cfg_cancel_en),
    .cfg_adapt_en   (cfg_adapt_en),
    .cfg_depth      (cfg_depth),
    .cfg_lambda     (cfg_lambda),
    .cfg_mu         (cfg_mu),
    .pair_state     (pair_state),
    .offset_valid   (offset_valid),
    .offset         (offset),
    .cnt_underflow  (cnt_underflow),
    .cnt_mismatch   (cnt_mismatch),
    .cnt_uncancelled(cnt_uncancelled),
    .cnt_restart    (cnt_restart),
    .eng_busy       (eng_busy),
    .cap_armed      (cap_armed),
    .eng_blocks     (eng_blocks),
    .eng_dropped    (eng_dropped),
    .wvalid         (wvalid),
    .fifo_level     (fifo_level),
    .eng_cmd        (eng_cmd),
    .eng_cmd_chan   (eng_cmd_chan),
    .eng_cmd_state  (eng_cmd_state),
    .rng_wm_req     (rng_wm_req),
    .rng_wm_write   (rng_wm_write),
    .rng_wm_addr    (rng_wm_addr),
    .rng_wm_wre     (rng_wm_wre),
    .rng_wm_wim     (rng_wm_wim),
    .rng_wm_ack     (rng_wm_ack),
    .rng_wm_rre     (rng_wm_rre),
    .rng_wm_rim     (rng_wm_rim),
    .rng_cap_req    (rng_cap_req),
    .rng_cap_chan   (rng_cap_chan),
    .rng_cap_entry  (rng_cap_entry),
    .rng_cap_ack    (rng_cap_ack),
    .rng_cap_refused(rng_cap_refused),
    .rng_cap_a      (rng_cap_a),
    .rng_cap_b      (rng_cap_b),
    .cfg_tx_valid   (cfg_tx_valid),
    .cfg_tx_enable  (cfg_tx_enable),
    .cnt_overflow   (cnt_overflow)
  );

  // driven by the scan chains once they are stitched
  assign scan_out = 8'd0;

endmodule
