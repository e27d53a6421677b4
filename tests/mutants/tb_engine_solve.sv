`timescale 1ns/1ps

module tb_engine_solve;

  logic               clk = 1'b0;
  logic               extract = 1'b0;
  logic [3:0]         entry = '0;
  logic signed [35:0] correlation = '0;
  logic               scale = 1'b0;
  logic [1:0]         branch = '0;
  logic [5:0]         mu = '0;
  logic signed [39:0] gradient = '0;
  logic signed [15:0] scaled;
  logic               solvable;
  logic [1:0]         pair = '0;
  logic               imaginary = 1'b0;
  logic signed [17:0] factor;
  logic signed [46:0] offset;

  int errors = 0;
  int checks = 0;

  always #0.5 clk = ~clk;

  alic_engine_solve dut (
    .clk             (clk),
    .extract         (extract),
    .entry           (entry),
    .correlation     (correlation),
    .scale           (scale),
    .branch          (branch),
    .mu              (mu),
    .gradient        (gradient),
    .scaled          (scaled),
    .solvable        (solvable),
    .pair            (pair),
    .imaginary       (imaginary),
    .factor          (factor),
    .start           (1'b1),
    .product_valid   (1'b0),
    .product_first   (1'b0),
    .product_restart (1'b0),
    .product_subtract(1'b0),
    .product_last    (1'b0),
    .product         (35'sd0),
    .write           (1'b0),
    .offset          (offset)
  );

  // reference arithmetic
  function automatic int floor_log2(longint value);
    int n;
    n = -1;
    while (value > 0) begin
      value = value >> 1;
      n++;
    end
    return n;
  endfunction

  // shift left by amount, a negative amount shifting right with the sign
  function automatic longint shift(longint value, int amount);
    if (amount >= 0) return value <<< amount;
    if (amount <= -63) return value < 0 ? -64'sd1 : 64'sd0;
    return value >>> (-amount);
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high, low;
    high = (64'sd1 <<< (bits - 1)) - 1;
    low = -(64'sd1 <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint random_bits(int bits);
    longint value;
    value = {$urandom, $urandom};
    if (bits >= 64) return value;
    return value & ((64'sd1 <<< bits) - 1);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %s", message);
  endfunction

  longint diagonal[3];
  longint coupling[6];

  // entries in the order of the engine: S00, S11, S22, then m10, m20 and m21, real before imaginary
  task automatic extract_all();
    for (int index = 0; index < 9; index++) begin
      @(negedge clk);
      extract = 1'b1;
      entry = 4'(index);
      correlation = 36'(index < 3 ? diagonal[index] : coupling[index - 3]);
      @(posedge clk);
      #0.1;
      extract = 1'b0;
    end
  endtask

  task automatic check_solvable(string what);
    bit wanted;
    wanted = diagonal[0] > 0 && diagonal[1] > 0 && diagonal[2] > 0;
    checks++;
    if (solvable !== wanted) begin
      fail($sformatf("%s: solvable %b with S00 %0d, S11 %0d, S22 %0d", what, solvable, diagonal[0], diagonal[1],
                     diagonal[2]));
    end
  endtask

  // the ratios use n of the column: n0 for m10 and m20, n1 for m21
  task automatic check_factors(string what);
    longint wanted;
    int column;
    for (int index = 0; index < 6; index++) begin
      column = index < 4 ? 0 : 1;
      wanted = saturate(shift(coupling[index], 15 - floor_log2(diagonal[column])), 18);
      pair = 2'(index / 2);
      imaginary = index[0];
      #0.1;
      checks++;
      if (factor !== 18'(wanted)) begin
        fail($sformatf("%s: factor %0d is %0d, expected %0d with n%0d = %0d", what, index, factor, wanted, column,
                       floor_log2(diagonal[column])));
      end
    end
  endtask

  // dw = saturate16(g shifted left by 16 - n - MU), with g picked so that most results stay in range
  task automatic check_scaled(string what);
    longint value, wanted;
    int n, amount, left;
    for (int b = 0; b < 3; b++) begin
      n = floor_log2(diagonal[b]);
      for (int trial = 0; trial < 4; trial++) begin
        mu = 6'($urandom_range(trial == 3 ? 63 : 20));
        amount = 16 - n - int'(mu);
        left = amount < 0 ? -amount : 0;
        if (left > 24) left = 24;
        value = shift(longint'($urandom_range(60000)) - 30000, left);
        if (trial == 2) value = saturate(random_bits(40) - (64'sd1 <<< 39), 40);
        wanted = saturate(shift(value, amount), 16);
        @(negedge clk);
        scale = 1'b1;
        branch = 2'(b);
        gradient = 40'(value);
        #0.1;
        checks++;
        if (scaled !== 16'(wanted)) begin
          fail($sformatf("%s: branch %0d with n = %0d, MU %0d, g %0d scaled to %0d, expected %0d", what, b, n, mu,
                         value, scaled, wanted));
        end
        scale = 1'b0;
      end
    end
  endtask

  function automatic longint positive_of(int n);
    if (n == 0) return 1;
    return (64'sd1 <<< n) | random_bits(n);
  endfunction

  localparam int SIGNS[3] = '{1, 0, -1};

  initial begin
    // the leading one of every positive 36-bit value, at both ends of each octave
    for (int n = 0; n < 35; n++) begin
      for (int form = 0; form < 3; form++) begin
        for (int b = 0; b < 3; b++) begin
          diagonal[b] = positive_of($urandom_range(34));
        end
        diagonal[n % 3] = form == 0 ? (64'sd1 <<< n) : form == 1 ? (64'sd1 <<< (n + 1)) - 1 : positive_of(n);
        for (int index = 0; index < 6; index++) begin
          coupling[index] = random_bits(36) - (64'sd1 <<< 35);
          if (index % 2 == 0) coupling[index] = coupling[index] >>> $urandom_range(35);
        end
        extract_all();
        check_solvable($sformatf("n = %0d", n));
        check_factors($sformatf("n = %0d", n));
        check_scaled($sformatf("n = %0d", n));
      end
    end

    // each diagonal term positive, zero or negative, so that any one of them alone stops the update
    for (int code = 0; code < 27; code++) begin
      for (int b = 0; b < 3; b++) begin
        case (SIGNS[(code / (b == 0 ? 1 : b == 1 ? 3 : 9)) % 3])
          1: diagonal[b] = positive_of($urandom_range(34));
          0: diagonal[b] = 0;
          default: diagonal[b] = -positive_of($urandom_range(34));
        endcase
      end
      extract_all();
      check_solvable($sformatf("sign case %0d", code));
    end

    if (errors == 0) begin
      $display("PASS: %0d checks", checks);
    end else begin
      $error("FAIL: %0d of %0d checks", errors, checks);
    end
    $finish;
  end

endmodule
