module cfg_xfer (
  input ring_clk,
  input ring_rst_n,
  input core_rst_ring_n,
  input [192:0] cfg_set,
  input cfg_apply,
  output cfg_busy,
  input clk,
  input rst_n,
  input ring_rst_core_n,
  input take_ok,
  output reg core_track,
  output reg [15:0] core_k_pos,
  output reg [15:0] core_k_vel,
  output reg [79:0] core_bq_x,
  output reg [79:0] core_bq_y
);

  localparam [15:0] DEFAULT_K_POS = 16'h2000;
  localparam [15:0] DEFAULT_K_VEL = 16'h0800;
  localparam [79:0] DEFAULT_BIQUAD = {16'h4000, 64'd0};

  wire ring_clear_n = ring_rst_n & core_rst_ring_n;
  wire core_clear_n = rst_n & ring_rst_core_n;

  reg request_q;
  reg acknowledge_q;
  wire request_seen;
  wire acknowledge_seen;

  // ring side, offered again after every core reset
  reg load_defaults_q;
  reg core_down_q;
  reg offer_q;
  reg [192:0] holding_q;

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      load_defaults_q <= 1'b1;
      core_down_q <= 1'b0;
      offer_q <= 1'b0;
    end else begin
      load_defaults_q <= 1'b0;
      core_down_q <= !core_rst_ring_n;
      if (core_down_q | cfg_apply) begin
        offer_q <= 1'b1;
      end else if (request_q & acknowledge_seen) begin
        offer_q <= 1'b0;
      end
    end
  end

  // no reset on the holding register, because a reset on either side must not change a set that the core is taking.
  // in the first cycle after a ring reset the ring registers still hold their defaults, and those are loaded.
  // the load waits for the reset to end, because the core may still take the old set during the reset.
  wire load_defaults = load_defaults_q & ring_rst_n;

  always @(posedge ring_clk) begin
    if (load_defaults | cfg_apply) begin
      holding_q <= cfg_set;
    end
  end

  always @(posedge ring_clk or negedge ring_clear_n) begin
    if (!ring_clear_n) begin
      request_q <= 1'b0;
    end else if (request_q) begin
      request_q <= !acknowledge_seen;
    end else begin
      request_q <= offer_q & !acknowledge_seen & !core_down_q;
    end
  end

  assign cfg_busy = offer_q | request_q | acknowledge_seen;

  sync_2ff u_sync_acknowledge (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(acknowledge_q),
    .q(acknowledge_seen)
  );

  // core side
  // the request synchronizer is cleared by the core reset only. a ring reset then cannot cut the take enable
  // during a capture, and the holding register stays unchanged until that reset has ended.
  sync_2ff u_sync_request (
    .clk(clk),
    .rst_n(rst_n),
    .d(request_q),
    .q(request_seen)
  );

  wire take = request_seen & !acknowledge_q & take_ok;

  always @(posedge clk or negedge core_clear_n) begin
    if (!core_clear_n) begin
      acknowledge_q <= 1'b0;
    end else if (acknowledge_q) begin
      acknowledge_q <= request_seen;
    end else begin
      acknowledge_q <= take;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_track <= 1'b0;
      core_k_pos <= DEFAULT_K_POS;
      core_k_vel <= DEFAULT_K_VEL;
      core_bq_x <= DEFAULT_BIQUAD;
      core_bq_y <= DEFAULT_BIQUAD;
    end else if (take) begin
      core_track <= holding_q[192];
      core_k_pos <= holding_q[191:176];
      core_k_vel <= holding_q[175:160];
      core_bq_x <= holding_q[159:80];
      core_bq_y <= holding_q[79:0];
    end
  end

endmodule
