`timescale 1ps/1ps

module tb_mute_adapt;

  import mute_model_pkg::*;

  // three copies of the block take the same stimulus, the first with no channel muted
  localparam int UNITS = 3;
  localparam logic [3:0] UNIT_MUTE [UNITS] = '{4'b0000, 4'b0100, 4'b1000};
  localparam int UNIT_MUTED_CHAN [UNITS] = '{-1, 2, 3};
  localparam int BLOCKS = 4;
  localparam int BLOCK_CHAN [BLOCKS] = '{2, 3, 2, 3};
  localparam int PREFILL = 40;
  localparam int LIMIT = 60000;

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
  logic [11:0] tx_i = '0;
  logic [11:0] tx_q = '0;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data [UNITS];

  logic out_valid [UNITS];
  logic [1:0] out_chan [UNITS];
  logic [13:0] out_i [UNITS];
  logic [13:0] out_q [UNITS];
  logic ring_out_valid [UNITS];
  logic [31:0] ring_out_data [UNITS];
  logic [7:0] scan_out [UNITS];

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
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
      .out_valid     (out_valid[u]),
      .out_chan      (out_chan[u]),
      .out_i         (out_i[u]),
      .out_q         (out_q[u]),
      .tx_valid      (tx_valid),
      .tx_chan       (tx_chan),
      .tx_occ        (3'd0),
      .tx_i          (tx_i),
      .tx_q          (tx_q),
      .ring_in_valid (ring_in_valid),
      .ring_in_data  (ring_in_data[u]),
      .ring_out_valid(ring_out_valid[u]),
      .ring_out_data (ring_out_data[u]),
      .scan_en       (1'b0),
      .scan_in       (8'd0),
      .scan_out      (scan_out[u]),
      .test_mode     (1'b0),
      .occ_enable    (2'b00),
      .occ_two_pulses(1'b0)
    );
  end

  int errors = 0;
  int reports = 0;

  task automatic fail(input string message);
    errors++;
    if (reports < 20) begin
      $display("FAIL mute_adapt at %0t ps: %s", $realtime, message);
    end
    reports++;
  endtask

  // stimulus: receive sample n carries the leakage of transmit sample n and a little noise
  int tx_i_log [LIMIT + PREFILL];
  int tx_q_log [LIMIT + PREFILL];
  int rx_i_log [LIMIT];
  int rx_q_log [LIMIT];
  weights_t leakage;
  weights_t start_weights [4];

  function automatic void plan();
    history_t history [4];
    longint y_re;
    longint y_im;
    int chan;

    for (int k = 0; k < WEIGHTS; k++) begin
      leakage.re[k] = 0;
      leakage.im[k] = 0;
    end
    leakage.re[0] = 5200;
    leakage.im[0] = -2400;
    leakage.re[1] = -900;
    leakage.im[1] = 700;
    leakage.re[TAPS] = 350;
    leakage.im[TAPS] = 120;
    for (int c = 0; c < 4; c++) begin
      history[c] = cleared_history();
      for (int k = 0; k < WEIGHTS; k++) begin
        start_weights[c].re[k] = (k == 0) ? 2000 + $urandom_range(1500) : 0;
        start_weights[c].im[k] = (k == 0) ? -($urandom_range(1500)) : 0;
      end
    end

    for (int k = 0; k < LIMIT + PREFILL; k++) begin
      tx_i_log[k] = $urandom_range(4000) - 2000;
      tx_q_log[k] = $urandom_range(4000) - 2000;
    end
    for (int n = 0; n < LIMIT; n++) begin
      chan = n % 4;
      history[chan] = push(history[chan], basis(tx_i_log[n], tx_q_log[n]));
      correction(history[chan], leakage, y_re, y_im);
      rx_i_log[n] = saturate14(y_re + $urandom_range(400) - 200);
      rx_q_log[n] = saturate14(y_im + $urandom_range(400) - 200);
    end
  endfunction

  // sample streams, which stop at their limits
  int rx_limit = 0;
  int tx_limit = 0;
  int rx_sent = 0;
  int tx_sent = 0;

  initial begin
    int cycle;
    cycle = 0;
    forever begin
      @(posedge clk_dp);
      if (rx_sent < rx_limit && ((cycle + 1) * 1024) / 1250 > (cycle * 1024) / 1250) begin
        rx_valid <= 1'b1;
        rx_chan <= 2'(rx_sent);
        rx_i <= 14'(rx_i_log[rx_sent]);
        rx_q <= 14'(rx_q_log[rx_sent]);
        rx_sent++;
      end else begin
        rx_valid <= 1'b0;
      end
      cycle++;
    end
  end

  initial begin
    forever begin
      @(posedge clk_tx);
      if (tx_sent < tx_limit) begin
        tx_valid <= 1'b1;
        tx_chan <= 2'(tx_sent);
        tx_i <= 12'(tx_i_log[tx_sent]);
        tx_q <= 12'(tx_q_log[tx_sent]);
        tx_sent++;
      end else begin
        tx_valid <= 1'b0;
      end
    end
  end

  // The transmit stream stops PREFILL words ahead, so pairing stays locked across a pause.
  task automatic pause_streams();
    rx_limit = rx_sent;
    tx_limit = rx_sent + PREFILL;
    #300000;
  endtask

  task automatic run_streams();
    rx_limit = LIMIT;
    tx_limit = LIMIT + PREFILL;
  endtask

  // outputs of every copy
  logic [29:0] out_log [UNITS][LIMIT];
  int out_count [UNITS];

  initial begin
    for (int u = 0; u < UNITS; u++) begin
      out_count[u] = 0;
      ring_in_data[u] = '0;
    end
  end

  always @(posedge clk_dp) begin
    for (int u = 0; u < UNITS; u++) begin
      if (rst_n && out_valid[u]) begin
        if (out_count[u] < LIMIT) begin
          out_log[u][out_count[u]] = {out_chan[u], out_q[u], out_i[u]};
        end
        out_count[u]++;
      end
    end
  end

  // ring packets to every copy at once, answered in the same cycle by each
  // A CTRL write carries the mute bits of each copy.
  logic [31:0] reply [UNITS];

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(posedge clk_ring);
    ring_in_valid <= 1'b1;
    for (int u = 0; u < UNITS; u++) begin
      ring_in_data[u] <= {NODE, 1'b0, write, 6'd0, address};
    end
    @(posedge clk_ring);
    for (int u = 0; u < UNITS; u++) begin
      ring_in_data[u] <= (write && address == CTRL) ? data | 32'(UNIT_MUTE[u]) << 2 : data;
    end
    @(posedge clk_ring);
    ring_in_valid <= 1'b0;
    for (int u = 0; u < UNITS; u++) begin
      ring_in_data[u] <= '0;
    end

    waited = 0;
    while (!(ring_out_valid[0] === 1'b1 && ring_out_data[0][31:24] === NODE && ring_out_data[0][23] === 1'b1)) begin
      @(posedge clk_ring);
      waited++;
      if (waited > 20) begin
        fail($sformatf("no ring answer for address %h", address));
        return;
      end
    end
    for (int u = 0; u < UNITS; u++) begin
      if (ring_out_valid[u] !== 1'b1 || ring_out_data[u] !== {NODE, 1'b1, write, 6'd0, address}) begin
        fail($sformatf("copy %0d answered %h for address %h", u, ring_out_data[u], address));
      end
    end
    @(posedge clk_ring);
    for (int u = 0; u < UNITS; u++) begin
      reply[u] = ring_out_data[u];
    end
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    ring_access(1'b1, address, data);
  endtask

  // a read whose answer must be the same in every copy
  task automatic read_alike(input logic [15:0] address, output logic [31:0] data);
    ring_access(1'b0, address, '0);
    data = reply[0];
    for (int u = 1; u < UNITS; u++) begin
      if (reply[u] !== reply[0]) begin
        fail($sformatf("register %h reads %h in copy %0d and %h in copy 0", address, reply[u], u, reply[0]));
      end
    end
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] value, input logic [31:0] mask,
                                 input string when);
    logic [31:0] data;
    read_alike(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", when, address, data, value, mask));
    end
  endtask

  task automatic wait_command();
    logic [31:0] status;
    status = 32'h1;
    for (int poll = 0; poll < 20 && status[0] !== 1'b0; poll++) begin
      read_alike(CMD_STATUS, status);
    end
    if (status[2:0] !== 3'b000) begin
      fail($sformatf("command ended with CMD_STATUS %h", status));
    end
  endtask

  task automatic write_word(input int chan, input weights_t weights);
    for (int k = 0; k < WEIGHTS; k++) begin
      ring_write(WBUF0 + 16'(k), weight_buffer(weights, k));
    end
    ring_write(WCMD, 32'h100 | 32'(chan) << 3);
    wait_command();
  endtask

  task automatic read_word(input int chan, output weights_t weights);
    ring_write(WCMD, 32'(chan) << 3);
    wait_command();
    for (int k = 0; k < WEIGHTS; k++) begin
      ring_access(1'b0, WBUF0 + 16'(k), '0);
      for (int u = 1; u < UNITS; u++) begin
        if (reply[u] !== reply[0]) begin
          fail($sformatf("weight %0d of channel %0d: copy %0d reads (%0d, %0d), copy 0 (%0d, %0d)", k, chan, u,
                         $signed(reply[u][15:0]), $signed(reply[u][31:16]), $signed(reply[0][15:0]),
                         $signed(reply[0][31:16])));
        end
      end
      weights.re[k] = int'($signed(reply[0][15:0]));
      weights.im[k] = int'($signed(reply[0][31:16]));
    end
  endtask

  // captured blocks, as read from copy 0 after comparing the others with it
  logic [63:0] block_a [BLOCKS][256];
  logic [63:0] block_b [BLOCKS][256];

  task automatic read_block(input int block, input int chan);
    logic [31:0] data [UNITS][4];
    for (int entry = 0; entry < 256; entry++) begin
      ring_write(WCMD, 32'h200 | 32'(chan) << 10 | 32'(entry) << 12);
      wait_command();
      for (int k = 0; k < 4; k++) begin
        ring_access(1'b0, WBUF0 + 16'(k), '0);
        for (int u = 0; u < UNITS; u++) begin
          data[u][k] = reply[u];
        end
      end
      for (int u = 1; u < UNITS; u++) begin
        if ({data[u][3], data[u][2], data[u][1], data[u][0]} !== {data[0][3], data[0][2], data[0][1], data[0][0]}) begin
          fail($sformatf("block %0d entry %0d: copy %0d captured residual (%0d, %0d) in %h %h, copy 0 (%0d, %0d) in %h %h",
                         block, entry, u, $signed(data[u][3][13:0]), $signed(data[u][3][27:14]),
                         {data[u][1], data[u][0]}, {data[u][3], data[u][2]}, $signed(data[0][3][13:0]),
                         $signed(data[0][3][27:14]), {data[0][1], data[0][0]}, {data[0][3], data[0][2]}));
        end
      end
      block_a[block][entry] = {data[0][1], data[0][0]};
      block_b[block][entry] = {data[0][3], data[0][2]};
    end
  endtask

  // weight words of copy 0 in the order the engine wrote them, per channel
  weights_t versions [4][$];

  task automatic run_block(input int block);
    logic [31:0] status;
    weights_t updated;
    int chan;
    chan = BLOCK_CHAN[block];
    ring_write(ENG_CMD, 32'(chan));
    status = 32'h1;
    for (int poll = 0; poll < 400 && (status[15:8] !== 8'(block + 1) || status[0] !== 1'b0); poll++) begin
      read_alike(ENG_STATUS, status);
    end
    if (status[15:8] !== 8'(block + 1) || status[0] !== 1'b0) begin
      fail($sformatf("block %0d on channel %0d not finished, ENG_STATUS %h", block, chan, status));
    end

    // the copies pass the same samples, so the weights and the block must agree bit for bit
    pause_streams();
    read_word(chan, updated);
    if (same_weights(updated, versions[chan][$])) begin
      fail($sformatf("block %0d left the word of channel %0d as it was:%s", block, chan, weights_text(updated)));
    end
    versions[chan].push_back(updated);
    $display("NOTE block %0d on channel %0d: weights%s", block, chan, weights_text(updated));
    read_block(block, chan);
    run_streams();
  endtask

  // every output of copy 0 is cancelled with the word in force, the old or the new one while it is replaced
  task automatic check_reference(input int total, output int changed [4]);
    history_t history;
    logic [27:0] received;
    logic [27:0] current;
    logic [27:0] next;
    int version;
    for (int c = 0; c < 4; c++) begin
      history = cleared_history();
      version = 0;
      changed[c] = 0;
      for (int n = c; n < total; n += 4) begin
        history = push(history, basis(tx_i_log[n], tx_q_log[n]));
        received = {14'(rx_q_log[n]), 14'(rx_i_log[n])};
        current = cancelled(rx_i_log[n], rx_q_log[n], history, versions[c][version]);
        next = current;
        if (version + 1 < versions[c].size()) begin
          next = cancelled(rx_i_log[n], rx_q_log[n], history, versions[c][version+1]);
        end
        if (out_log[0][n] !== {2'(c), current}) begin
          if (out_log[0][n] === {2'(c), next}) begin
            version++;
          end else begin
            fail($sformatf("copy 0 sample %0d of channel %0d: out %h, expected %h with weight word %0d", n, c,
                           out_log[0][n][27:0], current, version));
          end
        end
        if (out_log[0][n][27:0] !== received) begin
          changed[c]++;
        end
      end
      if (version + 1 != versions[c].size()) begin
        fail($sformatf("channel %0d: outputs used %0d of its %0d weight words", c, version + 1, versions[c].size()));
      end
    end
  endtask

  // the residuals of a block are the outputs of 256 consecutive samples of its channel in copy 0
  task automatic find_residuals(input int block, input int total);
    int chan;
    int found;
    bit match;
    chan = BLOCK_CHAN[block];
    found = -1;
    for (int start = chan; start + 4 * 255 < total && found < 0; start += 4) begin
      match = 1'b1;
      for (int k = 0; k < 256 && match; k++) begin
        match = out_log[0][start+4*k][27:0] === block_b[block][k][59:32];
      end
      if (match) begin
        found = start;
      end
    end
    if (found < 0) begin
      fail($sformatf("the residuals of block %0d are no run of channel %0d outputs of copy 0", block, chan));
    end else begin
      $display("NOTE block %0d holds the residuals of samples %0d to %0d", block, found, found + 4 * 255);
    end
  endtask

  initial begin
    #20ms;
    $display("FAIL mute_adapt: timed out");
    $fatal(1, "mute_adapt timed out");
  end

  initial begin
    realtime dp_period;
    weights_t word;
    int total;
    int changed [4];
    int chan;

    // a period that the simulator's precision cannot make fails at once
    dp_period = 1000.0 * period_ns("dp_period_ns", 1.0);
    if ($timeprecision < $timeunit) $timeformat(-12, 1, "", 0);
    $display("NOTE clk_dp %0.1f ps", dp_steps * step_ps());
    if (dp_steps * step_ps() - dp_period > 0.01 || dp_period - dp_steps * step_ps() > 0.01) begin
      $display("FAIL mute_adapt: clk_dp %0.2f ps is not a whole number of simulator steps", dp_period);
      $fatal(1, "mute_adapt simulation clocks");
    end

    plan();
    #200000;
    rst_n = 1'b1;
    #500000;

    ring_write(TX_CTRL, 32'h1);
    for (int c = 0; c < 4; c++) begin
      write_word(c, start_weights[c]);
      versions[c].push_back(start_weights[c]);
    end
    ring_write(CTRL, 32'h1);
    ring_access(1'b0, CTRL, '0);
    for (int u = 0; u < UNITS; u++) begin
      if (reply[u] !== (32'(UNIT_MUTE[u]) << 2 | 32'h1)) begin
        fail($sformatf("CTRL of copy %0d reads %h", u, reply[u]));
      end
    end
    expect_register(WVALID, 32'h0101_0101, '1, "start");

    // the first receive sample locks on the first prefill word
    tx_limit = PREFILL;
    #300000;
    run_streams();
    #500000;
    expect_register(PAIR_STATUS, 32'h6, '1, "locked");

    for (int block = 0; block < BLOCKS; block++) begin
      run_block(block);
    end
    #2000000;
    pause_streams();
    #500000;
    total = rx_sent;
    if (total >= LIMIT) begin
      fail($sformatf("the receive stream ran out at %0d samples", total));
    end
    expect_register(PAIR_STATUS, 32'h6, '1, "end");
    expect_register(CNT_UNCANCELLED, 32'h0, 32'hFFFF, "end");
    expect_register(CNT_RESTART, 32'h0, 32'hFFFF, "end");
    for (int c = 0; c < 4; c++) begin
      read_word(c, word);
      if (!same_weights(word, versions[c][$])) begin
        fail($sformatf("word of channel %0d reads%s at the end", c, weights_text(word)));
      end
    end

    // outputs of the reference copy against the filter
    for (int u = 0; u < UNITS; u++) begin
      if (out_count[u] != total) begin
        fail($sformatf("copy %0d gave %0d outputs for %0d receive samples", u, out_count[u], total));
      end
    end
    check_reference(total, changed);
    for (int c = 2; c < 4; c++) begin
      if (2 * changed[c] < total / 4) begin
        fail($sformatf("only %0d of %0d channel %0d outputs of copy 0 differ from rx", changed[c], total / 4, c));
      end
    end
    for (int block = 0; block < BLOCKS; block++) begin
      find_residuals(block, total);
    end

    // the muted channel passes rx, every other one matches copy 0
    for (int u = 1; u < UNITS; u++) begin
      chan = UNIT_MUTED_CHAN[u];
      for (int n = 0; n < total; n++) begin
        if (n % 4 == chan) begin
          if (out_log[u][n] !== {2'(chan), 14'(rx_q_log[n]), 14'(rx_i_log[n])}) begin
            fail($sformatf("copy %0d muted sample %0d: out %h, rx (%0d, %0d)", u, n, out_log[u][n], rx_i_log[n],
                           rx_q_log[n]));
          end
        end else if (out_log[u][n] !== out_log[0][n]) begin
          fail($sformatf("copy %0d sample %0d of channel %0d: out %h, copy 0 %h", u, n, n % 4, out_log[u][n],
                         out_log[0][n]));
        end
      end
    end

    if (errors == 0) begin
      $display("PASS mute_adapt: %0d blocks on channels 2 and 3 muted and not, equal weights and %0d equal capture entries, %0d outputs per copy, %0d and %0d cancelled outputs of channels 2 and 3 differ from rx",
               BLOCKS, 256 * BLOCKS, total, changed[2], changed[3]);
    end else begin
      $display("FAIL mute_adapt: %0d errors", errors);
      $fatal(1, "mute_adapt failed");
    end
    $finish;
  end

endmodule
