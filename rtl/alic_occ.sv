module alic_occ (
  input  logic pll_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic enable,
  input  logic two_pulses,
  output logic clk_out
);

  typedef enum logic [2:0] {
    SHIFT,
    WAIT,
    SELECT,
    OPEN,
    PULSE,
    CLOSE,
    RETURN,
    CAPTURED
  } occ_state_t;

  occ_state_t state;
  logic [2:0] wait_count;
  logic       scan_en_seen;
  logic       select_scan;
  logic       select_pll;
  logic       gate_enable;
  logic       gated_pll;

  alic_sync u_sync (
    .clk(pll_clk),
    .d  (scan_en),
    .q  (scan_en_seen)
  );

  // capture pulse sequence
  // the sequence arms only after scan_en has been seen high, so entering test mode never starts a capture
  // the selects move only while the gate is closed and the tester holds scan_clk low, so both mux
  // inputs are low whenever a select changes
  always_ff @(posedge pll_clk) begin
    if (!test_mode) begin
      state <= CAPTURED;
      wait_count <= 3'd0;
      select_scan <= 1'b1;
      select_pll <= 1'b0;
      gate_enable <= 1'b0;
    end else begin
      case (state)
        SHIFT: begin
          wait_count <= 3'd7;
          if (enable && !scan_en_seen) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd0) begin
            select_scan <= 1'b0;
            state <= SELECT;
          end
        end
        SELECT: begin
          select_pll <= 1'b1;
          state <= OPEN;
        end
        OPEN: begin
          gate_enable <= 1'b1;
          state <= two_pulses ? PULSE : CLOSE;
        end
        PULSE: begin
          state <= CLOSE;
        end
        CLOSE: begin
          gate_enable <= 1'b0;
          state <= RETURN;
        end
        RETURN: begin
          select_pll <= 1'b0;
          state <= CAPTURED;
        end
        CAPTURED: begin
          select_scan <= 1'b1;
          if (scan_en_seen) begin
            state <= SHIFT;
          end
        end
      endcase
    end
  end

  // functional mode holds the gate open on the PLL clock through the same two cells
  alic_clock_gate u_gate (
    .clk        (pll_clk),
    .enable     (gate_enable || !test_mode),
    .test_enable(1'b0),
    .gated_clk  (gated_pll)
  );

  alic_clock_mux u_mux (
    .clk_a   (gated_pll),
    .select_a(select_pll || !test_mode),
    .clk_b   (scan_clk),
    .select_b(select_scan && test_mode),
    .clk_out (clk_out)
  );

endmodule
