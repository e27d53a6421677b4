`timescale 1ps/1ps

package mute_model_pkg;

  localparam int TAPS = 2;
  localparam int WEIGHTS = 3 * TAPS;

  localparam logic [7:0] NODE = 8'h41;
  localparam logic [15:0] CTRL = 16'h01;
  localparam logic [15:0] TX_CTRL = 16'h04;
  localparam logic [15:0] ENG_CMD = 16'h05;
  localparam logic [15:0] WBUF0 = 16'h08;
  localparam logic [15:0] WCMD = 16'h11;
  localparam logic [15:0] CMD_STATUS = 16'h12;
  localparam logic [15:0] PAIR_STATUS = 16'h20;
  localparam logic [15:0] CNT_UNCANCELLED = 16'h24;
  localparam logic [15:0] CNT_RESTART = 16'h25;
  localparam logic [15:0] ENG_STATUS = 16'h26;
  localparam logic [15:0] WVALID = 16'h27;

  // phi of one transmit sample, index = branch
  typedef struct {
    longint re [3];
    longint im [3];
  } terms_t;

  // terms of the current and the earlier paired samples of one channel, index = tap
  typedef struct {
    terms_t tap [TAPS];
  } history_t;

  typedef struct {
    int re [WEIGHTS];
    int im [WEIGHTS];
  } weights_t;

  function automatic terms_t basis(input int tx_i, input int tx_q);
    terms_t terms;
    longint power;
    power = longint'(tx_i) * tx_i + longint'(tx_q) * tx_q;
    terms.re[0] = 16 * longint'(tx_i);
    terms.im[0] = 16 * longint'(tx_q);
    terms.re[1] = (longint'(tx_i) * power) >>> 19;
    terms.im[1] = (longint'(tx_q) * power) >>> 19;
    terms.re[2] = (terms.re[1] * power) >>> 23;
    terms.im[2] = (terms.im[1] * power) >>> 23;
    return terms;
  endfunction

  function automatic history_t cleared_history();
    history_t history;
    for (int t = 0; t < TAPS; t++) begin
      for (int b = 0; b < 3; b++) begin
        history.tap[t].re[b] = 0;
        history.tap[t].im[b] = 0;
      end
    end
    return history;
  endfunction

  // a paired sample enters at tap 0 and the oldest falls out
  function automatic history_t push(input history_t history, input terms_t terms);
    for (int t = TAPS - 1; t > 0; t--) begin
      history.tap[t] = history.tap[t-1];
    end
    history.tap[0] = terms;
    return history;
  endfunction

  function automatic int saturate14(input longint value);
    if (value > 8191) begin
      return 8191;
    end else if (value < -8192) begin
      return -8192;
    end
    return int'(value);
  endfunction

  // rounded correction y of one paired sample
  function automatic void correction(input history_t history, input weights_t weights, output longint y_re,
                                     output longint y_im);
    longint sum_re;
    longint sum_im;
    sum_re = 0;
    sum_im = 0;
    for (int b = 0; b < 3; b++) begin
      for (int t = 0; t < TAPS; t++) begin
        sum_re += weights.re[b*TAPS+t] * history.tap[t].re[b] - weights.im[b*TAPS+t] * history.tap[t].im[b];
        sum_im += weights.re[b*TAPS+t] * history.tap[t].im[b] + weights.im[b*TAPS+t] * history.tap[t].re[b];
      end
    end
    y_re = (sum_re + 32768) >>> 16;
    y_im = (sum_im + 32768) >>> 16;
  endfunction

  // rx - y, as {q, i} in 28 bits
  function automatic logic [27:0] cancelled(input int rx_i, input int rx_q, input history_t history,
                                            input weights_t weights);
    longint y_re;
    longint y_im;
    correction(history, weights, y_re, y_im);
    return {14'(saturate14(rx_q - y_im)), 14'(saturate14(rx_i - y_re))};
  endfunction

  function automatic logic [31:0] weight_buffer(input weights_t weights, input int k);
    return {16'(weights.im[k]), 16'(weights.re[k])};
  endfunction

  function automatic bit same_weights(input weights_t first, input weights_t second);
    for (int k = 0; k < WEIGHTS; k++) begin
      if (first.re[k] != second.re[k] || first.im[k] != second.im[k]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string weights_text(input weights_t weights);
    string text;
    text = "";
    for (int k = 0; k < WEIGHTS; k++) begin
      text = {text, $sformatf(" (%0d, %0d)", weights.re[k], weights.im[k])};
    end
    return text;
  endfunction

endpackage
