module alic_filter_half #(
  parameter int TAPS = 2
) (
  input  logic               clk,
  input  logic [48*TAPS-1:0] weight,
  // the four low bits of the first-order terms are zero and not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [48*TAPS-1:0] basis_a,
  input  logic [48*TAPS-1:0] basis_b,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic signed [34:0] sum_a,
  output logic signed [34:0] sum_b
);

  localparam int WEIGHTS = 3 * TAPS;

  logic signed [31:0] product_a [WEIGHTS];
  logic signed [31:0] product_b [WEIGHTS];

  // products of weight k = branch * TAPS + tap
  for (genvar k = 0; k < WEIGHTS; k++) begin : g_weight
    if (k < TAPS) begin : g_first
      logic signed [27:0] narrow_a;
      logic signed [27:0] narrow_b;

      alic_multiplier #(.BASIS_WIDTH(12)) u_multiplier_a (
        .clk    (clk),
        .weight (weight[16*k +: 16]),
        .basis  (basis_a[16*k+4 +: 12]),
        .product(narrow_a)
      );

      alic_multiplier #(.BASIS_WIDTH(12)) u_multiplier_b (
        .clk    (clk),
        .weight (weight[16*k +: 16]),
        .basis  (basis_b[16*k+4 +: 12]),
        .product(narrow_b)
      );

      assign product_a[k] = {narrow_a, 4'd0};
      assign product_b[k] = {narrow_b, 4'd0};
    end else begin : g_higher
      alic_multiplier #(.BASIS_WIDTH(16)) u_multiplier_a (
        .clk    (clk),
        .weight (weight[16*k +: 16]),
        .basis  (basis_a[16*k +: 16]),
        .product(product_a[k])
      );

      alic_multiplier #(.BASIS_WIDTH(16)) u_multiplier_b (
        .clk    (clk),
        .weight (weight[16*k +: 16]),
        .basis  (basis_b[16*k +: 16]),
        .product(product_b[k])
      );
    end
  end

  // sum of the half
  logic signed [34:0] total_a;
  logic signed [34:0] total_b;

  always_comb begin
    total_a = '0;
    total_b = '0;
    for (int k = 0; k < WEIGHTS; k++) begin
      total_a = total_a + 35'(product_a[k]);
      total_b = total_b + 35'(product_b[k]);
    end
  end

  always_ff @(posedge clk) begin
    sum_a <= total_a;
    sum_b <= total_b;
  end

endmodule
