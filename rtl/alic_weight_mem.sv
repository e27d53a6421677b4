module alic_weight_mem #(
  parameter int TAPS = 2
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                p1_paired,
  input  logic [1:0]          p1_chan,
  input  logic [2:0]          p1_occ,
  input  logic                invalidate_all,
  output logic [48*TAPS-1:0]  w2_re,
  output logic [48*TAPS-1:0]  w2_im,
  output logic                w2_valid,
  input  logic                rng_wm_req,
  input  logic                rng_wm_write,
  input  logic [4:0]          rng_wm_addr,
  input  logic [48*TAPS-1:0]  rng_wm_wre,
  input  logic [48*TAPS-1:0]  rng_wm_wim,
  output logic                rng_wm_ack,
  output logic [48*TAPS-1:0]  rng_wm_rre,
  output logic [48*TAPS-1:0]  rng_wm_rim,
  input  logic                eng_wm_req,
  input  logic                eng_wm_write,
  input  logic [4:0]          eng_wm_addr,
  input  logic [48*TAPS-1:0]  eng_wm_wre,
  input  logic [48*TAPS-1:0]  eng_wm_wim,
  output logic                eng_wm_ack,
  output logic [48*TAPS-1:0]  eng_wm_rre,
  output logic [48*TAPS-1:0]  eng_wm_rim,
  output logic                eng_wm_rvalid,
  output logic                eng_wm_dropped,
  output logic [31:0]         wvalid
);

  localparam int WIDTH = 48 * TAPS;

  // slot arbitration, masking a request in its ack cycle where it is still asserted
  logic filter_read;
  logic ring_grant;
  logic engine_grant;
  logic engine_drop;

  assign filter_read = p1_paired;
  assign ring_grant = !rst && !filter_read && rng_wm_req && !rng_wm_ack;
  assign engine_grant = !rst && !filter_read && eng_wm_req && !eng_wm_ack && !(rng_wm_req && !rng_wm_ack);

  // engine write-back dropped after a ring commit to its word
  logic [4:0] tracked_addr;
  logic       tracked_hit;

  assign engine_drop = eng_wm_write && tracked_hit && (eng_wm_addr == tracked_addr);

  always_ff @(posedge clk) begin
    if (engine_grant && !eng_wm_write) begin
      tracked_addr <= eng_wm_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tracked_hit <= 1'b0;
    end else if (engine_grant && !eng_wm_write) begin
      tracked_hit <= 1'b0;
    end else if (ring_grant && rng_wm_write && rng_wm_addr == tracked_addr) begin
      tracked_hit <= 1'b1;
    end
  end

  // macro ports
  logic             enable;
  logic             write;
  logic [4:0]       address;
  logic [WIDTH-1:0] write_re;
  logic [WIDTH-1:0] write_im;
  logic [WIDTH-1:0] read_re;
  logic [WIDTH-1:0] read_im;

  assign enable = filter_read || ring_grant || (engine_grant && !engine_drop);
  assign write = ring_grant ? rng_wm_write : (engine_grant && eng_wm_write);
  assign address = filter_read ? {p1_chan, p1_occ} : (ring_grant ? rng_wm_addr : eng_wm_addr);
  assign write_re = ring_grant ? rng_wm_wre : eng_wm_wre;
  assign write_im = ring_grant ? rng_wm_wim : eng_wm_wim;

  alic_ram_weight #(.WIDTH(WIDTH)) u_ram_re (
    .clk       (clk),
    .enable    (enable),
    .write     (write),
    .address   (address),
    .write_data(write_re),
    .read_data (read_re)
  );

  alic_ram_weight #(.WIDTH(WIDTH)) u_ram_im (
    .clk       (clk),
    .enable    (enable),
    .write     (write),
    .address   (address),
    .write_data(write_im),
    .read_data (read_im)
  );

  assign w2_re = read_re;
  assign w2_im = read_im;
  assign rng_wm_rre = read_re;
  assign rng_wm_rim = read_im;
  assign eng_wm_rre = read_re;
  assign eng_wm_rim = read_im;

  // acks one cycle after the access, when read data is at the macro outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      rng_wm_ack <= 1'b0;
      eng_wm_ack <= 1'b0;
    end else begin
      rng_wm_ack <= ring_grant;
      eng_wm_ack <= engine_grant;
    end
  end

  always_ff @(posedge clk) begin
    eng_wm_rvalid <= wvalid[eng_wm_addr];
    eng_wm_dropped <= engine_drop;
  end

  // valid bits, a commit in the cycle of an invalidation wins
  always_ff @(posedge clk) begin
    if (rst) begin
      wvalid <= '0;
    end else begin
      if (invalidate_all) begin
        wvalid <= '0;
      end
      if (ring_grant && rng_wm_write) begin
        wvalid[rng_wm_addr] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    w2_valid <= wvalid[{p1_chan, p1_occ}];
  end

endmodule
