module alic_engine_solve (
  input  logic               clk,

  input  logic               extract,
  input  logic [3:0]         entry,
  input  logic signed [35:0] correlation,

  input  logic               scale,
  input  logic [1:0]         branch,
  input  logic [5:0]         mu,
  input  logic signed [39:0] gradient,
  output logic signed [15:0] scaled,
  output logic               solvable,

  input  logic [1:0]         pair,
  input  logic               imaginary,
  output logic signed [17:0] factor,

  input  logic               start,
  input  logic               product_valid,
  input  logic               product_first,
  input  logic               product_restart,
  input  logic               product_subtract,
  input  logic               product_last,
  input  logic signed [34:0] product,
  input  logic               write,
  output logic signed [46:0] offset
);

  logic [5:0]         exponent [3];
  logic [2:0]         positive;
  logic signed [17:0] coupling [6];
  logic signed [59:0] accumulator;
  logic signed [59:0] base;
  logic signed [59:0] addend;
  logic               offset_add;
  logic signed [39:0] shift_input;
  logic signed [7:0]  shift_amount;
  logic signed [17:0] shifted;

  function automatic logic [5:0] leading_one(input logic signed [35:0] value);
    leading_one = '0;
    for (int bit_index = 0; bit_index < 35; bit_index++) begin
      if (value[bit_index]) begin
        leading_one = 6'(bit_index);
      end
    end
  endfunction

  // shift(x, a) followed by an 18-bit saturation
  function automatic logic signed [17:0] scale18(input logic signed [39:0] value,
                                                 input logic signed [7:0] amount);
    logic signed [56:0] wide;
    logic [6:0]         right;
    wide = 57'(value);
    right = 7'(-amount);
    if (amount[7]) begin
      wide = wide >>> right;
    end else begin
      wide = wide <<< amount[4:0];
    end
    if (wide > 57'sd131071) begin
      return 18'sh1ffff;
    end
    if (wide < -57'sd131072) begin
      return -18'sh20000;
    end
    return wide[17:0];
  endfunction

  // n and m from the correlation estimate
  always_comb begin
    if (scale) begin
      shift_input = gradient;
      shift_amount = 8'sd16 - 8'($signed({2'b0, exponent[branch]})) - 8'($signed({2'b0, mu}));
    end else begin
      shift_input = 40'(correlation);
      shift_amount = 8'sd15 - 8'($signed({2'b0, exponent[entry < 4'd7 ? 0 : 1]}));
    end
  end

  assign shifted = scale18(shift_input, shift_amount);

  always_ff @(posedge clk) begin
    if (extract) begin
      if (entry < 4'd3) begin
        exponent[entry[1:0]] <= leading_one(correlation);
        positive[entry[1:0]] <= !correlation[35] && (correlation != 36'sd0);
      end else begin
        coupling[3'(entry - 4'd3)] <= shifted;
      end
    end
  end

  assign solvable = &positive;

  always_comb begin
    if (shifted > 18'sd32767) begin
      scaled = 16'sh7fff;
    end else if (shifted < -18'sd32768) begin
      scaled = -16'sh8000;
    end else begin
      scaled = shifted[15:0];
    end
  end

  assign factor = coupling[{pair, imaginary}];

  // limbs arrive most significant first
  always_comb begin
    if (product_restart) begin
      base = '0;
    end else if (product_first) begin
      base = accumulator <<< 16;
    end else begin
      base = accumulator;
    end
    addend = 60'(product);
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      accumulator <= product_subtract ? base - addend : base + addend;
    end
    offset_add <= product_valid & product_last;
    if (start | write) begin
      offset <= '0;
    end else if (offset_add) begin
      offset <= offset + 47'(accumulator >>> 15);
    end
  end

endmodule
