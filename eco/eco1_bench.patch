diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -101,7 +101,8 @@
       "+test=resets +verilator+rand+reset+2 +verilator+seed+3",
       "+test=reset_sweep",
       "+test=engine_race",
-      "+test=occ"
+      "+test=occ",
+      "+test=mute"
     ]
   },
   "spec": "doc/plan.rst",
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -7,6 +7,8 @@
 
 The scoreboard finds the transmit sample that each output was cancelled with, and then holds the block to that pairing: every later output must match it bit for bit, with the old or the new weight word while a word is being replaced, and never the old one again once the new one has been seen. Outputs equal to the input are accepted only where a run expects samples to pass uncancelled.
 
+From release 1.1 the ``mute`` run also accepts them on a channel that it has muted, and on such a channel nothing else. While a mute bit is on its way, both outputs are accepted until the first output that shows the new state. The bench still works out, with the package, the value that each muted sample would have left with, because that is the residual that the capture takes and the engine adapts on.
+
 Runs
 ----
 
@@ -39,6 +41,8 @@
      - a ring commit to the word that the engine is updating, bisected over time until the engine's write-back is dropped and counted
    * - ``occ``
      - test mode entered from functional clocking with the receive pipeline loaded, exactly one or two ``clk_dp`` pulses per capture counted through the 8-stage pipeline and timed against the fall of ``scan_en``, no pulse when ``clk_dp`` is not selected, and the ``clk_tx`` pulses counted as FIFO words (one or two per capture when ``clk_tx`` is selected, none otherwise), with ``FIFO_LEVEL`` read over the ring in functional mode between captures, and a slow capture with neither OCC enabled and ``scan_en`` low, in which a new receive sample reaches the output with the ninth single ``scan_clk`` pulse and not before
+   * - ``mute``
+     - from release 1.1, with a synthetic leakage and traffic on all four channels: each channel muted alone in mid-traffic and unmuted again, every sample of it sent 25 ns or more after the data word of the write was taken in leaving as its input (or cancelled again after the unmute) while the other channels are checked as usual, an occupancy state without a valid word that only the other channels count in ``CNT_UNCANCELLED``, and after each unmute no restart, the same offset D and the same ``WVALID``. An engine block of muted channel 0 is checked against the package (new weights and captured residuals, which must be the cancelled values), a mute and an unmute in consecutive packets with the handshake idle give a short mute that starts within 25 ns of the first and ends within 100 ns of the second, the same two behind a transfer in flight never mute, and a mute held 200 ns at three positions behind a transfer must act. Channels 1 and 3 are then muted through each reset alone, with ``CTRL`` read during the reset, a ``CTRL`` access in the first ``clk_ring`` cycle after it, and the mute bits, the samples and ``CNT_UNCANCELLED`` checked afterwards
 
 The ``resets`` run is meant to start from random register contents, which the simulator gives with its own random-reset option.
 
diff -ruN a/tb/alic_tb.sv b/tb/alic_tb.sv
--- a/tb/alic_tb.sv
+++ b/tb/alic_tb.sv
@@ -171,6 +171,8 @@
   longint rx_cycle_record[RECORDS];
   realtime rx_time_record[RECORDS];
   bit rx_may_lose[RECORDS];
+  logic [27:0] rx_residual_record[RECORDS];
+  bit rx_muted_record[RECORDS];
   int pending[$];
   int rx_checked = -1;
 
@@ -373,6 +375,13 @@
   int latency_seen = -1;
   longint outputs_seen = 0;
 
+  // Mute bits as the scoreboard expects them. While a change is on its way both outputs are accepted for the
+  // channels that change, and the first output that shows the new state ends the old one.
+  logic [3:0] sb_mute_ok = 4'b0000;
+  logic [3:0] sb_cancel_ok = 4'b1111;
+  logic [3:0] sb_mute_settle = 4'b0000;
+  logic [3:0] sb_mute_goal = 4'b0000;
+
   function automatic void clear_history();
     for (int c = 0; c < 4; c++) begin
       sb_history[c][0] = '0;
@@ -451,6 +460,50 @@
     return 1'b0;
   endfunction
 
