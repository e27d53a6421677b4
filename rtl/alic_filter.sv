module alic_filter #(
  parameter int TAPS = 2
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                p1_paired,
  // read only by the delay lines, which one tap does without
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]          p1_chan,
  input  logic                lock_lost,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0]         p1_x1i,
  input  logic [11:0]         p1_x1q,
  input  logic [15:0]         p1_x3i,
  input  logic [15:0]         p1_x3q,
  input  logic [15:0]         p1_x5i,
  input  logic [15:0]         p1_x5q,
  input  logic [48*TAPS-1:0]  w2_re,
  input  logic [48*TAPS-1:0]  w2_im,
  input  logic                w2_valid,
  output logic                f7_cancel,
  output logic signed [19:0]  f7_yi,
  output logic signed [19:0]  f7_yq
);

  // terms of one sample: [23:0] x1, [55:24] x3, [87:56] x5, I below Q
  logic [87:0] current;
  logic [87:0] selected [TAPS];
  logic [87:0] held [TAPS];

  assign current = {p1_x5q, p1_x5i, p1_x3q, p1_x3i, p1_x1q, p1_x1i};
  assign selected[0] = current;

  // delay lines, TAPS-1 earlier paired samples per channel
  if (TAPS > 1) begin : g_delay
    logic [TAPS-2:0][87:0] line [4];

    always_ff @(posedge clk) begin
      if (rst || lock_lost) begin
        for (int chan = 0; chan < 4; chan++) begin
          line[chan] <= '0;
        end
      end else if (p1_paired) begin
        line[p1_chan][0] <= current;
        for (int entry = 1; entry < TAPS - 1; entry++) begin
          line[p1_chan][entry] <= line[p1_chan][entry-1];
        end
      end
    end

    for (genvar tap = 1; tap < TAPS; tap++) begin : g_read
      assign selected[tap] = line[p1_chan][tap-1];
    end
  end

  always_ff @(posedge clk) begin
    held <= selected;
  end

  // basis of weight k = branch * TAPS + tap
  logic [48*TAPS-1:0] basis_i;
  logic [48*TAPS-1:0] basis_q;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_basis
    assign basis_i[16*tap +: 16] = {held[tap][11:0], 4'd0};
    assign basis_q[16*tap +: 16] = {held[tap][23:12], 4'd0};
    assign basis_i[16*(TAPS+tap) +: 16] = held[tap][39:24];
    assign basis_q[16*(TAPS+tap) +: 16] = held[tap][55:40];
    assign basis_i[16*(2*TAPS+tap) +: 16] = held[tap][71:56];
    assign basis_q[16*(2*TAPS+tap) +: 16] = held[tap][87:72];
  end

  // each half sits under the weight macro that feeds it
  logic signed [34:0] real_by_i;
  logic signed [34:0] real_by_q;
  logic signed [34:0] imag_by_q;
  logic signed [34:0] imag_by_i;

  alic_filter_half #(.TAPS(TAPS)) u_half_re (
    .clk    (clk),
    .weight (w2_re),
    .basis_a(basis_i),
    .basis_b(basis_q),
    .sum_a  (real_by_i),
    .sum_b  (real_by_q)
  );

  alic_filter_half #(.TAPS(TAPS)) u_half_im (
    .clk    (clk),
    .weight (w2_im),
    .basis_a(basis_q),
    .basis_b(basis_i),
    .sum_a  (imag_by_q),
    .sum_b  (imag_by_i)
  );

  // final adders with the rounding constant, whose low 16 bits are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] total_i;
  logic signed [35:0] total_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign total_i = 36'(real_by_i) - 36'(imag_by_q) + 36'sd32768;
  assign total_q = 36'(real_by_q) + 36'(imag_by_i) + 36'sd32768;

  always_ff @(posedge clk) begin
    f7_yi <= total_i[35:16];
    f7_yq <= total_q[35:16];
  end

  // cancel flag, cycles 2 to 7
  logic       p2_paired;
  logic [6:3] cancel_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      p2_paired <= 1'b0;
      cancel_pipe <= '0;
      f7_cancel <= 1'b0;
    end else begin
      p2_paired <= p1_paired;
      cancel_pipe[3] <= p2_paired & w2_valid;
      cancel_pipe[6:4] <= cancel_pipe[5:3];
      f7_cancel <= cancel_pipe[6];
    end
  end

endmodule
