module request_reset (
  input clk,
  input ring_clk,
  input rst_n,
  input ring_rst_n,
  input [192:0] cfg_set,
  input cfg_apply,
  input take_ok
);

  (* gclk *) wire global_clock;

  // resets as chert_ct makes them, test_mode low
  wire core_rst_n;
  wire ring_domain_rst_n;
  wire core_rst_ring_n;
  wire ring_rst_core_n;

  reset_sync u_rst_core (.clk(clk), .rst_n_in(rst_n), .test_mode(1'b0), .rst_n_out(core_rst_n));
  reset_sync u_rst_ring (.clk(ring_clk), .rst_n_in(ring_rst_n), .test_mode(1'b0), .rst_n_out(ring_domain_rst_n));
  reset_sync u_rst_core_in_ring (.clk(ring_clk), .rst_n_in(rst_n), .test_mode(1'b0), .rst_n_out(core_rst_ring_n));
  reset_sync u_rst_ring_in_core (.clk(clk), .rst_n_in(ring_rst_n), .test_mode(1'b0), .rst_n_out(ring_rst_core_n));

  wire cfg_busy_design;
  wire core_track_design;
  wire [15:0] core_k_pos_design;
  wire [15:0] core_k_vel_design;
  wire [79:0] core_bq_x_design;
  wire [79:0] core_bq_y_design;
  wire [192:0] holding_q_design;

  wire cfg_busy_mutant;
  wire core_track_mutant;
  wire [15:0] core_k_pos_mutant;
  wire [15:0] core_k_vel_mutant;
  wire [79:0] core_bq_x_mutant;
  wire [79:0] core_bq_y_mutant;
  wire [192:0] holding_q_mutant;

  // holding_q is a port here, added by expose in the script
  cfg_xfer u_design (
    .ring_clk(ring_clk), .ring_rst_n(ring_domain_rst_n), .core_rst_ring_n(core_rst_ring_n), .cfg_set(cfg_set),
    .cfg_apply(cfg_apply), .cfg_busy(cfg_busy_design), .clk(clk), .rst_n(core_rst_n),
    .ring_rst_core_n(ring_rst_core_n), .take_ok(take_ok), .core_track(core_track_design),
    .core_k_pos(core_k_pos_design), .core_k_vel(core_k_vel_design), .core_bq_x(core_bq_x_design),
    .core_bq_y(core_bq_y_design), .holding_q(holding_q_design)
  );

  cfg_xfer_mutant u_mutant (
    .ring_clk(ring_clk), .ring_rst_n(ring_domain_rst_n), .core_rst_ring_n(core_rst_ring_n), .cfg_set(cfg_set),
    .cfg_apply(cfg_apply), .cfg_busy(cfg_busy_mutant), .clk(clk), .rst_n(core_rst_n),
    .ring_rst_core_n(ring_rst_core_n), .take_ok(take_ok), .core_track(core_track_mutant),
    .core_k_pos(core_k_pos_mutant), .core_k_vel(core_k_vel_mutant), .core_bq_x(core_bq_x_mutant),
    .core_bq_y(core_bq_y_mutant), .holding_q(holding_q_mutant)
  );

  // clock edges as the solver sees them
  reg clk_past = 1'b0;
  reg ring_clk_past = 1'b0;
  reg clk_since_ring = 1'b1;
  reg initial_step = 1'b1;

  wire clk_rise = clk & !clk_past;
  wire ring_clk_rise = ring_clk & !ring_clk_past;

  always @(posedge global_clock) begin
    clk_past <= clk;
    ring_clk_past <= ring_clk;
    clk_since_ring <= ring_clk_rise ? 1'b0 : clk_since_ring | clk_rise;
    initial_step <= 1'b0;
  end

  always @(*) begin
    // both copies start from one state, with both reset pins low
    if (initial_step) begin
      assume (!rst_n & !ring_rst_n);
      assume (holding_q_design == holding_q_mutant);
    end

`ifdef CLOCK_RATIO
    // every ring_clk interval holds a clk edge, and an edge of both at once counts for the interval
    // that it ends
    if (ring_clk_rise) begin
      assume (clk_since_ring | clk_rise);
    end
`endif

    assert (cfg_busy_design == cfg_busy_mutant);
    assert (core_track_design == core_track_mutant);
    assert (core_k_pos_design == core_k_pos_mutant);
    assert (core_k_vel_design == core_k_vel_mutant);
    assert (core_bq_x_design == core_bq_x_mutant);
    assert (core_bq_y_design == core_bq_y_mutant);
  end

endmodule
