package alic_tb_pkg;

  // basis terms of one transmit sample, packed as in the vector files:
  // x1i [11:0], x1q [23:12], x3i [39:24], x3q [55:40], x5i [71:56], x5q [87:72]
  typedef logic [87:0] basis_t;

  // weight word as read through WBUF, {wi, wr} at [32k +: 32]
  typedef logic [287:0] weights_t;

  function automatic longint sign_extend(longint value, int bits);
    return (value <<< (64 - bits)) >>> (64 - bits);
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint top;
    top = (longint'(1) <<< (bits - 1)) - 1;
    if (value > top) return top;
    if (value < -top - 1) return -top - 1;
    return value;
  endfunction

  function automatic longint shift(longint value, int amount);
    if (amount >= 0) return value <<< amount;
    return value >>> (-amount);
  endfunction

  function automatic int floor_log2(longint value);
    int result;
    result = -1;
    for (int bit_index = 0; bit_index < 63; bit_index++) begin
      if (value[bit_index]) result = bit_index;
    end
    return result;
  endfunction

  function automatic longint field(logic [1023:0] word, int low, int bits);
    logic [1023:0] moved;
    moved = word >> low;
    return sign_extend(longint'(moved[63:0]), bits);
  endfunction

  // basis generation

  function automatic basis_t basis_of(longint i, longint q);
    longint power, x3i, x3q, x5i, x5q;
    basis_t result;
    power = i * i + q * q;
    x3i = (i * power) >>> 19;
    x3q = (q * power) >>> 19;
    x5i = (x3i * power) >>> 23;
    x5q = (x3q * power) >>> 23;
    result[11:0] = i[11:0];
    result[23:12] = q[11:0];
    result[39:24] = x3i[15:0];
    result[55:40] = x3q[15:0];
    result[71:56] = x5i[15:0];
    result[87:72] = x5q[15:0];
    return result;
  endfunction

  function automatic logic [127:0] fifo_word(logic [1:0] chan, logic [2:0] occ, basis_t basis, logic [15:0] seq);
    logic [127:0] word;
    word = '0;
    word[1:0] = chan;
    word[4:2] = occ;
    word[92:5] = basis;
    word[108:93] = seq;
    return word;
  endfunction

  // basis vectors phi0 = 16 * x1, phi1 = x3, phi2 = x5
  function automatic longint phi_re(basis_t basis, int branch);
    case (branch)
      0: return longint'($signed(basis[11:0])) * 16;
      1: return longint'($signed(basis[39:24]));
      default: return longint'($signed(basis[71:56]));
    endcase
  endfunction

  function automatic longint phi_im(basis_t basis, int branch);
    case (branch)
      0: return longint'($signed(basis[23:12])) * 16;
      1: return longint'($signed(basis[55:40]));
      default: return longint'($signed(basis[87:72]));
    endcase
  endfunction

  function automatic longint weight_re(weights_t weights, int index);
    return longint'($signed(weights[32 * index +: 16]));
  endfunction

  function automatic longint weight_im(weights_t weights, int index);
    return longint'($signed(weights[32 * index + 16 +: 16]));
  endfunction

  // filter arithmetic

  function automatic logic [27:0] cancel(logic [13:0] rx_i, logic [13:0] rx_q, basis_t tap0, basis_t tap1,
                                         basis_t tap2, weights_t weights, int taps);
    longint sum_re, sum_im, y_re, y_im, out_i, out_q, pr, pi, wr, wi;
    basis_t tap;
    sum_re = 0;
    sum_im = 0;
    for (int t = 0; t < taps; t++) begin
      tap = (t == 0) ? tap0 : (t == 1) ? tap1 : tap2;
      for (int b = 0; b < 3; b++) begin
        pr = phi_re(tap, b);
        pi = phi_im(tap, b);
        wr = weight_re(weights, b * taps + t);
        wi = weight_im(weights, b * taps + t);
        sum_re += wr * pr - wi * pi;
        sum_im += wr * pi + wi * pr;
      end
    end
    y_re = (sum_re + 32768) >>> 16;
    y_im = (sum_im + 32768) >>> 16;
    out_i = saturate(sign_extend(longint'(rx_i), 14) - y_re, 14);
    out_q = saturate(sign_extend(longint'(rx_q), 14) - y_im, 14);
    return {out_q[13:0], out_i[13:0]};
  endfunction

  function automatic weights_t add_weights(weights_t weights, weights_t delta, int taps);
    weights_t result;
    longint re, im;
    result = '0;
    for (int k = 0; k < 3 * taps; k++) begin
      re = saturate(weight_re(weights, k) + weight_re(delta, k), 16);
      im = saturate(weight_im(weights, k) + weight_im(delta, k), 16);
      result[32 * k +: 32] = {im[15:0], re[15:0]};
    end
    return result;
  endfunction

  // adaptation engine
  class engine_model;
    // per channel: S00, S11, S22, S10 re/im, S20 re/im, S21 re/im
    longint corr[4][9];
    logic [63:0] block_a[256];
    logic [63:0] block_b[256];
    int lambda = 6;
    int mu = 14;
    int taps = 2;
    bit updated;
    longint gradient_re[9];
    longint gradient_im[9];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (corr[c, n]) corr[c][n] = 0;
    endfunction

    // captured entry as basis terms
    function basis_t entry_basis(int k);
      basis_t result;
      result[23:0] = block_a[k][23:0];
      result[55:24] = block_a[k][55:24];
      result[87:56] = block_b[k][31:0];
      return result;
    endfunction

    function longint forget(longint value, longint product);
      return sign_extend(value - (value >>> lambda) + product, 36);
    endfunction

    function void cm(longint mr, longint mi, longint vr, longint vi, output longint rr, output longint ri);
      rr = (mr * vr - mi * vi) >>> 15;
      ri = (mr * vi + mi * vr) >>> 15;
    endfunction

    // weight change of one block
    function weights_t run_block(int chan, int state, bit word_valid);
      longint pr[3], pi[3], qr, qi;
      longint gr[3][3], gi[3][3];
      longint er, ei, n[3], m10r, m10i, m20r, m20i, m21r, m21i;
      longint v0r, v0i, v1r, v1i, v2r, v2i, ar, ai, br, bi, dr, di;
      basis_t basis, earlier;
      weights_t delta;
      int pair_i[6] = '{0, 1, 2, 1, 2, 2};
      int pair_j[6] = '{0, 1, 2, 0, 0, 1};

      // correlation recursion over every entry
      for (int k = 0; k < 256; k++) begin
        basis = entry_basis(k);
        for (int b = 0; b < 3; b++) begin
          pr[b] = phi_re(basis, b);
          pi[b] = phi_im(basis, b);
        end
        for (int p = 0; p < 6; p++) begin
          qr = (pr[pair_i[p]] * pr[pair_j[p]] + pi[pair_i[p]] * pi[pair_j[p]]) >>> 12;
          qi = (pr[pair_i[p]] * pi[pair_j[p]] - pi[pair_i[p]] * pr[pair_j[p]]) >>> 12;
          if (p < 3) begin
            corr[chan][p] = forget(corr[chan][p], qr);
          end else begin
            corr[chan][3 + 2 * (p - 3)] = forget(corr[chan][3 + 2 * (p - 3)], qr);
            corr[chan][4 + 2 * (p - 3)] = forget(corr[chan][4 + 2 * (p - 3)], qi);
          end
        end
      end

      // gradient of the one state
      foreach (gr[b, t]) begin
        gr[b][t] = 0;
        gi[b][t] = 0;
      end
      if (word_valid) begin
        for (int k = 0; k < 256; k++) begin
          if (block_a[k][58:56] == 3'(state)) begin
            er = longint'($signed(block_b[k][45:32]));
            ei = longint'($signed(block_b[k][59:46]));
            for (int t = 0; t < taps; t++) begin
              if (k >= t) begin
                earlier = entry_basis(k - t);
                for (int b = 0; b < 3; b++) begin
                  gr[b][t] = sign_extend(gr[b][t] + er * phi_re(earlier, b) + ei * phi_im(earlier, b), 40);
                  gi[b][t] = sign_extend(gi[b][t] + ei * phi_re(earlier, b) - er * phi_im(earlier, b), 40);
                end
              end
            end
          end
        end
      end

      foreach (gradient_re[k]) begin
        gradient_re[k] = 0;
        gradient_im[k] = 0;
      end
      for (int t = 0; t < taps; t++) begin
        for (int b = 0; b < 3; b++) begin
          gradient_re[b * taps + t] = gr[b][t];
          gradient_im[b * taps + t] = gi[b][t];
        end
      end

      // decorrelating solve
      delta = '0;
      updated = word_valid && corr[chan][0] > 0 && corr[chan][1] > 0 && corr[chan][2] > 0;
      if (!updated) return delta;
      for (int b = 0; b < 3; b++) n[b] = floor_log2(corr[chan][b]);
      m10r = saturate(shift(corr[chan][3], 15 - n[0]), 18);
      m10i = saturate(shift(corr[chan][4], 15 - n[0]), 18);
      m20r = saturate(shift(corr[chan][5], 15 - n[0]), 18);
      m20i = saturate(shift(corr[chan][6], 15 - n[0]), 18);
      m21r = saturate(shift(corr[chan][7], 15 - n[1]), 18);
      m21i = saturate(shift(corr[chan][8], 15 - n[1]), 18);
      for (int t = 0; t < taps; t++) begin
        v0r = gr[0][t];
        v0i = gi[0][t];
        cm(m10r, m10i, v0r, v0i, ar, ai);
        v1r = saturate(gr[1][t] - ar, 40);
        v1i = saturate(gi[1][t] - ai, 40);
        cm(m20r, m20i, v0r, v0i, ar, ai);
        cm(m21r, m21i, v1r, v1i, br, bi);
        v2r = saturate(gr[2][t] - ar - br, 40);
        v2i = saturate(gi[2][t] - ai - bi, 40);
        dr = saturate(shift(v0r, 16 - n[0] - mu), 16);
        di = saturate(shift(v0i, 16 - n[0] - mu), 16);
        delta[32 * t +: 32] = {di[15:0], dr[15:0]};
        dr = saturate(shift(v1r, 16 - n[1] - mu), 16);
        di = saturate(shift(v1i, 16 - n[1] - mu), 16);
        delta[32 * (taps + t) +: 32] = {di[15:0], dr[15:0]};
        dr = saturate(shift(v2r, 16 - n[2] - mu), 16);
        di = saturate(shift(v2i, 16 - n[2] - mu), 16);
        delta[32 * (2 * taps + t) +: 32] = {di[15:0], dr[15:0]};
      end
      return delta;
    endfunction
  endclass

endpackage
