module alic_command_sequencer #(
  parameter int TAPS = 2,
  parameter int WORDS = (3 * TAPS > 4) ? 3 * TAPS : 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    start,
  input  logic [1:0]              kind,
  output logic                    done,
  output logic [32*WORDS-1:0]     result,
  output logic                    refused,
  input  logic                    eng_busy,
  output logic                    eng_cmd,
  output logic                    rng_wm_req,
  input  logic                    rng_wm_ack,
  input  logic [16*3*TAPS-1:0]    rng_wm_rre,
  input  logic [16*3*TAPS-1:0]    rng_wm_rim,
  output logic                    rng_cap_req,
  input  logic                    rng_cap_ack,
  input  logic                    rng_cap_refused,
  input  logic [63:0]             rng_cap_a,
  input  logic [63:0]             rng_cap_b
);

  localparam logic [1:0] KIND_ENGINE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd2;
  localparam logic [1:0] KIND_CAPTURE = 2'd3;

  logic engine_answer;

  assign done = engine_answer || rng_wm_ack || rng_cap_ack;

  // engine command
  always_ff @(posedge clk) begin
    if (rst) begin
      eng_cmd <= 1'b0;
      engine_answer <= 1'b0;
    end else begin
      eng_cmd <= start && kind == KIND_ENGINE && !eng_busy;
      engine_answer <= start && kind == KIND_ENGINE;
    end
  end

  // weight memory and capture requests
  always_ff @(posedge clk) begin
    if (rst) begin
      rng_wm_req <= 1'b0;
      rng_cap_req <= 1'b0;
    end else begin
      if (rng_wm_ack) begin
        rng_wm_req <= 1'b0;
      end else if (start && (kind == KIND_READ || kind == KIND_WRITE)) begin
        rng_wm_req <= 1'b1;
      end
      if (rng_cap_ack) begin
        rng_cap_req <= 1'b0;
      end else if (start && kind == KIND_CAPTURE) begin
        rng_cap_req <= 1'b1;
      end
    end
  end

  // result held for the ring
  always_ff @(posedge clk) begin
    if (start && kind == KIND_ENGINE) begin
      refused <= eng_busy;
    end
    if (rng_cap_ack) begin
      refused <= rng_cap_refused;
      result[127:0] <= {rng_cap_b, rng_cap_a};
    end
    if (rng_wm_ack) begin
      refused <= 1'b0;
      for (int k = 0; k < 3 * TAPS; k++) begin
        result[32*k+:32] <= {rng_wm_rim[16*k+:16], rng_wm_rre[16*k+:16]};
      end
    end
  end

endmodule
