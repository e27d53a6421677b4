`timescale 1ps/1ps

module taps_bench #(
  parameter int TAPS = 1,
  parameter string CASE = "tests/cases/taps1"
) (
  input  logic clk_dp,
  input  logic clk_tx,
  input  logic clk_ring,
  output logic done,
  output int   errors
);

  localparam int SAMPLES = 400;
  localparam int PREFILL = 40;
  localparam logic [15:0] TX_CTRL = 16'h04;
  localparam logic [15:0] CTRL = 16'h01;
  localparam logic [15:0] WBUF0 = 16'h08;
  localparam logic [15:0] WCMD = 16'h11;
  localparam logic [15:0] CMD_STATUS = 16'h12;
  localparam logic [15:0] PAIR_STATUS = 16'h20;
  localparam logic [15:0] CNT_UNCANCELLED = 16'h24;

  logic [31:0] tx_vectors [SAMPLES + PREFILL];
  logic [31:0] rx_vectors [SAMPLES];
  logic [31:0] weight_lines [32 * 9];
  logic [31:0] expected [SAMPLES];

  logic rst_n = 1'b0;
  logic rx_valid = 1'b0;
  logic [1:0] rx_chan = '0;
  logic [13:0] rx_i = '0;
  logic [13:0] rx_q = '0;
  logic tx_valid = 1'b0;
  logic [1:0] tx_chan = '0;
  logic [2:0] tx_occ = '0;
  logic [11:0] tx_i = '0;
  logic [11:0] tx_q = '0;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;

  logic out_valid;
  logic [1:0] out_chan;
  logic [13:0] out_i;
  logic [13:0] out_q;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic [7:0] scan_out;

  alic #(.TAPS(TAPS)) dut (
    .clk_dp        (clk_dp),
    .clk_tx        (clk_tx),
    .clk_ring      (clk_ring),
    .scan_clk      (1'b0),
    .rst_dp_n      (rst_n),
    .rst_tx_n      (rst_n),
    .rst_ring_n    (rst_n),
    .rx_valid      (rx_valid),
    .rx_chan       (rx_chan),
    .rx_i          (rx_i),
    .rx_q          (rx_q),
    .out_valid     (out_valid),
    .out_chan      (out_chan),
    .out_i         (out_i),
    .out_q         (out_q),
    .tx_valid      (tx_valid),
    .tx_chan       (tx_chan),
    .tx_occ        (tx_occ),
    .tx_i          (tx_i),
    .tx_q          (tx_q),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .test_mode     (1'b0),
    .occ_enable    (2'b00),
    .occ_two_pulses(1'b0)
  );

  task automatic fail(input string message);
    errors++;
    $display("FAIL TAPS=%0d at %0t ps: %s", TAPS, $realtime, message);
  endtask

  // one ring packet, answered in place by the node
  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] reply);
    int waited;
    logic [31:0] header;
    @(posedge clk_ring);
    ring_in_valid <= 1'b1;
    ring_in_data <= {8'h41, 1'b0, write, 6'd0, address};
    @(posedge clk_ring);
    ring_in_data <= data;
    @(posedge clk_ring);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;

    waited = 0;
    header = '0;
    while (!(ring_out_valid && ring_out_data[31:24] == 8'h41 && ring_out_data[23])) begin
      @(posedge clk_ring);
      waited++;
      if (waited > 50) begin
        fail($sformatf("no ring response to address %h", address));
        reply = '0;
        return;
      end
    end
    header = ring_out_data;
    @(posedge clk_ring);
    reply = ring_out_data;
    if (header[21:20] != 2'd0) begin
      fail($sformatf("ring access to %h answered with status %0d", address, header[21:20]));
    end
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] reply;
    ring_access(1'b1, address, data, reply);
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] data);
    ring_access(1'b0, address, '0, data);
  endtask

  task automatic write_weights();
    logic [31:0] status;
    logic used;
    for (int address = 0; address < 32; address++) begin
      used = 1'b0;
      for (int k = 0; k < 9; k++) begin
        used |= weight_lines[9 * address + k] != '0;
      end
      if (!used) begin
        continue;
      end
      for (int k = 0; k < 3 * TAPS; k++) begin
        ring_write(WBUF0 + 16'(k), weight_lines[9 * address + k]);
      end
      ring_write(WCMD, 32'(address) | 32'h100);
      status = 32'h1;
      for (int poll = 0; poll < 20 && status[0]; poll++) begin
        ring_read(CMD_STATUS, status);
      end
      if (status[1:0] != 2'b00) begin
        fail($sformatf("weight commit of word %0d ended with CMD_STATUS %h", address, status));
      end
    end
  endtask

  task automatic send_transmit(input int first, input int count);
    for (int n = first; n < first + count; n++) begin
      @(posedge clk_tx);
      tx_valid <= 1'b1;
      {tx_q, tx_i, tx_occ, tx_chan} <= tx_vectors[n][28:0];
    end
    @(posedge clk_tx);
    tx_valid <= 1'b0;
  endtask

  // receive valid on 1,024 of every 1,250 cycles
  task automatic send_receive();
    int cycle;
    int n;
    cycle = 0;
    n = 0;
    while (n < SAMPLES) begin
      @(posedge clk_dp);
      if (((cycle + 1) * 1024) / 1250 > (cycle * 1024) / 1250) begin
        rx_valid <= 1'b1;
        {rx_q, rx_i, rx_chan} <= rx_vectors[n][29:0];
        n++;
      end else begin
        rx_valid <= 1'b0;
      end
      cycle++;
    end
    @(posedge clk_dp);
    rx_valid <= 1'b0;
  endtask

  // output check
  int outputs = 0;
  always @(posedge clk_dp) begin
    if (rst_n && out_valid) begin
      if (outputs >= SAMPLES) begin
        fail("more outputs than receive samples");
      end else if ({out_q, out_i, out_chan} !== expected[outputs][29:0]) begin
        fail($sformatf("sample %0d: out chan %0d (%0d, %0d), model chan %0d (%0d, %0d)", outputs,
                       out_chan, $signed(out_i), $signed(out_q), expected[outputs][1:0],
                       $signed(expected[outputs][15:2]), $signed(expected[outputs][29:16])));
      end
      outputs++;
    end
  end

  initial begin
    logic [31:0] status;
    done = 1'b0;
    errors = 0;
    $readmemh({CASE, "/tx_in.hex"}, tx_vectors);
    $readmemh({CASE, "/rx_in.hex"}, rx_vectors);
    $readmemh({CASE, "/weights.hex"}, weight_lines);
    $readmemh({CASE, "/out_expected.hex"}, expected);

    #200000;
    rst_n = 1'b1;
    #500000;

    ring_write(TX_CTRL, 32'h1);
    write_weights();
    ring_write(CTRL, 32'h1);
    status = '0;
    for (int poll = 0; poll < 20 && status[1:0] != 2'd1; poll++) begin
      ring_read(PAIR_STATUS, status);
    end
    if (status[1:0] != 2'd1) begin
      fail($sformatf("pairing not searching after CTRL was written, PAIR_STATUS %h", status));
    end

    // the first words wait in the FIFO, so the first receive sample pairs with the first word
    send_transmit(0, PREFILL);
    #300000;
    fork
      send_transmit(PREFILL, SAMPLES);
      send_receive();
    join
    #100000;

    if (outputs != SAMPLES) begin
      fail($sformatf("%0d outputs for %0d receive samples", outputs, SAMPLES));
    end
    ring_read(PAIR_STATUS, status);
    if (status[1:0] != 2'd2 || status[31:16] != 16'd0) begin
      fail($sformatf("PAIR_STATUS %h, expected locked with offset 0", status));
    end
    ring_read(CNT_UNCANCELLED, status);
    if (status[15:0] != 16'd0) begin
      fail($sformatf("%0d samples passed uncancelled", status[15:0]));
    end
    $display("TAPS=%0d: %0d outputs compared, %0d errors", TAPS, outputs, errors);
    done = 1'b1;
  end

endmodule
