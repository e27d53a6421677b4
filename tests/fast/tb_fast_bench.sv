`timescale 1ns/1ps

module tb_fast_bench;

  // The two sides' views of the level differ by up to six words, so a steady FIFO stays within this many words
  // of its level at lock.
  localparam int LEVEL_SPREAD = 6;
  localparam logic [1:0] LOCKED = 2'd2;

  alic_tb bench ();

  // pairing state, FIFO level and restart causes of the design
  wire [1:0] pair_state = bench.dut.u_pair.pair_state;
  wire [6:0] level = bench.dut.u_fifo.level;

  typedef struct {
    int restart;
    int overflow;
    int underflow;
    int mismatch;
  } causes_t;

  function automatic causes_t causes();
    causes_t now;
    now.restart = bench.dut.u_pair.cnt_restart;
    now.overflow = bench.dut.u_fifo.cnt_overflow;
    now.underflow = bench.dut.u_pair.cnt_underflow;
    now.mismatch = bench.dut.u_pair.cnt_mismatch;
    return now;
  endfunction

  // from the first lock while the receive stream runs to the end of that stream
  bit locked_once = 1'b0;
  bit traffic_ended = 1'b0;
  realtime lock_time;
  realtime end_time;
  realtime first_loss = -1.0;
  realtime first_overflow = -1.0;
  int lock_level;
  int end_level;
  int low_level;
  int high_level;
  causes_t at_lock;
  causes_t at_end;

  always @(negedge bench.clk_dp) begin
    if (!locked_once && bench.rx_on && pair_state === LOCKED) begin
      locked_once = 1'b1;
      lock_time = $realtime;
      lock_level = level;
      low_level = level;
      high_level = level;
      at_lock = causes();
    end else if (locked_once && !traffic_ended) begin
      if (!bench.rx_on) begin
        traffic_ended = 1'b1;
        end_time = $realtime;
        end_level = level;
        at_end = causes();
      end else begin
        if (level < low_level) low_level = level;
        if (level > high_level) high_level = level;
        if (pair_state !== LOCKED && first_loss < 0.0) first_loss = $realtime;
        if (causes().overflow != at_lock.overflow && first_overflow < 0.0) first_overflow = $realtime;
      end
    end
  end

  final begin
    int failed;
    failed = 0;
    if (bench.test_name != "workload") begin
      $error("tb_fast_bench runs the workload, not %s", bench.test_name);
      failed++;
    end
    if (!locked_once || !traffic_ended) begin
      $error("no lock, or the receive stream never ended after it (lock %0b, end %0b)", locked_once, traffic_ended);
      failed++;
    end else begin
      $display("FAST BENCH clk_dp %0.4f ns, lock at %0.1f ns with level %0d, end at %0.1f ns with level %0d",
               bench.period_ns, lock_time, lock_level, end_time, end_level);
      $display("FAST BENCH level %0d to %0d while locked, drift %0.3f words/us", low_level, high_level,
               (end_level - lock_level) * 1000.0 / (end_time - lock_time));
      $display("FAST BENCH counters at lock and end: restart %0d %0d, overflow %0d %0d, underflow %0d %0d, mismatch %0d %0d",
               at_lock.restart, at_end.restart, at_lock.overflow, at_end.overflow, at_lock.underflow,
               at_end.underflow, at_lock.mismatch, at_end.mismatch);
      if (first_loss >= 0.0) begin
        $error("pairing left LOCKED at %0.1f ns, %0.1f ns after the lock", first_loss, first_loss - lock_time);
        failed++;
      end
      if (first_overflow >= 0.0) begin
        $display("FAST BENCH first overflow %0.1f ns after the lock", first_overflow - lock_time);
      end
      if (at_end != at_lock) begin
        $error("restart causes counted while locked");
        failed++;
      end
      if (low_level < lock_level - LEVEL_SPREAD || high_level > lock_level + LEVEL_SPREAD ||
          end_level < lock_level - LEVEL_SPREAD || end_level > lock_level + LEVEL_SPREAD) begin
        $error("FIFO level left %0d +/- %0d words", lock_level, LEVEL_SPREAD);
        failed++;
      end
    end
    if (bench.errors != 0) begin
      $error("the bench counted %0d errors", bench.errors);
      failed++;
    end
    if (failed == 0) begin
      $display("FAST BENCH PASS: the FIFO held its lock level and no restart cause was counted");
    end else begin
      $error("FAST BENCH FAIL: %0d checks failed", failed);
    end
  end

endmodule
