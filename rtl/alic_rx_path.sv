module alic_rx_path (
  input  logic               clk,
  input  logic               rst,
  input  logic               rx_valid,
  input  logic [1:0]         rx_chan,
  input  logic signed [13:0] rx_i,
  input  logic signed [13:0] rx_q,
  output logic               s0_valid,
  output logic [1:0]         s0_chan,
  input  logic               f7_cancel,
  input  logic signed [19:0] f7_yi,
  input  logic signed [19:0] f7_yq,
  output logic               o8_valid,
  output logic [1:0]         o8_chan,
  output logic signed [13:0] o8_i,
  output logic signed [13:0] o8_q
);

  // port registers
  logic [13:0] s0_i;
  logic [13:0] s0_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    s0_chan <= rx_chan;
    s0_i <= rx_i;
    s0_q <= rx_q;
  end

  // delay to cycle 7, data as {chan, q, i}
  logic [7:1]  valid_pipe;
  logic [29:0] data_pipe [1:7];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[6:1], s0_valid};
    end
  end

  always_ff @(posedge clk) begin
    data_pipe[1] <= {s0_chan, s0_q, s0_i};
    for (int stage = 2; stage <= 7; stage++) begin
      data_pipe[stage] <= data_pipe[stage-1];
    end
  end

  // subtract and saturate
  function automatic logic [13:0] subtract_saturated(input logic [13:0] sample, input logic [19:0] estimate);
    logic signed [20:0] difference;
    difference = 21'(signed'(sample)) - 21'(signed'(estimate));
    if (difference > 21'sd8191) begin
      return 14'h1fff;
    end else if (difference < -21'sd8192) begin
      return 14'h2000;
    end
    return difference[13:0];
  endfunction

  logic [13:0] cancelled_i;
  logic [13:0] cancelled_q;

  assign cancelled_i = subtract_saturated(data_pipe[7][13:0], f7_yi);
  assign cancelled_q = subtract_saturated(data_pipe[7][27:14], f7_yq);

  // output registers
  always_ff @(posedge clk) begin
    if (rst) begin
      o8_valid <= 1'b0;
    end else begin
      o8_valid <= valid_pipe[7];
    end
  end

  always_ff @(posedge clk) begin
    o8_chan <= data_pipe[7][29:28];
    o8_i <= f7_cancel ? cancelled_i : data_pipe[7][13:0];
    o8_q <= f7_cancel ? cancelled_q : data_pipe[7][27:14];
  end

endmodule
