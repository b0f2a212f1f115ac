module live_capture (
  input reset_in_n,
  input claim_search,
  input claim_copy,
  input claim_buffer,
  input capture_command,
  input fit_done,
  input prediction_valid,
  input [7:0] prediction_x,
  input [7:0] prediction_y,
  input [63:0] live_b0_even,
  input [63:0] live_b0_odd,
  input [63:0] live_b1_odd,
  input [63:0] reference_even,
  input [63:0] reference_odd,
  input b1_even_write,
  input [63:0] live_write_data,
  input memory_enable_next,
  input [63:0] oracle_b1_even
);

  // the core clock, one edge every second step of the solver
  (* gclk *) wire global_clock;
  reg clk = 1'b0;

  always @(posedge global_clock) begin
    clk <= !clk;
  end

  // core reset, asserted at once and released at a clock edge as by reset_sync
  reg rst_n;

  always @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      rst_n <= 1'b0;
    end else begin
      rst_n <= 1'b1;
    end
  end

  wire capture_pending_design;
  wire reference_valid_design;
  wire restart_design;
  wire correlator_free_design;
  wire scoring_design;
  wire copying_design;
  wire memory_busy_design;
  wire array_busy_design;
  wire [7:0] centre_x_design;
  wire [7:0] centre_y_design;
  wire live_read_b0_design;
  wire live_read_b1_design;
  wire [8:0] live_address_design;
  wire reference_read_design;
  wire reference_write_even_design;
  wire reference_write_odd_design;
  wire [7:0] reference_address_design;
  wire [63:0] reference_write_data_design;
  wire read_buffer_design;
  wire [3:0] window_shift_design;
  wire accumulate_tag_design;
  wire first_tag_design;
  wire last_tag_design;
  wire capture_pending_q_design;
  wire reference_valid_q_design;
  wire restart_q_design;
  wire search_busy_q_design;
  wire scoring_q_design;
  wire copying_q_design;
  wire [7:0] centre_x_q_design;
  wire [7:0] centre_y_q_design;
  wire searching_q_design;
  wire [3:0] pass_q_design;
  wire [5:0] row_q_design;
  wire [2:0] step_q_design;
  wire [8:0] pass_address_q_design;
  wire [8:0] live_address_q_design;
  wire late_groups_q_design;
  wire [3:0] window_shift_q_design;
  wire read_buffer_q_design;
  wire live_read_b0_q_design;
  wire live_read_b1_q_design;
  wire reference_read_q_design;
  wire reference_write_even_q_design;
  wire reference_write_odd_q_design;
  wire [7:0] reference_address_q_design;
  wire [7:0] copy_write_address_q_design;
  wire [63:0] reference_write_data_q_design;
  wire accumulate_0_q_design;
  wire first_0_q_design;
  wire last_0_q_design;
  wire accumulate_1_q_design;
  wire first_1_q_design;
  wire last_1_q_design;
  wire accumulate_2_q_design;
  wire first_2_q_design;
  wire last_2_q_design;
  wire copy_read_0_q_design;
  wire copy_read_1_q_design;
  wire copy_read_2_q_design;
  wire copy_read_3_q_design;
  wire [3:0] drain_q_design;
  wire [239:0] window_design;
  wire [383:0] reference_broadcast_design;
  wire difference_enable_early_design;
  wire sum_enable_early_design;
  wire accumulate_early_design;
  wire clear_early_design;
  wire load_score_early_design;
  wire load_score_design;
  wire [127:0] pair_q_design;
  wire [127:0] pair_previous_q_design;
  wire [127:24] pair_oldest_q_design;
  wire [127:0] reference_q_design;
  wire [239:0] window_q_design;
  wire [127:0] broadcast_0_q_design;
  wire [127:0] broadcast_1_q_design;
  wire [127:0] broadcast_2_q_design;
  wire accumulate_3_q_design;
  wire window_low_enable_q_design;
  wire window_high_enable_q_design;
  wire broadcast_0_enable_q_design;
  wire broadcast_1_enable_q_design;
  wire broadcast_2_enable_q_design;
  wire first_3_q_design;
  wire last_3_q_design;
  wire accumulate_4_q_design;
  wire first_4_q_design;
  wire last_4_q_design;
  wire accumulate_5_q_design;
  wire first_5_q_design;
  wire last_5_q_design;
  wire last_6_q_design;
  wire [63:0] live_b1_even_design;
  wire read_pending_q_design;
  wire [63:0] macro_read_data_design;

  wire capture_pending_mutant;
  wire reference_valid_mutant;
  wire restart_mutant;
  wire correlator_free_mutant;
  wire scoring_mutant;
  wire copying_mutant;
  wire memory_busy_mutant;
  wire array_busy_mutant;
  wire [7:0] centre_x_mutant;
  wire [7:0] centre_y_mutant;
  wire live_read_b0_mutant;
  wire live_read_b1_mutant;
  wire [8:0] live_address_mutant;
  wire reference_read_mutant;
  wire reference_write_even_mutant;
  wire reference_write_odd_mutant;
  wire [7:0] reference_address_mutant;
  wire [63:0] reference_write_data_mutant;
  wire read_buffer_mutant;
  wire [3:0] window_shift_mutant;
  wire accumulate_tag_mutant;
  wire first_tag_mutant;
  wire last_tag_mutant;
  wire capture_pending_q_mutant;
  wire reference_valid_q_mutant;
  wire restart_q_mutant;
  wire search_busy_q_mutant;
  wire scoring_q_mutant;
  wire copying_q_mutant;
  wire [7:0] centre_x_q_mutant;
  wire [7:0] centre_y_q_mutant;
  wire searching_q_mutant;
  wire [3:0] pass_q_mutant;
  wire [5:0] row_q_mutant;
  wire [2:0] step_q_mutant;
  wire [8:0] pass_address_q_mutant;
  wire [8:0] live_address_q_mutant;
  wire late_groups_q_mutant;
  wire [3:0] window_shift_q_mutant;
  wire read_buffer_q_mutant;
  wire live_read_b0_q_mutant;
  wire live_read_b1_q_mutant;
  wire reference_read_q_mutant;
  wire reference_write_even_q_mutant;
  wire reference_write_odd_q_mutant;
  wire [7:0] reference_address_q_mutant;
  wire [7:0] copy_write_address_q_mutant;
  wire [63:0] reference_write_data_q_mutant;
  wire accumulate_0_q_mutant;
  wire first_0_q_mutant;
  wire last_0_q_mutant;
  wire accumulate_1_q_mutant;
  wire first_1_q_mutant;
  wire last_1_q_mutant;
  wire accumulate_2_q_mutant;
  wire first_2_q_mutant;
  wire last_2_q_mutant;
  wire copy_read_0_q_mutant;
  wire copy_read_1_q_mutant;
  wire copy_read_2_q_mutant;
  wire copy_read_3_q_mutant;
  wire [3:0] drain_q_mutant;
  wire [239:0] window_mutant;
  wire [383:0] reference_broadcast_mutant;
  wire difference_enable_early_mutant;
  wire sum_enable_early_mutant;
  wire accumulate_early_mutant;
  wire clear_early_mutant;
  wire load_score_early_mutant;
  wire load_score_mutant;
  wire [127:0] pair_q_mutant;
  wire [127:0] pair_previous_q_mutant;
  wire [127:24] pair_oldest_q_mutant;
  wire [127:0] reference_q_mutant;
  wire [239:0] window_q_mutant;
  wire [127:0] broadcast_0_q_mutant;
  wire [127:0] broadcast_1_q_mutant;
  wire [127:0] broadcast_2_q_mutant;
  wire accumulate_3_q_mutant;
  wire window_low_enable_q_mutant;
  wire window_high_enable_q_mutant;
  wire broadcast_0_enable_q_mutant;
  wire broadcast_1_enable_q_mutant;
  wire broadcast_2_enable_q_mutant;
  wire first_3_q_mutant;
  wire last_3_q_mutant;
  wire accumulate_4_q_mutant;
  wire first_4_q_mutant;
  wire last_4_q_mutant;
  wire accumulate_5_q_mutant;
  wire first_5_q_mutant;
  wire last_5_q_mutant;
  wire last_6_q_mutant;
  wire [63:0] live_b1_even_mutant;
  wire read_pending_q_mutant;
  wire [63:0] macro_read_data_mutant;

  // registers are ports here, added by expose in the script
  corr_seq u_design_seq (
    .clk(clk), .rst_n(rst_n), .claim_search(claim_search), .claim_copy(claim_copy),
    .claim_buffer(claim_buffer), .capture_command(capture_command), .fit_done(fit_done),
    .prediction_valid(prediction_valid), .prediction_x(prediction_x), .prediction_y(prediction_y),
    .live_b0_even(live_b0_even), .live_b0_odd(live_b0_odd), .live_b1_odd(live_b1_odd),
    .live_b1_even(live_b1_even_design), .capture_pending(capture_pending_design),
    .reference_valid(reference_valid_design), .restart(restart_design),
    .correlator_free(correlator_free_design), .scoring(scoring_design), .copying(copying_design),
    .memory_busy(memory_busy_design), .array_busy(array_busy_design), .centre_x(centre_x_design),
    .centre_y(centre_y_design), .live_read_b0(live_read_b0_design), .live_read_b1(live_read_b1_design),
    .live_address(live_address_design), .reference_read(reference_read_design),
    .reference_write_even(reference_write_even_design), .reference_write_odd(reference_write_odd_design),
    .reference_address(reference_address_design), .reference_write_data(reference_write_data_design),
    .read_buffer(read_buffer_design), .window_shift(window_shift_design),
    .accumulate_tag(accumulate_tag_design), .first_tag(first_tag_design), .last_tag(last_tag_design),
    .capture_pending_q(capture_pending_q_design), .reference_valid_q(reference_valid_q_design),
    .restart_q(restart_q_design), .search_busy_q(search_busy_q_design), .scoring_q(scoring_q_design),
    .copying_q(copying_q_design), .centre_x_q(centre_x_q_design), .centre_y_q(centre_y_q_design),
    .searching_q(searching_q_design), .pass_q(pass_q_design), .row_q(row_q_design), .step_q(step_q_design),
    .pass_address_q(pass_address_q_design), .live_address_q(live_address_q_design),
    .late_groups_q(late_groups_q_design), .window_shift_q(window_shift_q_design),
    .read_buffer_q(read_buffer_q_design), .live_read_b0_q(live_read_b0_q_design),
    .live_read_b1_q(live_read_b1_q_design), .reference_read_q(reference_read_q_design),
    .reference_write_even_q(reference_write_even_q_design),
    .reference_write_odd_q(reference_write_odd_q_design), .reference_address_q(reference_address_q_design),
    .copy_write_address_q(copy_write_address_q_design),
    .reference_write_data_q(reference_write_data_q_design), .accumulate_0_q(accumulate_0_q_design),
    .first_0_q(first_0_q_design), .last_0_q(last_0_q_design), .accumulate_1_q(accumulate_1_q_design),
    .first_1_q(first_1_q_design), .last_1_q(last_1_q_design), .accumulate_2_q(accumulate_2_q_design),
    .first_2_q(first_2_q_design), .last_2_q(last_2_q_design), .copy_read_0_q(copy_read_0_q_design),
    .copy_read_1_q(copy_read_1_q_design), .copy_read_2_q(copy_read_2_q_design),
    .copy_read_3_q(copy_read_3_q_design), .drain_q(drain_q_design)
  );

  corr_seq u_mutant_seq (
    .clk(clk), .rst_n(rst_n), .claim_search(claim_search), .claim_copy(claim_copy),
    .claim_buffer(claim_buffer), .capture_command(capture_command), .fit_done(fit_done),
    .prediction_valid(prediction_valid), .prediction_x(prediction_x), .prediction_y(prediction_y),
    .live_b0_even(live_b0_even), .live_b0_odd(live_b0_odd), .live_b1_odd(live_b1_odd),
    .live_b1_even(live_b1_even_mutant), .capture_pending(capture_pending_mutant),
    .reference_valid(reference_valid_mutant), .restart(restart_mutant),
    .correlator_free(correlator_free_mutant), .scoring(scoring_mutant), .copying(copying_mutant),
    .memory_busy(memory_busy_mutant), .array_busy(array_busy_mutant), .centre_x(centre_x_mutant),
    .centre_y(centre_y_mutant), .live_read_b0(live_read_b0_mutant), .live_read_b1(live_read_b1_mutant),
    .live_address(live_address_mutant), .reference_read(reference_read_mutant),
    .reference_write_even(reference_write_even_mutant), .reference_write_odd(reference_write_odd_mutant),
    .reference_address(reference_address_mutant), .reference_write_data(reference_write_data_mutant),
    .read_buffer(read_buffer_mutant), .window_shift(window_shift_mutant),
    .accumulate_tag(accumulate_tag_mutant), .first_tag(first_tag_mutant), .last_tag(last_tag_mutant),
    .capture_pending_q(capture_pending_q_mutant), .reference_valid_q(reference_valid_q_mutant),
    .restart_q(restart_q_mutant), .search_busy_q(search_busy_q_mutant), .scoring_q(scoring_q_mutant),
    .copying_q(copying_q_mutant), .centre_x_q(centre_x_q_mutant), .centre_y_q(centre_y_q_mutant),
    .searching_q(searching_q_mutant), .pass_q(pass_q_mutant), .row_q(row_q_mutant), .step_q(step_q_mutant),
    .pass_address_q(pass_address_q_mutant), .live_address_q(live_address_q_mutant),
    .late_groups_q(late_groups_q_mutant), .window_shift_q(window_shift_q_mutant),
    .read_buffer_q(read_buffer_q_mutant), .live_read_b0_q(live_read_b0_q_mutant),
    .live_read_b1_q(live_read_b1_q_mutant), .reference_read_q(reference_read_q_mutant),
    .reference_write_even_q(reference_write_even_q_mutant),
    .reference_write_odd_q(reference_write_odd_q_mutant), .reference_address_q(reference_address_q_mutant),
    .copy_write_address_q(copy_write_address_q_mutant),
    .reference_write_data_q(reference_write_data_q_mutant), .accumulate_0_q(accumulate_0_q_mutant),
    .first_0_q(first_0_q_mutant), .last_0_q(last_0_q_mutant), .accumulate_1_q(accumulate_1_q_mutant),
    .first_1_q(first_1_q_mutant), .last_1_q(last_1_q_mutant), .accumulate_2_q(accumulate_2_q_mutant),
    .first_2_q(first_2_q_mutant), .last_2_q(last_2_q_mutant), .copy_read_0_q(copy_read_0_q_mutant),
    .copy_read_1_q(copy_read_1_q_mutant), .copy_read_2_q(copy_read_2_q_mutant),
    .copy_read_3_q(copy_read_3_q_mutant), .drain_q(drain_q_mutant)
  );

  rotator u_design_rotator (
    .clk(array_clk), .rst_n(rst_n), .read_buffer(read_buffer_design), .window_shift(window_shift_design),
    .live_b0_even(live_b0_even), .live_b0_odd(live_b0_odd), .live_b1_even(live_b1_even_design),
    .live_b1_odd(live_b1_odd), .reference_even(reference_even), .reference_odd(reference_odd),
    .accumulate_tag(accumulate_tag_design), .first_tag(first_tag_design), .last_tag(last_tag_design),
    .window(window_design), .reference_broadcast(reference_broadcast_design),
    .difference_enable_early(difference_enable_early_design), .sum_enable_early(sum_enable_early_design),
    .accumulate_early(accumulate_early_design), .clear_early(clear_early_design),
    .load_score_early(load_score_early_design), .load_score(load_score_design), .pair_q(pair_q_design),
    .pair_previous_q(pair_previous_q_design), .pair_oldest_q(pair_oldest_q_design),
    .reference_q(reference_q_design), .window_q(window_q_design), .broadcast_0_q(broadcast_0_q_design),
    .broadcast_1_q(broadcast_1_q_design), .broadcast_2_q(broadcast_2_q_design),
    .accumulate_3_q(accumulate_3_q_design), .window_low_enable_q(window_low_enable_q_design),
    .window_high_enable_q(window_high_enable_q_design), .broadcast_0_enable_q(broadcast_0_enable_q_design),
    .broadcast_1_enable_q(broadcast_1_enable_q_design), .broadcast_2_enable_q(broadcast_2_enable_q_design),
    .first_3_q(first_3_q_design), .last_3_q(last_3_q_design), .accumulate_4_q(accumulate_4_q_design),
    .first_4_q(first_4_q_design), .last_4_q(last_4_q_design), .accumulate_5_q(accumulate_5_q_design),
    .first_5_q(first_5_q_design), .last_5_q(last_5_q_design), .last_6_q(last_6_q_design)
  );

  rotator u_mutant_rotator (
    .clk(array_clk), .rst_n(rst_n), .read_buffer(read_buffer_mutant), .window_shift(window_shift_mutant),
    .live_b0_even(live_b0_even), .live_b0_odd(live_b0_odd), .live_b1_even(live_b1_even_mutant),
    .live_b1_odd(live_b1_odd), .reference_even(reference_even), .reference_odd(reference_odd),
    .accumulate_tag(accumulate_tag_mutant), .first_tag(first_tag_mutant), .last_tag(last_tag_mutant),
    .window(window_mutant), .reference_broadcast(reference_broadcast_mutant),
    .difference_enable_early(difference_enable_early_mutant), .sum_enable_early(sum_enable_early_mutant),
    .accumulate_early(accumulate_early_mutant), .clear_early(clear_early_mutant),
    .load_score_early(load_score_early_mutant), .load_score(load_score_mutant), .pair_q(pair_q_mutant),
    .pair_previous_q(pair_previous_q_mutant), .pair_oldest_q(pair_oldest_q_mutant),
    .reference_q(reference_q_mutant), .window_q(window_q_mutant), .broadcast_0_q(broadcast_0_q_mutant),
    .broadcast_1_q(broadcast_1_q_mutant), .broadcast_2_q(broadcast_2_q_mutant),
    .accumulate_3_q(accumulate_3_q_mutant), .window_low_enable_q(window_low_enable_q_mutant),
    .window_high_enable_q(window_high_enable_q_mutant), .broadcast_0_enable_q(broadcast_0_enable_q_mutant),
    .broadcast_1_enable_q(broadcast_1_enable_q_mutant), .broadcast_2_enable_q(broadcast_2_enable_q_mutant),
    .first_3_q(first_3_q_mutant), .last_3_q(last_3_q_mutant), .accumulate_4_q(accumulate_4_q_mutant),
    .first_4_q(first_4_q_mutant), .last_4_q(last_4_q_mutant), .accumulate_5_q(accumulate_5_q_mutant),
    .first_5_q(first_5_q_mutant), .last_5_q(last_5_q_mutant), .last_6_q(last_6_q_mutant)
  );

  // gate enables of chert_ct, with the memory enable free but high at every live read and capture,
  // as memory_cover proves
  reg memory_enable_q;
  reg array_enable_q;
  reg live_read_q;
  reg live_read_b1_q;
  wire memory_clk;
  wire array_clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable_q <= 1'b0;
      array_enable_q <= 1'b0;
      live_read_q <= 1'b0;
      live_read_b1_q <= 1'b0;
    end else begin
      memory_enable_q <= memory_enable_next;
      array_enable_q <= array_busy_design;
      live_read_q <= live_read_b0_design | live_read_b1_design;
      live_read_b1_q <= live_read_b1_design;
    end
  end

  clock_gate u_cg_memory (.clk(clk), .enable(memory_enable_q), .scan_en(1'b0), .gclk(memory_clk));
  clock_gate u_cg_array (.clk(clk), .enable(array_enable_q), .scan_en(1'b0), .gclk(array_clk));

  sram_512x64 u_design_even (
    .clk(memory_clk), .read_enable(live_read_b1_design), .write_enable(b1_even_write),
    .address(live_address_design), .write_data(live_write_data), .read_data(live_b1_even_design),
    .read_pending_q(read_pending_q_design), .macro_read_data(macro_read_data_design)
  );

  sram_512x64_mutant u_mutant_even (
    .clk(memory_clk), .read_enable(live_read_b1_mutant), .write_enable(b1_even_write),
    .address(live_address_mutant), .write_data(live_write_data), .read_data(live_b1_even_mutant),
    .read_pending_q(read_pending_q_mutant), .macro_read_data(macro_read_data_mutant)
  );

  // a capture is fresh when the last edge of the memory branch loaded it, and a pair when it was
  // taken from a fresh capture or from the other buffer
  reg capture_fresh = 1'b0;
  reg pair_fresh = 1'b0;
  reg previous_fresh = 1'b0;
  reg oldest_fresh = 1'b0;

  always @(posedge memory_clk) begin
    capture_fresh <= read_pending_q_design;
  end

  always @(posedge array_clk) begin
    pair_fresh <= !read_buffer_design | capture_fresh;
    previous_fresh <= pair_fresh;
    oldest_fresh <= previous_fresh;
  end

  // reads issued by the copy so far
  wire [8:0] copies_issued = {3'd0, row_q_design} * 9'd3 + {6'd0, step_q_design} + 9'd1;

  reg initial_step = 1'b1;

  always @(posedge global_clock) begin
    initial_step <= 1'b0;
  end

  always @(*) begin
    // both copies start from one state and leave reset together
    if (initial_step) begin
      assume (!reset_in_n);
      assume (capture_pending_q_design == capture_pending_q_mutant);
      assume (reference_valid_q_design == reference_valid_q_mutant);
      assume (restart_q_design == restart_q_mutant);
      assume (search_busy_q_design == search_busy_q_mutant);
      assume (scoring_q_design == scoring_q_mutant);
      assume (copying_q_design == copying_q_mutant);
      assume (centre_x_q_design == centre_x_q_mutant);
      assume (centre_y_q_design == centre_y_q_mutant);
      assume (searching_q_design == searching_q_mutant);
      assume (pass_q_design == pass_q_mutant);
      assume (row_q_design == row_q_mutant);
      assume (step_q_design == step_q_mutant);
      assume (pass_address_q_design == pass_address_q_mutant);
      assume (live_address_q_design == live_address_q_mutant);
      assume (late_groups_q_design == late_groups_q_mutant);
      assume (window_shift_q_design == window_shift_q_mutant);
      assume (read_buffer_q_design == read_buffer_q_mutant);
      assume (live_read_b0_q_design == live_read_b0_q_mutant);
      assume (live_read_b1_q_design == live_read_b1_q_mutant);
      assume (reference_read_q_design == reference_read_q_mutant);
      assume (reference_write_even_q_design == reference_write_even_q_mutant);
      assume (reference_write_odd_q_design == reference_write_odd_q_mutant);
      assume (reference_address_q_design == reference_address_q_mutant);
      assume (copy_write_address_q_design == copy_write_address_q_mutant);
      assume (reference_write_data_q_design == reference_write_data_q_mutant);
      assume (accumulate_0_q_design == accumulate_0_q_mutant);
      assume (first_0_q_design == first_0_q_mutant);
      assume (last_0_q_design == last_0_q_mutant);
      assume (accumulate_1_q_design == accumulate_1_q_mutant);
      assume (first_1_q_design == first_1_q_mutant);
      assume (last_1_q_design == last_1_q_mutant);
      assume (accumulate_2_q_design == accumulate_2_q_mutant);
      assume (first_2_q_design == first_2_q_mutant);
      assume (last_2_q_design == last_2_q_mutant);
      assume (copy_read_0_q_design == copy_read_0_q_mutant);
      assume (copy_read_1_q_design == copy_read_1_q_mutant);
      assume (copy_read_2_q_design == copy_read_2_q_mutant);
      assume (copy_read_3_q_design == copy_read_3_q_mutant);
      assume (drain_q_design == drain_q_mutant);
      assume (pair_q_design == pair_q_mutant);
      assume (pair_previous_q_design == pair_previous_q_mutant);
      assume (pair_oldest_q_design == pair_oldest_q_mutant);
      assume (reference_q_design == reference_q_mutant);
      assume (window_q_design == window_q_mutant);
      assume (broadcast_0_q_design == broadcast_0_q_mutant);
      assume (broadcast_1_q_design == broadcast_1_q_mutant);
      assume (broadcast_2_q_design == broadcast_2_q_mutant);
      assume (accumulate_3_q_design == accumulate_3_q_mutant);
      assume (window_low_enable_q_design == window_low_enable_q_mutant);
      assume (window_high_enable_q_design == window_high_enable_q_mutant);
      assume (broadcast_0_enable_q_design == broadcast_0_enable_q_mutant);
      assume (broadcast_1_enable_q_design == broadcast_1_enable_q_mutant);
      assume (broadcast_2_enable_q_design == broadcast_2_enable_q_mutant);
      assume (first_3_q_design == first_3_q_mutant);
      assume (last_3_q_design == last_3_q_mutant);
      assume (accumulate_4_q_design == accumulate_4_q_mutant);
      assume (first_4_q_design == first_4_q_mutant);
      assume (last_4_q_design == last_4_q_mutant);
      assume (accumulate_5_q_design == accumulate_5_q_mutant);
      assume (first_5_q_design == first_5_q_mutant);
      assume (last_5_q_design == last_5_q_mutant);
      assume (last_6_q_design == last_6_q_mutant);
      assume (read_pending_q_design == read_pending_q_mutant);
      assume (macro_read_data_design == macro_read_data_mutant);
      assume (live_b1_even_design == live_b1_even_mutant);
    end

    // claims come from cam_if while the correlator is free, and the fit and the predictor run after
    // the passes of a search
    if (claim_search | claim_copy) begin
      assume (!(claim_search & claim_copy) & correlator_free_design);
    end
    if (fit_done | prediction_valid) begin
      assume (!searching_q_design & !copying_q_design);
    end
    if (live_read_b0_design | live_read_b1_design | live_read_q) begin
      assume (memory_enable_q);
    end

    // outputs of the sequencer and the rotator
    assert (capture_pending_design == capture_pending_mutant);
    assert (reference_valid_design == reference_valid_mutant);
    assert (restart_design == restart_mutant);
    assert (correlator_free_design == correlator_free_mutant);
    assert (scoring_design == scoring_mutant);
    assert (copying_design == copying_mutant);
    assert (memory_busy_design == memory_busy_mutant);
    assert (array_busy_design == array_busy_mutant);
    assert (centre_x_design == centre_x_mutant);
    assert (centre_y_design == centre_y_mutant);
    assert (live_read_b0_design == live_read_b0_mutant);
    assert (live_read_b1_design == live_read_b1_mutant);
    assert (live_address_design == live_address_mutant);
    assert (reference_read_design == reference_read_mutant);
    assert (reference_write_even_design == reference_write_even_mutant);
    assert (reference_write_odd_design == reference_write_odd_mutant);
    assert (reference_address_design == reference_address_mutant);
    assert (reference_write_data_design == reference_write_data_mutant);
    assert (read_buffer_design == read_buffer_mutant);
    assert (window_shift_design == window_shift_mutant);
    assert (accumulate_tag_design == accumulate_tag_mutant);
    assert (first_tag_design == first_tag_mutant);
    assert (last_tag_design == last_tag_mutant);
    assert (window_design == window_mutant);
    assert (reference_broadcast_design == reference_broadcast_mutant);
    assert (difference_enable_early_design == difference_enable_early_mutant);
    assert (sum_enable_early_design == sum_enable_early_mutant);
    assert (accumulate_early_design == accumulate_early_mutant);
    assert (clear_early_design == clear_early_mutant);
    assert (load_score_early_design == load_score_early_mutant);
    assert (load_score_design == load_score_mutant);

    // invariant between the copies: bit 43 of the capture and of each kept pair differs only while
    // it is stale
    assert (capture_pending_q_design == capture_pending_q_mutant);
    assert (reference_valid_q_design == reference_valid_q_mutant);
    assert (restart_q_design == restart_q_mutant);
    assert (search_busy_q_design == search_busy_q_mutant);
    assert (scoring_q_design == scoring_q_mutant);
    assert (copying_q_design == copying_q_mutant);
    assert (centre_x_q_design == centre_x_q_mutant);
    assert (centre_y_q_design == centre_y_q_mutant);
    assert (searching_q_design == searching_q_mutant);
    assert (pass_q_design == pass_q_mutant);
    assert (row_q_design == row_q_mutant);
    assert (step_q_design == step_q_mutant);
    assert (pass_address_q_design == pass_address_q_mutant);
    assert (live_address_q_design == live_address_q_mutant);
    assert (late_groups_q_design == late_groups_q_mutant);
    assert (window_shift_q_design == window_shift_q_mutant);
    assert (read_buffer_q_design == read_buffer_q_mutant);
    assert (live_read_b0_q_design == live_read_b0_q_mutant);
    assert (live_read_b1_q_design == live_read_b1_q_mutant);
    assert (reference_read_q_design == reference_read_q_mutant);
    assert (reference_write_even_q_design == reference_write_even_q_mutant);
    assert (reference_write_odd_q_design == reference_write_odd_q_mutant);
    assert (reference_address_q_design == reference_address_q_mutant);
    assert (copy_write_address_q_design == copy_write_address_q_mutant);
    assert (reference_write_data_q_design == reference_write_data_q_mutant);
    assert (accumulate_0_q_design == accumulate_0_q_mutant);
    assert (first_0_q_design == first_0_q_mutant);
    assert (last_0_q_design == last_0_q_mutant);
    assert (accumulate_1_q_design == accumulate_1_q_mutant);
    assert (first_1_q_design == first_1_q_mutant);
    assert (last_1_q_design == last_1_q_mutant);
    assert (accumulate_2_q_design == accumulate_2_q_mutant);
    assert (first_2_q_design == first_2_q_mutant);
    assert (last_2_q_design == last_2_q_mutant);
    assert (copy_read_0_q_design == copy_read_0_q_mutant);
    assert (copy_read_1_q_design == copy_read_1_q_mutant);
    assert (copy_read_2_q_design == copy_read_2_q_mutant);
    assert (copy_read_3_q_design == copy_read_3_q_mutant);
    assert (drain_q_design == drain_q_mutant);
    assert (reference_q_design == reference_q_mutant);
    assert (window_q_design == window_q_mutant);
    assert (broadcast_0_q_design == broadcast_0_q_mutant);
    assert (broadcast_1_q_design == broadcast_1_q_mutant);
    assert (broadcast_2_q_design == broadcast_2_q_mutant);
    assert (accumulate_3_q_design == accumulate_3_q_mutant);
    assert (window_low_enable_q_design == window_low_enable_q_mutant);
    assert (window_high_enable_q_design == window_high_enable_q_mutant);
    assert (broadcast_0_enable_q_design == broadcast_0_enable_q_mutant);
    assert (broadcast_1_enable_q_design == broadcast_1_enable_q_mutant);
    assert (broadcast_2_enable_q_design == broadcast_2_enable_q_mutant);
    assert (first_3_q_design == first_3_q_mutant);
    assert (last_3_q_design == last_3_q_mutant);
    assert (accumulate_4_q_design == accumulate_4_q_mutant);
    assert (first_4_q_design == first_4_q_mutant);
    assert (last_4_q_design == last_4_q_mutant);
    assert (accumulate_5_q_design == accumulate_5_q_mutant);
    assert (first_5_q_design == first_5_q_mutant);
    assert (last_5_q_design == last_5_q_mutant);
    assert (last_6_q_design == last_6_q_mutant);
    assert (read_pending_q_design == read_pending_q_mutant);
    assert (macro_read_data_design == macro_read_data_mutant);
    assert (live_b1_even_design[63:44] == live_b1_even_mutant[63:44]);
    assert (live_b1_even_design[42:0] == live_b1_even_mutant[42:0]);
    assert (pair_q_design[127:44] == pair_q_mutant[127:44]);
    assert (pair_q_design[42:0] == pair_q_mutant[42:0]);
    assert (pair_previous_q_design[127:44] == pair_previous_q_mutant[127:44]);
    assert (pair_previous_q_design[42:0] == pair_previous_q_mutant[42:0]);
    assert (pair_oldest_q_design[127:44] == pair_oldest_q_mutant[127:44]);
    assert (pair_oldest_q_design[42:24] == pair_oldest_q_mutant[42:24]);
    if (capture_fresh) begin
      assert (live_b1_even_design[43] == live_b1_even_mutant[43]);
    end
    if (pair_fresh) begin
      assert (pair_q_design[43] == pair_q_mutant[43]);
    end
    if (previous_fresh) begin
      assert (pair_previous_q_design[43] == pair_previous_q_mutant[43]);
    end
    if (oldest_fresh) begin
      assert (pair_oldest_q_design[43] == pair_oldest_q_mutant[43]);
    end

    // invariant of the design: a search reads a pair of its buffer in every cycle
    if (searching_q_design) begin
      assert (live_read_b1_q_design == read_buffer_q_design);
      assert (live_read_b0_q_design == !read_buffer_q_design);
    end
    if (accumulate_0_q_design) begin
      assert (searching_q_design);
    end
    if (live_read_b1_q) begin
      assert (read_pending_q_design);
    end

    // invariant of the design: copy counting, so that a copy ends with no read in flight
    if (searching_q_design) begin
      assert (search_busy_q_design & !copying_q_design);
    end
    if (copying_q_design) begin
      assert (step_q_design <= 3'd2);
      assert (copies_issued <= 9'd144);
      assert (copies_issued == {1'b0, copy_write_address_q_design} + copy_read_0_q_design + copy_read_1_q_design
              + copy_read_2_q_design + copy_read_3_q_design);
      assert ((live_read_b0_q_design | live_read_b1_q_design) == copy_read_0_q_design);
    end else begin
      assert (!(copy_read_0_q_design | copy_read_1_q_design | copy_read_2_q_design | copy_read_3_q_design));
      assert (!(reference_write_even_q_design | reference_write_odd_q_design));
    end
    if (copying_q_design & reference_write_even_q_design) begin
      assert (reference_address_q_design == copy_write_address_q_design);
    end
    if (copying_q_design & reference_write_odd_q_design) begin
      assert (reference_address_q_design + 8'd1 == copy_write_address_q_design);
    end

    // invariant of the design: a copy uses a capture in the cycle after it is made
    if (live_read_b1_q_design) begin
      assert (read_buffer_q_design);
    end
    if (live_read_b0_q_design) begin
      assert (!read_buffer_q_design);
    end
    if (copy_read_0_q_design) begin
      assert (copying_q_design & (live_read_b0_q_design | live_read_b1_q_design));
    end
    if (copy_read_1_q_design) begin
      assert (live_read_q & (live_read_b1_q == read_buffer_q_design));
    end
    if (copy_read_2_q_design & read_buffer_q_design) begin
      assert (capture_fresh);
    end

    // invariant of the design: a window is built from the capture of its own pair and the two
    // pairs read before it, and the oldest pair is stale only at the start of a search, where an
    // offset of at least 3 leaves its bit 43 out
    if (accumulate_0_q_design & read_buffer_q_design) begin
      assert (live_read_b1_q & (capture_fresh | (window_shift_q_design >= 4'd3)));
    end
    if (accumulate_1_q_design) begin
      assert (array_enable_q & (pair_fresh | (window_shift_q_design >= 4'd3)));
    end
    if (accumulate_1_q_design & read_buffer_q_design) begin
      assert (live_read_b1_q & capture_fresh);
    end
    if (accumulate_2_q_design) begin
      assert (array_enable_q & pair_fresh & (previous_fresh | (window_shift_q_design >= 4'd3)));
    end
    if (accumulate_2_q_design & read_buffer_q_design) begin
      assert (capture_fresh);
    end
    if (window_low_enable_q_design | window_high_enable_q_design) begin
      assert (array_enable_q & pair_fresh & previous_fresh & (oldest_fresh | (window_shift_q_design >= 4'd3)));
    end
  end

endmodule
