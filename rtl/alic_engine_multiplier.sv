module alic_engine_multiplier #(
  parameter int A_WIDTH   = 18,
  parameter int B_WIDTH   = 17,
  parameter int SPLIT     = 8,
  parameter int TAG_WIDTH = 1
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  input  logic [TAG_WIDTH-1:0]              tag,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product,
  output logic [TAG_WIDTH-1:0]              product_tag
);

  localparam int LOW_WIDTH  = A_WIDTH + SPLIT + 1;
  localparam int HIGH_WIDTH = A_WIDTH + B_WIDTH - SPLIT;

  logic signed [A_WIDTH-1:0]    a_operand;
  logic signed [B_WIDTH-1:0]    b_operand;
  logic [TAG_WIDTH-1:0]         operand_tag;
  logic signed [LOW_WIDTH-1:0]  low_part;
  logic signed [HIGH_WIDTH-1:0] high_part;
  logic [TAG_WIDTH-1:0]         partial_tag;

  logic signed [LOW_WIDTH-1:0]  a_low;
  logic signed [LOW_WIDTH-1:0]  b_low;
  logic signed [HIGH_WIDTH-1:0] a_high;
  logic signed [HIGH_WIDTH-1:0] b_high;

  always_ff @(posedge clk) begin
    a_operand <= a;
    b_operand <= b;
    operand_tag <= tag;
  end

  // half of the partial products per stage
  assign a_low = LOW_WIDTH'(a_operand);
  assign b_low = LOW_WIDTH'({1'b0, b_operand[SPLIT-1:0]});
  assign a_high = HIGH_WIDTH'(a_operand);
  assign b_high = HIGH_WIDTH'($signed(b_operand[B_WIDTH-1:SPLIT]));

  always_ff @(posedge clk) begin
    low_part <= a_low * b_low;
    high_part <= a_high * b_high;
    partial_tag <= operand_tag;
  end

  always_ff @(posedge clk) begin
    product <= {high_part, {SPLIT{1'b0}}} + (A_WIDTH+B_WIDTH)'(low_part);
    product_tag <= partial_tag;
  end

endmodule
