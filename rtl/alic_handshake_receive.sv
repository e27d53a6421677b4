module alic_handshake_receive (
  input  logic clk,
  input  logic rst,
  input  logic req,
  input  logic done,
  output logic start,
  output logic ack
);

  logic req_seen;
  logic working;
  logic abandoned;

  alic_sync u_sync (
    .clk(clk),
    .d  (req),
    .q  (req_seen)
  );

  // nothing starts in reset, so a held result never changes under an acknowledge that is still on its way
  assign start = !rst && req_seen && !working && !ack;

  // a request dropped before the work ends is finished without an acknowledge, so a stale
  // result can never answer the next request
  always_ff @(posedge clk) begin
    if (rst) begin
      working <= 1'b0;
      abandoned <= 1'b0;
      ack <= 1'b0;
    end else if (ack) begin
      ack <= req_seen;
    end else if ((working || start) && done) begin
      working <= 1'b0;
      abandoned <= 1'b0;
      ack <= req_seen && !abandoned;
    end else if (working || start) begin
      working <= 1'b1;
      abandoned <= abandoned || !req_seen;
    end
  end

endmodule
