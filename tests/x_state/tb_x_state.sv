`timescale 1ps/1ps

module tb_x_state;

  localparam logic [7:0] NODE = 8'h41;
  localparam logic [15:0] ID = 16'h00;
  localparam logic [15:0] CTRL = 16'h01;
  localparam logic [15:0] PAIR_DEPTH = 16'h02;
  localparam logic [15:0] ENG_PARAM = 16'h03;
  localparam logic [15:0] TX_CTRL = 16'h04;
  localparam logic [15:0] WBUF0 = 16'h08;
  localparam logic [15:0] WCMD = 16'h11;
  localparam logic [15:0] CMD_STATUS = 16'h12;
  localparam logic [15:0] PAIR_STATUS = 16'h20;
  localparam logic [15:0] CNT_OVERFLOW = 16'h22;
  localparam logic [15:0] CNT_UNCANCELLED = 16'h24;
  localparam logic [15:0] ENG_STATUS = 16'h26;
  localparam logic [15:0] WVALID = 16'h27;

  logic clk_dp = 1'b0;
  logic clk_tx = 1'b0;
  logic clk_ring = 1'b0;
  logic scan_clk = 1'b0;

  `include "clock_periods.svh"

  always begin
    #(dp_low) clk_dp = 1'b1;
    #(dp_high) clk_dp = 1'b0;
  end
  always begin
    #(tx_low) clk_tx = 1'b1;
    #(tx_high) clk_tx = 1'b0;
  end
  always #5000 clk_ring = ~clk_ring;
  always #5000 scan_clk = ~scan_clk;

  logic rst_dp_n = 1'b1;
  logic rst_tx_n = 1'b1;
  logic rst_ring_n = 1'b1;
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

  alic dut (
    .clk_dp        (clk_dp),
    .clk_tx        (clk_tx),
    .clk_ring      (clk_ring),
    .scan_clk      (scan_clk),
    .rst_dp_n      (rst_dp_n),
    .rst_tx_n      (rst_tx_n),
    .rst_ring_n    (rst_ring_n),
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

  int errors = 0;
  int reports = 0;

  task automatic fail(input string message);
    errors++;
    if (reports < 20) begin
      $display("FAIL x_state at %s ps: %s", ps($realtime), message);
    end
    reports++;
  endtask

  // control outputs, checked in the middle of every cycle once checking starts
  bit checking = 1'b0;
  longint dp_checks = 0;
  longint ring_checks = 0;

  always @(negedge clk_dp) begin
    if (checking) begin
      dp_checks++;
      if ($isunknown(out_valid)) begin
        fail("out_valid is unknown");
      end else if (out_valid && $isunknown(out_chan)) begin
        fail($sformatf("out_chan is %b while out_valid is high", out_chan));
      end
    end
  end

  always @(negedge clk_ring) begin
    if (checking) begin
      ring_checks++;
      if ($isunknown(ring_out_valid)) begin
        fail("ring_out_valid is unknown");
      end else if (ring_out_valid && $isunknown(ring_out_data)) begin
        fail($sformatf("ring_out_data is %h while ring_out_valid is high", ring_out_data));
      end
    end
  end

  // ring packets
  task automatic ring_access(input logic [7:0] node, input bit write, input logic [15:0] address,
                             input logic [31:0] data, output logic [31:0] header, output logic [31:0] reply);
    int waited;
    @(posedge clk_ring);
    ring_in_valid <= 1'b1;
    ring_in_data <= {node, 1'b0, write, 6'd0, address};
    @(posedge clk_ring);
    ring_in_data <= data;
    @(posedge clk_ring);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;

    waited = 0;
    while (ring_out_valid !== 1'b1) begin
      @(posedge clk_ring);
      waited++;
      if (waited > 20) begin
        fail($sformatf("no ring word came back for address %h", address));
        header = 'x;
        reply = 'x;
        return;
      end
    end
    header = ring_out_data;
    @(posedge clk_ring);
    reply = ring_out_data;
    if (ring_out_valid !== 1'b1) begin
      fail($sformatf("the data word for address %h did not follow its header", address));
    end
  endtask

  logic [31:0] last_reply;

  task automatic ring_read(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] header;
    logic [31:0] reply;
    ring_access(NODE, 1'b0, address, '0, header, reply);
    last_reply = reply;
    if ($isunknown(header) || $isunknown(reply)) begin
      fail($sformatf("read of %h came back as %h %h", address, header, reply));
    end else if (header[23] !== 1'b1 || header[21:20] !== 2'd0) begin
      fail($sformatf("read of %h answered with header %h", address, header));
    end else if ((reply & mask) !== (expected & mask)) begin
      fail($sformatf("read of %h gave %h, expected %h under mask %h", address, reply, expected, mask));
    end
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] header;
    logic [31:0] reply;
    ring_access(NODE, 1'b1, address, data, header, reply);
    if ($isunknown(header) || header[21:20] !== 2'd0) begin
      fail($sformatf("write of %h answered with header %h", address, header));
    end
  endtask

  // one weight word for state 0 of each channel, so that some samples are cancelled
  task automatic write_weights();
    logic [31:0] header;
    logic [31:0] reply;
    for (int chan = 0; chan < 4; chan++) begin
      for (int k = 0; k < 3 * dut.TAPS; k++) begin
        ring_write(WBUF0 + 16'(k), {16'(k + 1), 16'(256 * (chan + 1))});
      end
      ring_write(WCMD, 32'h100 | 32'(chan << 3));
      reply = 32'h1;
      for (int poll = 0; poll < 20 && reply[0] !== 1'b0; poll++) begin
        ring_access(NODE, 1'b0, CMD_STATUS, '0, header, reply);
      end
      if (reply !== 32'h0) begin
        fail($sformatf("weight commit for channel %0d ended with CMD_STATUS %h", chan, reply));
      end
    end
  endtask

  task automatic ring_pass_through();
    logic [31:0] header;
    logic [31:0] reply;
    ring_access(8'h42, 1'b0, PAIR_STATUS, 32'h5A5A_0F0F, header, reply);
    if (header !== {8'h42, 8'h00, PAIR_STATUS} || reply !== 32'h5A5A_0F0F) begin
      fail($sformatf("packet for another node came back as %h %h", header, reply));
    end
  endtask

  // sample streams, channels in order, receive valid on 1,024 of every 1,250 cycles
  bit traffic = 1'b0;

  initial begin
    int cycle;
    cycle = 0;
    forever begin
      @(posedge clk_dp);
      if (traffic && ((cycle + 1) * 1024) / 1250 > (cycle * 1024) / 1250) begin
        rx_valid <= 1'b1;
        rx_chan <= rx_chan + 2'd1;
        rx_i <= 14'($urandom_range(16383));
        rx_q <= 14'($urandom_range(16383));
      end else begin
        rx_valid <= 1'b0;
      end
      cycle++;
    end
  end

  initial begin
    forever begin
      @(posedge clk_tx);
      tx_valid <= traffic;
      if (traffic) begin
        tx_chan <= tx_chan + 2'd1;
        tx_occ <= 3'd0;
        tx_i <= 12'($urandom_range(4095));
        tx_q <= 12'($urandom_range(4095));
      end
    end
  end

  // resets
  int dp_reset_ns = 100;
  int tx_reset_ns = 100;
  int ring_reset_ns = 100;
  bit check_from_start = 1'b0;

  task automatic hold_reset(ref logic reset_n, input int length_ns);
    if (length_ns > 0) begin
      reset_n = 1'b0;
      #(length_ns * 1000);
    end
    reset_n = 1'b1;
  endtask

  // version byte of ID, which differs between releases
  logic [7:0] revision = 'x;

  initial begin
    if (!$value$plusargs("revision=%h", revision)) begin
      fail("no +revision=HH gives the version byte that ID must read");
    end
    void'($value$plusargs("dp_reset_ns=%d", dp_reset_ns));
    void'($value$plusargs("tx_reset_ns=%d", tx_reset_ns));
    void'($value$plusargs("ring_reset_ns=%d", ring_reset_ns));
    check_from_start = $test$plusargs("check_from_start");
    checking = check_from_start;
    if (ps(dp_high + dp_low) != ps(1000.0 * period_ns("dp_period_ns", 1.0)) ||
        ps(tx_high + tx_low) != ps(1000.0 * period_ns("tx_period_ns", 1.221))) begin
      fail("the clock periods asked for are not whole steps of the simulator's precision");
    end

    // clocks run from X for a while before the resets
    #20000;
    fork
      hold_reset(rst_dp_n, dp_reset_ns);
      hold_reset(rst_tx_n, tx_reset_ns);
      hold_reset(rst_ring_n, ring_reset_ns);
    join
    checking = 1'b1;
    $display("NOTE resets released at %s ps after %0d, %0d and %0d ns (dp, tx, ring), clk_dp %s ps, clk_tx %s ps",
             ps($realtime), dp_reset_ns, tx_reset_ns, ring_reset_ns, ps(dp_high + dp_low), ps(tx_high + tx_low));

    // reset values through the ring
    #1000000;
    ring_read(ID, {16'h0A11, revision, 8'(dut.TAPS)}, '1);
    ring_read(CTRL, 32'h0, '1);
    ring_read(PAIR_DEPTH, 32'd32, '1);
    ring_read(ENG_PARAM, 32'h0E6, '1);
    ring_read(TX_CTRL, 32'h0, '1);
    ring_read(CMD_STATUS, 32'h0, '1);
    ring_read(PAIR_STATUS, 32'h0, '1);
    ring_read(CNT_OVERFLOW, 32'h0, 32'hFFFF);
    ring_read(CNT_UNCANCELLED, 32'h0, 32'hFFFF);
    ring_read(ENG_STATUS, 32'h0, '1);
    ring_read(WVALID, 32'h0, '1);
    ring_pass_through();

    write_weights();

    // samples in bypass, then with the transmit side and cancellation on
    traffic = 1'b1;
    #2000000;
    ring_write(TX_CTRL, 32'h1);
    ring_write(CTRL, 32'h1);
    #4000000;
    ring_read(TX_CTRL, 32'h1, '1);
    ring_read(CTRL, 32'h1, '1);
    ring_read(PAIR_STATUS, 32'h0, 32'h0);
    $display("NOTE PAIR_STATUS %h with traffic", last_reply);
    ring_read(CNT_OVERFLOW, 32'h0, 32'h0);
    ring_read(WVALID, 32'h0101_0101, '1);
    ring_read(CNT_UNCANCELLED, 32'h0, 32'h0);
    $display("NOTE CNT_UNCANCELLED %h with traffic", last_reply);
    ring_pass_through();
    traffic = 1'b0;
    #200000;

    // every output must be known by now
    if ($isunknown({out_valid, out_chan, out_i, out_q})) begin
      fail($sformatf("sample outputs still unknown: %b %b %h %h", out_valid, out_chan, out_i, out_q));
    end
    if ($isunknown({ring_out_valid, ring_out_data})) begin
      fail($sformatf("ring outputs still unknown: %b %h", ring_out_valid, ring_out_data));
    end
    if ($isunknown(scan_out)) begin
      fail($sformatf("scan_out still unknown: %b", scan_out));
    end

    if (dp_checks == 0 || ring_checks == 0) begin
      fail("no output was checked");
    end
    if (errors == 0) begin
      $display("PASS x_state: control outputs known in %0d clk_dp and %0d clk_ring cycles after reset, every output known at the end",
               dp_checks, ring_checks);
    end else begin
      $display("FAIL x_state: %0d errors", errors);
      $fatal(1, "x_state simulation failed");
    end
    $finish;
  end

endmodule
