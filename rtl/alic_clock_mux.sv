module alic_clock_mux (
  input  logic clk_a,
  input  logic select_a,
  input  logic clk_b,
  input  logic select_b,
  output logic clk_out
);

  // selects are one-hot and change only while both clocks are low
  AO22x2_ASAP7_75t_SL u_cell (
    .A1(clk_a),
    .A2(select_a),
    .B1(clk_b),
    .B2(select_b),
    .Y (clk_out)
  );

endmodule
