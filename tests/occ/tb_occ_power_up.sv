`timescale 1ps/1ps

module tb_occ_power_up;

  localparam realtime SCAN_HALF = 5000;
  localparam realtime PLL_START = 10000;
  localparam realtime RESET_START = 40000;
  localparam int RESET_CYCLES = 12;
  localparam int LOAD_CYCLES = 30;
  localparam int UNLOAD_CYCLES = 4;

  // power-up states of one controller, then each of them under occ_enable 01 and 10 with one and two pulses
  localparam int STATES = 8;
  localparam int SELECTS = 8;
  localparam int WAITS = 3;
  localparam int WAIT_VALUES [WAITS] = '{0, 3, 7};
  localparam int STARTS = STATES * SELECTS * WAITS;
  localparam int CASES = 4 * STARTS;

  `include "clock_periods.svh"

  logic clk_dp = 1'b0;
  logic clk_tx = 1'b0;
  logic clk_ring = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;

  // the PLLs start only after the power-up state is in place
  initial begin
    #(PLL_START);
    forever begin
      #(dp_low) clk_dp = 1'b1;
      #(dp_high) clk_dp = 1'b0;
    end
  end
  initial begin
    #(PLL_START);
    forever begin
      #(tx_low) clk_tx = 1'b1;
      #(tx_high) clk_tx = 1'b0;
    end
  end
  always #5000 clk_ring = ~clk_ring;

  typedef enum {POWER_UP, LOAD, CAPTURE, UNLOAD} phase_t;
  phase_t phase = POWER_UP;

  // the tester keeps scan_en low for 45 to 55 ns
  realtime scan_en_low_ns = 50.0;

  string domain_name [2] = '{"clk_dp", "clk_tx"};
  realtime pll_high [2] = '{dp_high, tx_high};
  realtime pll_period [2] = '{dp_high + dp_low, tx_high + tx_low};

  realtime scan_rise_time = 0;
  int scan_rises [4] = '{0, 0, 0, 0};
  int rises [CASES][2][4];
  realtime rise_time [CASES][2];
  int errors [CASES];
  string first_error [CASES];
  string start_label [CASES];

  task automatic fail(input int index, input string message);
    if (errors[index] == 0) first_error[index] = message;
    errors[index]++;
  endtask

  for (genvar k = 0; k < CASES; k++) begin : g_case
    localparam int START = k % STARTS;
    localparam int SETUP = k / STARTS;
    localparam int DOMAIN = SETUP % 2;
    localparam int PULSES = 1 + SETUP / 2;
    localparam logic [2:0] STATE = START % STATES;
    localparam logic [2:0] SELECT = (START / STATES) % SELECTS;
    localparam logic [2:0] WAIT_COUNT = WAIT_VALUES[START / (STATES * SELECTS)];
    localparam logic [1:0] SYNCHRONIZER = (STATE + SELECT + START / (STATES * SELECTS)) % 4;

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
      .rst_dp_n      (rst_n),
      .rst_tx_n      (rst_n),
      .rst_ring_n    (rst_n),
      .rx_valid      (1'b0),
      .rx_chan       (2'd0),
      .rx_i          (14'd0),
      .rx_q          (14'd0),
      .out_valid     (out_valid),
      .out_chan      (out_chan),
      .out_i         (out_i),
      .out_q         (out_q),
      .tx_valid      (1'b0),
      .tx_chan       (2'd0),
      .tx_occ        (3'd0),
      .tx_i          (12'd0),
      .tx_q          (12'd0),
      .ring_in_valid (ring_in_valid),
      .ring_in_data  (ring_in_data),
      .ring_out_valid(ring_out_valid),
      .ring_out_data (ring_out_data),
      .scan_en       (scan_en),
      .scan_in       (8'd0),
      .scan_out      (scan_out),
      .test_mode     (1'b1),
      .occ_enable    (2'b01 << DOMAIN),
      .occ_two_pulses(PULSES == 2)
    );

    // power-up state of both controllers
    initial begin
      force dut.u_occ_dp.state = dut.u_occ_dp.state.first().next(STATE);
      force dut.u_occ_dp.select_scan = SELECT[2];
      force dut.u_occ_dp.select_pll = SELECT[1];
      force dut.u_occ_dp.gate_enable = SELECT[0];
      force dut.u_occ_dp.wait_count = WAIT_COUNT;
      force dut.u_occ_dp.u_sync.stage1 = SYNCHRONIZER[1];
      force dut.u_occ_dp.u_sync.q = SYNCHRONIZER[0];
      force dut.u_occ_tx.state = dut.u_occ_tx.state.first().next(STATE);
      force dut.u_occ_tx.select_scan = SELECT[2];
      force dut.u_occ_tx.select_pll = SELECT[1];
      force dut.u_occ_tx.gate_enable = SELECT[0];
      force dut.u_occ_tx.wait_count = WAIT_COUNT;
      force dut.u_occ_tx.u_sync.stage1 = SYNCHRONIZER[1];
      force dut.u_occ_tx.u_sync.q = SYNCHRONIZER[0];
      #1000;
      start_label[k] = $sformatf("occ_enable %b, %0d pulse(s), from %s select_scan %b select_pll %b gate_enable %b",
                                 2'b01 << DOMAIN, PULSES, dut.u_occ_dp.state.name(), SELECT[2], SELECT[1], SELECT[0]);
      start_label[k] = {start_label[k], $sformatf(" wait_count %0d synchronizer %b", WAIT_COUNT, SYNCHRONIZER)};
      release dut.u_occ_dp.state;
      release dut.u_occ_dp.select_scan;
      release dut.u_occ_dp.select_pll;
      release dut.u_occ_dp.gate_enable;
      release dut.u_occ_dp.wait_count;
      release dut.u_occ_dp.u_sync.stage1;
      release dut.u_occ_dp.u_sync.q;
      release dut.u_occ_tx.state;
      release dut.u_occ_tx.select_scan;
      release dut.u_occ_tx.select_pll;
      release dut.u_occ_tx.gate_enable;
      release dut.u_occ_tx.wait_count;
      release dut.u_occ_tx.u_sync.stage1;
      release dut.u_occ_tx.u_sync.q;
    end

    // domain clocks after the controllers
    wire domain_clock [2];
    assign domain_clock[0] = dut.dp_clock;
    assign domain_clock[1] = dut.tx_clock;

    for (genvar d = 0; d < 2; d++) begin : g_domain
      always @(domain_clock[d]) begin
        if (phase != POWER_UP && $isunknown(domain_clock[d])) begin
          fail(k, $sformatf("%s unknown in %s", domain_name[d], phase.name()));
        end
      end

      always @(posedge domain_clock[d]) begin
        if ((phase == LOAD || phase == UNLOAD) && !(scan_clk === 1'b1 && near($realtime, scan_rise_time))) begin
          fail(k, $sformatf("%s rose at %s ps in %s, not with scan_clk", domain_name[d], ps($realtime), phase.name()));
        end
        if (phase == CAPTURE && rises[k][d][CAPTURE] > 0 && !near($realtime - rise_time[k][d], pll_period[d])) begin
          fail(k, $sformatf("%s capture pulses %s ps apart, not at full rate", domain_name[d],
                            ps($realtime - rise_time[k][d])));
        end
        rise_time[k][d] = $realtime;
        rises[k][d][phase]++;
      end

      always @(negedge domain_clock[d]) begin
        realtime width;
        realtime expected;
        width = $realtime - rise_time[k][d];
        expected = phase == CAPTURE ? pll_high[d] : SCAN_HALF;
        if (phase != POWER_UP && !near(width, expected)) begin
          fail(k, $sformatf("%s pulse %s ps wide in %s, expected %s ps", domain_name[d], ps(width), phase.name(),
                            ps(expected)));
        end
      end
    end
  end

  task automatic scan_pulse();
    scan_rise_time = $realtime;
    scan_rises[phase]++;
    scan_clk = 1'b1;
    #(SCAN_HALF);
    scan_clk = 1'b0;
    #(SCAN_HALF);
  endtask

  // three ring writes in the load: CTRL, PAIR_DEPTH and TX_CTRL
  function automatic logic [32:0] ring_word(input int cycle);
    case (cycle)
      4: return {1'b1, 8'h41, 1'b0, 1'b1, 2'b00, 4'h0, 16'h0001};
      5: return {1'b1, 32'h0000_0001};
      12: return {1'b1, 8'h41, 1'b0, 1'b1, 2'b00, 4'h0, 16'h0002};
      13: return {1'b1, 32'h0000_0020};
      20: return {1'b1, 8'h41, 1'b0, 1'b1, 2'b00, 4'h0, 16'h0004};
      21: return {1'b1, 32'h0000_0001};
      default: return '0;
    endcase
  endfunction

  initial begin
    int failed;
    int failed_by_setup [4];
    int power_up_pulses;
    int shown;
    int limit;

    check_periods("occ power-up");
    void'($value$plusargs("scan_en_low_ns=%f", scan_en_low_ns));

    #(RESET_START);
    phase = LOAD;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) begin
      scan_pulse();
    end
    rst_n = 1'b1;
    for (int cycle = 0; cycle < LOAD_CYCLES; cycle++) begin
      {ring_in_valid, ring_in_data} = ring_word(cycle);
      scan_pulse();
    end
    {ring_in_valid, ring_in_data} = '0;

    // capture with scan_clk held low
    #(SCAN_HALF);
    phase = CAPTURE;
    scan_en = 1'b0;
    #(1000.0 * scan_en_low_ns);
    scan_en = 1'b1;
    #2000;
    phase = UNLOAD;
    repeat (UNLOAD_CYCLES) begin
      scan_pulse();
    end

    failed = 0;
    failed_by_setup = '{0, 0, 0, 0};
    power_up_pulses = 0;
    for (int k = 0; k < CASES; k++) begin
      for (int d = 0; d < 2; d++) begin
        int expected;
        expected = d == (k / STARTS) % 2 ? 1 + k / STARTS / 2 : 0;
        if (rises[k][d][LOAD] != scan_rises[LOAD]) begin
          fail(k, $sformatf("%s pulsed %0d times in %0d load cycles", domain_name[d], rises[k][d][LOAD],
                            scan_rises[LOAD]));
        end
        if (rises[k][d][CAPTURE] != expected) begin
          fail(k, $sformatf("%s got %0d capture pulses, expected %0d", domain_name[d], rises[k][d][CAPTURE], expected));
        end
        if (rises[k][d][UNLOAD] != scan_rises[UNLOAD]) begin
          fail(k, $sformatf("%s pulsed %0d times in %0d unload cycles", domain_name[d], rises[k][d][UNLOAD],
                            scan_rises[UNLOAD]));
        end
        if (rises[k][d][POWER_UP] > 0) power_up_pulses++;
      end
      if (errors[k] > 0) begin
        failed++;
        failed_by_setup[k / STARTS]++;
      end
    end

    // pulses before the first shift are only counted, because the load overwrites what they clock in
    $display("NOTE %0d of %0d domain clocks pulsed between the start of the PLLs and the first shift", power_up_pulses,
             2 * CASES);

    if (!$value$plusargs("show=%d", limit)) limit = 40;
    shown = 0;
    for (int k = 0; k < CASES && shown < limit; k++) begin
      if (errors[k] > 0) begin
        $display("FAIL %s: %s (%0d errors; pulses in load, capture and unload: clk_dp %0d %0d %0d, clk_tx %0d %0d %0d)",
                 start_label[k], first_error[k], errors[k], rises[k][0][LOAD], rises[k][0][CAPTURE],
                 rises[k][0][UNLOAD], rises[k][1][LOAD], rises[k][1][CAPTURE], rises[k][1][UNLOAD]);
        shown++;
      end
    end
    for (int setup = 0; setup < 4; setup++) begin
      $display("occ_enable %b, %0d pulse(s): %0d of %0d power-up states failed", 2'b01 << (setup % 2), 1 + setup / 2,
               failed_by_setup[setup], STARTS);
    end

    if (failed == 0) begin
      $display("PASS occ power-up: %0d power-up states in test mode, scan_en low %0.1f ns, first shift and capture",
               CASES, scan_en_low_ns);
    end else begin
      $display("FAIL occ power-up: %0d of %0d power-up states failed", failed, CASES);
      $fatal(1, "occ power-up simulation failed");
    end
    $finish;
  end

endmodule
