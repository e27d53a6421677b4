module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  // bit 0 stands for every bit of the word, the others read as zero
  logic memory [64];
  logic lane;

  always_ff @(posedge wclk) begin
    if (wen_in && wmask_in[0]) begin
      memory[waddr_in] <= wdata_in[0];
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      lane <= memory[raddr_in];
    end
  end

  assign rdata_out = {63'd0, lane};

endmodule