+  // A muted sample must leave as its input. Its residual is the value that it would have left with unmuted,
+  // so the bench works it out where the pairing and the delay line are known, and leaves it unknown elsewhere.
+  function automatic bit check_muted(int rx_index, logic [27:0] seen);
+    logic [27:0] raw;
+    logic [1:0] chan;
+    logic [4:0] address;
+    int tx_index;
+    raw = {rx_q_record[rx_index & MASK], rx_i_record[rx_index & MASK]};
+    chan = rx_chan_record[rx_index & MASK];
+    if (seen != raw) begin
+      if (sb_cancel_ok[chan]) begin
+        if (sb_mute_settle[chan] && !sb_mute_goal[chan]) begin
+          sb_mute_ok[chan] = 1'b0;
+          sb_mute_settle[chan] = 1'b0;
+        end
+        return 1'b0;
+      end
+      fail($sformatf("rx %0d chan %0d (%0d, %0d) sent at %0.3f ns is muted but left as (%0d, %0d)", rx_index, chan,
+                     $signed(raw[13:0]), $signed(raw[27:14]), rx_time_record[rx_index & MASK], $signed(seen[13:0]),
+                     $signed(seen[27:14])));
+      return 1'b1;
+    end
+    if (sb_mute_settle[chan] && sb_mute_goal[chan]) begin
+      sb_cancel_ok[chan] = 1'b0;
+      sb_mute_settle[chan] = 1'b0;
+    end
+    rx_muted_record[rx_index & MASK] = 1'b1;
+    rx_residual_record[rx_index & MASK] = 'x;
+    tx_index = rx_index + sb_offset;
+    if (sb_strict && sb_offset_known && sb_history_known[chan] && tx_index >= 0 && tx_index < tx_count &&
+        tx_index > tx_count - RECORDS && tx_chan_record[tx_index & MASK] == chan) begin
+      address = {chan, tx_occ_record[tx_index & MASK]};
+      if (!sb_has_next[address]) begin
+        rx_residual_record[rx_index & MASK] = expected(rx_index, tx_index, sb_history[chan][0], sb_history[chan][1],
+                                                       sb_weight[address], sb_valid[address]);
+      end
+      sb_history[chan][1] = sb_history[chan][0];
+      sb_history[chan][0] = tx_basis_record[tx_index & MASK];
+    end else begin
+      sb_history_known[chan] = 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
   function automatic void check_value(int rx_index, logic [27:0] seen);
     logic [27:0] raw, wanted;
     logic [1:0] chan;
@@ -459,6 +512,7 @@
     raw = {rx_q_record[rx_index & MASK], rx_i_record[rx_index & MASK]};
     chan = rx_chan_record[rx_index & MASK];
     histories = sb_history_known[chan] ? 3'b001 : 3'b110;
+    if (sb_mute_ok[chan] && check_muted(rx_index, seen)) return;
 
     // known pairing first
     if (sb_offset_known && try_pair(rx_index, rx_index + sb_offset, seen, histories)) return;
@@ -512,6 +566,8 @@
         index = pending.pop_front();
         outputs_seen++;
         rx_out_record[index & MASK] = {out_q, out_i};
+        rx_residual_record[index & MASK] = {out_q, out_i};
+        rx_muted_record[index & MASK] = 1'b0;
         if (latency_seen < 0) latency_seen = int'(dp_cycle - rx_cycle_record[index & MASK] - 1);
         if (out_chan !== rx_chan_record[index & MASK]) begin
           fail($sformatf("rx %0d: out_chan %0d, expected %0d", index, out_chan, rx_chan_record[index & MASK]));
