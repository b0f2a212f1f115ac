module copy_tail (
  input rst_n,
  input clk,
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
  input [63:0] live_b1_even,
  input [63:0] live_b1_odd
);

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

  // registers are ports here, added by expose in the script
  corr_seq u_design (
    .clk(clk), .rst_n(rst_n), .claim_search(claim_search), .claim_copy(claim_copy), .claim_buffer(claim_buffer),
    .capture_command(capture_command), .fit_done(fit_done), .prediction_valid(prediction_valid),
    .prediction_x(prediction_x), .prediction_y(prediction_y), .live_b0_even(live_b0_even), .live_b0_odd(live_b0_odd),
    .live_b1_even(live_b1_even), .live_b1_odd(live_b1_odd),
    .capture_pending(capture_pending_design), .reference_valid(reference_valid_design),
    .restart(restart_design), .correlator_free(correlator_free_design), .scoring(scoring_design),
    .copying(copying_design), .memory_busy(memory_busy_design), .array_busy(array_busy_design),
    .centre_x(centre_x_design), .centre_y(centre_y_design), .live_read_b0(live_read_b0_design),
    .live_read_b1(live_read_b1_design), .live_address(live_address_design),
    .reference_read(reference_read_design), .reference_write_even(reference_write_even_design),
    .reference_write_odd(reference_write_odd_design), .reference_address(reference_address_design),
    .reference_write_data(reference_write_data_design), .read_buffer(read_buffer_design),
    .window_shift(window_shift_design), .accumulate_tag(accumulate_tag_design), .first_tag(first_tag_design),
    .last_tag(last_tag_design), .capture_pending_q(capture_pending_q_design),
    .reference_valid_q(reference_valid_q_design), .restart_q(restart_q_design),
    .search_busy_q(search_busy_q_design), .scoring_q(scoring_q_design), .copying_q(copying_q_design),
    .centre_x_q(centre_x_q_design), .centre_y_q(centre_y_q_design), .searching_q(searching_q_design),
    .pass_q(pass_q_design), .row_q(row_q_design), .step_q(step_q_design),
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

  corr_seq_mutant u_mutant (
    .clk(clk), .rst_n(rst_n), .claim_search(claim_search), .claim_copy(claim_copy), .claim_buffer(claim_buffer),
    .capture_command(capture_command), .fit_done(fit_done), .prediction_valid(prediction_valid),
    .prediction_x(prediction_x), .prediction_y(prediction_y), .live_b0_even(live_b0_even), .live_b0_odd(live_b0_odd),
    .live_b1_even(live_b1_even), .live_b1_odd(live_b1_odd),
    .capture_pending(capture_pending_mutant), .reference_valid(reference_valid_mutant),
    .restart(restart_mutant), .correlator_free(correlator_free_mutant), .scoring(scoring_mutant),
    .copying(copying_mutant), .memory_busy(memory_busy_mutant), .array_busy(array_busy_mutant),
    .centre_x(centre_x_mutant), .centre_y(centre_y_mutant), .live_read_b0(live_read_b0_mutant),
    .live_read_b1(live_read_b1_mutant), .live_address(live_address_mutant),
    .reference_read(reference_read_mutant), .reference_write_even(reference_write_even_mutant),
    .reference_write_odd(reference_write_odd_mutant), .reference_address(reference_address_mutant),
    .reference_write_data(reference_write_data_mutant), .read_buffer(read_buffer_mutant),
    .window_shift(window_shift_mutant), .accumulate_tag(accumulate_tag_mutant), .first_tag(first_tag_mutant),
    .last_tag(last_tag_mutant), .capture_pending_q(capture_pending_q_mutant),
    .reference_valid_q(reference_valid_q_mutant), .restart_q(restart_q_mutant),
    .search_busy_q(search_busy_q_mutant), .scoring_q(scoring_q_mutant), .copying_q(copying_q_mutant),
    .centre_x_q(centre_x_q_mutant), .centre_y_q(centre_y_q_mutant), .searching_q(searching_q_mutant),
    .pass_q(pass_q_mutant), .row_q(row_q_mutant), .step_q(step_q_mutant),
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

  // cycles since the last claim, held at 1023, which also stands for none since the core reset
  reg [9:0] since;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since <= 10'd1023;
    end else if (claim_search | claim_copy) begin
      since <= 10'd0;
    end else if (since != 10'd1023) begin
      since <= since + 10'd1;
    end
  end

  // reads issued by each copy, and the place in raster order of the read in each stage
  wire [8:0] issued_design = {3'd0, row_q_design} * 9'd3 + {6'd0, step_q_design} + 9'd1;
`ifdef ROW_MUTANT
  // the copy's row as its live address gives it, for mutants whose row_q does not count
  wire [8:0] copy_offset_mutant = live_address_q_mutant - 9'd81;
  wire [8:0] copy_row_mutant = copy_offset_mutant / 9'd5;
  wire [8:0] copy_step_mutant = copy_offset_mutant % 9'd5;
  wire [8:0] issued_mutant = copy_row_mutant * 9'd3 + copy_step_mutant + 9'd1;
`else
  wire [8:0] issued_mutant = {3'd0, row_q_mutant} * 9'd3 + {6'd0, step_q_mutant} + 9'd1;
`endif
  wire [8:0] stage_3_mutant = {1'b0, copy_write_address_q_mutant} + 9'd1;
  wire [8:0] stage_2_mutant = stage_3_mutant + copy_read_3_q_mutant;
  wire [8:0] stage_1_mutant = stage_2_mutant + copy_read_2_q_mutant;
  wire [8:0] stage_0_mutant = stage_1_mutant + copy_read_1_q_mutant;

  // groups of the row read before the current step of a pass
  wire [7:0] groups_done = late_groups_q_design ? ((step_q_design >= 3'd2) ? {5'd0, step_q_design} - 8'd2 : 8'd0)
                                                : ((step_q_design >= 3'd1) ? {5'd0, step_q_design} - 8'd1 : 8'd0);
  wire group_step = late_groups_q_design ? (step_q_design >= 3'd2) : ((step_q_design >= 3'd1) & (step_q_design <= 3'd3));

  reg initial_cycle = 1'b1;

  always @(posedge clk) begin
    initial_cycle <= 1'b0;
  end

  always @(*) begin
    // both copies start from one state and leave reset together
    if (initial_cycle) begin
      assume (!rst_n);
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
    end

    // claims come from complete frames, 800 words and so 800 cycles apart (claim_spacing), while
    // the correlator is free; the fit and the predictor run after the passes of a search
    if (claim_search | claim_copy) begin
      assume (!(claim_search & claim_copy) & correlator_free_design & (since >= 10'd799));
    end
    if (fit_done | prediction_valid) begin
      assume (!searching_q_design & !copying_q_design);
    end

    if (rst_n) begin
      // outputs other than the macro accesses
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
      assert (read_buffer_design == read_buffer_mutant);
      assert (window_shift_design == window_shift_mutant);
      assert (accumulate_tag_design == accumulate_tag_mutant);
      assert (first_tag_design == first_tag_mutant);
      assert (last_tag_design == last_tag_mutant);
      assert (reference_read_design == reference_read_mutant);

      // reference reads alike and inside the 144 words of the reference
      if (reference_read_design) begin
        assert (reference_address_design <= 8'd143);
        assert (reference_address_mutant == reference_address_design);
      end

      // every reference write of the design also in the mutant, whose own writes go above the
      // reference and never meet a read
      if (reference_write_even_design) begin
        assert (reference_write_even_mutant & (reference_address_mutant == reference_address_design));
        assert (reference_write_data_mutant == reference_write_data_design);
      end
      if (reference_write_odd_design) begin
        assert (reference_write_odd_mutant & (reference_address_mutant == reference_address_design));
        assert (reference_write_data_mutant == reference_write_data_design);
      end
      if ((reference_write_even_mutant & !reference_write_even_design)
          | (reference_write_odd_mutant & !reference_write_odd_design)) begin
        assert ((reference_address_mutant >= 8'd144) & !reference_read_mutant);
      end

      // every live read of the design also in the mutant, whose own reads fall in the claimed
      // buffer while the array is stopped
      if (live_read_b0_design) begin
        assert (live_read_b0_mutant & (live_address_mutant == live_address_design));
      end
      if (live_read_b1_design) begin
        assert (live_read_b1_mutant & (live_address_mutant == live_address_design));
      end
      if ((live_read_b0_mutant & !live_read_b0_design) | (live_read_b1_mutant & !live_read_b1_design)) begin
        assert (!array_busy_design & (live_read_b1_mutant == read_buffer_mutant));
      end

      // invariant of the design: search stepping and copy counting
      if (searching_q_design) begin
        assert (search_busy_q_design & !copying_q_design);
        assert ((step_q_design <= 3'd4) & (row_q_design <= 6'd47));
        assert (reference_address_q_design == {2'd0, row_q_design} * 8'd3 + groups_done);
        assert (reference_read_q_design == group_step);
        assert (accumulate_0_q_design == reference_read_q_design);
      end else begin
        assert (!reference_read_q_design);
      end
      assert (drain_q_design <= 4'd8);
      if (copying_q_design) begin
        assert ((drain_q_design == 4'd0) | ({6'd0, drain_q_design} + since <= 10'd8));
        assert (step_q_design <= 3'd2);
        assert (issued_design <= 9'd144);
        assert (issued_design == {1'b0, copy_write_address_q_design} + copy_read_0_q_design + copy_read_1_q_design
                + copy_read_2_q_design + copy_read_3_q_design);
        assert ({issued_design, 1'b0} <= {1'b0, since} + 10'd2);
        assert ((issued_design == 9'd144) | ({issued_design, 1'b0} >= {1'b0, since} + 10'd1));
        assert (since <= 10'd290);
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

      // invariant between the copies: the same control state, the same copy up to its last read,
      // and the mutant's reads past the last one, which leave its pipeline soon after the copy ends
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
      assert (late_groups_q_design == late_groups_q_mutant);
      assert (window_shift_q_design == window_shift_q_mutant);
      assert (read_buffer_q_design == read_buffer_q_mutant);
      assert (reference_read_q_design == reference_read_q_mutant);
      assert (accumulate_0_q_design == accumulate_0_q_mutant);
      assert (accumulate_1_q_design == accumulate_1_q_mutant);
      assert (accumulate_2_q_design == accumulate_2_q_mutant);
      assert (first_0_q_design == first_0_q_mutant);
      assert (first_1_q_design == first_1_q_mutant);
      assert (first_2_q_design == first_2_q_mutant);
      assert (last_0_q_design == last_0_q_mutant);
      assert (last_1_q_design == last_1_q_mutant);
      assert (last_2_q_design == last_2_q_mutant);
      assert (drain_q_design == drain_q_mutant);
      if (searching_q_design | (copying_q_design & ((issued_design < 9'd144) | copy_read_0_q_design | copy_read_1_q_design))) begin
`ifdef ROW_MUTANT
        if (searching_q_design) begin
          assert (row_q_design == row_q_mutant);
        end
`else
        assert (row_q_design == row_q_mutant);
`endif
        assert (step_q_design == step_q_mutant);
        assert (live_address_q_design == live_address_q_mutant);
        assert (live_read_b0_q_design == live_read_b0_q_mutant);
        assert (live_read_b1_q_design == live_read_b1_q_mutant);
      end
      if (searching_q_design) begin
        assert (pass_address_q_design == pass_address_q_mutant);
        assert (reference_address_q_design == reference_address_q_mutant);
        assert (!(copy_read_0_q_mutant | copy_read_1_q_mutant | copy_read_2_q_mutant | copy_read_3_q_mutant));
        assert (!(reference_write_even_q_mutant | reference_write_odd_q_mutant));
      end
      if (copying_q_design) begin
`ifdef ROW_MUTANT
        assert (copy_step_mutant <= 9'd2);
        assert ({6'd0, step_q_mutant} == copy_step_mutant);
`endif
`ifdef ROW_ALTERNATE
        assert ({3'd0, row_q_mutant} == {8'd0, copy_row_mutant[0]});
`endif
`ifdef ROW_STUCK
        assert (row_q_mutant == 6'd0);
`endif
        assert (issued_mutant <= 9'd146);
        assert (issued_mutant == {1'b0, copy_write_address_q_mutant} + copy_read_0_q_mutant + copy_read_1_q_mutant
                + copy_read_2_q_mutant + copy_read_3_q_mutant);
        assert ((issued_mutant == issued_design) | (issued_design == 9'd144));
        assert (copy_write_address_q_mutant == copy_write_address_q_design);
      end
      if (!searching_q_design) begin
        if (reference_write_even_q_mutant) begin
          assert (reference_address_q_mutant == copy_write_address_q_mutant);
        end
        if (reference_write_odd_q_mutant) begin
          assert (reference_address_q_mutant + 8'd1 == copy_write_address_q_mutant);
        end
        assert ((live_read_b0_q_mutant | live_read_b1_q_mutant) == copy_read_0_q_mutant);
      end
      if (copy_read_0_q_design) begin
        assert (copy_read_0_q_mutant);
      end
      if (copy_read_1_q_design) begin
        assert (copy_read_1_q_mutant);
      end
      if (copy_read_2_q_design) begin
        assert (copy_read_2_q_mutant);
      end
      if (copy_read_3_q_design) begin
        assert (copy_read_3_q_mutant);
      end
      if (copy_read_0_q_mutant & !copy_read_0_q_design) begin
        assert (stage_0_mutant >= 9'd145);
      end
      if (copy_read_1_q_mutant & !copy_read_1_q_design) begin
        assert (stage_1_mutant >= 9'd145);
      end
      if (copy_read_2_q_mutant & !copy_read_2_q_design) begin
        assert (stage_2_mutant >= 9'd145);
      end
      if (copy_read_3_q_mutant & !copy_read_3_q_design) begin
        assert (stage_3_mutant >= 9'd145);
      end
      if (!copying_q_design & !searching_q_design) begin
        assert (!(copy_read_0_q_mutant | live_read_b0_q_mutant | live_read_b1_q_mutant));
        assert (!copy_read_1_q_mutant | (since <= 10'd291));
        assert (!copy_read_2_q_mutant | (since <= 10'd292));
        assert (!copy_read_3_q_mutant | (since <= 10'd293));
        assert (!reference_write_even_q_mutant | (since <= 10'd293));
        assert (!reference_write_odd_q_mutant | (since <= 10'd294));
      end
    end
  end

endmodule
