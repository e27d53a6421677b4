// clk_dp and clk_tx periods in ns from the command line
function automatic realtime period_ns(input string name, input realtime default_ns);
  realtime value;
  value = default_ns;
  void'($value$plusargs({name, "=%f"}, value));
  return value;
endfunction

// One step of the simulator's precision, in ps (the time unit of every bench). These functions are included
// into each bench rather than compiled as a package, because a package takes the simulator's default timescale
// and not the bench's.
function automatic realtime step_ps();
  return 10.0 ** ($timeprecision - $timeunit);
endfunction

function automatic longint period_steps(input realtime period);
  return longint'(period * 1000.0 / step_ps());
endfunction

// Each phase is a whole number of simulator steps, and the high phase is the shorter one where the period
// has an odd number of them.
function automatic realtime phase_ps(input realtime period, input bit high);
  longint steps;
  steps = period_steps(period);
  return high ? (steps / 2) * step_ps() : (steps - steps / 2) * step_ps();
endfunction

realtime dp_high = phase_ps(period_ns("dp_period_ns", 1.0), 1'b1);
realtime dp_low = phase_ps(period_ns("dp_period_ns", 1.0), 1'b0);
realtime tx_high = phase_ps(period_ns("tx_period_ns", 1.221), 1'b1);
realtime tx_low = phase_ps(period_ns("tx_period_ns", 1.221), 1'b0);

// times are compared to a tenth of the 100 fs step and printed in ps
function automatic bit near(input realtime a, input realtime b);
  return a - b < 0.01 && b - a < 0.01;
endfunction

function automatic string ps(input realtime value);
  realtime whole;
  whole = $floor(value + 0.5);
  return near(value, whole) ? $sformatf("%0d", longint'(whole)) : $sformatf("%0.1f", value);
endfunction

// a period that the simulator's precision cannot make stops the bench at once
task automatic check_periods(input string bench);
  realtime dp_period;
  realtime tx_period;
  dp_period = 1000.0 * period_ns("dp_period_ns", 1.0);
  tx_period = 1000.0 * period_ns("tx_period_ns", 1.221);
  if ($timeprecision < $timeunit) $timeformat(-12, 1, "", 0);
  $display("NOTE clk_dp %0.1f ps, clk_tx %0.1f ps", dp_high + dp_low, tx_high + tx_low);
  if (dp_high + dp_low - dp_period > 0.01 || dp_period - dp_high - dp_low > 0.01 ||
      tx_high + tx_low - tx_period > 0.01 || tx_period - tx_high - tx_low > 0.01) begin
    $display("FAIL %s: clk_dp %0.2f ps and clk_tx %0.2f ps are not whole steps of the simulator's precision",
             bench, dp_period, tx_period);
    $fatal(1, "%s simulation clocks", bench);
  end
endtask
