module alic_tb;
  import alic_tb_pkg::*;

  localparam logic [7:0] NODE_ID = 8'h41;
  localparam int LATENCY = 8;
  localparam int RECORDS = 1 << 18;
  localparam int MASK = RECORDS - 1;

  localparam logic [15:0] REG_ID = 16'h00;
  localparam logic [15:0] REG_CTRL = 16'h01;
  localparam logic [15:0] REG_PAIR_DEPTH = 16'h02;
  localparam logic [15:0] REG_ENG_PARAM = 16'h03;
  localparam logic [15:0] REG_TX_CTRL = 16'h04;
  localparam logic [15:0] REG_ENG_CMD = 16'h05;
  localparam logic [15:0] REG_WBUF0 = 16'h08;
  localparam logic [15:0] REG_WCMD = 16'h11;
  localparam logic [15:0] REG_CMD_STATUS = 16'h12;
  localparam logic [15:0] REG_PAIR_STATUS = 16'h20;
  localparam logic [15:0] REG_CNT_UNDERFLOW = 16'h21;
  localparam logic [15:0] REG_CNT_OVERFLOW = 16'h22;
  localparam logic [15:0] REG_CNT_MISMATCH = 16'h23;
  localparam logic [15:0] REG_CNT_UNCANCELLED = 16'h24;
  localparam logic [15:0] REG_CNT_RESTART = 16'h25;
  localparam logic [15:0] REG_ENG_STATUS = 16'h26;
  localparam logic [15:0] REG_WVALID = 16'h27;
  localparam logic [15:0] REG_FIFO_LEVEL = 16'h28;

  localparam logic [1:0] OK = 2'd0;
  localparam logic [1:0] ERROR = 2'd1;
  localparam logic [1:0] BUSY = 2'd2;
  localparam logic [1:0] BAD = 2'd3;

  real period_ns = 1.0;
  real tx_half_ns = 0.6103515625;
  string test_name = "workload";
  int unsigned seed = 1;
  int errors = 0;
  int taps = 2;

  logic clk_dp = 1'b0;
  logic clk_tx = 1'b0;
  logic clk_ring = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_pulse = 1'b0;
  logic rst_dp_n = 1'b0;
  logic rst_tx_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic rx_valid = 1'b0;
  logic [1:0] rx_chan = '0;
  logic [13:0] rx_i = '0;
  logic [13:0] rx_q = '0;
  wire out_valid;
  wire [1:0] out_chan;
  wire [13:0] out_i;
  wire [13:0] out_q;
  logic tx_valid = 1'b0;
  logic [1:0] tx_chan = '0;
  logic [2:0] tx_occ = '0;
  logic [11:0] tx_i = '0;
  logic [11:0] tx_q = '0;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic test_mode = 1'b0;
  logic [1:0] occ_enable = '0;
  logic occ_two_pulses = 1'b0;

  alic dut (
    .clk_dp(clk_dp),
    .clk_tx(clk_tx),
    .clk_ring(clk_ring),
    .scan_clk(scan_clk | scan_pulse),
    .rst_dp_n(rst_dp_n),
    .rst_tx_n(rst_tx_n),
    .rst_ring_n(rst_ring_n),
    .rx_valid(rx_valid),
    .rx_chan(rx_chan),
    .rx_i(rx_i),
    .rx_q(rx_q),
    .out_valid(out_valid),
    .out_chan(out_chan),
    .out_i(out_i),
    .out_q(out_q),
    .tx_valid(tx_valid),
    .tx_chan(tx_chan),
    .tx_occ(tx_occ),
    .tx_i(tx_i),
    .tx_q(tx_q),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .test_mode(test_mode),
    .occ_enable(occ_enable),
    .occ_two_pulses(occ_two_pulses)
  );

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors == 40) $display("ERROR further errors are counted, not printed");
  endfunction

  task automatic finish();
    #(5 * period_ns);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  // clocks

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    tx_half_ns = period_ns * 1.220703125 / 2.0;
  end

  initial begin
    #0.001;
    forever #(period_ns / 2.0) clk_dp = ~clk_dp;
  end

  // the transmit edges follow an absolute schedule, so the mean rate stays exactly 1024/1250 of clk_dp
  initial begin
    longint unsigned edges;
    realtime next_edge;
    edges = 0;
    #0.001;
    forever begin
      edges++;
      next_edge = 0.3 + edges * tx_half_ns;
      #(next_edge - $realtime) clk_tx = ~clk_tx;
    end
  end

  initial begin
    #0.37;
    forever #5.0 clk_ring = ~clk_ring;
  end

  bit scan_clk_hold = 1'b0;

  initial begin
    #1.1;
    forever #5.0 scan_clk = scan_clk_hold ? 1'b0 : ~scan_clk;
  end

  // record of every transmit and receive sample

  int tx_count = 0;
  logic [1:0] tx_chan_record[RECORDS];
  logic [2:0] tx_occ_record[RECORDS];
  basis_t tx_basis_record[RECORDS];
  realtime tx_time_record[RECORDS];

  int rx_count = 0;
  logic [1:0] rx_chan_record[RECORDS];
  logic [13:0] rx_i_record[RECORDS];
  logic [13:0] rx_q_record[RECORDS];
  logic [27:0] rx_out_record[RECORDS];
  longint rx_cycle_record[RECORDS];
  realtime rx_time_record[RECORDS];
  bit rx_may_lose[RECORDS];
  int pending[$];
  int rx_checked = -1;

  // transmit driver

  bit tx_on = 1'b0;
  bit tx_manual = 1'b0;
  int tx_skip = 0;
  int tx_budget = -1;
  int tx_chan_counter = 0;
  bit tx_wrong_tag = 1'b0;
  logic [7:0] occ_mask = 8'hff;
  int occ_hold = 16;
  logic [2:0] occ_current = '0;
  int occ_left = 0;
  int tx_amplitude = 1500;

  function automatic logic [2:0] next_occ();
    logic [2:0] candidate;
    if (occ_left > 0) begin
      occ_left--;
      if (occ_mask[occ_current]) return occ_current;
    end
    do candidate = 3'($urandom_range(7)); while (!occ_mask[candidate]);
    occ_current = candidate;
    occ_left = occ_hold - 1;
    return candidate;
  endfunction

  initial begin
    int i_value, q_value;
    logic [1:0] chan;
    logic [2:0] occ;
    forever begin
      @(posedge clk_tx);
      #0.2;
      if (tx_manual) continue;
      if (tx_on && tx_skip > 0) begin
        tx_skip--;
        tx_valid = 1'b0;
      end else if (tx_on && tx_budget != 0) begin
        do begin
          i_value = $urandom_range(2 * tx_amplitude) - tx_amplitude;
          q_value = $urandom_range(2 * tx_amplitude) - tx_amplitude;
        end while ((i_value < 0 ? -i_value : i_value) + (q_value < 0 ? -q_value : q_value) < tx_amplitude / 4);
        chan = 2'(tx_chan_counter);
        tx_chan_counter++;
        if (tx_wrong_tag) begin
          chan = chan + 2'd1;
          tx_wrong_tag = 1'b0;
        end
        occ = next_occ();
        tx_valid = 1'b1;
        tx_chan = chan;
        tx_occ = occ;
        tx_i = 12'(i_value);
        tx_q = 12'(q_value);
        tx_chan_record[tx_count & MASK] = chan;
        tx_occ_record[tx_count & MASK] = occ;
        tx_basis_record[tx_count & MASK] = basis_of(i_value, q_value);
        tx_time_record[tx_count & MASK] = $realtime;
        tx_count++;
        if (tx_budget > 0) tx_budget--;
      end else begin
        tx_valid = 1'b0;
        tx_chan = 2'($urandom);
        tx_i = 12'($urandom);
        tx_q = 12'($urandom);
        tx_occ = 3'($urandom);
      end
    end
  end

  // receive driver

  longint dp_cycle = 0;
  bit rx_on = 1'b0;
  bit rx_every_cycle = 1'b0;
  int rx_pattern_position = 0;
  int rx_extra = 0;
  int rx_skip = 0;
  int rx_budget = -1;
  int rx_amplitude = 3000;
  bit leak_on = 1'b0;
  bit rx_manual = 1'b0;
  weights_t leak_weights = '0;
  longint dp_release_cycle = -1000;
  bit dp_reset_before = 1'b0;
  int dp_reset_cycles = 0;
  bit dp_reset_seen = 1'b0;

  function automatic bit pattern_slot(int position);
    return ((position + 1) * 1024 / 1250) != (position * 1024 / 1250);
  endfunction

  // earlier sample of the same channel
  function automatic basis_t earlier_basis(int index, int back);
    int found;
    found = 0;
    for (int step = 1; step <= 16 && index - step >= 0 && index - step > tx_count - RECORDS; step++) begin
      if (tx_chan_record[(index - step) & MASK] == tx_chan_record[index & MASK]) begin
        found++;
        if (found == back) return tx_basis_record[(index - step) & MASK];
      end
    end
    return '0;
  endfunction

  int sb_offset = 0;
  bit sb_offset_known = 1'b0;

  function automatic logic [27:0] rx_value(int index, logic [1:0] chan);
    int noise_i, noise_q, tx_index;
    weights_t negated;
    noise_i = $urandom_range(2 * rx_amplitude) - rx_amplitude;
    noise_q = $urandom_range(2 * rx_amplitude) - rx_amplitude;
    if (!leak_on) return {14'(noise_q), 14'(noise_i)};
    noise_i = $urandom_range(16) - 8;
    noise_q = $urandom_range(16) - 8;
    tx_index = index + sb_offset;
    if (!sb_offset_known || tx_index >= tx_count || tx_index < 0 || tx_chan_record[tx_index & MASK] != chan) begin
      return {14'(noise_q), 14'(noise_i)};
    end
    for (int k = 0; k < 3 * taps; k++) begin
      negated[32 * k +: 32] = {16'(-weight_im(leak_weights, k)), 16'(-weight_re(leak_weights, k))};
    end
    return cancel(14'(noise_i), 14'(noise_q), tx_basis_record[tx_index & MASK], earlier_basis(tx_index, 1),
                  earlier_basis(tx_index, 2), negated, taps);
  endfunction

  task automatic drive_rx();
    bit slot;
    logic [27:0] value;
    int since_release;
    if (rx_manual) return;
    slot = 1'b0;
    if (rx_on && rx_budget != 0) begin
      if (rx_every_cycle) begin
        slot = 1'b1;
      end else begin
        slot = pattern_slot(rx_pattern_position);
        rx_pattern_position = (rx_pattern_position + 1) % 1250;
        if (!slot && rx_extra > 0) begin
          slot = 1'b1;
          rx_extra--;
        end else if (slot && rx_skip > 0) begin
          slot = 1'b0;
          rx_skip--;
        end
      end
    end
    if (!slot) begin
      rx_valid = 1'b0;
      rx_chan = 2'($urandom);
      rx_i = 14'($urandom);
      rx_q = 14'($urandom);
      return;
    end
    rx_chan = 2'(rx_count);
    value = rx_value(rx_count, rx_chan);
    rx_valid = 1'b1;
    rx_i = value[13:0];
    rx_q = value[27:14];
    rx_chan_record[rx_count & MASK] = rx_chan;
    rx_i_record[rx_count & MASK] = rx_i;
    rx_q_record[rx_count & MASK] = rx_q;
    rx_cycle_record[rx_count & MASK] = dp_cycle;
    rx_time_record[rx_count & MASK] = $realtime;
    rx_out_record[rx_count & MASK] = 'x;
    rx_may_lose[rx_count & MASK] = 1'b0;

    // samples captured while the receive side is in reset must never come out
    since_release = int'(dp_cycle + 2 - dp_release_cycle);
    if (rst_dp_n && (!dp_reset_seen || since_release >= 5)) begin
      pending.push_back(rx_count);
    end else if (rst_dp_n && since_release >= 3) begin
      rx_may_lose[rx_count & MASK] = 1'b1;
      pending.push_back(rx_count);
    end
    rx_count++;
    if (rx_budget > 0) rx_budget--;
  endtask

  // scoreboard

  weights_t sb_weight[32];
  bit sb_valid[32];
  weights_t sb_weight_next[32];
  bit sb_valid_next[32];
  bit sb_has_next[32];
  basis_t sb_history[4][2];
  bit sb_history_known[4];
  bit sb_strict = 1'b0;
  bit sb_check_values = 1'b1;
  int sb_uncancelled = 0;
  int sb_cancelled = 0;
  bit sb_in_lock = 1'b0;
  int lock_count = 0;
  real lock_lag_ns = 0.0;
  int latency_seen = -1;
  longint outputs_seen = 0;

  function automatic void clear_history();
    for (int c = 0; c < 4; c++) begin
      sb_history[c][0] = '0;
      sb_history[c][1] = '0;
      sb_history_known[c] = 1'b1;
    end
  endfunction

  function automatic void forget_history();
    for (int c = 0; c < 4; c++) sb_history_known[c] = 1'b0;
  endfunction

  function automatic logic [27:0] expected(int rx_index, int tx_index, basis_t tap1, basis_t tap2, weights_t weights,
                                          bit valid);
    logic [27:0] raw;
    raw = {rx_q_record[rx_index & MASK], rx_i_record[rx_index & MASK]};
    if (!valid) return raw;
    return cancel(raw[13:0], raw[27:14], tx_basis_record[tx_index & MASK], tap1, tap2, weights, taps);
  endfunction

  function automatic void take_pairing(int rx_index, int tx_index, basis_t tap1, bit valid);
    logic [1:0] chan;
    chan = rx_chan_record[rx_index & MASK];
    sb_history[chan][1] = tap1;
    sb_history[chan][0] = tx_basis_record[tx_index & MASK];
    sb_history_known[chan] = 1'b1;
    if (!valid) begin
      sb_uncancelled++;
      sb_in_lock = 1'b0;
      return;
    end
    sb_cancelled++;
    if (!sb_in_lock) begin
      sb_in_lock = 1'b1;
      lock_count++;
      lock_lag_ns = rx_time_record[rx_index & MASK] - tx_time_record[tx_index & MASK];
    end
  endfunction

  // one candidate pairing, old and new weight word
  function automatic bit try_pair(int rx_index, int tx_index, logic [27:0] seen, int histories);
    logic [1:0] chan;
    logic [4:0] address;
    basis_t tap1, tap2;
    chan = rx_chan_record[rx_index & MASK];
    if (tx_index < 0 || tx_index >= tx_count || tx_index <= tx_count - RECORDS) return 1'b0;
    if (tx_chan_record[tx_index & MASK] != chan) return 1'b0;
    address = {chan, tx_occ_record[tx_index & MASK]};
    for (int mode = 0; mode < 3; mode++) begin
      if (!histories[mode]) continue;
      if (mode == 0) begin
        tap1 = sb_history[chan][0];
        tap2 = sb_history[chan][1];
      end else if (mode == 1) begin
        tap1 = '0;
        tap2 = '0;
      end else begin
        tap1 = earlier_basis(tx_index, 1);
        tap2 = earlier_basis(tx_index, 2);
      end
      if (seen == expected(rx_index, tx_index, tap1, tap2, sb_weight[address], sb_valid[address])) begin
        if (mode == 1) clear_history();
        take_pairing(rx_index, tx_index, tap1, sb_valid[address]);
        return 1'b1;
      end
      if (sb_has_next[address] &&
          seen == expected(rx_index, tx_index, tap1, tap2, sb_weight_next[address], sb_valid_next[address])) begin
        sb_weight[address] = sb_weight_next[address];
        sb_valid[address] = sb_valid_next[address];
        sb_has_next[address] = 1'b0;
        if (mode == 1) clear_history();
        take_pairing(rx_index, tx_index, tap1, sb_valid[address]);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void check_value(int rx_index, logic [27:0] seen);
    logic [27:0] raw, wanted;
    logic [1:0] chan;
    int tx_index, histories;
    logic [4:0] address;
    raw = {rx_q_record[rx_index & MASK], rx_i_record[rx_index & MASK]};
    chan = rx_chan_record[rx_index & MASK];
    histories = sb_history_known[chan] ? 3'b001 : 3'b110;

    // known pairing first
    if (sb_offset_known && try_pair(rx_index, rx_index + sb_offset, seen, histories)) return;
    if (sb_strict) begin
      tx_index = rx_index + sb_offset;
      if (tx_index >= 0 && tx_index < tx_count) begin
        address = {chan, tx_occ_record[tx_index & MASK]};
        wanted = expected(rx_index, tx_index, sb_history[chan][0], sb_history[chan][1], sb_weight[address],
                          sb_valid[address]);
        fail($sformatf("rx %0d chan %0d (%0d, %0d) sent at %0.3f ns: out (%0d, %0d), expected (%0d, %0d) from tx %0d occ %0d%s",
                       rx_index, chan, $signed(raw[13:0]), $signed(raw[27:14]), rx_time_record[rx_index & MASK],
                       $signed(seen[13:0]), $signed(seen[27:14]), $signed(wanted[13:0]), $signed(wanted[27:14]),
                       tx_index, tx_occ_record[tx_index & MASK], sb_valid[address] ? "" : " (weights not valid)"));
      end else begin
        fail($sformatf("rx %0d: paired transmit sample %0d was never sent", rx_index, tx_index));
      end
      return;
    end
    if (seen == raw) begin
      forget_history();
      sb_uncancelled++;
      sb_in_lock = 1'b0;
      return;
    end

    // search for a new pairing
    for (int candidate = tx_count - 1; candidate >= 0 && candidate > tx_count - 400; candidate--) begin
      if (try_pair(rx_index, candidate, seen, 3'b110)) begin
        sb_offset = candidate - rx_index;
        sb_offset_known = 1'b1;
        return;
      end
    end
    fail($sformatf("rx %0d chan %0d (%0d, %0d) sent at %0.3f ns: out (%0d, %0d) matches no transmit sample",
                   rx_index, chan, $signed(raw[13:0]), $signed(raw[27:14]), rx_time_record[rx_index & MASK],
                   $signed(seen[13:0]), $signed(seen[27:14])));
  endfunction

  task automatic check_output();
    int index;
    if (rx_manual) return;
    while (pending.size() > 0 && rx_cycle_record[pending[0] & MASK] + LATENCY + 1 < dp_cycle) begin
      index = pending.pop_front();
      if (!rx_may_lose[index & MASK]) fail($sformatf("rx %0d sent at %0.3f ns never came out", index,
                                                      rx_time_record[index & MASK]));
    end
    if (!rst_dp_n && dp_reset_cycles > 1 && out_valid !== 1'b0) fail("out_valid is not low during rst_dp_n");
    if (!rst_dp_n || dp_cycle < 4) return;
    if (out_valid === 1'b1) begin
      if (pending.size() > 0 && rx_cycle_record[pending[0] & MASK] + LATENCY + 1 == dp_cycle) begin
        index = pending.pop_front();
        outputs_seen++;
        rx_out_record[index & MASK] = {out_q, out_i};
        if (latency_seen < 0) latency_seen = int'(dp_cycle - rx_cycle_record[index & MASK] - 1);
        if (out_chan !== rx_chan_record[index & MASK]) begin
          fail($sformatf("rx %0d: out_chan %0d, expected %0d", index, out_chan, rx_chan_record[index & MASK]));
        end
        if (!rx_may_lose[index & MASK] && sb_check_values) check_value(index, {out_q, out_i});
        rx_checked = index;
      end else if (pending.size() > 0) begin
        fail($sformatf("output (%0d, %0d) chan %0d at cycle %0d while rx %0d is %0d cycles old", $signed(out_i),
                       $signed(out_q), out_chan, dp_cycle, pending[0],
                       dp_cycle - rx_cycle_record[pending[0] & MASK] - 1));
      end else begin
        fail($sformatf("output (%0d, %0d) chan %0d with no receive sample in flight", $signed(out_i), $signed(out_q),
                       out_chan));
      end
    end else if (out_valid !== 1'b0 && dp_cycle > dp_release_cycle + 4) begin
      fail("out_valid is unknown");
    end else if (pending.size() > 0 && rx_cycle_record[pending[0] & MASK] + LATENCY + 1 == dp_cycle) begin
      index = pending.pop_front();
      if (!rx_may_lose[index & MASK]) fail($sformatf("rx %0d sent at %0.3f ns never came out", index,
                                                      rx_time_record[index & MASK]));
    end
  endtask

  initial begin
    forever begin
      @(posedge clk_dp);
      dp_cycle++;
      if (rst_dp_n && !dp_reset_before) dp_release_cycle = dp_cycle;
      dp_reset_cycles = rst_dp_n ? 0 : dp_reset_cycles + 1;
      dp_reset_before = rst_dp_n;
      #(period_ns * 0.2);
      check_output();
      drive_rx();
    end
  end

  // receive-side reset bookkeeping
  always @(negedge rst_dp_n) begin
    foreach (pending[n]) rx_may_lose[pending[n] & MASK] = 1'b1;
    dp_reset_seen = 1'b1;
  end


  // register ring master

  longint ring_cycle = 0;
  logic [31:0] ring_send[$];
  longint ring_header_sent[$];
  logic [31:0] ring_answer_header[$];
  logic [31:0] ring_answer_data[$];
  longint ring_answer_cycle[$];
  bit ring_have_header = 1'b0;
  logic [31:0] ring_header = '0;
  longint ring_header_cycle = 0;
  bit ring_expect_header = 1'b1;
  bit ring_lock = 1'b0;
  bit ring_quiet = 1'b0;
  bit ring_manual = 1'b0;

  initial begin
    forever begin
      @(posedge clk_ring);
      ring_cycle++;
      #2.0;
      if (!rst_ring_n) begin
        ring_have_header = 1'b0;
      end else if (ring_out_valid === 1'b1) begin
        if (!ring_have_header) begin
          ring_header = ring_out_data;
          ring_header_cycle = ring_cycle;
          ring_have_header = 1'b1;
        end else begin
          ring_answer_header.push_back(ring_header);
          ring_answer_data.push_back(ring_out_data);
          ring_answer_cycle.push_back(ring_header_cycle);
          ring_have_header = 1'b0;
        end
      end else if (ring_have_header) begin
        if (!ring_quiet) fail($sformatf("ring packet %08h cut after its header", ring_header));
        ring_have_header = 1'b0;
      end
      if (ring_manual) begin
        continue;
      end else if (ring_send.size() > 0) begin
        ring_in_valid = 1'b1;
        if (ring_expect_header) ring_header_sent.push_back(ring_cycle);
        ring_expect_header = !ring_expect_header;
        ring_in_data = ring_send.pop_front();
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = $urandom;
      end
    end
  end

  // requests and answers in order
  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] data;
    logic [7:0] id;
    bit response;
    int ticket;
  } ring_request_t;

  ring_request_t ring_requests[$];
  ring_request_t ring_outstanding[$];
  logic [31:0] ring_reply_data[int];
  logic [1:0] ring_reply_status[int];
  int ring_issued = 0;
  int ring_done = 0;
  bit ring_expect_ok[int];

  function automatic int ring_post(bit write, logic [15:0] address, logic [31:0] data, logic [7:0] id = NODE_ID,
                                   bit response = 1'b0);
    ring_request_t request;
    ring_issued++;
    request.write = write;
    request.address = address;
    request.data = data;
    request.id = id;
    request.response = response;
    request.ticket = ring_issued;
    ring_requests.push_back(request);
    return ring_issued;
  endfunction

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output logic [1:0] status,
                             input logic [7:0] id = NODE_ID, input bit response = 1'b0);
    int ticket;
    ticket = ring_post(write, address, data, id, response);
    wait (ring_done >= ticket);
    read_data = ring_reply_data[ticket];
    status = ring_reply_status[ticket];
    ring_reply_data.delete(ticket);
    ring_reply_status.delete(ticket);
  endtask

  // write checked on arrival
  task automatic reg_post(input logic [15:0] address, input logic [31:0] data);
    void'(ring_post(1'b1, address, data));
    ring_expect_ok[ring_issued] = 1'b1;
  endtask


  function automatic void ring_reply(ring_request_t request, logic [31:0] header, logic [31:0] answer,
                                     logic [31:0] read_data);
    ring_done = request.ticket;
    ring_reply_data[request.ticket] = read_data;
    ring_reply_status[request.ticket] = answer[21:20];
    if (request.id != NODE_ID || request.response) begin
      if (answer != header || read_data != request.data) begin
        fail($sformatf("passing packet %08h %08h came out as %08h %08h", header, request.data, answer, read_data));
      end
    end else if (answer[31:24] != request.id || !answer[23] || answer[22] != request.write ||
                 answer[19:0] != {4'b0000, request.address}) begin
      fail($sformatf("answer header %08h to %08h", answer, header));
    end else if (answer[21:20] != OK && read_data != 32'h0) begin
      fail($sformatf("answer %08h to %08h carries %08h, not zero", answer, header, read_data));
    end else if (answer[21:20] == OK && request.write && read_data != request.data) begin
      fail($sformatf("write answer to %04h carries %08h, sent %08h", request.address, read_data, request.data));
    end
    if (ring_expect_ok.exists(request.ticket)) begin
      if (answer[21:20] != OK) begin
        fail($sformatf("write of %08h to %02h answered with status %0d", request.data, request.address,
                       answer[21:20]));
      end
      ring_expect_ok.delete(request.ticket);
      ring_reply_data.delete(request.ticket);
      ring_reply_status.delete(request.ticket);
    end
  endfunction

  initial begin
    ring_request_t request;
    logic [31:0] header, answer, read_data;
    longint sent, silent;
    silent = 0;
    forever begin
      @(posedge clk_ring);
      #3.0;

      // answers in order of the requests
      while (ring_answer_header.size() > 0 && ring_outstanding.size() > 0) begin
        request = ring_outstanding.pop_front();
        header = {request.id, request.response, request.write, 2'b00, 4'b0000, request.address};
        answer = ring_answer_header.pop_front();
        read_data = ring_answer_data.pop_front();
        sent = ring_header_sent.size() > 0 ? ring_header_sent.pop_front() : -1;
        sent = ring_answer_cycle.pop_front() - sent;
        if (sent != 2) fail($sformatf("ring packet %08h came back after %0d cycles", header, sent));
        ring_reply(request, header, answer, read_data);
        silent = 0;
      end
      if (ring_outstanding.size() > 0) begin
        silent++;
        if (silent > 40) begin
          request = ring_outstanding.pop_front();
          if (!ring_quiet) fail($sformatf("no ring answer to %s of %04h", request.write ? "write" : "read",
                                          request.address));
          ring_header_sent.delete();
          ring_done = request.ticket;
          ring_reply_data[request.ticket] = 'x;
          ring_reply_status[request.ticket] = 'x;
          ring_expect_ok.delete(request.ticket);
          silent = 0;
        end
      end

      // next request, sent behind the ones in flight
      if (!ring_lock && ring_requests.size() > 0 && ring_send.size() == 0) begin
        request = ring_requests.pop_front();
        ring_send.push_back({request.id, request.response, request.write, 2'b00, 4'b0000, request.address});
        ring_send.push_back(request.data);
        ring_outstanding.push_back(request);
      end
    end
  end

  task automatic ring_hold();
    ring_lock = 1'b1;
    wait (ring_outstanding.size() == 0 && ring_send.size() == 0);
  endtask

  task automatic ring_collect(input int count);
    int waited;
    waited = 0;
    while (ring_answer_header.size() < count && waited < 60) begin
      @(posedge clk_ring);
      waited++;
    end
    #3.0;
  endtask

  task automatic ring_release();
    ring_answer_header.delete();
    ring_answer_data.delete();
    ring_answer_cycle.delete();
    ring_header_sent.delete();
    ring_lock = 1'b0;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] status;
    ring_access(1'b0, address, $urandom, data, status);
    if (status !== OK) fail($sformatf("read of %02h answered with status %0d", address, status));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] answer;
    logic [1:0] status;
    ring_access(1'b1, address, data, answer, status);
    if (status !== OK) fail($sformatf("write of %08h to %02h answered with status %0d", data, address, status));
  endtask

  function automatic int field_of(logic [31:0] word, int low, int bits);
    return int'((word >> low) & ((32'd1 << bits) - 1));
  endfunction

  task automatic read_counter(input logic [15:0] address, output int value);
    logic [31:0] data;
    reg_read(address, data);
    value = int'(data[15:0]);
  endtask

  task automatic wait_command();
    logic [31:0] data;
    for (int attempt = 0; attempt < 100; attempt++) begin
      reg_read(REG_CMD_STATUS, data);
      if (data[0] === 1'b0) begin
        if (data[1]) fail("command failed");
        return;
      end
    end
    fail("command still busy after 100 polls");
  endtask

  // weight words
  task automatic write_weights(input logic [4:0] address, input weights_t weights);
    for (int k = 0; k < 3 * taps; k++) reg_post(REG_WBUF0 + 16'(k), weights[32 * k +: 32]);
    sb_weight_next[address] = weights;
    sb_valid_next[address] = 1'b1;
    sb_has_next[address] = 1'b1;
    reg_write(REG_WCMD, 32'(address) | 32'h100);
    wait_command();
    sb_weight[address] = weights;
    sb_valid[address] = 1'b1;
    sb_has_next[address] = 1'b0;
  endtask

  task automatic read_weights(input logic [4:0] address, output weights_t weights);
    logic [31:0] data;
    reg_write(REG_WCMD, 32'(address));
    wait_command();
    weights = '0;
    for (int k = 0; k < 3 * taps; k++) begin
      reg_read(REG_WBUF0 + 16'(k), data);
      weights[32 * k +: 32] = data;
    end
  endtask

  task automatic read_capture(input int chan, input int entry, output logic [63:0] word_a, output logic [63:0] word_b);
    logic [31:0] data;
    reg_write(REG_WCMD, 32'h200 | 32'(chan) << 10 | 32'(entry) << 12);
    wait_command();
    reg_read(REG_CMD_STATUS, data);
    if (data[2]) fail($sformatf("capture read of channel %0d entry %0d refused", chan, entry));
    reg_read(REG_WBUF0, data);
    word_a[31:0] = data;
    reg_read(REG_WBUF0 + 16'd1, data);
    word_a[63:32] = data;
    reg_read(REG_WBUF0 + 16'd2, data);
    word_b[31:0] = data;
    reg_read(REG_WBUF0 + 16'd3, data);
    word_b[63:32] = data;
  endtask

  // a random word whose first term dominates, so every paired sample moves the output
  function automatic weights_t random_weights();
    weights_t weights;
    int re, im;
    weights = '0;
    for (int k = 0; k < 3 * taps; k++) begin
      if (k == 0) begin
        re = 6000 + $urandom_range(4000);
        im = $urandom_range(8000) - 4000;
        if ($urandom_range(1)) re = -re;
      end else begin
        re = $urandom_range(600) - 300;
        im = $urandom_range(600) - 300;
      end
      weights[32 * k +: 32] = {16'(im), 16'(re)};
    end
    return weights;
  endfunction

  task automatic write_all_weights(input logic [7:0] states);
    for (int address = 0; address < 32; address++) begin
      if (states[address % 8]) write_weights(5'(address), random_weights());
    end
  endtask

  // expected weight states

  function automatic void expect_weights_cleared();
    for (int address = 0; address < 32; address++) begin
      sb_weight_next[address] = sb_weight[address];
      sb_valid_next[address] = 1'b0;
      sb_has_next[address] = 1'b1;
    end
  endfunction

  function automatic void settle_weights();
    for (int address = 0; address < 32; address++) begin
      if (sb_has_next[address]) begin
        sb_weight[address] = sb_weight_next[address];
        sb_valid[address] = sb_valid_next[address];
        sb_has_next[address] = 1'b0;
      end
    end
  endfunction

  // resets, traffic and waiting

  task automatic wait_dp(input int cycles);
    repeat (cycles) @(posedge clk_dp);
  endtask

  task automatic wait_ns(input real time_ns);
    #(time_ns);
  endtask

  task automatic pulse_reset(input bit dp, input bit tx, input bit ring, input real length_ns);
    if (dp) begin
      rst_dp_n = 1'b0;
      sb_offset_known = 1'b0;
      sb_strict = 1'b0;
      for (int address = 0; address < 32; address++) begin
        sb_valid[address] = 1'b0;
        sb_has_next[address] = 1'b0;
      end
      forget_history();
    end
    if (tx) rst_tx_n = 1'b0;
    if (ring) rst_ring_n = 1'b0;
    #(length_ns);
    rst_dp_n = 1'b1;
    rst_tx_n = 1'b1;
    rst_ring_n = 1'b1;
    if (ring) begin
      ring_send.delete();
      ring_header_sent.delete();
      ring_answer_header.delete();
      ring_answer_data.delete();
      ring_answer_cycle.delete();
      ring_expect_header = 1'b1;
    end
  endtask

  task automatic read_taps();
    logic [31:0] data;
    reg_read(REG_ID, data);
    if (data[31:8] !== 24'h0A1101) fail($sformatf("ID reads %08h", data));
    if (data[7:0] >= 1 && data[7:0] <= 3) taps = int'(data[7:0]);
    else fail($sformatf("ID gives %0d taps", data[7:0]));
  endtask

  task automatic start_up(input real reset_ns = 200.0);
    pulse_reset(1'b1, 1'b1, 1'b1, reset_ns);
    wait_ns(100.0);
    read_taps();
  endtask

  task automatic configure(input int depth = 32);
    if (depth != 32) reg_write(REG_PAIR_DEPTH, 32'(depth));
    reg_write(REG_TX_CTRL, 32'h1);
    reg_write(REG_CTRL, 32'h1);
    wait_ns(1000.0);
  endtask

  task automatic traffic(input bit on);
    rx_on = on;
    tx_on = on;
  endtask

  task automatic wait_lock(input int previous, input real limit_ns = 20000.0);
    realtime start;
    start = $realtime;
    while (lock_count == previous && $realtime - start < limit_ns) wait_dp(50);
    if (lock_count == previous) begin
      fail("no pairing seen at the output");
      show_status();
    end
  endtask

  task automatic show_status();
    logic [31:0] pair, level, valid, tx_control;
    reg_read(REG_PAIR_STATUS, pair);
    reg_read(REG_FIFO_LEVEL, level);
    reg_read(REG_WVALID, valid);
    reg_read(REG_TX_CTRL, tx_control);
    $display("NOTE PAIR_STATUS %08h FIFO_LEVEL %0d WVALID %08h TX_CTRL %08h", pair, level, valid, tx_control);
  endtask

  task automatic wait_outputs();
    wait_dp(LATENCY + 4);
  endtask

  typedef struct {
    int underflow;
    int overflow;
    int mismatch;
    int uncancelled;
    int restart;
  } counters_t;

  task automatic read_counters(output counters_t counters);
    read_counter(REG_CNT_UNDERFLOW, counters.underflow);
    read_counter(REG_CNT_OVERFLOW, counters.overflow);
    read_counter(REG_CNT_MISMATCH, counters.mismatch);
    read_counter(REG_CNT_UNCANCELLED, counters.uncancelled);
    read_counter(REG_CNT_RESTART, counters.restart);
  endtask

  task automatic expect_count(input string name, input int earlier, input int later, input int low, input int high);
    int delta;
    delta = (later - earlier) & 16'hffff;
    if (delta < low || delta > high) begin
      fail($sformatf("%s moved by %0d, expected %0d to %0d", name, delta, low, high));
    end
  endtask

  task automatic read_pair_status(output int state, output bit offset_valid, output int offset);
    logic [31:0] data;
    reg_read(REG_PAIR_STATUS, data);
    state = int'(data[1:0]);
    offset_valid = data[2];
    offset = int'(data[31:16]);
  endtask

  // offset D against the output
  task automatic check_offset(input int tx_base, input int rx_base);
    int state, offset;
    bit offset_valid;
    read_pair_status(state, offset_valid, offset);
    if (state != 2 || !offset_valid) fail($sformatf("PAIR_STATUS state %0d offset_valid %0d while paired", state,
                                                      offset_valid));
    if (offset != ((sb_offset - tx_base + rx_base) & 16'hffff)) begin
      fail($sformatf("offset D reads %0d, the output shows %0d", offset, (sb_offset - tx_base + rx_base) & 16'hffff));
    end
  endtask

  // reference model vectors

  function automatic int read_meta(string folder, string key);
    int file, value;
    string line, name;
    file = $fopen({folder, "/meta.txt"}, "r");
    if (file == 0) return -1;
    value = -1;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if ($sscanf(line, "%s = %d", name, value) == 2 && name == key) begin
        $fclose(file);
        return value;
      end
    end
    $fclose(file);
    return -1;
  endfunction

  function automatic int open_vectors(string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0) fail($sformatf("reference vectors %s are missing", path));
    return file;
  endfunction

  // next hexadecimal value
  function automatic bit next_vector(int file, output logic [1023:0] value);
    string line;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() == 0 || line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%h", value) == 1) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic check_basis_vectors(input string folder);
    int file_in, file_out, count;
    logic [1023:0] given, wanted;
    logic [127:0] word;
    file_in = open_vectors({folder, "/basis_in.hex"});
    file_out = open_vectors({folder, "/basis_out.hex"});
    if (file_in == 0 || file_out == 0) return;
    count = 0;
    while (next_vector(file_in, given)) begin
      if (!next_vector(file_out, wanted)) begin
        fail("basis_out.hex is shorter than basis_in.hex");
        break;
      end
      word = fifo_word(given[1:0], given[4:2], basis_of(field(given, 5, 12), field(given, 17, 12)), 16'(count));
      if (word !== wanted[127:0]) begin
        fail($sformatf("basis vector %0d: %032h, the model gives %032h", count, word, wanted[127:0]));
      end
      count++;
    end
    $fclose(file_in);
    $fclose(file_out);
    if (count == 0) fail("no basis vectors");
    $display("NOTE %0d basis vectors checked", count);
  endtask

  task automatic check_filter_vectors(input string folder);
    int file_in, file_out, count, vector_taps;
    logic [1023:0] given, wanted;
    logic [27:0] result;
    weights_t weights;
    vector_taps = read_meta(folder, "TAPS");
    if (vector_taps < 1 || vector_taps > 3) begin
      fail($sformatf("%s/meta.txt gives no TAPS", folder));
      return;
    end
    file_in = open_vectors({folder, "/filter_in.hex"});
    file_out = open_vectors({folder, "/filter_out.hex"});
    if (file_in == 0 || file_out == 0) return;
    count = 0;
    while (next_vector(file_in, given)) begin
      if (!next_vector(file_out, wanted)) begin
        fail("filter_out.hex is shorter than filter_in.hex");
        break;
      end
      weights = '0;
      for (int k = 0; k < 3 * vector_taps; k++) weights[32 * k +: 32] = given[296 + 32 * k +: 32];
      result = cancel(given[13:0], given[27:14], given[28 +: 88], given[116 +: 88], given[204 +: 88], weights,
                      vector_taps);
      if (result !== wanted[27:0]) begin
        fail($sformatf("filter vector %0d: %07h, the model gives %07h", count, result, wanted[27:0]));
      end
      count++;
    end
    $fclose(file_in);
    $fclose(file_out);
    if (count == 0) fail("no filter vectors");
    $display("NOTE %0d filter vectors checked at %0d taps", count, vector_taps);
  endtask

  // tests

  task automatic test_workload();
    int tx_base, rx_base, window_cycles, window_outputs;
    longint start_cycle, start_outputs;
    counters_t earlier, later;
    real throughput;

    check_basis_vectors("tests/cases/basis");
    check_filter_vectors("tests/cases/filter");
    check_filter_vectors("tests/cases/filter_taps1");
    check_filter_vectors("tests/cases/filter_taps3");
    start_up();
    write_all_weights(8'hff);
    configure();
    read_counters(earlier);
    tx_base = tx_count;
    rx_base = rx_count;
    traffic(1'b1);
    wait_lock(0);
    sb_strict = 1'b1;
    wait_ns(500.0);
    check_offset(tx_base, rx_base);

    // steady state over whole pattern periods
    wait_dp(2000);
    while (rx_pattern_position != 0) wait_dp(1);
    start_cycle = dp_cycle;
    start_outputs = outputs_seen;
    wait_dp(80 * 1250);
    window_cycles = int'(dp_cycle - start_cycle);
    window_outputs = int'(outputs_seen - start_outputs);
    throughput = window_outputs * 1000.0 / (window_cycles * period_ns);

    traffic(1'b0);
    wait_outputs();
    read_counters(later);
    expect_count("CNT_RESTART", earlier.restart, later.restart, 0, 0);
    expect_count("CNT_UNDERFLOW", earlier.underflow, later.underflow, 0, 0);
    expect_count("CNT_OVERFLOW", earlier.overflow, later.overflow, 0, 0);
    expect_count("CNT_MISMATCH", earlier.mismatch, later.mismatch, 0, 0);
    expect_count("CNT_UNCANCELLED", earlier.uncancelled, later.uncancelled, sb_uncancelled, sb_uncancelled);
    check_offset(tx_base, rx_base);
    $display("NOTE %0d outputs cancelled, %0d passed before pairing", sb_cancelled, sb_uncancelled);
    $display("FIGURE throughput_msps %0.1f", throughput);
    $display("FIGURE latency_cycles %0d", latency_seen);
  endtask

  task automatic test_ring();
    logic [31:0] data, answer;
    logic [1:0] status;
    logic [15:0] unlisted[8] = '{16'h06, 16'h07, 16'h13, 16'h1f, 16'h29, 16'h30, 16'h100, 16'hffff};
    logic [15:0] read_only[11] = '{REG_ID, REG_CMD_STATUS, REG_PAIR_STATUS, REG_CNT_UNDERFLOW, REG_CNT_OVERFLOW,
                                   REG_CNT_MISMATCH, REG_CNT_UNCANCELLED, REG_CNT_RESTART, REG_ENG_STATUS,
                                   REG_WVALID, REG_FIFO_LEVEL};
    weights_t weights, back;

    start_up();
    wait_ns(1000.0);

    // reset values
    reg_read(REG_CTRL, data);
    if (data !== 32'h0) fail($sformatf("CTRL resets to %08h", data));
    reg_read(REG_PAIR_DEPTH, data);
    if (data[5:0] !== 6'd32) fail($sformatf("PAIR_DEPTH resets to %08h", data));
    reg_read(REG_ENG_PARAM, data);
    if (data !== 32'he6) fail($sformatf("ENG_PARAM resets to %08h", data));
    reg_read(REG_TX_CTRL, data);
    if (data[0] !== 1'b0) fail($sformatf("TX_CTRL resets to %08h", data));
    reg_read(REG_CMD_STATUS, data);
    if (data[2:0] !== 3'b000) fail($sformatf("CMD_STATUS resets to %08h", data));
    reg_read(REG_PAIR_STATUS, data);
    if (data[2:0] !== 3'b000) fail($sformatf("PAIR_STATUS after reset %08h", data));
    for (int address = REG_CNT_UNDERFLOW; address <= REG_CNT_RESTART; address++) begin
      reg_read(16'(address), data);
      if (data[15:0] !== 16'h0) fail($sformatf("counter %02h resets to %08h", address, data));
    end
    reg_read(REG_ENG_STATUS, data);
    if (data !== 32'h0) fail($sformatf("ENG_STATUS resets to %08h", data));
    reg_read(REG_WVALID, data);
    if (data !== 32'h0) fail($sformatf("WVALID resets to %08h", data));
    reg_read(REG_FIFO_LEVEL, data);
    if (data[6:0] !== 7'h0) fail($sformatf("FIFO_LEVEL resets to %08h", data));

    // read-write registers
    reg_write(REG_PAIR_DEPTH, 32'h15);
    reg_read(REG_PAIR_DEPTH, data);
    if (data[5:0] !== 6'h15) fail($sformatf("PAIR_DEPTH reads %08h after writing 15", data));
    reg_write(REG_PAIR_DEPTH, 32'd32);
    reg_write(REG_ENG_PARAM, 32'h2a5);
    reg_read(REG_ENG_PARAM, data);
    if (data[9:0] !== 10'h2a5) fail($sformatf("ENG_PARAM reads %08h after writing 2a5", data));
    reg_write(REG_ENG_PARAM, 32'he6);
    reg_write(REG_TX_CTRL, 32'h1);
    reg_read(REG_TX_CTRL, data);
    if (data[0] !== 1'b1) fail($sformatf("TX_CTRL reads %08h after writing 1", data));
    reg_write(REG_CTRL, 32'h1);
    reg_read(REG_CTRL, data);
    if (data[1:0] !== 2'b01) fail($sformatf("CTRL reads %08h after writing 1", data));
    for (int k = 0; k < 3 * taps; k++) begin
      reg_write(REG_WBUF0 + 16'(k), 32'h5a00_0000 | 32'(k) * 32'h01010101);
    end
    for (int k = 0; k < 3 * taps; k++) begin
      reg_read(REG_WBUF0 + 16'(k), data);
      if (data !== (32'h5a00_0000 | 32'(k) * 32'h01010101)) fail($sformatf("WBUF%0d reads %08h", k, data));
    end

    // access rules
    for (int address = REG_WBUF0 + 3 * taps; address < REG_WBUF0 + 9; address++) begin
      if (address >= REG_WBUF0 + 4) begin
        ring_access(1'b0, 16'(address), 32'h0, answer, status);
        if (status !== BAD) fail($sformatf("read of %02h beyond the weight buffers answered %0d", address, status));
      end
    end
    ring_access(1'b0, REG_ENG_CMD, 32'h0, answer, status);
    if (status !== OK || answer !== 32'h0) fail($sformatf("read of ENG_CMD answered %0d with %08h", status, answer));
    ring_access(1'b0, REG_WCMD, 32'h0, answer, status);
    if (status !== OK || answer !== 32'h0) fail($sformatf("read of WCMD answered %0d with %08h", status, answer));
    foreach (unlisted[n]) begin
      ring_access(1'b0, unlisted[n], 32'h0, answer, status);
      if (status !== BAD) fail($sformatf("read of unlisted %04h answered %0d", unlisted[n], status));
      ring_access(1'b1, unlisted[n], 32'h1234, answer, status);
      if (status !== BAD) fail($sformatf("write to unlisted %04h answered %0d", unlisted[n], status));
    end
    foreach (read_only[n]) begin
      ring_access(1'b1, read_only[n], 32'hffff_ffff, answer, status);
      if (status !== BAD) fail($sformatf("write to read-only %02h answered %0d", read_only[n], status));
    end
    reg_read(REG_ID, data);
    if (data[31:8] !== 24'h0A1101) fail($sformatf("ID reads %08h after a write", data));

    // packets for other nodes and answers pass unchanged
    ring_access(1'b1, REG_CTRL, 32'h0, answer, status, 8'h42);
    ring_access(1'b0, REG_ID, 32'hdead_beef, answer, status, 8'h40);
    ring_access(1'b1, REG_CTRL, 32'h0, answer, status, NODE_ID, 1'b1);
    ring_access(1'b0, REG_ID, 32'h1357_9bdf, answer, status, NODE_ID, 1'b1);
    reg_read(REG_CTRL, data);
    if (data[0] !== 1'b1) fail("a passing packet wrote CTRL");

    // foreign packet in a burst
    ring_hold();
    ring_send.push_back({8'h17, 1'b0, 1'b0, 22'h0});
    ring_send.push_back(32'hcafe_f00d);
    ring_send.push_back({NODE_ID, 1'b0, 1'b0, 6'h0, REG_ID});
    ring_send.push_back(32'h0);
    ring_collect(2);
    if (ring_answer_header.size() != 2) begin
      fail($sformatf("%0d answers to two packets", ring_answer_header.size()));
    end else begin
      if (ring_answer_header[0] !== {8'h17, 24'h0} || ring_answer_data[0] !== 32'hcafe_f00d) begin
        fail("foreign packet in a burst was changed");
      end
      if (ring_answer_header[1] !== {NODE_ID, 8'h80, REG_ID} || ring_answer_data[1][7:0] !== 8'(taps)) begin
        fail($sformatf("answer behind a foreign packet is %08h %08h", ring_answer_header[1], ring_answer_data[1]));
      end
      if (ring_answer_cycle[0] - ring_header_sent[0] != 2 || ring_answer_cycle[1] - ring_header_sent[1] != 2) begin
        fail("burst packets not passed with a latency of 2");
      end
    end
    ring_release();

    // weight buffers, commit, read back and the valid bit
    weights = random_weights();
    write_weights(5'd9, weights);
    read_weights(5'd9, back);
    if (back !== weights) fail($sformatf("weight word 9 reads %h, written %h", back, weights));
    reg_read(REG_WVALID, data);
    if (data !== 32'h200) fail($sformatf("WVALID reads %08h after one write to word 9", data));

    // accesses behind a busy command
    for (int k = 0; k < 3 * taps; k++) reg_write(REG_WBUF0 + 16'(k), 32'h0101_0101);
    ring_hold();
    ring_send.push_back({NODE_ID, 1'b0, 1'b1, 6'h0, REG_WCMD});
    ring_send.push_back(32'h100 | 32'd10);
    ring_send.push_back({NODE_ID, 1'b0, 1'b1, 6'h0, REG_WBUF0});
    ring_send.push_back(32'h7777_7777);
    ring_send.push_back({NODE_ID, 1'b0, 1'b1, 6'h0, REG_WCMD});
    ring_send.push_back(32'h100 | 32'd11);
    ring_send.push_back({NODE_ID, 1'b0, 1'b1, 6'h0, REG_ENG_CMD});
    ring_send.push_back(32'h0);
    ring_collect(4);
    if (ring_answer_header.size() != 4) begin
      fail($sformatf("%0d answers to four packets", ring_answer_header.size()));
    end else begin
      if (ring_answer_header[0][21:20] !== OK) fail("WCMD answered with an error");
      if (ring_answer_header[1][21:20] !== BUSY) fail("WBUF write behind a command was not answered BUSY");
      if (ring_answer_header[2][21:20] !== BUSY) fail("WCMD behind a command was not answered BUSY");
      if (ring_answer_header[3][21:20] !== BUSY) fail("ENG_CMD behind a command was not answered BUSY");
      for (int n = 1; n < 4; n++) begin
        if (ring_answer_data[n] !== 32'h0) fail("a BUSY answer carries a data word other than zero");
      end
    end
    ring_release();
    wait_command();
    reg_read(REG_WBUF0, data);
    if (data !== 32'h0101_0101) fail($sformatf("refused WBUF write took effect: %08h", data));
    reg_read(REG_WVALID, data);
    if (data !== 32'h600) fail($sformatf("WVALID reads %08h after words 9 and 10", data));

    // engine command while the engine waits for its block
    reg_write(REG_ENG_CMD, 32'h0 | 32'd3 << 2);
    wait_ns(200.0);
    reg_read(REG_ENG_STATUS, data);
    if (data[1:0] !== 2'b11) fail($sformatf("ENG_STATUS %08h after a command", data));
    ring_access(1'b1, REG_ENG_CMD, 32'h1, answer, status);
    if (status !== BUSY) fail($sformatf("second engine command answered %0d", status));
    reg_write(REG_WCMD, 32'h200);
    wait_command();
    reg_read(REG_CMD_STATUS, data);
    if (data[2] !== 1'b1) fail("capture read while armed was not refused");

    // the block never fills, so a receive-side reset frees the engine for a command that must be accepted
    pulse_reset(1'b1, 1'b0, 1'b0, 100.0);
    wait_ns(500.0);
    reg_read(REG_ENG_STATUS, data);
    if (data[1:0] !== 2'b00) fail($sformatf("ENG_STATUS %08h after the receive-side reset", data));
    reg_write(REG_ENG_CMD, 32'h1);
    wait_command();
    reg_read(REG_CMD_STATUS, data);
    if (data[3:1] !== 3'b000) fail($sformatf("CMD_STATUS %08h after an accepted engine command", data));
  endtask

  // common set-up
  task automatic paired_traffic(input logic [7:0] states, input int depth = 32);
    int previous;
    start_up();
    occ_mask = states;
    write_all_weights(states);
    configure(depth);
    previous = lock_count;
    traffic(1'b1);
    wait_lock(previous);
    sb_strict = 1'b1;
  endtask

  task automatic relock(input logic [7:0] states);
    int previous;
    previous = lock_count;
    wait_ns(300.0);
    settle_weights();
    write_all_weights(states);
    wait_lock(previous);
    sb_strict = 1'b1;
  endtask

  task automatic test_start_order();
    real lag_tx_first, lag_rx_first, lag_after_reset;
    counters_t earlier, later;
    int state, offset;
    bit offset_valid;
    logic [31:0] data;
    real tolerance;

    tolerance = 6 * 2.0 * tx_half_ns;

    // transmit first
    start_up();
    occ_mask = 8'h21;
    write_all_weights(8'h21);
    configure();
    tx_on = 1'b1;
    wait_ns(3000.0);
    rx_on = 1'b1;
    wait_lock(0);
    sb_strict = 1'b1;
    lag_tx_first = lock_lag_ns;
    wait_ns(3000.0);

    // receive first
    traffic(1'b0);
    wait_outputs();
    start_up();
    write_all_weights(8'h21);
    configure();
    rx_on = 1'b1;
    wait_ns(2000.0);
    tx_on = 1'b1;
    wait_lock(1);
    sb_strict = 1'b1;
    lag_rx_first = lock_lag_ns;
    wait_ns(2000.0);
    $display("NOTE lag %0.2f ns with transmit before, %0.2f ns with receive before", lag_tx_first, lag_rx_first);
    if (lag_tx_first - lag_rx_first > tolerance || lag_rx_first - lag_tx_first > tolerance) begin
      fail("the pairing lag depends on which stream starts before");
    end
    if (lag_tx_first > 48 * 2.0 * tx_half_ns) fail("transmit-before pairing lag is beyond the pairing depth");

    // transmit reset alone in mid-traffic
    read_counters(earlier);
    sb_strict = 1'b0;
    expect_weights_cleared();
    rst_tx_n = 1'b0;
    wait_ns(300.0);
    read_pair_status(state, offset_valid, offset);
    if (offset_valid || state != 1) fail($sformatf("PAIR_STATUS state %0d offset_valid %0d during transmit reset",
                                                   state, offset_valid));
    rst_tx_n = 1'b1;
    wait_ns(500.0);
    reg_read(REG_WVALID, data);
    if (data !== 32'h0) fail($sformatf("WVALID reads %08h after a transmit reset", data));
    relock(8'h21);
    lag_after_reset = lock_lag_ns;
    wait_ns(2000.0);
    read_counters(later);
    expect_count("CNT_RESTART", earlier.restart, later.restart, 1, 1);
    expect_count("CNT_MISMATCH", earlier.mismatch, later.mismatch, 0, 0);
    $display("NOTE lag %0.2f ns after the transmit reset", lag_after_reset);
    if (lag_after_reset - lag_rx_first > tolerance || lag_rx_first - lag_after_reset > tolerance) begin
      fail("the pairing lag after a transmit reset differs");
    end
    traffic(1'b0);
    wait_outputs();
  endtask

  task automatic test_pair_errors();
    counters_t earlier, later;
    int state, offset_before, offset_after, keep_offset;
    bit offset_valid;
    logic [31:0] data;

    paired_traffic(8'h44);
    wait_ns(2000.0);

    // underflow, then the receive side skips as many samples as the transmit side lost
    read_counters(earlier);
    read_pair_status(state, offset_valid, offset_before);
    keep_offset = sb_offset;
    sb_strict = 1'b0;
    tx_skip = 48;
    wait_ns(48 * 2.0 * tx_half_ns + 10.0);
    rx_skip = 48;
    wait_ns(1500.0);
    sb_strict = 1'b1;
    wait_ns(1500.0);
    read_counters(later);
    read_pair_status(state, offset_valid, offset_after);
    expect_count("CNT_UNDERFLOW", earlier.underflow, later.underflow, 1, 1);
    expect_count("CNT_RESTART", earlier.restart, later.restart, 1, 1);
    expect_count("CNT_MISMATCH", earlier.mismatch, later.mismatch, 0, 0);
    if (offset_after != offset_before || !offset_valid || state != 2) begin
      fail($sformatf("after underflow: D %0d (was %0d), state %0d, offset_valid %0d", offset_after, offset_before,
                     state, offset_valid));
    end
    if (sb_offset != keep_offset) fail("pairing at the output moved after underflow");

    // overflow, then the transmit side skips as many samples as the receive side lost
    earlier = later;
    sb_strict = 1'b0;
    rx_skip = 48;
    wait_ns(48 * period_ns / 0.8192 + 10.0);
    tx_skip = 48;
    wait_ns(1500.0);
    sb_strict = 1'b1;
    wait_ns(1500.0);
    read_counters(later);
    read_pair_status(state, offset_valid, offset_after);
    expect_count("CNT_OVERFLOW", earlier.overflow, later.overflow, 1, 40);
    expect_count("CNT_RESTART", earlier.restart, later.restart, 1, 1);
    expect_count("CNT_UNDERFLOW", earlier.underflow, later.underflow, 0, 0);
    if (offset_after != offset_before || !offset_valid || state != 2) begin
      fail($sformatf("after overflow: D %0d (was %0d), state %0d, offset_valid %0d", offset_after, offset_before,
                     state, offset_valid));
    end
    if (sb_offset != keep_offset) fail("pairing at the output moved after overflow");

    // tag mismatch
    earlier = later;
    sb_strict = 1'b0;
    expect_weights_cleared();
    tx_wrong_tag = 1'b1;
    wait_ns(500.0);
    reg_read(REG_WVALID, data);
    if (data !== 32'h0) fail($sformatf("WVALID reads %08h after a tag mismatch", data));
    relock(8'h44);
    wait_ns(1500.0);
    read_counters(later);
    read_pair_status(state, offset_valid, offset_after);
    expect_count("CNT_MISMATCH", earlier.mismatch, later.mismatch, 1, 1);
    expect_count("CNT_RESTART", earlier.restart, later.restart, 1, 1);
    if (!offset_valid || state != 2) fail($sformatf("after mismatch: state %0d, offset_valid %0d", state, offset_valid));
    traffic(1'b0);
    wait_outputs();
  endtask

  task automatic test_load_limit();
    counters_t earlier, later;
    paired_traffic(8'h18);
    wait_ns(1000.0);
    read_counters(earlier);

    // receive ahead by 20, back, then behind by 20, back
    rx_extra = 20;
    wait_ns(3000.0);
    rx_skip = 20;
    wait_ns(3000.0);
    rx_skip = 20;
    wait_ns(3000.0);
    rx_extra = 20;
    wait_ns(3000.0);
    read_counters(later);
    expect_count("CNT_RESTART", earlier.restart, later.restart, 0, 0);
    expect_count("CNT_UNDERFLOW", earlier.underflow, later.underflow, 0, 0);
    expect_count("CNT_OVERFLOW", earlier.overflow, later.overflow, 0, 0);

    // beyond the limit
    earlier = later;
    sb_strict = 1'b0;
    rx_extra = 40;
    wait_ns(3000.0);
    rx_skip = 40;
    wait_ns(3000.0);
    read_counters(later);
    expect_count("CNT_RESTART", earlier.restart, later.restart, 1, 4);
    expect_count("CNT_UNDERFLOW", earlier.underflow, later.underflow, 1, 4);
    traffic(1'b0);
    wait_outputs();
  endtask

  task automatic test_weight_switch();
    weights_t weights, back;
    logic [31:0] data;
    int first, checked;
    realtime taken;

    // channels 2 and 3 without weights
    start_up();
    occ_mask = 8'h04;
    occ_hold = 1000000;
    for (int c = 0; c < 2; c++) write_weights(5'(c * 8 + 2), random_weights());
    configure();
    traffic(1'b1);
    wait_lock(0);
    sb_strict = 1'b1;
    wait_ns(2000.0);
    reg_read(REG_WVALID, data);
    if (data !== 32'h0000_0404) fail($sformatf("WVALID reads %08h", data));
    for (int c = 2; c < 4; c++) write_weights(5'(c * 8 + 2), random_weights());
    wait_ns(500.0);

    // rewrites during bursts
    for (int round = 0; round < 16; round++) begin
      if (round % 4 == 1) rx_extra = 12;
      if (round % 4 == 3) rx_skip = 12;
      weights = random_weights();
      write_weights(5'((round % 4) * 8 + 2), weights);
      wait_ns(100.0 + $urandom_range(200));
    end
    read_weights(5'(3 * 8 + 2), back);
    if (back !== sb_weight[26]) fail("weight word 26 reads back wrong");

    // cancellation switched off, timed from the clk_ring edge that takes in the data word
    wait_ns(300.0);
    sb_strict = 1'b0;
    first = rx_count;
    ring_hold();
    ring_send.push_back({NODE_ID, 1'b0, 1'b1, 6'h0, REG_CTRL});
    ring_send.push_back(32'h0);
    wait (ring_send.size() == 0);
    @(posedge clk_ring);
    taken = $realtime;
    ring_collect(1);
    if (ring_answer_header.size() != 1 || ring_answer_header[0][21:20] !== OK) fail("CTRL write not answered OK");
    ring_release();
    wait_ns(200.0);
    checked = 0;
    for (int index = first; index < rx_count; index++) begin
      if (rx_time_record[index & MASK] < taken + 25.0 || rx_time_record[index & MASK] > taken + 150.0) continue;
      checked++;
      if (rx_out_record[index & MASK] !== {rx_q_record[index & MASK], rx_i_record[index & MASK]}) begin
        fail($sformatf("rx %0d sent %0.2f ns after the CTRL write was taken in was still cancelled", index,
                       rx_time_record[index & MASK] - taken));
      end
    end
    if (checked < 50) fail($sformatf("only %0d samples after the CTRL write", checked));
    traffic(1'b0);
    wait_outputs();
  endtask

  engine_model engine = new();

  // one engine block
  // exactly 1,024 samples go in on each side after arming, so the FIFO level is kept
  task automatic engine_block(input int chan, input int state, output int first_rx, output weights_t delta);
    logic [31:0] data;
    int attempt;
    traffic(1'b0);
    wait_outputs();
    reg_write(REG_ENG_CMD, 32'(chan) | 32'(state) << 2);
    attempt = 0;
    do begin
      reg_read(REG_ENG_STATUS, data);
      attempt++;
    end while (data[1] !== 1'b1 && attempt < 20);
    if (data[1] !== 1'b1) fail($sformatf("capture not armed after an engine command, ENG_STATUS %08h", data));
    first_rx = rx_count + ((chan - rx_count) & 3);
    rx_pattern_position = 0;
    rx_budget = 1024;
    tx_budget = 1024;
    traffic(1'b1);
    while (rx_checked < first_rx + 4 * 255) wait_dp(1);

    // the block as the bench saw it
    for (int k = 0; k < 256; k++) begin
      int rx_index, tx_index;
      rx_index = first_rx + 4 * k;
      tx_index = rx_index + sb_offset;
      engine.block_a[k] = {5'b0, tx_occ_record[tx_index & MASK], tx_basis_record[tx_index & MASK][55:0]};
      engine.block_b[k] = {4'b0, rx_out_record[rx_index & MASK], tx_basis_record[tx_index & MASK][87:56]};
    end
    delta = engine.run_block(chan, state, sb_valid[{2'(chan), 3'(state)}]);
  endtask

  task automatic wait_engine();
    logic [31:0] data;
    int attempt;
    attempt = 0;
    do begin
      reg_read(REG_ENG_STATUS, data);
      attempt++;
    end while (data[0] !== 1'b0 && attempt < 200);
    if (data[0] !== 1'b0) fail("engine still busy");
    traffic(1'b0);
    rx_budget = -1;
    tx_budget = -1;
  endtask


  // squared distance over the weights of the first branches
  function automatic longint weight_distance(weights_t weights, weights_t target, int branches = 3);
    longint sum, dr, di;
    sum = 0;
    for (int k = 0; k < branches * taps; k++) begin
      dr = weight_re(weights, k) - weight_re(target, k);
      di = weight_im(weights, k) - weight_im(target, k);
      sum += dr * dr + di * di;
    end
    return sum;
  endfunction

  task automatic test_adaptation();
    localparam int STATE = 5;
    weights_t delta, back, expected_word, target;
    logic [63:0] word_a, word_b;
    logic [31:0] data;
    int first_rx, tx_base, rx_base;
    longint distance[10], residual[10], linear[10];
    logic [4:0] address;
    int block_chan[10] = '{0, 3, 1, 2, 0, 0, 1, 2, 3, 1};
    int block_lambda[10] = '{6, 10, 2, 3, 5, 7, 1, 14, 0, 9};
    int block_amplitude[10] = '{2047, 2047, 2047, 40, 2047, 2047, 2047, 2047, 2047, 1200};

    check_basis_vectors("tests/cases/basis");
    check_filter_vectors("tests/cases/filter");
    check_engine_vectors("tests/cases/engine");
    start_up();
    occ_mask = 8'h01 << STATE;
    occ_hold = 1000000;
    tx_amplitude = 2047;
    reg_write(REG_ENG_PARAM, 32'd6 | 32'd14 << 4);
    engine.lambda = 6;
    engine.mu = 14;
    engine.taps = taps;

    // Channel 2 gets its word only before its own first block, so that a block of another channel that
    // reads channel 2's valid bit is seen.
    for (int c = 0; c < 4; c++) if (c != 2) write_weights(5'(c * 8 + STATE), random_weights());
    configure();
    tx_base = tx_count;
    rx_base = rx_count;
    traffic(1'b1);
    wait_lock(0);
    sb_strict = 1'b1;
    wait_ns(500.0);
    check_offset(tx_base, rx_base);

    // leakage at the lag found
    target = '0;
    target[31:0] = {16'(-2600), 16'(5200)};
    target[32 * taps +: 32] = {16'(150), 16'(300)};
    if (taps > 1) target[63:32] = {16'(900), 16'(-1100)};
    leak_weights = target;
    for (int c = 0; c < 4; c++) if (c != 2) write_weights(5'(c * 8 + STATE), '0);
    leak_on = 1'b1;
    wait_ns(1000.0);

    // Every block takes another LAMBDA. MU is 20 - min(LAMBDA, 8), because a few blocks build up no more
    // correlation than LAMBDA 8 holds, so the loop gain stays near 1 and channel 0 still converges.
    for (int block = 0; block < 10; block++) begin
      address = 5'(block_chan[block] * 8 + STATE);
      if (!sb_valid[address]) write_weights(address, '0);
      if (block_lambda[block] != engine.lambda) begin
        engine.lambda = block_lambda[block];
        engine.mu = 20 - (engine.lambda < 8 ? engine.lambda : 8);
        reg_write(REG_ENG_PARAM, 32'(engine.lambda) | 32'(engine.mu) << 4);
        wait_ns(500.0);
      end
      tx_amplitude = block_amplitude[block];
      traffic(1'b1);
      wait_ns(200.0);
      engine_block(block_chan[block], STATE, first_rx, delta);
      expected_word = engine.updated ? add_weights(sb_weight[address], delta, taps) : sb_weight[address];
      if (block_amplitude[block] < 100 && engine.updated) fail("the small block was expected to leave its word alone");
      sb_weight_next[address] = expected_word;
      sb_valid_next[address] = 1'b1;
      sb_has_next[address] = engine.updated;
      if (block == 1) begin
        // ring reads while the engine works on the block: the weight read is served, the capture read refused
        read_weights(5'(STATE), back);
        if (back !== sb_weight[STATE]) fail($sformatf("weight word %0d reads %h while the engine is busy", STATE, back));
        reg_write(REG_WCMD, 32'h200 | 32'(block_chan[block]) << 10);
        wait_command();
        reg_read(REG_CMD_STATUS, data);
        if (data[3:2] !== 2'b01) fail($sformatf("CMD_STATUS %08h after a capture read while the engine is busy", data));
      end
      wait_engine();
      reg_read(REG_ENG_STATUS, data);
      if (data[15:8] !== 8'(block + 1)) fail($sformatf("ENG_BLOCKS reads %0d after %0d blocks", data[15:8], block + 1));
      read_weights(address, back);
      if (back !== expected_word) begin
        fail($sformatf("block %0d: weights %h, expected %h", block, back, expected_word));
      end
      settle_weights();
      sb_weight[address] = back;
      if (block < 6) begin
        for (int k = (block == 0 ? 0 : 255); k < 256; k += (k == 192 ? 63 : 64)) begin
          read_capture(block_chan[block], k, word_a, word_b);
          if (word_a !== engine.block_a[k] || word_b !== engine.block_b[k]) begin
            fail($sformatf("block %0d entry %0d captured %016h %016h, expected %016h %016h", block, k, word_a, word_b,
                           engine.block_a[k], engine.block_b[k]));
          end
        end
      end
      residual[block] = 0;
      for (int k = 0; k < 256; k++) begin
        residual[block] += longint'($signed(engine.block_b[k][45:32])) ** 2 + longint'($signed(engine.block_b[k][59:46])) ** 2;
      end
      distance[block] = weight_distance(back, target);
      linear[block] = weight_distance(back, target, 1);
      $display("NOTE block %0d on channel %0d: residual power %0d, distance to the leakage weights %0d (first branch %0d)",
               block, block_chan[block], residual[block], distance[block], linear[block]);
    end

    // the higher branches are nearly collinear with the first, so only the first is held to the leakage weights
    if (linear[5] * 4 > weight_distance('0, target, 1)) fail("the weights did not approach the leakage weights");
    if (residual[5] * 16 > residual[0]) fail("the residual power did not fall");
    traffic(1'b0);
    wait_outputs();
  endtask

  // level near the pairing depth
  task automatic check_level(input int depth);
    logic [31:0] data;
    reg_read(REG_FIFO_LEVEL, data);
    if (int'(data[6:0]) < depth - 3 || int'(data[6:0]) > depth + 6) begin
      fail($sformatf("FIFO_LEVEL reads %0d with a pairing depth of %0d", data[6:0], depth));
    end
  endtask

  task automatic access_during(input bit write, input logic [15:0] address, input logic [31:0] data,
                               input string what);
    logic [31:0] answer;
    logic [1:0] status;
    ring_access(write, address, data, answer, status);
    if (status !== ERROR) fail($sformatf("%s during its reset answered %0d", what, status));
  endtask

  task automatic test_resets();
    localparam int DEPTH = 20;
    logic [31:0] data, answer;
    logic [1:0] status;
    int previous, count, overflow;
    realtime resumed;

    // all three from the start state
    pulse_reset(1'b1, 1'b1, 1'b1, 100.0);
    wait_ns(100.0);
    read_taps();
    occ_mask = 8'h11;
    write_all_weights(8'h11);
    configure(DEPTH);
    traffic(1'b1);
    wait_lock(0);
    sb_strict = 1'b1;
    wait_ns(1000.0);
    check_level(DEPTH);

    // receive-side reset alone
    fork
      pulse_reset(1'b1, 1'b0, 1'b0, 100.0);
      begin
        wait_ns(25.0);
        access_during(1'b0, REG_PAIR_STATUS, 32'h0, "PAIR_STATUS read");
        access_during(1'b1, REG_CTRL, 32'h0, "CTRL write");
      end
    join
    @(posedge clk_ring);
    ring_access(1'b0, REG_PAIR_STATUS, 32'h0, answer, status);
    if (status === OK && answer[2]) fail("PAIR_STATUS right after the receive-side reset shows an offset");
    if (status !== OK && status !== ERROR) fail($sformatf("PAIR_STATUS right after the reset answered %0d", status));
    wait_ns(500.0);
    reg_read(REG_CTRL, data);
    if (data[0] !== 1'b1) fail("a CTRL write during the receive-side reset was accepted");
    reg_read(REG_WVALID, data);
    if (data !== 32'h0) fail($sformatf("WVALID reads %08h after the receive-side reset", data));
    reg_read(REG_PAIR_STATUS, data);
    if (data[1:0] == 2'd0) fail("configuration not sent again after the receive-side reset");
    relock(8'h11);
    wait_ns(1000.0);
    check_level(DEPTH);

    // receive stream paused 15 ns after a receive-side reset, transmit stream running
    // The node needs at least three clk_ring edges to see the release, so the configuration cannot have
    // arrived yet and every sample up to then passes in bypass, where nothing is counted.
    read_counter(REG_CNT_OVERFLOW, overflow);
    pulse_reset(1'b1, 1'b0, 1'b0, 100.0);
    wait_ns(15.0);
    rx_on = 1'b0;
    wait_ns(500.0);
    read_counter(REG_CNT_UNCANCELLED, count);
    if (count != 0) fail($sformatf("CNT_UNCANCELLED reads %0d for samples sent before the configuration", count));
    settle_weights();
    write_all_weights(8'h11);

    // the search trims the FIFO, so it never fills while nothing is popped
    wait_ns(2000.0);
    reg_read(REG_FIFO_LEVEL, data);
    if (int'(data[6:0]) < DEPTH - 3 || int'(data[6:0]) > DEPTH + 8 + 6) begin
      fail($sformatf("FIFO_LEVEL reads %0d in search with the receive stream paused", data[6:0]));
    end
    read_counter(REG_CNT_OVERFLOW, count);
    expect_count("CNT_OVERFLOW", overflow, count, 0, 0);
    previous = lock_count;
    rx_on = 1'b1;
    resumed = $realtime;
    wait_lock(previous, 1000.0);
    $display("NOTE pairing locked %0.0f ns after the receive stream resumed", $realtime - resumed);
    sb_strict = 1'b1;
    wait_ns(1000.0);
    check_level(DEPTH);

    // transmit-side reset alone
    sb_strict = 1'b0;
    expect_weights_cleared();
    fork
      pulse_reset(1'b0, 1'b1, 1'b0, 100.0);
      begin
        wait_ns(25.0);
        access_during(1'b0, REG_CNT_OVERFLOW, 32'h0, "CNT_OVERFLOW read");
        access_during(1'b1, REG_TX_CTRL, 32'h0, "TX_CTRL write");
      end
    join
    @(posedge clk_ring);
    ring_access(1'b1, REG_TX_CTRL, 32'h1, answer, status);
    if (status !== OK && status !== ERROR) fail($sformatf("TX_CTRL write right after the reset answered %0d", status));
    wait_ns(500.0);
    reg_read(REG_TX_CTRL, data);
    if (data[0] !== 1'b1) fail("TX_CTRL lost its value over a transmit-side reset");
    reg_read(REG_WVALID, data);
    if (data !== 32'h0) fail($sformatf("WVALID reads %08h after the transmit-side reset", data));
    relock(8'h11);
    wait_ns(1000.0);
    check_level(DEPTH);

    // ring reset alone
    sb_strict = 1'b0;
    previous = lock_count;
    expect_weights_cleared();
    pulse_reset(1'b0, 1'b0, 1'b1, 100.0);
    wait_ns(500.0);
    read_taps();
    reg_read(REG_CTRL, data);
    if (data !== 32'h0) fail($sformatf("CTRL reads %08h after the ring reset", data));
    reg_read(REG_TX_CTRL, data);
    if (data !== 32'h0) fail($sformatf("TX_CTRL reads %08h after the ring reset", data));
    reg_read(REG_PAIR_DEPTH, data);
    if (data[5:0] !== 6'd32) fail($sformatf("PAIR_DEPTH reads %08h after the ring reset", data));
    reg_read(REG_PAIR_STATUS, data);
    if (data[1:0] !== 2'd0) fail($sformatf("PAIR_STATUS state %0d after the ring reset, not bypass", data[1:0]));
    reg_read(REG_WVALID, data);
    if (data !== 32'h0) fail($sformatf("WVALID reads %08h in bypass after the ring reset", data));
    settle_weights();
    configure(DEPTH);
    write_all_weights(8'h11);
    wait_lock(previous);
    sb_strict = 1'b1;
    wait_ns(1000.0);
    check_level(DEPTH);

    // all three together in mid-traffic
    previous = lock_count;
    pulse_reset(1'b1, 1'b1, 1'b1, 100.0);
    wait_ns(100.0);
    read_taps();
    write_all_weights(8'h11);
    configure(DEPTH);
    wait_lock(previous);
    sb_strict = 1'b1;
    wait_ns(1000.0);
    check_level(DEPTH);
    traffic(1'b0);
    wait_outputs();

    // first ring cycle after a ring reset
    pulse_reset(1'b0, 1'b0, 1'b1, 100.0);
    ring_quiet = 1'b1;
    ring_access(1'b0, REG_ID, 32'h0, answer, status);
    ring_quiet = 1'b0;
    if (status !== 2'bxx && (status !== OK || answer[31:8] !== 24'h0A1101)) begin
      fail($sformatf("ID read in the first cycle after the ring reset answered %0d with %08h", status, answer));
    end
    wait_ns(100.0);
    ring_access(1'b0, REG_ID, 32'h0, answer, status);
    if (status !== OK || answer[31:8] !== 24'h0A1101) begin
      fail($sformatf("ID read behind the first one after the ring reset answered %0d with %08h", status, answer));
    end

    // words on the ring input during a ring reset
    // They end after the second clk_ring edge that follows the release, the last edge at which the two-flop
    // synchronizer still holds the node in reset, so nothing may leave the node.
    ring_hold();
    ring_manual = 1'b1;
    @(posedge clk_ring);
    #2.0;
    ring_in_valid = 1'b1;
    ring_in_data = {8'h17, 1'b0, 1'b0, 22'h0};
    pulse_reset(1'b0, 1'b0, 1'b1, 100.0);
    repeat (2) @(posedge clk_ring);
    #2.0;
    ring_in_valid = 1'b0;
    count = 0;
    repeat (10) begin
      @(posedge clk_ring);
      #1.0;
      if (ring_out_valid !== 1'b0) count++;
    end
    if (count != 0) fail($sformatf("%0d ring words left the node after words sent during its reset", count));
    ring_manual = 1'b0;
    ring_release();
    wait_ns(100.0);
    read_taps();
  endtask

  // reset sweeps across ring writes
  task automatic test_reset_sweep();
    logic [31:0] data, answer, value;
    logic [1:0] status;
    int steps, failed;

    start_up();
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_TX_CTRL, 32'h1);
    wait_ns(500.0);
    value = 32'h1;

    // receive-side reset against CTRL writes
    steps = 0;
    for (real offset = 0.0; offset < 90.0; offset += 2.13) begin
      @(posedge clk_ring);
      fork
        ring_access(1'b1, REG_CTRL, value ^ 32'h1, answer, status);
        begin
          wait_ns(offset);
          pulse_reset(1'b1, 1'b0, 1'b0, 100.0);
        end
      join
      wait_ns(400.0);
      if (status === OK) value = value ^ 32'h1;
      else if (status !== ERROR) fail($sformatf("CTRL write %0.2f ns before the reset answered %0d", offset, status));
      reg_read(REG_CTRL, data);
      if (data !== value) fail($sformatf("CTRL reads %08h, expected %08h (reset %0.2f ns after the write)", data, value,
                                         offset));
      reg_read(REG_PAIR_STATUS, data);
      if (int'(data[1:0]) != int'(value[0])) begin
        fail($sformatf("pairing state %0d with CTRL %08h (reset %0.2f ns after the write)", data[1:0], value, offset));
      end
      steps++;
    end

    // receive-side reset against commands
    failed = 0;
    for (int offset = 10; offset < 80; offset += 4) begin
      for (int k = 0; k < 3 * taps; k++) reg_post(REG_WBUF0 + 16'(k), $urandom);
      wait (ring_done >= ring_issued);
      @(posedge clk_ring);
      fork
        ring_access(1'b1, REG_WCMD, 32'h100 | 32'(offset % 32), answer, status);
        begin
          wait_ns(offset);
          pulse_reset(1'b1, 1'b0, 1'b0, 100.0);
        end
      join
      wait_ns(200.0);
      reg_read(REG_CMD_STATUS, data);
      if (status !== OK && status !== ERROR) fail($sformatf("WCMD answered %0d", status));
      if (data[0] !== 1'b0) fail($sformatf("command still busy after a receive-side reset %0d ns into it", offset));
      if (status === OK && data[1] === 1'b1) failed++;
      if (status === ERROR && data[1] === 1'b1) fail("a refused command was marked failed");
    end
    if (failed == 0) fail("no command was marked failed by a receive-side reset");
    reg_write(REG_CTRL, 32'h1);
    wait_ns(500.0);

    // transmit-side reset against TX_CTRL writes
    reg_write(REG_CTRL, 32'h1);
    tx_on = 1'b1;
    value = 32'h1;
    for (real offset = 0.0; offset < 90.0; offset += 2.37) begin
      @(posedge clk_ring);
      fork
        ring_access(1'b1, REG_TX_CTRL, value ^ 32'h1, answer, status);
        begin
          wait_ns(offset);
          pulse_reset(1'b0, 1'b1, 1'b0, 100.0);
        end
      join
      wait_ns(500.0);
      if (status === OK) value = value ^ 32'h1;
      else if (status !== ERROR) fail($sformatf("TX_CTRL write %0.2f ns before the reset answered %0d", offset, status));
      reg_read(REG_TX_CTRL, data);
      if (data !== value) fail($sformatf("TX_CTRL reads %08h, expected %08h (reset %0.2f ns after the write)", data,
                                         value, offset));
      reg_read(REG_FIFO_LEVEL, data);
      if ((data[6:0] != 0) != value[0]) begin
        fail($sformatf("FIFO_LEVEL %0d with TX_CTRL %08h (reset %0.2f ns after the write)", data[6:0], value, offset));
      end
      steps++;
    end
    tx_on = 1'b0;

    // ring reset across a receive-side write
    for (real offset = 0.0; offset < 70.0; offset += 3.7) begin
      reg_write(REG_CTRL, 32'h1);
      wait_ns(200.0);
      @(posedge clk_ring);
      ring_quiet = 1'b1;
      fork
        ring_access(1'b1, REG_PAIR_DEPTH, 32'd24, answer, status);
        begin
          wait_ns(offset);
          pulse_reset(1'b0, 1'b0, 1'b1, 100.0);
        end
      join
      ring_quiet = 1'b0;
      wait_ns(400.0);
      reg_read(REG_CTRL, data);
      if (data !== 32'h0) fail($sformatf("CTRL reads %08h after a ring reset %0.2f ns into a write", data, offset));
      reg_read(REG_PAIR_DEPTH, data);
      if (data[5:0] !== 6'd32) fail($sformatf("PAIR_DEPTH reads %0d after a ring reset", data[5:0]));
      reg_read(REG_PAIR_STATUS, data);
      if (data[1:0] !== 2'd0) fail($sformatf("pairing state %0d after a ring reset, not bypass", data[1:0]));
      steps++;
    end
    $display("NOTE %0d reset positions swept", steps);
  endtask

  // engine write-back race
  task automatic race_attempt(input int delay_ns, input int chan, input int state, output int outcome,
                              output real elapsed_ns);
    localparam int EARLY = 0;
    logic [31:0] data;
    logic [4:0] address;
    weights_t ring_word, delta, final_word;
    int dropped_before, first_rx, ring_cycles, lead_ns, attempt;
    realtime restart;

    address = {2'(chan), 3'(state)};
    traffic(1'b0);
    wait_outputs();
    ring_word = random_weights();
    for (int k = 0; k < 3 * taps; k++) reg_write(REG_WBUF0 + 16'(k), ring_word[32 * k +: 32]);
    reg_read(REG_ENG_STATUS, data);
    dropped_before = int'(data[31:16]);
    reg_write(REG_ENG_CMD, 32'(chan) | 32'(state) << 2);
    attempt = 0;
    do begin
      reg_read(REG_ENG_STATUS, data);
      attempt++;
    end while (data[1] !== 1'b1 && attempt < 20);
    if (data[1] !== 1'b1) fail("capture not armed after an engine command");
    first_rx = rx_count + ((chan - rx_count) & 3);
    ring_cycles = (delay_ns + 9) / 10;
    lead_ns = 10 * ring_cycles - delay_ns;

    @(posedge clk_ring);
    fork
      begin
        wait_ns(lead_ns);
        rx_pattern_position = 0;
        rx_budget = 1024;
        tx_budget = 1024;
        traffic(1'b1);
        restart = $realtime;
      end
      begin
        repeat (ring_cycles) @(posedge clk_ring);
        sb_weight_next[address] = ring_word;
        sb_valid_next[address] = 1'b1;
        sb_has_next[address] = 1'b1;
        reg_write(REG_WCMD, 32'(address) | 32'h100);
      end
    join
    while (rx_checked < first_rx + 4 * 255) wait_dp(1);
    for (int k = 0; k < 256; k++) begin
      int rx_index, tx_index;
      rx_index = first_rx + 4 * k;
      tx_index = rx_index + sb_offset;
      engine.block_a[k] = {5'b0, tx_occ_record[tx_index & MASK], tx_basis_record[tx_index & MASK][55:0]};
      engine.block_b[k] = {4'b0, rx_out_record[rx_index & MASK], tx_basis_record[tx_index & MASK][87:56]};
    end
    delta = engine.run_block(chan, state, 1'b1);
    if (!engine.updated || delta == '0) fail("the race block gives no weight change, so the order cannot be seen");
    wait_engine();
    elapsed_ns = $realtime - restart;
    wait_command();
    read_weights(address, final_word);
    reg_read(REG_ENG_STATUS, data);
    traffic(1'b0);
    sb_weight[address] = final_word;
    sb_valid[address] = 1'b1;
    sb_has_next[address] = 1'b0;
    if (final_word === ring_word && int'(data[31:16]) == ((dropped_before + 1) & 16'hffff)) begin
      outcome = 1;
    end else if (final_word === ring_word && int'(data[31:16]) == dropped_before) begin
      outcome = 2;
    end else if (final_word === add_weights(ring_word, delta, taps) && int'(data[31:16]) == dropped_before) begin
      outcome = EARLY;
    end else begin
      outcome = -1;
      fail($sformatf("commit %0d ns after the restart: word %h, ENG_DROPPED %0d to %0d (ring word %h, engine result %h)",
                     delay_ns, final_word, dropped_before, data[31:16], ring_word, add_weights(ring_word, delta, taps)));
    end
    $display("NOTE commit %0d ns after the restart: %s", delay_ns,
             outcome == 0 ? "engine read the ring word" : outcome == 1 ? "engine write-back dropped" :
             outcome == 2 ? "engine wrote before the commit" : "wrong");
  endtask

  task automatic test_engine_race();
    localparam int CHAN = 1;
    localparam int STATE = 2;
    int low, high, middle, outcome;
    real elapsed_ns;

    start_up();
    occ_mask = 8'h01 << STATE;
    occ_hold = 1000000;
    engine.taps = taps;
    for (int c = 0; c < 4; c++) write_weights(5'(c * 8 + STATE), random_weights());
    configure();
    traffic(1'b1);
    wait_lock(0);
    sb_strict = 1'b1;
    wait_ns(500.0);

    // calibration, the commit well before the engine read
    race_attempt(0, CHAN, STATE, outcome, elapsed_ns);
    if (outcome != 0) fail("a commit before the block did not reach the engine's read");

    // the write-back lies shortly before the engine is seen idle over the ring
    low = int'(elapsed_ns) - 400;
    high = int'(elapsed_ns) + 100;
    race_attempt(high, CHAN, STATE, outcome, elapsed_ns);
    if (outcome != 2) fail("a commit after the block did not come after the engine's write-back");
    while (outcome != 1 && high - low > 1 && errors == 0) begin
      middle = (low + high) / 2;
      race_attempt(middle, CHAN, STATE, outcome, elapsed_ns);
      if (outcome == 0) low = middle;
      else if (outcome == 2) high = middle;
    end
    if (outcome != 1) fail($sformatf("no commit time between %0d and %0d ns dropped the engine's write-back", low, high));
    traffic(1'b0);
    wait_outputs();
  endtask

  // on-chip clock controllers, seen through the receive pipeline in test mode
  task automatic expect_output(input logic [13:0] value, input string when);
    if (out_valid !== 1'b1 || out_i !== value || out_q !== ~value) begin
      fail($sformatf("%s: out_valid %b out (%0d, %0d), expected (%0d, %0d)", when, out_valid, $signed(out_i),
                     $signed(out_q), $signed(value), $signed(~value)));
    end
  endtask

  task automatic hold_rx(input logic [13:0] value);
    rx_valid = 1'b1;
    rx_chan = 2'd0;
    rx_i = value;
    rx_q = ~value;
  endtask

  realtime out_change = 0.0;

  initial begin
    forever begin
      @(out_i or out_valid);
      out_change = $realtime;
    end
  end

  // the pulse must come after the synchronizer and the 8-cycle wait, and within the 17-cycle sequence
  task automatic capture(input int count);
    realtime fall, seen;
    real cycles;
    repeat (count) begin
      fall = $realtime;
      seen = out_change;
      scan_en = 1'b0;
      wait_ns(60.0);
      if (out_change != seen) begin
        cycles = (out_change - fall) / period_ns;
        if (cycles < 10.0 || cycles > 17.0) fail($sformatf("capture pulse %0.1f clk_dp cycles after scan_en fell", cycles));
      end
      scan_en = 1'b1;
      wait_ns(30.0);
    end
  endtask

  // mode changes
  // Both happen while clk_ring and clk_dp are low and scan_clk is held, so no clock sees a short pulse.
  // With scan_en high and no scan_clk edge the scan flops of a netlist keep their state, which RTL and
  // netlists then share. The ring is given two idle cycles first, so that its output is not frozen on the
  // last word of an answer.
  task automatic enter_test_mode();
    repeat (2) @(negedge clk_ring);
    @(negedge clk_dp);
    test_mode = 1'b1;
    scan_en = 1'b1;
  endtask

  task automatic leave_test_mode();
    @(negedge clk_ring);
    @(negedge clk_dp);
    test_mode = 1'b0;
    scan_en = 1'b0;
  endtask

  // one scan_clk pulse while the generator is held, rising at a clk_ring fall, away from every port change
  task automatic scan_clock_pulse();
    @(negedge clk_ring);
    scan_pulse = 1'b1;
    wait_ns(5.0);
    scan_pulse = 1'b0;
  endtask

  task automatic read_level(output int level);
    logic [31:0] data;
    wait_ns(400.0);
    reg_read(REG_FIFO_LEVEL, data);
    level = int'(data[6:0]);
  endtask

  // transmit samples accepted in one capture, counted as FIFO words once functional clocking is back
  task automatic tx_capture(input logic [1:0] select, input bit two, input int added, inout int level);
    int earlier;
    earlier = level;
    occ_enable = select;
    occ_two_pulses = two;
    enter_test_mode();
    tx_valid = 1'b1;
    wait_ns(30.0);
    capture(1);
    tx_valid = 1'b0;
    leave_test_mode();
    read_level(level);
    if (level - earlier != added) begin
      fail($sformatf("%0d words entered the FIFO in a capture with occ_enable %b and occ_two_pulses %0d, expected %0d",
                     level - earlier, select, two, added));
    end
  endtask

  task automatic test_occ();
    logic [13:0] first, second, third, fourth;
    int level;
    first = 14'h0123;
    second = 14'h1a5a;
    third = 14'h2c3c;
    fourth = 14'h0f0f;
    rx_manual = 1'b1;
    scan_clk_hold = 1'b1;
    occ_enable = 2'b01;
    occ_two_pulses = 1'b0;

    // pipeline filled functionally
    hold_rx(first);
    start_up(100.0);
    wait_dp(LATENCY + 4);
    expect_output(first, "after functional clocking");
    enter_test_mode();
    hold_rx(second);
    wait_ns(30.0);
    expect_output(first, "after entering test mode");

    // one pulse a capture: the sample moves one stage each time
    for (int count = 1; count <= LATENCY + 1; count++) begin
      capture(1);
      expect_output(count <= LATENCY ? first : second, $sformatf("after %0d single-pulse captures", count));
    end

    // two pulses a capture
    occ_two_pulses = 1'b1;
    hold_rx(third);
    for (int count = 1; count <= 5; count++) begin
      capture(1);
      expect_output(2 * count <= LATENCY ? second : third, $sformatf("after %0d double-pulse captures", count));
    end

    // no pulse to the receive domain when it is not selected
    occ_two_pulses = 1'b0;
    hold_rx(fourth);
    for (int select = 0; select < 3; select += 2) begin
      occ_enable = 2'(select);
      capture(LATENCY + 2);
      expect_output(third, $sformatf("after captures with occ_enable %b", occ_enable));
    end

    // slow capture on scan_clk
    // With no OCC enabled both rest on scan_clk, and with scan_en low the scan flops of a netlist take their
    // functional inputs. The transmit and ring ports are held still, because their domains see these pulses too.
    occ_enable = 2'b00;
    tx_manual = 1'b1;
    ring_manual = 1'b1;
    ring_in_valid = 1'b0;
    scan_en = 1'b0;
    wait_ns(30.0);
    for (int count = 1; count <= LATENCY + 1; count++) begin
      scan_clock_pulse();
      expect_output(count <= LATENCY ? third : fourth, $sformatf("after %0d scan_clk pulses without an OCC", count));
    end
    scan_en = 1'b1;
    wait_ns(30.0);
    tx_manual = 1'b0;
    ring_manual = 1'b0;

    // back to functional clocking
    leave_test_mode();
    wait_dp(LATENCY + 4);
    expect_output(fourth, "after leaving test mode");

    // transmit OCC, counted in FIFO words
    // Channel 0 heads and a pairing depth above the count keep the search from discarding or popping them.
    rx_valid = 1'b0;
    tx_manual = 1'b1;
    tx_valid = 1'b0;
    tx_chan = 2'd0;
    tx_occ = 3'd0;
    tx_i = 12'h3a5;
    tx_q = 12'hc5a;
    start_up(100.0);
    configure(48);
    read_level(level);
    tx_capture(2'b10, 1'b0, 1, level);
    tx_capture(2'b10, 1'b1, 2, level);
    tx_capture(2'b01, 1'b1, 0, level);
    tx_capture(2'b00, 1'b0, 0, level);
    tx_capture(2'b10, 1'b0, 1, level);
    scan_clk_hold = 1'b0;
  endtask

  task automatic check_engine_vectors(input string folder);
    int file_in, file_out, blocks, control, block_taps;
    logic [1023:0] line;
    weights_t prior, result, delta, wanted;
    logic [127:0] entry;
    longint corr_wanted[9];
    logic [79:0] gradient;
    bit written;
    engine_model model;
    model = new();
    file_in = open_vectors({folder, "/engine_in.hex"});
    file_out = open_vectors({folder, "/engine_out.hex"});
    if (file_in == 0 || file_out == 0) return;
    blocks = 0;
    while (next_vector(file_in, line)) begin
      control = int'(line[15:0]);
      block_taps = (control >> 10) & 3;
      model.lambda = control & 15;
      model.mu = (control >> 4) & 63;
      model.taps = block_taps;
      for (int n = 0; n < 9; n++) begin
        void'(next_vector(file_in, line));
        model.corr[0][n] = sign_extend(longint'(line[35:0]), 36);
      end
      prior = '0;
      for (int k = 0; k < 9; k++) begin
        void'(next_vector(file_in, line));
        if (k < 3 * block_taps) prior[32 * k +: 32] = line[31:0];
      end
      for (int k = 0; k < 256; k++) begin
        void'(next_vector(file_in, line));
        entry = line[127:0];
        model.block_a[k] = entry[63:0];
        model.block_b[k] = entry[127:64];
      end
      delta = model.run_block(0, (control >> 12) & 7, control[15]);
      result = model.updated ? add_weights(prior, delta, block_taps) : prior;
      for (int n = 0; n < 9; n++) begin
        void'(next_vector(file_out, line));
        corr_wanted[n] = sign_extend(longint'(line[35:0]), 36);
        if (corr_wanted[n] != model.corr[0][n]) begin
          fail($sformatf("engine vector block %0d: R term %0d is %0d, the model gives %0d", blocks, n, model.corr[0][n],
                         corr_wanted[n]));
        end
      end
      for (int k = 0; k < 9; k++) begin
        void'(next_vector(file_out, line));
        gradient = line[79:0];
        if (k < 3 * block_taps && (sign_extend(longint'(gradient[39:0]), 40) != model.gradient_re[k] ||
                                   sign_extend(longint'(gradient[79:40]), 40) != model.gradient_im[k])) begin
          fail($sformatf("engine vector block %0d: gradient %0d is (%0d, %0d), the model gives %020h", blocks, k,
                         model.gradient_re[k], model.gradient_im[k], gradient));
        end
      end
      wanted = '0;
      for (int k = 0; k < 9; k++) begin
        void'(next_vector(file_out, line));
        if (k < 3 * block_taps) wanted[32 * k +: 32] = line[31:0];
      end
      if (wanted !== result) fail($sformatf("engine vector block %0d: weights %h, the model gives %h", blocks, result,
                                           wanted));
      void'(next_vector(file_out, line));
      written = line[0];
      if (written != model.updated) fail($sformatf("engine vector block %0d: word written %0d, the model says %0d",
                                                   blocks, model.updated, written));
      blocks++;
    end
    $fclose(file_in);
    $fclose(file_out);
    if (blocks == 0) fail("no engine vectors");
    $display("NOTE %0d engine vector blocks checked", blocks);
  endtask

  // tests by name, each in a process of its own

  bit started = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int address = 0; address < 32; address++) begin
      sb_weight[address] = '0;
      sb_valid[address] = 1'b0;
      sb_has_next[address] = 1'b0;
    end
    clear_history();
    #1.0;
    started = 1'b1;
    if (!(test_name == "workload" || test_name == "ring" || test_name == "start_order" || test_name == "pair_errors" || test_name == "load_limit" || test_name == "weight_switch" || test_name == "adaptation" || test_name == "resets" || test_name == "reset_sweep" || test_name == "engine_race" || test_name == "occ")) begin
      fail($sformatf("unknown test %s", test_name));
      finish();
    end
  end

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish();
    end
  end

  initial begin
    wait (started);
    if (test_name == "ring") begin
      test_ring();
      finish();
    end
  end

  initial begin
    wait (started);
    if (test_name == "start_order") begin
      test_start_order();
      finish();
    end
  end

  initial begin
    wait (started);
    if (test_name == "pair_errors") begin
      test_pair_errors();
      finish();
    end
  end

  initial begin
    wait (started);
    if (test_name == "load_limit") begin
      test_load_limit();
      finish();
    end
  end

  initial begin
    wait (started);
    if (test_name == "weight_switch") begin
      test_weight_switch();
      finish();
    end
  end

  initial begin
    wait (started);
    if (test_name == "adaptation") begin
      test_adaptation();
      finish();
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets") begin
      test_resets();
      finish();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_sweep") begin
      test_reset_sweep();
      finish();
    end
  end

  initial begin
    wait (started);
    if (test_name == "engine_race") begin
      test_engine_race();
      finish();
    end
  end

  initial begin
    wait (started);
    if (test_name == "occ") begin
      test_occ();
      finish();
    end
  end

  // watchdog
  initial begin
    #300_000.0;
    fail("watchdog: the test did not finish in 300 us");
    finish();
  end

endmodule
