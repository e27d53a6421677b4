`timescale 1ps/1ps

module tb_mute_bypass;

  import mute_model_pkg::*;

  localparam logic [3:0] MUTE = 4'b0110;
  localparam int PREFILL = 40;
  localparam int SAMPLES = 800;
  localparam int RX_TOTAL = 3 * SAMPLES;
  localparam int TX_TOTAL = 3 * SAMPLES + 2 * PREFILL;

  // receive phases, SAMPLES each
  localparam int FIRST_CANCEL = 0;
  localparam int BYPASS = 1;
  localparam int SECOND_CANCEL = 2;

  logic clk_dp = 1'b0;
  logic clk_tx = 1'b0;
  logic clk_ring = 1'b0;

  `include "clock_periods.svh"

  // clk_dp period in simulator steps, which clk_tx follows
  longint dp_steps = period_steps(period_ns("dp_period_ns", 1.0));

  always begin
    #(dp_low) clk_dp = 1'b1;
    #(dp_high) clk_dp = 1'b0;
  end
  always #5000 clk_ring = ~clk_ring;

  // clk_tx edges on an absolute schedule, 1,250/1,024 clk_dp periods apart, so both sample rates are exactly equal
  initial begin
    longint edge_count;
    edge_count = 0;
    forever begin
      #(((edge_count + 1) * dp_steps * 1250 / 2048 - edge_count * dp_steps * 1250 / 2048) * step_ps());
      clk_tx = ~clk_tx;
      edge_count++;
    end
  end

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

  int errors = 0;
  int reports = 0;

  task automatic fail(input string message);
    errors++;
    if (reports < 20) begin
      $display("FAIL mute_bypass at %0t ps: %s", $realtime, message);
    end
    reports++;
  endtask

  // stimulus and expected outputs
  int tx_i_log [TX_TOTAL];
  int tx_q_log [TX_TOTAL];
  logic [2:0] tx_occ_log [TX_TOTAL];
  int rx_i_log [RX_TOTAL];
  int rx_q_log [RX_TOTAL];
  logic [27:0] expected [RX_TOTAL];
  weights_t weights [4];

  // samples of each phase that are cancelled, that differ from rx, and that CNT_UNCANCELLED takes
  int cancelled_count [3];
  int changed_count [3];
  int uncancelled_count [3];

  function automatic void plan();
    history_t history [4];
    int tx_base;
    int sample;
    int transmit;
    int chan;
    logic [27:0] received;
    logic [27:0] value;

    for (int k = 0; k < TX_TOTAL; k++) begin
      tx_i_log[k] = $urandom_range(4000) - 2000;
      tx_q_log[k] = $urandom_range(4000) - 2000;
      tx_occ_log[k] = 3'($urandom_range(1));
    end
    for (int n = 0; n < RX_TOTAL; n++) begin
      rx_i_log[n] = $urandom_range(8000) - 4000;
      rx_q_log[n] = $urandom_range(8000) - 4000;
    end
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < WEIGHTS; k++) begin
        weights[c].re[k] = (k == 0) ? 3000 + $urandom_range(3000) : $urandom_range(1600) - 800;
        weights[c].im[k] = $urandom_range(3000) - 1500;
      end
    end

    // occupancy state 0 has a valid word on every channel, state 1 on none
    for (int phase = 0; phase < 3; phase++) begin
      cancelled_count[phase] = 0;
      changed_count[phase] = 0;
      uncancelled_count[phase] = 0;
      tx_base = (phase == FIRST_CANCEL) ? 0 : PREFILL + 2 * SAMPLES;
      for (int c = 0; c < 4; c++) begin
        history[c] = cleared_history();
      end
      for (int m = 0; m < SAMPLES; m++) begin
        sample = phase * SAMPLES + m;
        transmit = tx_base + m;
        chan = m % 4;
        received = {14'(rx_q_log[sample]), 14'(rx_i_log[sample])};
        expected[sample] = received;
        if (phase == BYPASS) begin
          continue;
        end
        history[chan] = push(history[chan], basis(tx_i_log[transmit], tx_q_log[transmit]));
        value = cancelled(rx_i_log[sample], rx_q_log[sample], history[chan], weights[chan]);
        if (MUTE[chan]) begin
          continue;
        end
        if (tx_occ_log[transmit] != 3'd0) begin
          uncancelled_count[phase]++;
          continue;
        end
        expected[sample] = value;
        cancelled_count[phase]++;
        if (value != received) begin
          changed_count[phase]++;
        end
      end
    end
  endfunction

  // ring packets, answered in place by the node
  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] reply);
    int waited;
    logic [31:0] header;
    @(posedge clk_ring);
    ring_in_valid <= 1'b1;
    ring_in_data <= {NODE, 1'b0, write, 6'd0, address};
    @(posedge clk_ring);
    ring_in_data <= data;
    @(posedge clk_ring);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;

    waited = 0;
    while (!(ring_out_valid === 1'b1 && ring_out_data[31:24] === NODE && ring_out_data[23] === 1'b1)) begin
      @(posedge clk_ring);
      waited++;
      if (waited > 20) begin
        fail($sformatf("no ring answer for address %h", address));
        reply = '0;
        return;
      end
    end
    header = ring_out_data;
    @(posedge clk_ring);
    reply = ring_out_data;
    if (header[21:20] !== 2'd0) begin
      fail($sformatf("access to %h answered with status %0d", address, header[21:20]));
    end
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] reply;
    ring_access(1'b1, address, data, reply);
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] data);
    ring_access(1'b0, address, '0, data);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] value, input logic [31:0] mask,
                                 input string when);
    logic [31:0] data;
    ring_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", when, address, data, value, mask));
    end
  endtask

  task automatic write_weights();
    logic [31:0] status;
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < WEIGHTS; k++) begin
        ring_write(WBUF0 + 16'(k), weight_buffer(weights[c], k));
      end
      ring_write(WCMD, 32'h100 | 32'(c) << 3);
      status = 32'h1;
      for (int poll = 0; poll < 20 && status[0] !== 1'b0; poll++) begin
        ring_read(CMD_STATUS, status);
      end
      if (status[1:0] !== 2'b00) begin
        fail($sformatf("weight commit of channel %0d ended with CMD_STATUS %h", c, status));
      end
    end
  endtask

  task automatic wait_search(input string when);
    logic [31:0] status;
    status = '0;
    for (int poll = 0; poll < 20 && status[1:0] !== 2'd1; poll++) begin
      ring_read(PAIR_STATUS, status);
    end
    if (status[1:0] !== 2'd1) begin
      fail($sformatf("%s: pairing not searching, PAIR_STATUS %h", when, status));
    end
  endtask

  // sample streams
  task automatic send_transmit(input int first, input int count);
    for (int k = first; k < first + count; k++) begin
      @(posedge clk_tx);
      tx_valid <= 1'b1;
      tx_chan <= 2'(k);
      tx_occ <= tx_occ_log[k];
      tx_i <= 12'(tx_i_log[k]);
      tx_q <= 12'(tx_q_log[k]);
    end
    @(posedge clk_tx);
    tx_valid <= 1'b0;
  endtask

  // valid on 1,024 of every 1,250 cycles
  task automatic send_receive(input int first, input int count);
    int cycle;
    int n;
    cycle = 0;
    n = first;
    while (n < first + count) begin
      @(posedge clk_dp);
      if (((cycle + 1) * 1024) / 1250 > (cycle * 1024) / 1250) begin
        rx_valid <= 1'b1;
        rx_chan <= 2'(n);
        rx_i <= 14'(rx_i_log[n]);
        rx_q <= 14'(rx_q_log[n]);
        n++;
      end else begin
        rx_valid <= 1'b0;
      end
      cycle++;
    end
    @(posedge clk_dp);
    rx_valid <= 1'b0;
  endtask

  // the first receive sample finds the first prefill word at the head and locks on it
  task automatic run_cancelled(input int phase, input int tx_first);
    send_transmit(tx_first, PREFILL);
    #300000;
    fork
      send_transmit(tx_first + PREFILL, SAMPLES);
      send_receive(phase * SAMPLES, SAMPLES);
    join
    #500000;
  endtask

  // output check
  int outputs = 0;

  always @(posedge clk_dp) begin
    if (rst_n && out_valid) begin
      if (outputs >= RX_TOTAL) begin
        fail("more outputs than receive samples");
      end else if ({out_q, out_i} !== expected[outputs] || out_chan !== 2'(outputs)) begin
        fail($sformatf("%s sample %0d: out chan %0d (%0d, %0d), expected chan %0d (%0d, %0d), rx (%0d, %0d)",
                       outputs / SAMPLES == BYPASS ? "bypass" : "cancel", outputs, out_chan, $signed(out_i),
                       $signed(out_q), outputs % 4, $signed(expected[outputs][13:0]),
                       $signed(expected[outputs][27:14]), rx_i_log[outputs], rx_q_log[outputs]));
      end
      outputs++;
    end
  end

  initial begin
    #20ms;
    $display("FAIL mute_bypass: timed out");
    $fatal(1, "mute_bypass timed out");
  end

  initial begin
    realtime dp_period;
    logic [31:0] ctrl_cancel;
    logic [31:0] ctrl_bypass;
    int count;

    // a period that the simulator's precision cannot make fails at once
    dp_period = 1000.0 * period_ns("dp_period_ns", 1.0);
    if ($timeprecision < $timeunit) $timeformat(-12, 1, "", 0);
    $display("NOTE clk_dp %0.1f ps", dp_steps * step_ps());
    if (dp_steps * step_ps() - dp_period > 0.01 || dp_period - dp_steps * step_ps() > 0.01) begin
      $display("FAIL mute_bypass: clk_dp %0.2f ps is not a whole number of simulator steps", dp_period);
      $fatal(1, "mute_bypass simulation clocks");
    end

    ctrl_cancel = 32'(MUTE) << 2 | 32'h1;
    ctrl_bypass = 32'(MUTE) << 2;
    plan();

    #200000;
    rst_n = 1'b1;
    #500000;

    // cancellation with channels 1 and 2 muted
    ring_write(TX_CTRL, 32'h1);
    write_weights();
    ring_write(CTRL, ctrl_cancel);
    expect_register(CTRL, ctrl_cancel, '1, "after the first CTRL write");
    wait_search("after the first CTRL write");
    run_cancelled(FIRST_CANCEL, 0);
    expect_register(PAIR_STATUS, 32'h0000_0006, '1, "first cancel phase");
    expect_register(WVALID, 32'h0101_0101, '1, "first cancel phase");
    count = uncancelled_count[FIRST_CANCEL];
    expect_register(CNT_UNCANCELLED, 32'(count), 32'hFFFF, "first cancel phase");

    // cancel_en cleared with the mute bits left set: bypass, nothing counted, the offset and the words dropped
    ring_write(CTRL, ctrl_bypass);
    #300000;
    expect_register(CTRL, ctrl_bypass, '1, "cancel_en cleared");
    expect_register(PAIR_STATUS, 32'h0, '1, "cancel_en cleared");
    expect_register(WVALID, 32'h0, '1, "cancel_en cleared");
    fork
      send_transmit(PREFILL + SAMPLES, SAMPLES);
      send_receive(BYPASS * SAMPLES, SAMPLES);
    join
    #500000;
    expect_register(PAIR_STATUS, 32'h0, '1, "bypass phase");
    expect_register(CNT_UNCANCELLED, 32'(count), 32'hFFFF, "bypass phase");

    // cancel_en set again, the mute bits unchanged
    ring_write(CTRL, ctrl_cancel);
    wait_search("cancel_en set again");
    write_weights();
    expect_register(WVALID, 32'h0101_0101, '1, "weights written again");
    run_cancelled(SECOND_CANCEL, PREFILL + 2 * SAMPLES);
    expect_register(PAIR_STATUS, 32'(PREFILL + SAMPLES) << 16 | 32'h6, '1, "second cancel phase");
    count += uncancelled_count[SECOND_CANCEL];
    expect_register(CNT_UNCANCELLED, 32'(count), 32'hFFFF, "second cancel phase");
    expect_register(CNT_RESTART, 32'd1, 32'hFFFF, "second cancel phase");

    if (outputs != RX_TOTAL) begin
      fail($sformatf("%0d outputs for %0d receive samples", outputs, RX_TOTAL));
    end
    for (int phase = 0; phase < 3; phase += 2) begin
      if (2 * changed_count[phase] < cancelled_count[phase]) begin
        fail($sformatf("only %0d of the %0d cancelled samples of phase %0d differ from rx", changed_count[phase],
                       cancelled_count[phase], phase));
      end
    end

    if (errors == 0) begin
      $display("PASS mute_bypass: %0d outputs, %0d and %0d cancelled (%0d and %0d of them differ from rx), %0d in bypass passed unchanged with mute %b, CNT_UNCANCELLED %0d",
               outputs, cancelled_count[FIRST_CANCEL], cancelled_count[SECOND_CANCEL], changed_count[FIRST_CANCEL],
               changed_count[SECOND_CANCEL], SAMPLES, MUTE, count);
    end else begin
      $display("FAIL mute_bypass: %0d errors", errors);
      $fatal(1, "mute_bypass failed");
    end
    $finish;
  end

endmodule
