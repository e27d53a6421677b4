module alic_tx_front (
  input  logic               clk_tx,
  input  logic               rst_tx,
  input  logic               tx_valid,
  input  logic [1:0]         tx_chan,
  input  logic [2:0]         tx_occ,
  input  logic signed [11:0] tx_i,
  input  logic signed [11:0] tx_q,
  input  logic               cfg_tx_valid,
  input  logic               cfg_tx_enable,
  input  logic               push_ready,
  output logic               push,
  output logic [127:0]       push_word
);

  // port registers
  logic               port_valid;
  logic [1:0]         port_chan;
  logic [2:0]         port_occ;
  logic signed [11:0] port_i;
  logic signed [11:0] port_q;

  always_ff @(posedge clk_tx) begin
    if (rst_tx) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= tx_valid;
    end
  end

  always_ff @(posedge clk_tx) begin
    port_chan <= tx_chan;
    port_occ <= tx_occ;
    port_i <= tx_i;
    port_q <= tx_q;
  end

  // basis terms
  logic               basis_valid;
  logic [1:0]         basis_chan;
  logic [2:0]         basis_occ;
  logic signed [11:0] basis_x1i;
  logic signed [11:0] basis_x1q;
  logic signed [15:0] basis_x3i;
  logic signed [15:0] basis_x3q;
  logic signed [15:0] basis_x5i;
  logic signed [15:0] basis_x5q;

  alic_basis_gen u_basis (
    .clk_tx   (clk_tx),
    .rst_tx   (rst_tx),
    .in_valid (port_valid),
    .in_chan  (port_chan),
    .in_occ   (port_occ),
    .in_i     (port_i),
    .in_q     (port_q),
    .out_valid(basis_valid),
    .out_chan (basis_chan),
    .out_occ  (basis_occ),
    .out_x1i  (basis_x1i),
    .out_x1q  (basis_x1q),
    .out_x3i  (basis_x3i),
    .out_x3q  (basis_x3q),
    .out_x5i  (basis_x5i),
    .out_x5q  (basis_x5q)
  );

  // acceptance and sequence number
  logic [15:0] sequence_number;

  // the configuration is held by the ring and reads as disabled until the first bundle arrives
  assign push = basis_valid & cfg_tx_valid & cfg_tx_enable & push_ready;

  always_ff @(posedge clk_tx) begin
    if (rst_tx) begin
      sequence_number <= '0;
    end else if (push) begin
      sequence_number <= sequence_number + 16'd1;
    end
  end

  assign push_word = {19'd0, sequence_number, basis_x5q, basis_x5i, basis_x3q, basis_x3i,
                      basis_x1q, basis_x1i, basis_occ, basis_chan};

endmodule
