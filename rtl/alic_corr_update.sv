module alic_corr_update (
  input  logic               clk,
  input  logic               clear,
  input  logic               update,
  input  logic [3:0]         lambda,
  input  logic signed [21:0] increment,
  output logic signed [35:0] head
);

  localparam int ENTRIES = 36;

  logic signed [35:0] ring [ENTRIES];
  logic [15:0]        shift_select;
  logic signed [21:0] q;
  logic signed [35:0] shifted [16];
  logic signed [35:0] decay;
  logic signed [35:0] updated;

  // operands for the entry reaching the head
  always_ff @(posedge clk) begin
    shift_select <= update ? 16'(1) << lambda : 16'd0;
    q <= update ? increment : 22'sd0;
  end

  assign head = ring[0];

  // the ring turns by one entry every enabled cycle, and an entry that is not
  // updated passes unchanged because both decay and q are zero
  always_comb begin
    decay = '0;
    for (int amount = 0; amount < 16; amount++) begin
      shifted[amount] = head >>> amount;
      decay = decay | ({36{shift_select[amount]}} & shifted[amount]);
    end
  end

  assign updated = head - decay + 36'(q);

  // clear shifts zeros in, so the reset must last at least 36 clock cycles
  always_ff @(posedge clk) begin
    for (int index = 0; index < ENTRIES - 1; index++) begin
      ring[index] <= ring[index + 1];
    end
    ring[ENTRIES - 1] <= clear ? 36'sd0 : updated;
  end

endmodule
