module alic_multiplier #(
  parameter int BASIS_WIDTH = 16
) (
  input  logic                          clk,
  input  logic signed [15:0]            weight,
  input  logic signed [BASIS_WIDTH-1:0] basis,
  output logic signed [BASIS_WIDTH+15:0] product
);

  localparam int HIGH_WIDTH = BASIS_WIDTH - 8;

  // every multiplier keeps registered copies of its operands, which limits each
  // weight and basis net to two loads and keeps the operand wires local
  (* keep *) logic signed [15:0]            weight_copy;
  (* keep *) logic signed [BASIS_WIDTH-1:0] basis_copy;

  logic signed [23:0]            partial_low;
  logic signed [HIGH_WIDTH+15:0] partial_high;

  always_ff @(posedge clk) begin
    weight_copy <= weight;
    basis_copy <= basis;
  end

  // products of the low byte (unsigned) and the upper part of the basis
  always_ff @(posedge clk) begin
    partial_low <= weight_copy * $signed({1'b0, basis_copy[7:0]});
    partial_high <= weight_copy * $signed(basis_copy[BASIS_WIDTH-1:8]);
  end

  // sum of the partial products
  always_ff @(posedge clk) begin
    product <= {partial_high, 8'd0} + {{(BASIS_WIDTH - 8){partial_low[23]}}, partial_low};
  end

endmodule
