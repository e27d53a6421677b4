module alic_ring_node #(
  parameter int TAPS = 2
) (
  input  logic                 clk_ring,
  input  logic                 rst_ring,
  input  logic                 clk_dp,
  input  logic                 rst_dp,
  input  logic                 clk_tx,
  input  logic                 rst_tx,
  input  logic                 rst_dp_n,
  input  logic                 rst_tx_n,
  input  logic                 test_mode,

  input  logic                 ring_in_valid,
  input  logic [31:0]          ring_in_data,
  output logic                 ring_out_valid,
  output logic [31:0]          ring_out_data,

  output logic                 cfg_valid,
  output logic                 cfg_cancel_en,
  output logic                 cfg_adapt_en,
  output logic [5:0]           cfg_depth,
  output logic [3:0]           cfg_lambda,
  output logic [5:0]           cfg_mu,

  input  logic [1:0]           pair_state,
  input  logic                 offset_valid,
  input  logic [15:0]          offset,
  input  logic [15:0]          cnt_underflow,
  input  logic [15:0]          cnt_mismatch,
  input  logic [15:0]          cnt_uncancelled,
  input  logic [15:0]          cnt_restart,
  input  logic                 eng_busy,
  input  logic                 cap_armed,
  input  logic [7:0]           eng_blocks,
  input  logic [15:0]          eng_dropped,
  input  logic [31:0]          wvalid,
  input  logic [6:0]           fifo_level,

  output logic                 eng_cmd,
  output logic [1:0]           eng_cmd_chan,
  output logic [2:0]           eng_cmd_state,

  output logic                 rng_wm_req,
  output logic                 rng_wm_write,
  output logic [4:0]           rng_wm_addr,
  output logic [16*3*TAPS-1:0] rng_wm_wre,
  output logic [16*3*TAPS-1:0] rng_wm_wim,
  input  logic                 rng_wm_ack,
  input  logic [16*3*TAPS-1:0] rng_wm_rre,
  input  logic [16*3*TAPS-1:0] rng_wm_rim,

  output logic                 rng_cap_req,
  output logic [1:0]           rng_cap_chan,
  output logic [7:0]           rng_cap_entry,
  input  logic                 rng_cap_ack,
  input  logic                 rng_cap_refused,
  input  logic [63:0]          rng_cap_a,
  input  logic [63:0]          rng_cap_b,

  output logic                 cfg_tx_valid,
  output logic                 cfg_tx_enable,
  input  logic [15:0]          cnt_overflow
);

  localparam int WORDS = (3 * TAPS > 4) ? 3 * TAPS : 4;
  localparam int STATUS_WIDTH = 148;
  localparam logic [7:0] NODE_ID = 8'h41;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_ERROR = 2'd1;
  localparam logic [1:0] STATUS_BUSY = 2'd2;
  localparam logic [1:0] STATUS_BAD = 2'd3;

  // foreign resets as seen on the ring clock
  logic dp_reset_sync_n;
  logic tx_reset_sync_n;
  logic dp_reset_seen_n;
  logic tx_reset_seen_n;
  logic dp_in_reset;
  logic tx_in_reset;

  alic_reset_sync u_dp_reset_sync (
    .clk      (clk_ring),
    .rst_in_n (rst_dp_n),
    .test_mode(test_mode),
    .rst_out_n(dp_reset_sync_n)
  );

  alic_sync u_dp_reset_seen (
    .clk(clk_ring),
    .d  (dp_reset_sync_n),
    .q  (dp_reset_seen_n)
  );

  alic_reset_sync u_tx_reset_sync (
    .clk      (clk_ring),
    .rst_in_n (rst_tx_n),
    .test_mode(test_mode),
    .rst_out_n(tx_reset_sync_n)
  );

  alic_sync u_tx_reset_seen (
    .clk(clk_ring),
    .d  (tx_reset_sync_n),
    .q  (tx_reset_seen_n)
  );

  assign dp_in_reset = !dp_reset_seen_n;
  assign tx_in_reset = !tx_reset_seen_n;

  // port registers
  logic        in_valid;
  logic [31:0] in_data;

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
    in_data <= ring_in_data;
  end

  // packet framing
  logic       expect_data;
  logic       header;
  logic       for_node;
  logic [5:0] address;
  logic       write_access;

  assign header = in_valid && !expect_data;
  assign for_node = header && in_data[31:24] == NODE_ID && !in_data[23];
  assign write_access = in_data[22];

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      expect_data <= 1'b0;
    end else if (in_valid) begin
      expect_data <= !expect_data;
    end
  end

  // access status
  logic       cmd_busy;
  logic       eng_busy_seen;
  logic [1:0] status;

  always_comb begin
    status = STATUS_BAD;
    if (in_data[15:6] == '0) begin
      case (in_data[5:0])
        6'h00: status = write_access ? STATUS_BAD : STATUS_OK;
        6'h01, 6'h02, 6'h03: status = (write_access && dp_in_reset) ? STATUS_ERROR : STATUS_OK;
        6'h04: status = (write_access && tx_in_reset) ? STATUS_ERROR : STATUS_OK;
        6'h05, 6'h11: begin
          if (!write_access) begin
            status = STATUS_OK;
          end else if (dp_in_reset) begin
            status = STATUS_ERROR;
          end else if (cmd_busy || (in_data[5:0] == 6'h05 && eng_busy_seen)) begin
            status = STATUS_BUSY;
          end else begin
            status = STATUS_OK;
          end
        end
        6'h12: status = write_access ? STATUS_BAD : STATUS_OK;
        6'h20, 6'h21, 6'h23, 6'h24, 6'h25, 6'h26, 6'h27, 6'h28: begin
          if (write_access) begin
            status = STATUS_BAD;
          end else if (dp_in_reset) begin
            status = STATUS_ERROR;
          end else begin
            status = STATUS_OK;
          end
        end
        6'h22: begin
          if (write_access) begin
            status = STATUS_BAD;
          end else if (tx_in_reset) begin
            status = STATUS_ERROR;
          end else begin
            status = STATUS_OK;
          end
        end
        default: begin
          if (in_data[5:0] >= 6'h08 && in_data[5:0] < 6'h08 + 6'(WORDS)) begin
            status = cmd_busy ? STATUS_BUSY : STATUS_OK;
          end
        end
      endcase
    end
  end

  // access held for the data word
  logic access_live;
  logic access_write;
  logic access_ok;

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      access_live <= 1'b0;
    end else if (header) begin
      access_live <= for_node;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (header) begin
      access_write <= write_access;
      access_ok <= status == STATUS_OK;
      address <= in_data[5:0];
    end
  end

  logic        payload;
  logic        register_write;
  logic [31:0] read_data;

  assign payload = in_valid && expect_data && access_live;
  assign register_write = payload && access_write && access_ok;

  // output registers
  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (for_node) begin
      ring_out_data <= {in_data[31:24], 1'b1, write_access, status, 4'd0, in_data[15:0]};
    end else if (payload) begin
      ring_out_data <= !access_ok ? 32'd0 : access_write ? in_data : read_data;
    end else begin
      ring_out_data <= in_data;
    end
  end

  // registers and the ring side of the crossings
  logic                    cfg_dp_req;
  logic                    cfg_dp_ack;
  logic [17:0]             cfg_dp_bundle;
  logic                    status_dp_req;
  logic                    status_dp_ack;
  logic [STATUS_WIDTH-1:0] status_dp_bundle;
  logic                    cmd_req;
  logic                    cmd_ack;
  logic [1:0]              cmd_kind;
  logic [14:0]             cmd_field;
  logic [32*WORDS-1:0]     cmd_words;
  logic [32*WORDS-1:0]     cmd_result;
  logic                    cmd_refused;
  logic                    cfg_tx_req;
  logic                    cfg_tx_ack;
  logic                    cfg_tx_bundle;
  logic                    status_tx_req;
  logic                    status_tx_ack;
  logic [15:0]             status_tx_bundle;

  alic_register_file #(
    .TAPS        (TAPS),
    .WORDS       (WORDS),
    .STATUS_WIDTH(STATUS_WIDTH)
  ) u_registers (
    .clk             (clk_ring),
    .rst             (rst_ring),
    .dp_in_reset     (dp_in_reset),
    .tx_in_reset     (tx_in_reset),
    .write           (register_write),
    .address         (address),
    .write_data      (in_data),
    .read_data       (read_data),
    .cmd_busy        (cmd_busy),
    .eng_busy_seen   (eng_busy_seen),
    .cfg_dp_req      (cfg_dp_req),
    .cfg_dp_ack      (cfg_dp_ack),
    .cfg_dp_bundle   (cfg_dp_bundle),
    .status_dp_req   (status_dp_req),
    .status_dp_ack   (status_dp_ack),
    .status_dp_bundle(status_dp_bundle),
    .cmd_req         (cmd_req),
    .cmd_ack         (cmd_ack),
    .cmd_kind        (cmd_kind),
    .cmd_field       (cmd_field),
    .cmd_words       (cmd_words),
    .cmd_result      (cmd_result),
    .cmd_refused     (cmd_refused),
    .cfg_tx_req      (cfg_tx_req),
    .cfg_tx_ack      (cfg_tx_ack),
    .cfg_tx_bundle   (cfg_tx_bundle),
    .status_tx_req   (status_tx_req),
    .status_tx_ack   (status_tx_ack),
    .status_tx_bundle(status_tx_bundle)
  );

  // data path side
  alic_ring_dp_side #(
    .TAPS        (TAPS),
    .WORDS       (WORDS),
    .STATUS_WIDTH(STATUS_WIDTH)
  ) u_dp_side (
    .clk            (clk_dp),
    .rst            (rst_dp),
    .cfg_req        (cfg_dp_req),
    .cfg_bundle     (cfg_dp_bundle),
    .cfg_ack        (cfg_dp_ack),
    .status_req     (status_dp_req),
    .status_ack     (status_dp_ack),
    .status_bundle  (status_dp_bundle),
    .cmd_req        (cmd_req),
    .cmd_kind       (cmd_kind),
    .cmd_field      (cmd_field),
    .cmd_words      (cmd_words),
    .cmd_ack        (cmd_ack),
    .cmd_result     (cmd_result),
    .cmd_refused    (cmd_refused),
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
    .rng_cap_b      (rng_cap_b)
  );

  // transmit side
  alic_ring_tx_side u_tx_side (
    .clk          (clk_tx),
    .rst          (rst_tx),
    .cfg_req      (cfg_tx_req),
    .cfg_bundle   (cfg_tx_bundle),
    .cfg_ack      (cfg_tx_ack),
    .status_req   (status_tx_req),
    .status_ack   (status_tx_ack),
    .status_bundle(status_tx_bundle),
    .cfg_tx_valid (cfg_tx_valid),
    .cfg_tx_enable(cfg_tx_enable),
    .cnt_overflow (cnt_overflow)
  );

endmodule
