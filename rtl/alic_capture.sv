module alic_capture (
  input  logic               clk_dp,
  input  logic               rst_dp,
  input  logic [1:0]         p1_chan,
  input  logic               p1_paired,
  input  logic [2:0]         p1_occ,
  input  logic signed [11:0] p1_x1i,
  input  logic signed [11:0] p1_x1q,
  input  logic signed [15:0] p1_x3i,
  input  logic signed [15:0] p1_x3q,
  input  logic signed [15:0] p1_x5i,
  input  logic signed [15:0] p1_x5q,
  input  logic               lock_lost,
  input  logic signed [13:0] o8_i,
  input  logic signed [13:0] o8_q,
  input  logic               cap_arm,
  input  logic [1:0]         cap_arm_chan,
  output logic               cap_armed,
  output logic               cap_full,
  input  logic               cap_rd,
  input  logic [1:0]         cap_rd_chan,
  input  logic [7:0]         cap_rd_addr,
  output logic [63:0]        cap_rd_a,
  output logic [63:0]        cap_rd_b
);

  // arm, entry pointers and the x5 delay to cycle 8
  logic [1:0]  arm_chan;
  logic [8:0]  entry_a;
  logic [7:0]  entry_b;
  logic [8:2]  pending;
  logic [31:0] x5_delay [2:8];
  logic        write_a;
  logic        write_b;

  assign write_a = cap_armed & p1_paired & (p1_chan == arm_chan) & ~entry_a[8] & ~lock_lost;
  assign write_b = pending[8] & ~lock_lost;

  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      cap_armed <= 1'b0;
      cap_full <= 1'b0;
      entry_a <= '0;
      entry_b <= '0;
      pending <= '0;
    end else if (cap_arm) begin
      cap_armed <= 1'b1;
      cap_full <= 1'b0;
      entry_a <= '0;
      entry_b <= '0;
      pending <= '0;
    end else if (lock_lost) begin
      entry_a <= '0;
      entry_b <= '0;
      pending <= '0;
    end else begin
      pending <= {pending[7:2], write_a};
      if (write_a) begin
        entry_a <= entry_a + 9'd1;
      end
      if (write_b) begin
        entry_b <= entry_b + 8'd1;
        if (entry_b == 8'd255) begin
          cap_armed <= 1'b0;
          cap_full <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_dp) begin
    if (cap_arm) begin
      arm_chan <= cap_arm_chan;
    end
  end

  always_ff @(posedge clk_dp) begin
    x5_delay[2] <= {p1_x5q, p1_x5i};
    for (int stage = 3; stage <= 8; stage++) begin
      x5_delay[stage] <= x5_delay[stage-1];
    end
  end

  // entry words
  logic [63:0] entry_word_a;
  logic [63:0] entry_word_b;

  assign entry_word_a = {5'd0, p1_occ, p1_x3q, p1_x3i, p1_x1q, p1_x1i};
  assign entry_word_b = {4'd0, o8_q, o8_i, x5_delay[8]};

  // engine reads, never of the channel being captured
  logic       read_allowed;
  logic [1:0] read_chan;

  assign read_allowed = cap_rd & ~(cap_armed & (cap_rd_chan == arm_chan));

  always_ff @(posedge clk_dp) begin
    if (cap_rd) begin
      read_chan <= cap_rd_chan;
    end
  end

  // one macro pair per channel
  logic [3:0]  write_here_a;
  logic [3:0]  write_here_b;
  logic [3:0]  read_here;
  logic [63:0] read_data_a [4];
  logic [63:0] read_data_b [4];

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      write_here_a[channel] = write_a & (arm_chan == 2'(channel));
      write_here_b[channel] = write_b & (arm_chan == 2'(channel));
      read_here[channel] = read_allowed & (cap_rd_chan == 2'(channel));
    end
  end

  alic_ram_capture u_ram_a0 (
    .clk       (clk_dp),
    .enable    (write_here_a[0] | read_here[0]),
    .write     (write_here_a[0]),
    .address   (write_here_a[0] ? entry_a[7:0] : cap_rd_addr),
    .write_data(entry_word_a),
    .read_data (read_data_a[0])
  );

  alic_ram_capture u_ram_a1 (
    .clk       (clk_dp),
    .enable    (write_here_a[1] | read_here[1]),
    .write     (write_here_a[1]),
    .address   (write_here_a[1] ? entry_a[7:0] : cap_rd_addr),
    .write_data(entry_word_a),
    .read_data (read_data_a[1])
  );

  alic_ram_capture u_ram_a2 (
    .clk       (clk_dp),
    .enable    (write_here_a[2] | read_here[2]),
    .write     (write_here_a[2]),
    .address   (write_here_a[2] ? entry_a[7:0] : cap_rd_addr),
    .write_data(entry_word_a),
    .read_data (read_data_a[2])
  );

  alic_ram_capture u_ram_a3 (
    .clk       (clk_dp),
    .enable    (write_here_a[3] | read_here[3]),
    .write     (write_here_a[3]),
    .address   (write_here_a[3] ? entry_a[7:0] : cap_rd_addr),
    .write_data(entry_word_a),
    .read_data (read_data_a[3])
  );

  alic_ram_capture u_ram_b0 (
    .clk       (clk_dp),
    .enable    (write_here_b[0] | read_here[0]),
    .write     (write_here_b[0]),
    .address   (write_here_b[0] ? entry_b : cap_rd_addr),
    .write_data(entry_word_b),
    .read_data (read_data_b[0])
  );

  alic_ram_capture u_ram_b1 (
    .clk       (clk_dp),
    .enable    (write_here_b[1] | read_here[1]),
    .write     (write_here_b[1]),
    .address   (write_here_b[1] ? entry_b : cap_rd_addr),
    .write_data(entry_word_b),
    .read_data (read_data_b[1])
  );

  alic_ram_capture u_ram_b2 (
    .clk       (clk_dp),
    .enable    (write_here_b[2] | read_here[2]),
    .write     (write_here_b[2]),
    .address   (write_here_b[2] ? entry_b : cap_rd_addr),
    .write_data(entry_word_b),
    .read_data (read_data_b[2])
  );

  alic_ram_capture u_ram_b3 (
    .clk       (clk_dp),
    .enable    (write_here_b[3] | read_here[3]),
    .write     (write_here_b[3]),
    .address   (write_here_b[3] ? entry_b : cap_rd_addr),
    .write_data(entry_word_b),
    .read_data (read_data_b[3])
  );

  assign cap_rd_a = read_data_a[read_chan];
  assign cap_rd_b = read_data_b[read_chan];

endmodule