@@ -1610,7 +1666,7 @@
       rx_index = first_rx + 4 * k;
       tx_index = rx_index + sb_offset;
       engine.block_a[k] = {5'b0, tx_occ_record[tx_index & MASK], tx_basis_record[tx_index & MASK][55:0]};
-      engine.block_b[k] = {4'b0, rx_out_record[rx_index & MASK], tx_basis_record[tx_index & MASK][87:56]};
+      engine.block_b[k] = {4'b0, rx_residual_record[rx_index & MASK], tx_basis_record[tx_index & MASK][87:56]};
     end
     delta = engine.run_block(chan, state, sb_valid[{2'(chan), 3'(state)}]);
   endtask
@@ -2432,6 +2488,479 @@
     $display("NOTE %0d engine vector blocks checked", blocks);
   endtask
 
+  // per-channel mute
+
+  function automatic void expect_mute(logic [3:0] mute);
+    sb_mute_ok = mute;
+    sb_cancel_ok = ~mute;
+    sb_mute_settle = 4'b0000;
+  endfunction
+
+  function automatic void expect_mute_change(logic [3:0] from, logic [3:0] to);
+    sb_mute_ok = from | to;
+    sb_cancel_ok = ~(from & to);
+    sb_mute_settle = from ^ to;
+    sb_mute_goal = to;
+  endfunction
+
+  // both outputs accepted on the given channels until the next expectation
+  function automatic void expect_mute_either(logic [3:0] from, logic [3:0] either);
+    sb_mute_ok = from | either;
+    sb_cancel_ok = ~from | either;
+    sb_mute_settle = 4'b0000;
+  endfunction
+
+  function automatic logic [31:0] ctrl_value(logic [3:0] mute, bit cancel = 1'b1);
+    return {26'h0, mute, 1'b0, cancel};
+  endfunction
+
+  task automatic ring_drive(input bit valid, input logic [31:0] data);
+    @(posedge clk_ring);
+    #2.5;
+    ring_in_valid = valid;
+    ring_in_data = data;
+  endtask
+
+  // CTRL writes with idle clk_ring cycles ahead of each, and the edge that takes in each data word
+  task automatic ctrl_writes(input logic [31:0] values[$], input int idle[$], output realtime taken[$]);
+    logic [31:0] header;
+    header = {NODE_ID, 1'b0, 1'b1, 6'h0, REG_CTRL};
+    ring_hold();
+    ring_manual = 1'b1;
+    taken.delete();
+    foreach (values[n]) begin
+      repeat (idle[n]) ring_drive(1'b0, $urandom);
+      ring_drive(1'b1, header);
+      ring_drive(1'b1, values[n]);
+      taken.push_back($realtime + 7.5);
+    end
+    ring_drive(1'b0, $urandom);
+    ring_manual = 1'b0;
+    ring_collect(values.size());
+    foreach (values[n]) begin
+      if (n >= ring_answer_header.size()) begin
+        fail($sformatf("no answer to the CTRL write of %08h", values[n]));
+      end else if (ring_answer_header[n] !== (header | 32'h0080_0000) || ring_answer_data[n] !== values[n]) begin
+        fail($sformatf("CTRL write of %08h answered %08h %08h", values[n], ring_answer_header[n],
+                       ring_answer_data[n]));
+      end
+    end
+    ring_release();
+  endtask
+
+  // the state that every checked output of a channel shows between two sending times, from rx sample first on
+  task automatic check_mute_window(input int chan, input int first, input realtime from, input realtime to,
+                                   input realtime write, input bit muted, input int least, input string what);
+    int checked;
+    checked = 0;
+    for (int index = first; index <= rx_checked; index++) begin
+      if (rx_chan_record[index & MASK] != 2'(chan) || rx_may_lose[index & MASK]) continue;
+      if (rx_time_record[index & MASK] < from || rx_time_record[index & MASK] >= to) continue;
+      checked++;
+      if (rx_muted_record[index & MASK] != muted) begin
+        fail($sformatf("rx %0d chan %0d sent %0.2f ns after %s %s", index, chan, rx_time_record[index & MASK] - write,
+                       what, muted ? "was cancelled, not muted" : "was muted"));
+      end
+    end
+    if (checked < least) fail($sformatf("only %0d samples of channel %0d around %s", checked, chan, what));
+  endtask
+
+  // muted outputs of a channel: how many, the first and last sending times, and whether they form one run
+  task automatic mute_span(input int chan, input int first, output int count, output realtime start,
+                           output realtime stop, output bit one_run);
+    bit ended;
+    count = 0;
+    one_run = 1'b1;
+    ended = 1'b0;
+    start = 0.0;
+    stop = 0.0;
+    for (int index = first; index <= rx_checked; index++) begin
+      if (rx_chan_record[index & MASK] != 2'(chan) || rx_may_lose[index & MASK]) continue;
+      if (rx_muted_record[index & MASK]) begin
+        if (ended) one_run = 1'b0;
+        if (count == 0) start = rx_time_record[index & MASK];
+        stop = rx_time_record[index & MASK];
+        count++;
+      end else if (count > 0) begin
+        ended = 1'b1;
+      end
+    end
+  endtask
+
+  task automatic quiet_counters(output int uncancelled, output int restart, output int sb_count);
+    traffic(1'b0);
+    wait_outputs();
+    wait_ns(200.0);
+    read_counter(REG_CNT_UNCANCELLED, uncancelled);
+    read_counter(REG_CNT_RESTART, restart);
+    sb_count = sb_uncancelled;
+  endtask
+
+  // A reset released 2.5 ns after a clk_ring edge, with a CTRL read in the middle of it (not in a ring reset)
+  // and a packet whose header is taken in at the first clk_ring edge after the release.
+  task automatic reset_access(input bit dp, input bit tx, input bit ring, input bit write, input logic [31:0] data,
+                              output logic [31:0] during, output int answered, output logic [1:0] status,
+                              output logic [31:0] answer);
+    logic [31:0] header;
+    header = {NODE_ID, 1'b0, write, 6'h0, REG_CTRL};
+    ring_hold();
+    ring_manual = 1'b1;
+    ring_drive(1'b0, $urandom);
+    fork
+      pulse_reset(dp, tx, ring, 100.0);
+      begin
+        repeat (3) ring_drive(1'b0, $urandom);
+        ring_drive(!ring, {NODE_ID, 1'b0, 1'b0, 6'h0, REG_CTRL});
+        ring_drive(!ring, $urandom);
+        repeat (4) ring_drive(1'b0, $urandom);
+        ring_drive(1'b1, header);
+        ring_drive(1'b1, data);
+
+        // the receive stream stops 15 ns after a receive-side release, before the configuration can arrive
+        if (dp) begin
+          wait_ns(5.0);
+          rx_on = 1'b0;
+        end
+        ring_drive(1'b0, $urandom);
+      end
+    join
+    ring_manual = 1'b0;
+    ring_collect(ring ? 1 : 2);
+    during = 'x;
+    if (!ring) begin
+      if (ring_answer_header.size() < 1 || ring_answer_header[0][21:20] !== OK) begin
+        fail("CTRL read during the reset not answered OK");
+      end else begin
+        during = ring_answer_data[0];
+      end
+    end
+    answered = ring_answer_header.size() - (ring ? 0 : 1);
+    status = 'x;
+    answer = 'x;
+    if (answered == 1) begin
+      status = ring_answer_header[ring ? 0 : 1][21:20];
+      answer = ring_answer_data[ring ? 0 : 1];
+      if (ring_answer_header[ring ? 0 : 1][31:0] !== (header | 32'h0080_0000 | 32'(status) << 20)) begin
+        fail($sformatf("answer %08h to the CTRL access after the reset", ring_answer_header[ring ? 0 : 1]));
+      end
+    end
+    ring_release();
+  endtask
+
+  typedef struct {
+    int uncancelled;
+    int restart;
+    int sb_count;
+    int offset;
+    logic [31:0] valid;
+  } mute_start_t;
+
+  localparam int MUTE_STATE = 5;
+
+  // write timing at the nominal clocks
+  localparam real MUTE_TAKEN_NS = 25.0;
+  localparam real MUTE_LAND_NS = 100.0;
+  localparam real MUTE_HOLD_NS = 200.0;
+
+  // one channel muted in mid-traffic, with words missing for a while
+  task automatic mute_alone(input int chan, output mute_start_t earlier);
+    logic [31:0] values[$], data;
+    int idle[$], state;
+    realtime taken[$];
+    bit offset_valid;
+    int first;
+    logic [3:0] mute;
+    mute = 4'b0001 << chan;
+    quiet_counters(earlier.uncancelled, earlier.restart, earlier.sb_count);
+    read_pair_status(state, offset_valid, earlier.offset);
+    reg_read(REG_WVALID, earlier.valid);
+    traffic(1'b1);
+    wait_ns(200.0);
+
+    first = rx_count;
+    expect_mute_change(4'b0000, mute);
+    values = '{ctrl_value(mute)};
+    idle = '{0};
+    ctrl_writes(values, idle, taken);
+    wait_ns(150.0);
+    check_mute_window(chan, first, 0.0, taken[0], taken[0], 1'b0, 3, "the mute write");
+    check_mute_window(chan, first, taken[0] + MUTE_TAKEN_NS, $realtime - 20.0, taken[0], 1'b1, 20, "the mute write");
+    expect_mute(mute);
+    reg_read(REG_CTRL, data);
+    if (data !== ctrl_value(mute)) fail($sformatf("CTRL reads %08h after writing %08h", data, ctrl_value(mute)));
+
+    // state 6 has no valid word, so the other channels count it in CNT_UNCANCELLED
+    occ_mask = 8'h01 << MUTE_STATE | 8'h40;
+    occ_hold = 4;
+    occ_left = 0;
+    wait_ns(300.0);
+    occ_mask = 8'h01 << MUTE_STATE;
+    occ_hold = 1000000;
+    wait_ns(100.0);
+  endtask
+
+  // unmuted, the channel cancels at once with the pairing and the delay line kept
+  task automatic unmute_alone(input int chan, input mute_start_t earlier);
+    logic [31:0] values[$], data;
+    int idle[$], state, offset, first, uncancelled, restart, sb_count;
+    realtime taken[$];
+    bit offset_valid;
+    traffic(1'b1);
+    wait_ns(200.0);
+    first = rx_count;
+    expect_mute_change(4'b0001 << chan, 4'b0000);
+    values = '{ctrl_value(4'b0000)};
+    idle = '{0};
+    ctrl_writes(values, idle, taken);
+    wait_ns(150.0);
+    check_mute_window(chan, first, 0.0, taken[0], taken[0], 1'b1, 3, "the unmute write");
+    check_mute_window(chan, first, taken[0] + MUTE_TAKEN_NS, $realtime - 20.0, taken[0], 1'b0, 20, "the unmute write");
+    expect_mute(4'b0000);
+    quiet_counters(uncancelled, restart, sb_count);
+    expect_count("CNT_RESTART", earlier.restart, restart, 0, 0);
+    expect_count("CNT_UNCANCELLED", earlier.uncancelled, uncancelled, sb_count - earlier.sb_count,
+                 sb_count - earlier.sb_count);
+    if (sb_count == earlier.sb_count) fail("no sample without a valid word was seen");
+    read_pair_status(state, offset_valid, offset);
+    if (state != 2 || !offset_valid || offset != earlier.offset) begin
+      fail($sformatf("PAIR_STATUS state %0d offset_valid %0d D %0d after muting channel %0d, D was %0d", state,
+                     offset_valid, offset, chan, earlier.offset));
+    end
+    reg_read(REG_WVALID, data);
+    if (data !== earlier.valid) fail($sformatf("WVALID reads %08h after muting channel %0d, was %08h", data, chan,
+                                              earlier.valid));
+    traffic(1'b1);
+  endtask
+
+  // A block of the muted channel. The engine works on it while the run goes on, and the word that it writes
+  // back is taken as the next word of its address.
+  task automatic mute_block(input int chan, output int first_rx, output weights_t expected_word);
+    weights_t delta;
+    logic [4:0] address;
+    int differ, rx_index;
+    address = 5'(chan * 8 + MUTE_STATE);
+    engine_block(chan, MUTE_STATE, first_rx, delta);
+    rx_budget = -1;
+    tx_budget = -1;
+    traffic(1'b1);
+    expected_word = engine.updated ? add_weights(sb_weight[address], delta, taps) : sb_weight[address];
+    if (!engine.updated || delta == '0) fail($sformatf("the block of muted channel %0d changes no weight", chan));
+    sb_weight_next[address] = expected_word;
+    sb_valid_next[address] = 1'b1;
+    sb_has_next[address] = engine.updated;
+    differ = 0;
+    for (int k = 0; k < 256; k++) begin
+      rx_index = first_rx + 4 * k;
+      if ($isunknown(engine.block_b[k][59:32])) fail($sformatf("residual of block entry %0d unknown", k));
+      if (!rx_muted_record[rx_index & MASK]) fail($sformatf("rx %0d of the block was not muted", rx_index));
+      if (engine.block_b[k][59:32] !== {rx_q_record[rx_index & MASK], rx_i_record[rx_index & MASK]}) differ++;
+    end
+    if (differ < 200) fail($sformatf("only %0d residuals of the muted block differ from the input", differ));
+  endtask
+
+  // new word and captured residuals once the engine is idle
+  task automatic mute_block_check(input int chan, input int first_rx, input weights_t expected_word);
+    weights_t back;
+    logic [63:0] word_a, word_b;
+    logic [4:0] address;
+    int entry, rx_index;
+    address = 5'(chan * 8 + MUTE_STATE);
+    wait_engine();
+    traffic(1'b1);
+    read_weights(address, back);
+    if (back !== expected_word) begin
+      fail($sformatf("muted channel %0d: weights %h after its block, expected %h", chan, back, expected_word));
+    end
+    for (int n = 0; n < 2; n++) begin
+      entry = n == 0 ? $urandom_range(254) : 255;
+      rx_index = first_rx + 4 * entry;
+      read_capture(chan, entry, word_a, word_b);
+      if (word_a !== engine.block_a[entry] || word_b !== engine.block_b[entry]) begin
+        fail($sformatf("muted channel %0d entry %0d captured %016h %016h, expected %016h %016h%s", chan, entry,
+                       word_a, word_b, engine.block_a[entry], engine.block_b[entry],
+                       word_b[59:32] === {rx_q_record[rx_index & MASK], rx_i_record[rx_index & MASK]} ?
+                       ", the input" : ""));
+      end
+    end
+  endtask
+
+  task automatic test_mute();
+    mute_start_t earlier;
+    weights_t expected_word, target;
+    logic [31:0] data, during, answer;
+    logic [31:0] values[$];
+    logic [1:0] status;
+    logic [3:0] mute;
+    realtime taken[$], start, stop;
+    int idle[$];
+    int first, first_rx, uncancelled, restart, sb_count, later, restart_later, sb_later, count, answered, previous;
+    bit one_run;
+
+    start_up();
+    occ_mask = 8'h01 << MUTE_STATE;
+    occ_hold = 1000000;
+    engine.taps = taps;
+    write_all_weights(occ_mask);
+    configure();
+    traffic(1'b1);
+    wait_lock(0);
+    sb_strict = 1'b1;
+    wait_ns(300.0);
+
+    // leakage toward which the blocks move the words
+    target = '0;
+    target[31:0] = {16'(-2600), 16'(5200)};
+    target[32 * taps +: 32] = {16'(150), 16'(300)};
+    leak_weights = target;
+    leak_on = 1'b1;
+
+    // Channel 0 gets an engine block while muted. The engine takes some 10 us for it, so the other channels
+    // are muted in turn while it works, and one block is all that the run's time allows.
+    mute_alone(0, earlier);
+    mute_block(0, first_rx, expected_word);
+    unmute_alone(0, earlier);
+    for (int chan = 1; chan < 4; chan++) begin
+      mute_alone(chan, earlier);
+      unmute_alone(chan, earlier);
+    end
+    mute_block_check(0, first_rx, expected_word);
+    leak_on = 1'b0;
+    wait_ns(300.0);
+
+    // mute and unmute in consecutive packets with the handshake idle: the mute lands, the unmute follows it
+    first = rx_count;
+    expect_mute_either(4'b0000, 4'b0010);
+    values = '{ctrl_value(4'b0010), ctrl_value(4'b0000)};
+    idle = '{0, 0};
+    ctrl_writes(values, idle, taken);
+    wait_ns(200.0);
+    mute_span(1, first, count, start, stop, one_run);
+    $display("NOTE mute and unmute with the handshake idle: %0d samples muted, sent %0.2f to %0.2f ns after the mute",
+             count, start - taken[0], stop - taken[0]);
+    if (count == 0 || !one_run) fail($sformatf("mute then unmute: %0d muted samples, one run %0d", count, one_run));
+    check_mute_window(1, first, 0.0, taken[0], taken[0], 1'b0, 3, "the mute write");
+    check_mute_window(1, first, taken[0] + MUTE_TAKEN_NS, taken[0] + MUTE_TAKEN_NS + 6.0, taken[0], 1'b1, 1,
+                      "the mute write");
+    check_mute_window(1, first, taken[1] + MUTE_LAND_NS, $realtime - 20.0, taken[1], 1'b0, 5, "the unmute write");
+    expect_mute(4'b0000);
+    wait_ns(100.0);
+
+    // mute and unmute behind a transfer in flight: both merge into the next transfer, which carries no mute
+    first = rx_count;
+    values = '{ctrl_value(4'b0000), ctrl_value(4'b0010), ctrl_value(4'b0000)};
+    idle = '{0, 0, 0};
+    ctrl_writes(values, idle, taken);
+    wait_ns(200.0);
+    check_mute_window(1, first, 0.0, $realtime - 20.0, taken[1], 1'b0, 30, "a mute and an unmute behind a transfer");
+
+    // a mute held for the stated time acts, wherever the transfer in flight stands
+    for (int gap = 0; gap < 5; gap += 2) begin
+      first = rx_count;
+      expect_mute_either(4'b0000, 4'b0010);
+      values = '{ctrl_value(4'b0000), ctrl_value(4'b0010), ctrl_value(4'b0000)};
+      idle = '{0, gap, int'($ceil(MUTE_HOLD_NS / 10.0)) - 2};
+      ctrl_writes(values, idle, taken);
+      wait_ns(200.0);
+      mute_span(1, first, count, start, stop, one_run);
+      $display("NOTE mute held %0.0f ns, %0d cycles behind a transfer: %0d samples muted", taken[2] - taken[1], gap,
+               count);
+      if (count == 0 || !one_run) begin
+        fail($sformatf("mute held %0.0f ns: %0d muted samples, one run %0d", taken[2] - taken[1], count, one_run));
+      end
+      check_mute_window(1, first, 0.0, taken[1], taken[1], 1'b0, 3, "the mute write");
+      check_mute_window(1, first, taken[2] + MUTE_LAND_NS, $realtime - 20.0, taken[2], 1'b0, 5, "the unmute write");
+      expect_mute(4'b0000);
+      wait_ns(100.0);
+    end
+
+    // channels 1 and 3 muted through each reset alone
+    expect_mute_change(4'b0000, 4'b1010);
+    values = '{ctrl_value(4'b1010)};
+    idle = '{0};
+    ctrl_writes(values, idle, taken);
+    wait_ns(200.0);
+    expect_mute(4'b1010);
+
+    // receive-side reset, a CTRL write in the first ring cycle after it
+    reset_access(1'b1, 1'b0, 1'b0, 1'b1, ctrl_value(4'b0110), during, answered, status, answer);
+    if (during !== ctrl_value(4'b1010)) fail($sformatf("CTRL reads %08h during the receive-side reset", during));
+    if (answered != 1 || (status !== OK && status !== ERROR)) begin
+      fail($sformatf("CTRL write right after the receive-side reset: %0d answers, status %0d", answered, status));
+    end
+    reg_read(REG_CTRL, data);
+    if (data !== ctrl_value(status === OK ? 4'b0110 : 4'b1010)) begin
+      fail($sformatf("CTRL reads %08h after a write answered %0d right after the receive-side reset", data, status));
+    end
+    mute = data[5:2];
+    $display("NOTE CTRL write in the first ring cycle after the receive-side reset answered %0d", status);
+    expect_mute(mute);
+    settle_weights();
+    write_all_weights(occ_mask);
+    wait_ns(200.0);
+    sb_count = sb_uncancelled;
+    previous = lock_count;
+    rx_on = 1'b1;
+    wait_lock(previous, 2000.0);
+    sb_strict = 1'b1;
+    wait_ns(300.0);
+    quiet_counters(later, restart_later, sb_later);
+    expect_count("CNT_UNCANCELLED", 0, later, sb_later - sb_count, sb_later - sb_count);
+    traffic(1'b1);
+    wait_ns(200.0);
+
+    // transmit-side reset, a CTRL read in the first ring cycle after it
+    quiet_counters(uncancelled, restart, sb_count);
+    traffic(1'b1);
+    wait_ns(200.0);
+    sb_strict = 1'b0;
+    expect_weights_cleared();
+    reset_access(1'b0, 1'b1, 1'b0, 1'b0, 32'h0, during, answered, status, answer);
+    if (during !== ctrl_value(mute)) fail($sformatf("CTRL reads %08h during the transmit-side reset", during));
+    if (answered != 1 || status !== OK || answer !== ctrl_value(mute)) begin
+      fail($sformatf("CTRL read right after the transmit-side reset: %0d answers, status %0d, %08h", answered, status,
+                     answer));
+    end
+    relock(occ_mask);
+    wait_ns(300.0);
+    quiet_counters(later, restart_later, sb_later);
+    expect_count("CNT_UNCANCELLED", uncancelled, later, sb_later - sb_count, sb_later - sb_count);
+    expect_count("CNT_RESTART", restart, restart_later, 1, 1);
+    reg_read(REG_CTRL, data);
+    if (data !== ctrl_value(mute)) fail($sformatf("CTRL reads %08h after the transmit-side reset", data));
+    traffic(1'b1);
+    wait_ns(200.0);
+
+    // ring reset, a CTRL write of mute bits alone in the first ring cycle after it
+    sb_strict = 1'b0;
+    previous = lock_count;
+    expect_weights_cleared();
+    expect_mute_either(mute, 4'b0000);
+    reset_access(1'b0, 1'b0, 1'b1, 1'b1, ctrl_value(4'b1111, 1'b0), during, answered, status, answer);
+    if (answered > 1 || (answered == 1 && status !== OK)) begin
+      fail($sformatf("CTRL write right after the ring reset: %0d answers, status %0d", answered, status));
+    end
+    $display("NOTE CTRL write in the first ring cycle after the ring reset: %0d answers", answered);
+    wait_ns(200.0);
+    reg_read(REG_CTRL, data);
+    if (data !== (answered == 1 ? ctrl_value(4'b1111, 1'b0) : 32'h0)) begin
+      fail($sformatf("CTRL reads %08h after the ring reset, with %0d answers to the write after it", data, answered));
+    end
+    reg_read(REG_PAIR_STATUS, data);
+    if (data[1:0] !== 2'd0) fail($sformatf("PAIR_STATUS state %0d after the ring reset, not bypass", data[1:0]));
+    expect_mute(4'b0000);
+    settle_weights();
+    reg_write(REG_TX_CTRL, 32'h1);
+    reg_write(REG_CTRL, ctrl_value(4'b0000));
+    reg_read(REG_CTRL, data);
+    if (data !== ctrl_value(4'b0000)) fail($sformatf("CTRL reads %08h after writing 1", data));
+    write_all_weights(occ_mask);
+    wait_lock(previous);
+    sb_strict = 1'b1;
+    wait_ns(300.0);
+    traffic(1'b0);
+    wait_outputs();
+  endtask
+
   // tests by name, each in a process of its own
 
   bit started = 1'b0;
@@ -2448,7 +2977,7 @@
     clear_history();
     #1.0;
     started = 1'b1;
-    if (!(test_name == "workload" || test_name == "ring" || test_name == "start_order" || test_name == "pair_errors" || test_name == "load_limit" || test_name == "weight_switch" || test_name == "adaptation" || test_name == "resets" || test_name == "reset_sweep" || test_name == "engine_race" || test_name == "occ")) begin
+    if (!(test_name == "workload" || test_name == "ring" || test_name == "start_order" || test_name == "pair_errors" || test_name == "load_limit" || test_name == "weight_switch" || test_name == "adaptation" || test_name == "resets" || test_name == "reset_sweep" || test_name == "engine_race" || test_name == "occ" || test_name == "mute")) begin
       fail($sformatf("unknown test %s", test_name));
       finish();
     end
@@ -2541,6 +3070,14 @@
       finish();
     end
   end
+
+  initial begin
+    wait (started);
+    if (test_name == "mute") begin
+      test_mute();
+      finish();
+    end
+  end
 
   // watchdog
   initial begin
