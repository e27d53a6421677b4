module alic_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The tester drives the reset directly in test mode. The bypass is one kept AND-OR cell, so
  // that test_mode held low blocks the raw reset and no merged gate carries it past the stages.
  logic functional;

  assign functional = ~test_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(rst_in_n),
    .A2(test_mode),
    .B1(stage2),
    .B2(functional),
    .Y (rst_out_n)
  );

endmodule
