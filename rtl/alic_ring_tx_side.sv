module alic_ring_tx_side (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_req,
  input  logic        cfg_bundle,
  output logic        cfg_ack,
  input  logic        status_req,
  output logic        status_ack,
  output logic [15:0] status_bundle,
  output logic        cfg_tx_valid,
  output logic        cfg_tx_enable,
  input  logic [15:0] cnt_overflow
);

  logic cfg_start;
  logic status_start;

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
      cfg_tx_valid <= 1'b0;
      cfg_tx_enable <= 1'b0;
    end else if (cfg_start) begin
      cfg_tx_valid <= 1'b1;
      cfg_tx_enable <= cfg_bundle;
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
      status_bundle <= cnt_overflow;
    end
  end

endmodule
