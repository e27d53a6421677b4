module alic_basis_gen (
  input  logic               clk_tx,
  input  logic               rst_tx,
  input  logic               in_valid,
  input  logic [1:0]         in_chan,
  input  logic [2:0]         in_occ,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  output logic               out_valid,
  output logic [1:0]         out_chan,
  output logic [2:0]         out_occ,
  output logic signed [11:0] out_x1i,
  output logic signed [11:0] out_x1q,
  output logic signed [15:0] out_x3i,
  output logic signed [15:0] out_x3q,
  output logic signed [15:0] out_x5i,
  output logic signed [15:0] out_x5q
);

  logic [6:1]         valid;
  logic [1:0]         chan [1:5];
  logic [2:0]         occ [1:5];
  logic signed [11:0] sample_i [1:5];
  logic signed [11:0] sample_q [1:5];

  // sample tags and x1 ride along
  always_ff @(posedge clk_tx) begin
    if (rst_tx) begin
      valid <= '0;
    end else begin
      valid <= {valid[5:1], in_valid};
    end
  end

  always_ff @(posedge clk_tx) begin
    chan[1] <= in_chan;
    occ[1] <= in_occ;
    sample_i[1] <= in_i;
    sample_q[1] <= in_q;
    for (int stage = 2; stage <= 5; stage++) begin
      chan[stage] <= chan[stage-1];
      occ[stage] <= occ[stage-1];
      sample_i[stage] <= sample_i[stage-1];
      sample_q[stage] <= sample_q[stage-1];
    end
  end

  // stage 1: squares as two 12x6 halves each
  logic signed [18:0] i_square_low;
  logic signed [17:0] i_square_high;
  logic signed [18:0] q_square_low;
  logic signed [17:0] q_square_high;

  always_ff @(posedge clk_tx) begin
    i_square_low <= in_i * $signed({1'b0, in_i[5:0]});
    i_square_high <= in_i * $signed(in_i[11:6]);
    q_square_low <= in_q * $signed({1'b0, in_q[5:0]});
    q_square_high <= in_q * $signed(in_q[11:6]);
  end

  // stage 2: power p = i*i + q*q
  logic [23:0] power_sum;
  logic [23:0] power [2:4];

  // p never exceeds 2**23, so the sum is exact in 24 bits
  assign power_sum = 24'(i_square_high) * 24'd64 + 24'(i_square_low)
                   + 24'(q_square_high) * 24'd64 + 24'(q_square_low);

  always_ff @(posedge clk_tx) begin
    power[2] <= power_sum[23:0];
    power[3] <= power[2];
    power[4] <= power[3];
  end

  // stage 3: x1 * p in four 6-bit slices of p
  logic signed [17:0] x3i_part [4];
  logic signed [17:0] x3q_part [4];

  always_ff @(posedge clk_tx) begin
    for (int slice = 0; slice < 4; slice++) begin
      x3i_part[slice] <= sample_i[2] * $signed({1'b0, power[2][6*slice +: 6]});
      x3q_part[slice] <= sample_q[2] * $signed({1'b0, power[2][6*slice +: 6]});
    end
  end

  // stage 4: x3 = (x1 * p) >>> 19
  // the bits under the shift only carry into the result
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [34:0] x3i_sum;
  logic signed [34:0] x3q_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [15:0] x3i [4:5];
  logic signed [15:0] x3q [4:5];

  assign x3i_sum = 35'(x3i_part[3]) * 35'sd262144 + 35'(x3i_part[2]) * 35'sd4096
                 + 35'(x3i_part[1]) * 35'sd64 + 35'(x3i_part[0]);
  assign x3q_sum = 35'(x3q_part[3]) * 35'sd262144 + 35'(x3q_part[2]) * 35'sd4096
                 + 35'(x3q_part[1]) * 35'sd64 + 35'(x3q_part[0]);

  always_ff @(posedge clk_tx) begin
    x3i[4] <= x3i_sum[34:19];
    x3q[4] <= x3q_sum[34:19];
    x3i[5] <= x3i[4];
    x3q[5] <= x3q[4];
  end

  // stage 5: x3 * p in four 6-bit slices of p
  logic signed [21:0] x5i_part [4];
  logic signed [21:0] x5q_part [4];

  always_ff @(posedge clk_tx) begin
    for (int slice = 0; slice < 4; slice++) begin
      x5i_part[slice] <= x3i[4] * $signed({1'b0, power[4][6*slice +: 6]});
      x5q_part[slice] <= x3q[4] * $signed({1'b0, power[4][6*slice +: 6]});
    end
  end

  // stage 6: x5 = (x3 * p) >>> 23
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [38:0] x5i_sum;
  logic signed [38:0] x5q_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign x5i_sum = 39'(x5i_part[3]) * 39'sd262144 + 39'(x5i_part[2]) * 39'sd4096
                 + 39'(x5i_part[1]) * 39'sd64 + 39'(x5i_part[0]);
  assign x5q_sum = 39'(x5q_part[3]) * 39'sd262144 + 39'(x5q_part[2]) * 39'sd4096
                 + 39'(x5q_part[1]) * 39'sd64 + 39'(x5q_part[0]);

  always_ff @(posedge clk_tx) begin
    out_chan <= chan[5];
    out_occ <= occ[5];
    out_x1i <= sample_i[5];
    out_x1q <= sample_q[5];
    out_x3i <= x3i[5];
    out_x3q <= x3q[5];
    out_x5i <= x5i_sum[38:23];
    out_x5q <= x5q_sum[38:23];
  end

  assign out_valid = valid[6];

endmodule
