module alic_ram_weight #(
  parameter int WIDTH = 96
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             write,
  input  logic [4:0]       address,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data
);

  // the upper columns are written with zeros and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] macro_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  fakeram7_64x256 u_macro (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in({1'b0, address}),
    .wd_in  ({{(256 - WIDTH){1'b0}}, write_data}),
    .rd_out (macro_read_data)
  );

  assign read_data = macro_read_data[WIDTH-1:0];

endmodule
