module alic_engine_gradient #(
  parameter int TAPS = 2
) (
  input  logic                               clk,
  input  logic                               clear,
  input  logic                               accumulate,
  input  logic                               negate,
  input  logic signed [29:0]                 product,
  input  logic                               solve_write,
  input  logic signed [46:0]                 offset,
  input  logic                               scale_write,
  input  logic signed [15:0]                 scaled,
  input  logic                               load_word,
  input  logic [16*3*TAPS-1:0]               word_re,
  input  logic [16*3*TAPS-1:0]               word_im,
  input  logic                               combine,
  input  logic [$clog2(6*TAPS)-1:0]          index,
  output logic signed [39:0]                 head,
  output logic [16*3*TAPS-1:0]               new_re,
  output logic [16*3*TAPS-1:0]               new_im
);

  localparam int ENTRIES = 6 * TAPS;

  logic signed [39:0] ring [ENTRIES];
  logic signed [15:0] old_weight [ENTRIES];
  logic signed [47:0] base;
  logic signed [47:0] addend;
  logic               subtract;
  logic signed [47:0] sum;
  logic signed [39:0] tail;

  function automatic logic signed [39:0] saturate40(input logic signed [47:0] value);
    if (value > 48'sh007f_ffff_ffff) begin
      return 40'sh7f_ffff_ffff;
    end
    if (value < -48'sh0080_0000_0000) begin
      return -40'sh80_0000_0000;
    end
    return value[39:0];
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [47:0] value);
    if (value > 48'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -48'sd32768) begin
      return -16'sh8000;
    end
    return value[15:0];
  endfunction

  assign head = ring[0];

  // accumulate, solve and combine share one adder
  always_comb begin
    if (clear) begin
      base = '0;
    end else if (combine) begin
      base = 48'($signed(head[15:0]));
    end else begin
      base = 48'(head);
    end

    if (accumulate) begin
      addend = 48'(product);
    end else if (solve_write) begin
      addend = 48'(offset);
    end else if (combine) begin
      addend = 48'(old_weight[index]);
    end else begin
      addend = '0;
    end

    subtract = (accumulate & negate) | solve_write;
    sum = subtract ? base - addend : base + addend;

    if (scale_write) begin
      tail = 40'(scaled);
    end else if (combine) begin
      tail = 40'(saturate16(sum));
    end else begin
      tail = saturate40(sum);
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < ENTRIES - 1; position++) begin
      ring[position] <= ring[position + 1];
    end
    ring[ENTRIES - 1] <= tail;
  end

  // entry 6t+2b+c holds component c of branch b, tap t; weight k = b*TAPS+t
  always_ff @(posedge clk) begin
    if (load_word) begin
      for (int branch = 0; branch < 3; branch++) begin
        for (int tap = 0; tap < TAPS; tap++) begin
          old_weight[6*tap + 2*branch] <= word_re[16*(branch*TAPS + tap) +: 16];
          old_weight[6*tap + 2*branch + 1] <= word_im[16*(branch*TAPS + tap) +: 16];
        end
      end
    end
  end

  // read while the clock is stopped with component 0 at the head
  always_comb begin
    for (int branch = 0; branch < 3; branch++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        new_re[16*(branch*TAPS + tap) +: 16] = ring[6*tap + 2*branch][15:0];
        new_im[16*(branch*TAPS + tap) +: 16] = ring[6*tap + 2*branch + 1][15:0];
      end
    end
  end

endmodule
