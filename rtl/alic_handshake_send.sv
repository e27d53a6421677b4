module alic_handshake_send (
  input  logic clk,
  input  logic rst,
  input  logic abort,
  input  logic start,
  input  logic ack,
  output logic req,
  output logic idle,
  output logic done,
  output logic failed
);

  logic ack_seen;

  alic_sync u_sync (
    .clk(clk),
    .d  (ack),
    .q  (ack_seen)
  );

  // a new request waits for the previous acknowledge to fall, also after an abort or a reset
  assign idle = !req && !ack_seen;
  assign done = req && ack_seen && !abort;
  assign failed = req && abort;

  always_ff @(posedge clk) begin
    if (rst) begin
      req <= 1'b0;
    end else if (req && (abort || ack_seen)) begin
      req <= 1'b0;
    end else if (start && idle && !abort) begin
      req <= 1'b1;
    end
  end

endmodule
