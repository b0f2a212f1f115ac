module chert_ct #(
  parameter LANES = 15
) (
  input clk,
  input rst_n,
  input [63:0] cam_data,
  input cam_valid,
  input cam_sof,
  input cam_eol,
  output cam_ready,
  output [15:0] mir_tip,
  output [15:0] mir_tilt,
  output mir_valid,
  output sts_ref_valid,
  output sts_tracking,
  output sts_edge,
  output sts_error,
  input ring_clk,
  input ring_rst_n,
  input ring_in_valid,
  input ring_in_sop,
  input [7:0] ring_in_data,
  output ring_out_valid,
  output ring_out_sop,
  output [7:0] ring_out_data,
  input scan_en,
  input test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input [8:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [8:0] scan_out
);

  // the window, the reference broadcast and the pass timing are built for 15 lanes
  generate
    if (LANES != 15) begin : unsupported_lane_count
      chert_ct_supports_15_lanes_only u_lane_count_check ();
    end
  endgenerate

  wire core_rst_n;
  wire ring_domain_rst_n;
  wire core_rst_ring_n;
  wire ring_rst_core_n;

  wire memory_clk;
  wire array_clk;
  wire score_clk;
  wire filter_clk;

  wire camera_awake;
  wire claim_search;
  wire claim_copy;
  wire claim_buffer;
  wire word_write;
  wire word_buffer;
  wire word_odd;
  wire [8:0] word_address;
  wire [63:0] word_data;
  wire frame_dropped;
  wire [15:0] drop_count;

  wire b0_even_write;
  wire b0_odd_write;
  wire b1_even_write;
  wire b1_odd_write;
  wire [8:0] b0_even_address;
  wire [8:0] b0_odd_address;
  wire [8:0] b1_even_address;
  wire [8:0] b1_odd_address;
  wire [63:0] live_write_data;
  wire [63:0] live_b0_even_data;
  wire [63:0] live_b0_odd_data;
  wire [63:0] live_b1_even_data;
  wire [63:0] live_b1_odd_data;

  wire capture_pending;
  wire reference_valid;
  wire restart;
  wire correlator_free;
  wire scoring;
  wire copying;
  wire memory_busy;
  wire array_busy;
  wire [7:0] centre_x;
  wire [7:0] centre_y;
  wire live_read_b0;
  wire live_read_b1;
  wire [8:0] live_read_address;
  wire reference_read;
  wire reference_write_even;
  wire reference_write_odd;
  wire [7:0] reference_address;
  wire [63:0] reference_write_data;
  wire [63:0] reference_even_data;
  wire [63:0] reference_odd_data;
  wire read_buffer;
  wire [3:0] window_shift;
  wire accumulate_tag;
  wire first_tag;
  wire last_tag;

  wire [239:0] window;
  wire [383:0] reference_broadcast;
  wire difference_enable_early;
  wire sum_enable_early;
  wire accumulate_early;
  wire clear_early;
  wire load_score_early;
  wire load_score;
  wire [20*LANES-1:0] lane_scores;

  wire search_done;
  wire [7:0] minimum_index;
  wire [19:0] minimum_score;
  wire [3:0] minimum_column;
  wire [3:0] minimum_row;
  wire score_busy;
  wire score_memory_read;
  wire score_memory_write;
  wire [7:0] score_memory_address;
  wire [31:0] score_memory_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [31:0] score_memory_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  wire fit_read;
  wire [7:0] fit_read_index;
  wire fit_done;
  wire [15:0] measurement_x;
  wire [15:0] measurement_y;
  wire edge_found;
  wire [7:0] result_index;
  wire [19:0] result_score;
  wire fit_busy;

  wire prediction_valid;
  wire [7:0] prediction_x;
  wire [7:0] prediction_y;
  wire command_valid;
  wire [15:0] command_x;
  wire [15:0] command_y;
  wire filter_busy;

  wire track;
  wire [15:0] k_pos;
  wire [15:0] k_vel;
  wire [79:0] biquad_x;
  wire [79:0] biquad_y;
  wire [192:0] cfg_set;
  wire cfg_apply;
  wire cfg_busy;
  wire acc_req;
  wire [1:0] acc_kind;
  wire [7:0] acc_addr;
  wire [15:0] acc_wdata;
  wire acc_busy;
  wire res_valid;
  wire [7:0] res_code;
  wire [23:0] res_data;
  wire capture_command;
  wire clear_error_command;
  wire score_rd_req;
  wire [7:0] score_rd_index;
  wire score_rd_done;
  wire score_rd_refused;
  wire [19:0] score_rd_data;

  reg memory_enable_q;
  reg array_enable_q;
  reg score_enable_q;
  reg filter_enable_q;

  reg [15:0] mir_tip_q;
  reg [15:0] mir_tilt_q;
  reg mir_valid_q;
  reg sts_ref_valid_q;
  reg sts_tracking_q;
  reg sts_edge_q;
  reg sts_error_q;
  reg [15:0] frame_count_q;
  reg [1:0] pending_commands_q;

  // resets
  reset_sync u_rst_core (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_rst_ring (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_domain_rst_n)
  );

  reset_sync u_rst_core_in_ring (
    .clk(ring_clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_ring_n)
  );

  reset_sync u_rst_ring_in_core (
    .clk(clk),
    .rst_n_in(ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_rst_core_n)
  );

  // coarse clock gates
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      memory_enable_q <= 1'b0;
      array_enable_q <= 1'b0;
      score_enable_q <= 1'b0;
      filter_enable_q <= 1'b0;
    end else begin
      memory_enable_q <= camera_awake | memory_busy;
      array_enable_q <= array_busy;
      score_enable_q <= scoring | score_rd_req | score_busy | fit_busy;
      filter_enable_q <= fit_busy | filter_busy;
    end
  end

  clock_gate u_cg_memory (
    .clk(clk),
    .enable(memory_enable_q),
    .scan_en(scan_en),
    .gclk(memory_clk)
  );

  clock_gate u_cg_array (
    .clk(clk),
    .enable(array_enable_q),
    .scan_en(scan_en),
    .gclk(array_clk)
  );

  clock_gate u_cg_score (
    .clk(clk),
    .enable(score_enable_q),
    .scan_en(scan_en),
    .gclk(score_clk)
  );

  clock_gate u_cg_filter (
    .clk(clk),
    .enable(filter_enable_q),
    .scan_en(scan_en),
    .gclk(filter_clk)
  );

  // camera and frame buffers
  cam_if u_cam_if (
    .clk(clk),
    .rst_n(core_rst_n),
    .cam_data(cam_data),
    .cam_valid(cam_valid),
    .cam_sof(cam_sof),
    .cam_eol(cam_eol),
    .cam_ready(cam_ready),
    .memory_busy(memory_busy),
    .capture_pending(capture_pending),
    .track(track),
    .reference_valid(reference_valid),
    .correlator_free(correlator_free),
    .camera_awake(camera_awake),
    .claim_search(claim_search),
    .claim_copy(claim_copy),
    .claim_buffer(claim_buffer),
    .word_write(word_write),
    .word_buffer(word_buffer),
    .word_odd(word_odd),
    .word_address(word_address),
    .word_data(word_data),
    .frame_dropped(frame_dropped),
    .drop_count(drop_count)
  );

  frame_writer u_frame_writer (
    .clk(memory_clk),
    .rst_n(core_rst_n),
    .word_write(word_write),
    .word_buffer(word_buffer),
    .word_odd(word_odd),
    .word_address(word_address),
    .word_data(word_data),
    .read_address(live_read_address),
    .b0_even_write(b0_even_write),
    .b0_odd_write(b0_odd_write),
    .b1_even_write(b1_even_write),
    .b1_odd_write(b1_odd_write),
    .b0_even_address(b0_even_address),
    .b0_odd_address(b0_odd_address),
    .b1_even_address(b1_even_address),
    .b1_odd_address(b1_odd_address),
    .write_data(live_write_data)
  );

  sram_512x64 u_live_b0_even (
    .clk(memory_clk),
    .read_enable(live_read_b0),
    .write_enable(b0_even_write),
    .address(b0_even_address),
    .write_data(live_write_data),
    .read_data(live_b0_even_data)
  );

  sram_512x64 u_live_b0_odd (
    .clk(memory_clk),
    .read_enable(live_read_b0),
    .write_enable(b0_odd_write),
    .address(b0_odd_address),
    .write_data(live_write_data),
    .read_data(live_b0_odd_data)
  );

  sram_512x64 u_live_b1_even (
    .clk(memory_clk),
    .read_enable(live_read_b1),
    .write_enable(b1_even_write),
    .address(b1_even_address),
    .write_data(live_write_data),
    .read_data(live_b1_even_data)
  );

  sram_512x64 u_live_b1_odd (
    .clk(memory_clk),
    .read_enable(live_read_b1),
    .write_enable(b1_odd_write),
    .address(b1_odd_address),
    .write_data(live_write_data),
    .read_data(live_b1_odd_data)
  );

  // sequencer and reference
  corr_seq u_corr_seq (
    .clk(clk),
    .rst_n(core_rst_n),
    .claim_search(claim_search),
    .claim_copy(claim_copy),
    .claim_buffer(claim_buffer),
    .capture_command(capture_command),
    .fit_done(fit_done),
    .prediction_valid(prediction_valid),
    .prediction_x(prediction_x),
    .prediction_y(prediction_y),
    .live_b0_even(live_b0_even_data),
    .live_b0_odd(live_b0_odd_data),
    .live_b1_even(live_b1_even_data),
    .live_b1_odd(live_b1_odd_data),
    .capture_pending(capture_pending),
    .reference_valid(reference_valid),
    .restart(restart),
    .correlator_free(correlator_free),
    .scoring(scoring),
    .copying(copying),
    .memory_busy(memory_busy),
    .array_busy(array_busy),
    .centre_x(centre_x),
    .centre_y(centre_y),
    .live_read_b0(live_read_b0),
    .live_read_b1(live_read_b1),
    .live_address(live_read_address),
    .reference_read(reference_read),
    .reference_write_even(reference_write_even),
    .reference_write_odd(reference_write_odd),
    .reference_address(reference_address),
    .reference_write_data(reference_write_data),
    .read_buffer(read_buffer),
    .window_shift(window_shift),
    .accumulate_tag(accumulate_tag),
    .first_tag(first_tag),
    .last_tag(last_tag)
  );

  sram_256x64 u_ref_even (
    .clk(memory_clk),
    .read_enable(reference_read),
    .write_enable(reference_write_even),
    .address(reference_address),
    .write_data(reference_write_data),
    .read_data(reference_even_data)
  );

  sram_256x64 u_ref_odd (
    .clk(memory_clk),
    .read_enable(reference_read),
    .write_enable(reference_write_odd),
    .address(reference_address),
    .write_data(reference_write_data),
    .read_data(reference_odd_data)
  );

  // correlator array
  rotator u_rotator (
    .clk(array_clk),
    .rst_n(core_rst_n),
    .read_buffer(read_buffer),
    .window_shift(window_shift),
    .live_b0_even(live_b0_even_data),
    .live_b0_odd(live_b0_odd_data),
    .live_b1_even(live_b1_even_data),
    .live_b1_odd(live_b1_odd_data),
    .reference_even(reference_even_data),
    .reference_odd(reference_odd_data),
    .accumulate_tag(accumulate_tag),
    .first_tag(first_tag),
    .last_tag(last_tag),
    .window(window),
    .reference_broadcast(reference_broadcast),
    .difference_enable_early(difference_enable_early),
    .sum_enable_early(sum_enable_early),
    .accumulate_early(accumulate_early),
    .clear_early(clear_early),
    .load_score_early(load_score_early),
    .load_score(load_score)
  );

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
      corr_lane u_lane (
        .clk(array_clk),
        .rst_n(core_rst_n),
        .window_pixels(window[8*lane +: 128]),
        .reference_pixels(reference_broadcast[128*(lane/5) +: 128]),
        .difference_enable_early(difference_enable_early),
        .sum_enable_early(sum_enable_early),
        .accumulate_early(accumulate_early),
        .clear_early(clear_early),
        .load_score_early(load_score_early),
        .score(lane_scores[20*lane +: 20])
      );
    end
  endgenerate

  // scores and fit
  score_unit u_score_unit (
    .clk(score_clk),
    .rst_n(core_rst_n),
    .scores_loaded(load_score),
    .lane_scores(lane_scores),
    .scoring(scoring),
    .score_rd_req(score_rd_req),
    .score_rd_index(score_rd_index),
    .score_rd_done(score_rd_done),
    .score_rd_refused(score_rd_refused),
    .score_rd_data(score_rd_data),
    .fit_read(fit_read),
    .fit_read_index(fit_read_index),
    .search_done(search_done),
    .minimum_index(minimum_index),
    .minimum_score(minimum_score),
    .minimum_column(minimum_column),
    .minimum_row(minimum_row),
    .busy(score_busy),
    .memory_read(score_memory_read),
    .memory_write(score_memory_write),
    .memory_address(score_memory_address),
    .memory_write_data(score_memory_write_data),
    .memory_read_data(score_memory_read_data[19:0])
  );

  sram_256x32 u_score (
    .clk(score_clk),
    .read_enable(score_memory_read),
    .write_enable(score_memory_write),
    .address(score_memory_address),
    .write_data(score_memory_write_data),
    .read_data(score_memory_read_data)
  );

  subpix_fit u_subpix_fit (
    .clk(score_clk),
    .rst_n(core_rst_n),
    .start(search_done),
    .minimum_index(minimum_index),
    .minimum_score(minimum_score),
    .minimum_column(minimum_column),
    .minimum_row(minimum_row),
    .centre_x(centre_x),
    .centre_y(centre_y),
    .read(fit_read),
    .read_index(fit_read_index),
    .read_data(score_memory_read_data[19:0]),
    .done(fit_done),
    .measurement_x(measurement_x),
    .measurement_y(measurement_y),
    .edge_found(edge_found),
    .result_index(result_index),
    .result_score(result_score),
    .busy(fit_busy)
  );

  // predictor and controllers
  filter_unit u_filter_unit (
    .clk(filter_clk),
    .rst_n(core_rst_n),
    .start(fit_done),
    .restart(restart),
    .meas_x(measurement_x),
    .meas_y(measurement_y),
    .k_pos(k_pos),
    .k_vel(k_vel),
    .bq_x(biquad_x),
    .bq_y(biquad_y),
    .pred_valid(prediction_valid),
    .pred_x(prediction_x),
    .pred_y(prediction_y),
    .cmd_valid(command_valid),
    .cmd_x(command_x),
    .cmd_y(command_y),
    .busy(filter_busy)
  );

  // register ring and crossings
  ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_domain_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_sop(ring_in_sop),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop(ring_out_sop),
    .ring_out_data(ring_out_data),
    .cfg_set(cfg_set),
    .cfg_apply(cfg_apply),
    .cfg_busy(cfg_busy),
    .acc_req(acc_req),
    .acc_kind(acc_kind),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_busy(acc_busy),
    .res_valid(res_valid),
    .res_code(res_code),
    .res_data(res_data)
  );

  cfg_xfer u_cfg_xfer (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_domain_rst_n),
    .core_rst_ring_n(core_rst_ring_n),
    .cfg_set(cfg_set),
    .cfg_apply(cfg_apply),
    .cfg_busy(cfg_busy),
    .clk(clk),
    .rst_n(core_rst_n),
    .ring_rst_core_n(ring_rst_core_n),
    .take_ok(~filter_busy & ~fit_done),
    .core_track(track),
    .core_k_pos(k_pos),
    .core_k_vel(k_vel),
    .core_bq_x(biquad_x),
    .core_bq_y(biquad_y)
  );

  sts_xfer u_sts_xfer (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_domain_rst_n),
    .core_rst_ring_n(core_rst_ring_n),
    .acc_req(acc_req),
    .acc_kind(acc_kind),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_busy(acc_busy),
    .res_valid(res_valid),
    .res_code(res_code),
    .res_data(res_data),
    .clk(clk),
    .rst_n(core_rst_n),
    .ring_rst_core_n(ring_rst_core_n),
    .st_ref_valid(sts_ref_valid_q),
    .st_tracking(sts_tracking_q),
    .st_edge(sts_edge_q),
    .st_error(sts_error_q),
    .st_capture_pending(capture_pending),
    .st_frame_active((pending_commands_q != 2'd0) | copying),
    .st_frame_count(frame_count_q),
    .st_drop_count(drop_count),
    .st_meas_x(measurement_x),
    .st_meas_y(measurement_y),
    .st_pred_x(centre_x),
    .st_pred_y(centre_y),
    .st_min_index(result_index),
    .st_min_score(result_score),
    .cmd_capture(capture_command),
    .cmd_clear_error(clear_error_command),
    .score_rd_req(score_rd_req),
    .score_rd_index(score_rd_index),
    .score_rd_done(score_rd_done),
    .score_rd_refused(score_rd_refused),
    .score_rd_data(score_rd_data)
  );

  // mirror and status ports
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mir_tip_q <= 16'd0;
      mir_tilt_q <= 16'd0;
      mir_valid_q <= 1'b0;
      sts_ref_valid_q <= 1'b0;
      sts_tracking_q <= 1'b0;
      sts_edge_q <= 1'b0;
      sts_error_q <= 1'b0;
      frame_count_q <= 16'd0;
      pending_commands_q <= 2'd0;
    end else begin
      mir_valid_q <= command_valid;
      if (command_valid) begin
        mir_tip_q <= command_x;
        mir_tilt_q <= command_y;
        sts_edge_q <= edge_found;
        frame_count_q <= frame_count_q + 16'd1;
      end

      sts_ref_valid_q <= reference_valid;
      sts_tracking_q <= track & reference_valid;

      // a drop in the cycle of a clear leaves the flag set
      if (frame_dropped)
        sts_error_q <= 1'b1;
      else if (clear_error_command)
        sts_error_q <= 1'b0;

      // a frame is active from its claim to its mir_valid
      pending_commands_q <= pending_commands_q + {1'b0, claim_search} - {1'b0, mir_valid_q};
    end
  end

  assign mir_tip = mir_tip_q;
  assign mir_tilt = mir_tilt_q;
  assign mir_valid = mir_valid_q;
  assign sts_ref_valid = sts_ref_valid_q;
  assign sts_tracking = sts_tracking_q;
  assign sts_edge = sts_edge_q;
  assign sts_error = sts_error_q;
  assign scan_out = 9'd0;

endmodule
