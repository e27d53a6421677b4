// the configuration and status channels leave the handshake outputs that they do not need open
/* verilator lint_off PINCONNECTEMPTY */
module alic_register_file #(
  parameter int TAPS = 2,
  parameter int WORDS = (3 * TAPS > 4) ? 3 * TAPS : 4,
  parameter int STATUS_WIDTH = 148
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    dp_in_reset,
  input  logic                    tx_in_reset,

  input  logic                    write,
  input  logic [5:0]              address,
  input  logic [31:0]             write_data,
  output logic [31:0]             read_data,
  output logic                    cmd_busy,
  output logic                    eng_busy_seen,

  output logic                    cfg_dp_req,
  input  logic                    cfg_dp_ack,
  output logic [17:0]             cfg_dp_bundle,
  output logic                    status_dp_req,
  input  logic                    status_dp_ack,
  input  logic [STATUS_WIDTH-1:0] status_dp_bundle,
  output logic                    cmd_req,
  input  logic                    cmd_ack,
  output logic [1:0]              cmd_kind,
  output logic [14:0]             cmd_field,
  output logic [32*WORDS-1:0]     cmd_words,
  input  logic [32*WORDS-1:0]     cmd_result,
  input  logic                    cmd_refused,

  output logic                    cfg_tx_req,
  input  logic                    cfg_tx_ack,
  output logic                    cfg_tx_bundle,
  output logic                    status_tx_req,
  input  logic                    status_tx_ack,
  input  logic [15:0]             status_tx_bundle
);

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CTRL = 6'h01;
  localparam logic [5:0] ADDR_PAIR_DEPTH = 6'h02;
  localparam logic [5:0] ADDR_ENG_PARAM = 6'h03;
  localparam logic [5:0] ADDR_TX_CTRL = 6'h04;
  localparam logic [5:0] ADDR_ENG_CMD = 6'h05;
  localparam logic [5:0] ADDR_WBUF = 6'h08;
  localparam logic [5:0] ADDR_WCMD = 6'h11;
  localparam logic [5:0] ADDR_CMD_STATUS = 6'h12;
  localparam logic [5:0] ADDR_PAIR_STATUS = 6'h20;
  localparam logic [5:0] ADDR_CNT_UNDERFLOW = 6'h21;
  localparam logic [5:0] ADDR_CNT_OVERFLOW = 6'h22;
  localparam logic [5:0] ADDR_CNT_MISMATCH = 6'h23;
  localparam logic [5:0] ADDR_CNT_UNCANCELLED = 6'h24;
  localparam logic [5:0] ADDR_CNT_RESTART = 6'h25;
  localparam logic [5:0] ADDR_ENG_STATUS = 6'h26;
  localparam logic [5:0] ADDR_WVALID = 6'h27;
  localparam logic [5:0] ADDR_FIFO_LEVEL = 6'h28;

  localparam logic [1:0] KIND_ENGINE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd2;
  localparam logic [1:0] KIND_CAPTURE = 2'd3;

  logic       cancel_en;
  logic       adapt_en;
  logic [5:0] depth;
  logic [3:0] lambda;
  logic [5:0] mu;
  logic       tx_enable;
  logic       cmd_failed;
  logic       cap_refused;
  logic       eng_refused;
  logic       cfg_dp_pending;
  logic       cfg_tx_pending;

  logic [31:0] wbuf[WORDS];

  logic [STATUS_WIDTH-1:0] status_dp;
  logic [15:0]             cnt_overflow;

  logic [1:0]  pair_state;
  logic        offset_valid;
  logic [15:0] offset;
  logic [15:0] cnt_underflow;
  logic [15:0] cnt_mismatch;
  logic [15:0] cnt_uncancelled;
  logic [15:0] cnt_restart;
  logic        eng_busy;
  logic        cap_armed;
  logic [7:0]  eng_blocks;
  logic [15:0] eng_dropped;
  logic [31:0] wvalid;
  logic [6:0]  fifo_level;

  logic write_dp_config;
  logic write_tx_ctrl;
  logic write_eng_cmd;
  logic write_wcmd;
  logic cfg_dp_start;
  logic cfg_dp_idle;
  logic cfg_dp_failed;
  logic status_dp_done;
  logic cmd_idle;
  logic cmd_done;
  logic cmd_fail;
  logic cfg_tx_start;
  logic cfg_tx_idle;
  logic cfg_tx_failed;
  logic status_tx_done;

  assign write_dp_config = write && (address == ADDR_CTRL || address == ADDR_PAIR_DEPTH || address == ADDR_ENG_PARAM);
  assign write_tx_ctrl = write && address == ADDR_TX_CTRL;
  assign write_eng_cmd = write && address == ADDR_ENG_CMD;
  assign write_wcmd = write && address == ADDR_WCMD;

  // configuration master copies
  always_ff @(posedge clk) begin
    if (rst) begin
      cancel_en <= 1'b0;
      adapt_en <= 1'b0;
      depth <= 6'd32;
      lambda <= 4'd6;
      mu <= 6'd14;
      tx_enable <= 1'b0;
    end else if (write) begin
      case (address)
        ADDR_CTRL: {adapt_en, cancel_en} <= write_data[1:0];
        ADDR_PAIR_DEPTH: depth <= write_data[5:0];
        ADDR_ENG_PARAM: {mu, lambda} <= write_data[9:0];
        ADDR_TX_CTRL: tx_enable <= write_data[0];
        default: ;
      endcase
    end
  end

  // weight buffer
  // no reset, so a command that the data path side is still serving keeps its words across a ring reset
  always_ff @(posedge clk) begin
    for (int k = 0; k < WORDS; k++) begin
      if (write && address == ADDR_WBUF + 6'(k)) begin
        wbuf[k] <= write_data;
      end else if (cmd_done && cmd_kind == KIND_READ && k < 3 * TAPS) begin
        wbuf[k] <= cmd_result[32*k+:32];
      end else if (cmd_done && cmd_kind == KIND_CAPTURE && !cmd_refused && k < 4) begin
        wbuf[k] <= cmd_result[32*k+:32];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < WORDS; k++) begin
      cmd_words[32*k+:32] = wbuf[k];
    end
  end

  // data path configuration
  // a reset of the data path domain leaves the request pending, so the bundle is sent again when it ends
  assign cfg_dp_start = cfg_dp_pending && cfg_dp_idle && !dp_in_reset;

  always_ff @(posedge clk) begin
    if (rst || dp_in_reset || cfg_dp_failed || write_dp_config) begin
      cfg_dp_pending <= 1'b1;
    end else if (cfg_dp_start) begin
      cfg_dp_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_dp_start) begin
      cfg_dp_bundle <= {mu, lambda, depth, adapt_en, cancel_en};
    end
  end

  alic_handshake_send u_cfg_dp (
    .clk   (clk),
    .rst   (rst),
    .abort (dp_in_reset),
    .start (cfg_dp_start),
    .ack   (cfg_dp_ack),
    .req   (cfg_dp_req),
    .idle  (cfg_dp_idle),
    .done  (),
    .failed(cfg_dp_failed)
  );

  // transmit configuration
  assign cfg_tx_start = cfg_tx_pending && cfg_tx_idle && !tx_in_reset;

  always_ff @(posedge clk) begin
    if (rst || tx_in_reset || cfg_tx_failed || write_tx_ctrl) begin
      cfg_tx_pending <= 1'b1;
    end else if (cfg_tx_start) begin
      cfg_tx_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_tx_start) begin
      cfg_tx_bundle <= tx_enable;
    end
  end

  alic_handshake_send u_cfg_tx (
    .clk   (clk),
    .rst   (rst),
    .abort (tx_in_reset),
    .start (cfg_tx_start),
    .ack   (cfg_tx_ack),
    .req   (cfg_tx_req),
    .idle  (cfg_tx_idle),
    .done  (),
    .failed(cfg_tx_failed)
  );

  // commands
  always_ff @(posedge clk) begin
    if (write_eng_cmd) begin
      cmd_kind <= KIND_ENGINE;
      cmd_field <= {write_data[19:10], write_data[4:0]};
    end else if (write_wcmd) begin
      cmd_field <= {write_data[19:10], write_data[4:0]};
      if (write_data[9]) begin
        cmd_kind <= KIND_CAPTURE;
      end else if (write_data[8]) begin
        cmd_kind <= KIND_WRITE;
      end else begin
        cmd_kind <= KIND_READ;
      end
    end
  end

  // the request rises one cycle after the write, once the command fields are held
  logic cmd_written;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_written <= 1'b0;
    end else begin
      cmd_written <= write_eng_cmd || write_wcmd;
    end
  end

  assign cmd_busy = cmd_written || !cmd_idle;

  alic_handshake_send u_cmd (
    .clk   (clk),
    .rst   (rst),
    .abort (dp_in_reset),
    .start (cmd_written),
    .ack   (cmd_ack),
    .req   (cmd_req),
    .idle  (cmd_idle),
    .done  (cmd_done),
    .failed(cmd_fail)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_failed <= 1'b0;
      cap_refused <= 1'b0;
      eng_refused <= 1'b0;
    end else if (cmd_written) begin
      cmd_failed <= 1'b0;
      cap_refused <= 1'b0;
      eng_refused <= 1'b0;
    end else begin
      if (cmd_fail || (cmd_written && dp_in_reset)) begin
        cmd_failed <= 1'b1;
      end
      if (cmd_done && cmd_kind == KIND_CAPTURE) begin
        cap_refused <= cmd_refused;
      end
      if (cmd_done && cmd_kind == KIND_ENGINE) begin
        eng_refused <= cmd_refused;
      end
    end
  end

  // status shadows
  // shadows read as their reset values while a domain is seen in reset, and a snapshot that meets
  // that reset is dropped
  alic_handshake_send u_status_dp (
    .clk   (clk),
    .rst   (rst),
    .abort (dp_in_reset),
    .start (1'b1),
    .ack   (status_dp_ack),
    .req   (status_dp_req),
    .idle  (),
    .done  (status_dp_done),
    .failed()
  );

  always_ff @(posedge clk) begin
    if (rst || dp_in_reset) begin
      status_dp <= '0;
    end else if (status_dp_done) begin
      status_dp <= status_dp_bundle;
    end
  end

  alic_handshake_send u_status_tx (
    .clk   (clk),
    .rst   (rst),
    .abort (tx_in_reset),
    .start (1'b1),
    .ack   (status_tx_ack),
    .req   (status_tx_req),
    .idle  (),
    .done  (status_tx_done),
    .failed()
  );

  always_ff @(posedge clk) begin
    if (rst || tx_in_reset) begin
      cnt_overflow <= '0;
    end else if (status_tx_done) begin
      cnt_overflow <= status_tx_bundle;
    end
  end

  assign {fifo_level, wvalid, eng_dropped, eng_blocks, cap_armed, eng_busy,
          cnt_restart, cnt_uncancelled, cnt_mismatch, cnt_underflow,
          offset, offset_valid, pair_state} = status_dp;

  assign eng_busy_seen = eng_busy;

  // read data
  always_comb begin
    read_data = '0;
    case (address)
      ADDR_ID: read_data = {16'h0A11, 8'd1, 8'(TAPS)};
      ADDR_CTRL: read_data[1:0] = {adapt_en, cancel_en};
      ADDR_PAIR_DEPTH: read_data[5:0] = depth;
      ADDR_ENG_PARAM: read_data[9:0] = {mu, lambda};
      ADDR_TX_CTRL: read_data[0] = tx_enable;
      ADDR_CMD_STATUS: read_data[3:0] = {eng_refused, cap_refused, cmd_failed, cmd_busy};
      ADDR_PAIR_STATUS: read_data = {offset, 13'd0, offset_valid, pair_state};
      ADDR_CNT_UNDERFLOW: read_data[15:0] = cnt_underflow;
      ADDR_CNT_OVERFLOW: read_data[15:0] = cnt_overflow;
      ADDR_CNT_MISMATCH: read_data[15:0] = cnt_mismatch;
      ADDR_CNT_UNCANCELLED: read_data[15:0] = cnt_uncancelled;
      ADDR_CNT_RESTART: read_data[15:0] = cnt_restart;
      ADDR_ENG_STATUS: read_data = {eng_dropped, eng_blocks, 6'd0, cap_armed, eng_busy};
      ADDR_WVALID: read_data = wvalid;
      ADDR_FIFO_LEVEL: read_data[6:0] = fifo_level;
      default: begin
        for (int k = 0; k < WORDS; k++) begin
          if (address == ADDR_WBUF + 6'(k)) begin
            read_data = wbuf[k];
          end
        end
      end
    endcase
  end

endmodule
