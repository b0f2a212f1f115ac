module memory_cover (
  input clk,
  input rst_n,
  input [63:0] cam_data,
  input cam_valid,
  input cam_sof,
  input cam_eol,
  input capture_command,
  input fit_done,
  input prediction_valid,
  input [7:0] prediction_x,
  input [7:0] prediction_y,
  input track,
  input [63:0] live_b0_even,
  input [63:0] live_b0_odd,
  input [63:0] live_b1_even,
  input [63:0] live_b1_odd
);

  wire cam_ready;
  wire memory_busy;
  wire capture_pending;
  wire reference_valid;
  wire correlator_free;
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
  wire restart;
  wire scoring;
  wire copying;
  wire array_busy;
  wire [7:0] centre_x;
  wire [7:0] centre_y;
  wire live_read_b0;
  wire live_read_b1;
  wire [8:0] live_address;
  wire reference_read;
  wire reference_write_even;
  wire reference_write_odd;
  wire [7:0] reference_address;
  wire [63:0] reference_write_data;
  wire read_buffer;
  wire [3:0] window_shift;
  wire accumulate_tag;
  wire first_tag;
  wire last_tag;

  wire valid_q;
  wire in_frame_q;
  wire search_busy_q;
  wire [4:0] idle_count_q;
  wire claim_search_q;
  wire claim_copy_q;
  wire searching_q;
  wire copying_q;
  wire [5:0] row_q;
  wire [2:0] step_q;
  wire [7:0] copy_write_address_q;
  wire [7:0] reference_address_q;
  wire reference_read_q;
  wire reference_write_even_q;
  wire reference_write_odd_q;
  wire copy_read_0_q;
  wire copy_read_1_q;
  wire copy_read_2_q;
  wire copy_read_3_q;

  // registers of cam_if and corr_seq are ports here, added by expose in the script
  cam_if u_cam_if (
    .clk(clk), .rst_n(rst_n), .cam_data(cam_data), .cam_valid(cam_valid), .cam_sof(cam_sof), .cam_eol(cam_eol),
    .cam_ready(cam_ready), .memory_busy(memory_busy), .capture_pending(capture_pending), .track(track),
    .reference_valid(reference_valid), .correlator_free(correlator_free), .camera_awake(camera_awake),
    .claim_search(claim_search), .claim_copy(claim_copy), .claim_buffer(claim_buffer), .word_write(word_write),
    .word_buffer(word_buffer), .word_odd(word_odd), .word_address(word_address), .word_data(word_data),
    .frame_dropped(frame_dropped), .drop_count(drop_count), .valid_q(valid_q), .in_frame_q(in_frame_q),
    .idle_count_q(idle_count_q),
    .claim_search_q(claim_search_q), .claim_copy_q(claim_copy_q)
  );

  corr_seq u_corr_seq (
    .clk(clk), .rst_n(rst_n), .claim_search(claim_search), .claim_copy(claim_copy), .claim_buffer(claim_buffer),
    .capture_command(capture_command), .fit_done(fit_done), .prediction_valid(prediction_valid),
    .prediction_x(prediction_x), .prediction_y(prediction_y), .live_b0_even(live_b0_even),
    .live_b0_odd(live_b0_odd), .live_b1_even(live_b1_even), .live_b1_odd(live_b1_odd),
    .capture_pending(capture_pending), .reference_valid(reference_valid), .restart(restart),
    .correlator_free(correlator_free), .scoring(scoring), .copying(copying), .memory_busy(memory_busy),
    .array_busy(array_busy), .centre_x(centre_x), .centre_y(centre_y), .live_read_b0(live_read_b0),
    .live_read_b1(live_read_b1), .live_address(live_address), .reference_read(reference_read),
    .reference_write_even(reference_write_even), .reference_write_odd(reference_write_odd),
    .reference_address(reference_address), .reference_write_data(reference_write_data),
    .read_buffer(read_buffer), .window_shift(window_shift), .accumulate_tag(accumulate_tag),
    .first_tag(first_tag), .last_tag(last_tag), .searching_q(searching_q), .search_busy_q(search_busy_q),
    .copying_q(copying_q), .row_q(row_q),
    .step_q(step_q), .copy_write_address_q(copy_write_address_q), .reference_address_q(reference_address_q),
    .reference_read_q(reference_read_q), .reference_write_even_q(reference_write_even_q),
    .reference_write_odd_q(reference_write_odd_q), .copy_read_0_q(copy_read_0_q), .copy_read_1_q(copy_read_1_q),
    .copy_read_2_q(copy_read_2_q), .copy_read_3_q(copy_read_3_q)
  );

  // memory branch gate enable of chert_ct
  reg memory_enable_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable_q <= 1'b0;
    end else begin
`ifdef WRONG_ENABLE
      memory_enable_q <= memory_busy;
`else
      memory_enable_q <= camera_awake | memory_busy;
`endif
    end
  end

  // a word write reaches its macro one edge after the frame writer takes it, and a read is
  // captured beside the macro one edge after the macro reads
  wire macro_access = live_read_b0 | live_read_b1 | reference_read | reference_write_even | reference_write_odd;
  wire live_read = live_read_b0 | live_read_b1 | reference_read;
  reg word_write_q;
  reg live_read_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_write_q <= 1'b0;
      live_read_q <= 1'b0;
    end else begin
      word_write_q <= word_write;
      live_read_q <= live_read;
    end
  end

  reg initial_cycle = 1'b1;

  always @(posedge clk) begin
    initial_cycle <= 1'b0;
  end

  always @(*) begin
    if (initial_cycle) begin
      assume (!rst_n);
    end

    // the fit and the predictor run after the passes of a search, never during a pass or a copy
    if (fit_done | prediction_valid) begin
      assume (!searching_q & !copying_q);
    end
    if (rst_n) begin
      assert (!(word_write | word_write_q | macro_access | live_read_q) | memory_enable_q);

      // invariant: a taken word or a claim follows a cam_valid at most two cycles back, and a copy
      // ends on its last write with no read in flight
      if (valid_q) begin
        assert ((idle_count_q == 5'd0) & memory_enable_q);
      end
      if (claim_search_q | claim_copy_q) begin
        assert (idle_count_q <= 5'd1);
        assert (!in_frame_q & !search_busy_q & !copying_q);
      end
      if (searching_q) begin
        assert (search_busy_q & !copying_q);
      end
      if (reference_read_q) begin
        assert (searching_q);
      end
      if (copying_q) begin
        assert (step_q <= 3'd2);
        assert ({3'd0, row_q} * 9'd3 + {6'd0, step_q} + 9'd1 <= 9'd144);
        assert ({3'd0, row_q} * 9'd3 + {6'd0, step_q} + 9'd1
                == {1'b0, copy_write_address_q} + copy_read_0_q + copy_read_1_q + copy_read_2_q + copy_read_3_q);
      end else begin
        assert (!(copy_read_0_q | copy_read_1_q | copy_read_2_q | copy_read_3_q));
        assert (!(reference_write_even_q | reference_write_odd_q));
      end
      if (copying_q & reference_write_even_q) begin
        assert (reference_address_q == copy_write_address_q);
      end
      if (copying_q & reference_write_odd_q) begin
        assert (reference_address_q + 8'd1 == copy_write_address_q);
      end
    end else begin
      assert (!(word_write | macro_access));
    end
  end

endmodule
