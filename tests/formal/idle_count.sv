module idle_count (
  input clk,
  input rst_n,
  input [63:0] cam_data,
  input cam_valid,
  input cam_sof,
  input cam_eol,
  input memory_busy,
  input capture_pending,
  input track,
  input reference_valid,
  input correlator_free
);

  wire cam_ready_design;
  wire camera_awake_design;
  wire claim_search_design;
  wire claim_copy_design;
  wire claim_buffer_design;
  wire word_write_design;
  wire word_buffer_design;
  wire word_odd_design;
  wire [8:0] word_address_design;
  wire [63:0] word_data_design;
  wire frame_dropped_design;
  wire [15:0] drop_count_design;
  wire [4:0] idle_count_q_design;
  wire ready_q_design;

  wire cam_ready_mutant;
  wire camera_awake_mutant;
  wire claim_search_mutant;
  wire claim_copy_mutant;
  wire claim_buffer_mutant;
  wire word_write_mutant;
  wire word_buffer_mutant;
  wire word_odd_mutant;
  wire [8:0] word_address_mutant;
  wire [63:0] word_data_mutant;
  wire frame_dropped_mutant;
  wire [15:0] drop_count_mutant;
  wire [4:0] idle_count_q_mutant;
  wire ready_q_mutant;
  wire [63:0] data_q_design;
  wire valid_q_design;
  wire sof_q_design;
  wire eol_q_design;
  wire ready_seen_q_design;
  wire in_frame_q_design;
  wire [3:0] word_q_design;
  wire [8:0] line_address_q_design;
  wire fill_buffer_q_design;
  wire claim_search_q_design;
  wire claim_copy_q_design;
  wire claim_buffer_q_design;
  wire [15:0] drop_count_q_design;
  wire sof_error_q_design;
  wire eol_error_q_design;
  wire [63:0] data_q_mutant;
  wire valid_q_mutant;
  wire sof_q_mutant;
  wire eol_q_mutant;
  wire ready_seen_q_mutant;
  wire in_frame_q_mutant;
  wire [3:0] word_q_mutant;
  wire [8:0] line_address_q_mutant;
  wire fill_buffer_q_mutant;
  wire claim_search_q_mutant;
  wire claim_copy_q_mutant;
  wire claim_buffer_q_mutant;
  wire [15:0] drop_count_q_mutant;
  wire sof_error_q_mutant;
  wire eol_error_q_mutant;

  // registers are ports here, added by expose in the script
  cam_if u_design (
    .clk(clk), .rst_n(rst_n), .cam_data(cam_data), .cam_valid(cam_valid), .cam_sof(cam_sof), .cam_eol(cam_eol),
    .cam_ready(cam_ready_design), .memory_busy(memory_busy), .capture_pending(capture_pending), .track(track),
    .reference_valid(reference_valid), .correlator_free(correlator_free), .camera_awake(camera_awake_design),
    .claim_search(claim_search_design), .claim_copy(claim_copy_design), .claim_buffer(claim_buffer_design),
    .word_write(word_write_design), .word_buffer(word_buffer_design), .word_odd(word_odd_design),
    .word_address(word_address_design), .word_data(word_data_design), .frame_dropped(frame_dropped_design),
    .drop_count(drop_count_design), .idle_count_q(idle_count_q_design), .ready_q(ready_q_design),
    .data_q(data_q_design), .valid_q(valid_q_design), .sof_q(sof_q_design), .eol_q(eol_q_design),
    .ready_seen_q(ready_seen_q_design), .in_frame_q(in_frame_q_design), .word_q(word_q_design),
    .line_address_q(line_address_q_design), .fill_buffer_q(fill_buffer_q_design),
    .claim_search_q(claim_search_q_design), .claim_copy_q(claim_copy_q_design),
    .claim_buffer_q(claim_buffer_q_design), .drop_count_q(drop_count_q_design), .sof_error_q(sof_error_q_design),
    .eol_error_q(eol_error_q_design)
  );

  cam_if_mutant u_mutant (
    .clk(clk), .rst_n(rst_n), .cam_data(cam_data), .cam_valid(cam_valid), .cam_sof(cam_sof), .cam_eol(cam_eol),
    .cam_ready(cam_ready_mutant), .memory_busy(memory_busy), .capture_pending(capture_pending), .track(track),
    .reference_valid(reference_valid), .correlator_free(correlator_free), .camera_awake(camera_awake_mutant),
    .claim_search(claim_search_mutant), .claim_copy(claim_copy_mutant), .claim_buffer(claim_buffer_mutant),
    .word_write(word_write_mutant), .word_buffer(word_buffer_mutant), .word_odd(word_odd_mutant),
    .word_address(word_address_mutant), .word_data(word_data_mutant), .frame_dropped(frame_dropped_mutant),
    .drop_count(drop_count_mutant), .idle_count_q(idle_count_q_mutant), .ready_q(ready_q_mutant),
    .data_q(data_q_mutant), .valid_q(valid_q_mutant), .sof_q(sof_q_mutant), .eol_q(eol_q_mutant),
    .ready_seen_q(ready_seen_q_mutant), .in_frame_q(in_frame_q_mutant), .word_q(word_q_mutant),
    .line_address_q(line_address_q_mutant), .fill_buffer_q(fill_buffer_q_mutant),
    .claim_search_q(claim_search_q_mutant), .claim_copy_q(claim_copy_q_mutant),
    .claim_buffer_q(claim_buffer_q_mutant), .drop_count_q(drop_count_q_mutant), .sof_error_q(sof_error_q_mutant),
    .eol_error_q(eol_error_q_mutant)
  );

  reg initial_cycle = 1'b1;

  always @(posedge clk) begin
    initial_cycle <= 1'b0;
  end

  // the mutant counts 0, 17, 2, 19 and so on, which meets the limit of 16 at the same step
  wire [4:0] idle_count_expected = (idle_count_q_design < 5'd16 && idle_count_q_design[0])
                                   ? idle_count_q_design + 5'd16 : idle_count_q_design;

  always @(*) begin
    // both copies start from one state and leave reset together
    if (initial_cycle) begin
      assume (!rst_n);
      assume (ready_q_design == ready_q_mutant);
      assume (idle_count_q_design == idle_count_q_mutant);
      assume (data_q_design == data_q_mutant);
      assume (valid_q_design == valid_q_mutant);
      assume (sof_q_design == sof_q_mutant);
      assume (eol_q_design == eol_q_mutant);
      assume (ready_seen_q_design == ready_seen_q_mutant);
      assume (in_frame_q_design == in_frame_q_mutant);
      assume (word_q_design == word_q_mutant);
      assume (line_address_q_design == line_address_q_mutant);
      assume (fill_buffer_q_design == fill_buffer_q_mutant);
      assume (claim_search_q_design == claim_search_q_mutant);
      assume (claim_copy_q_design == claim_copy_q_mutant);
      assume (claim_buffer_q_design == claim_buffer_q_mutant);
      assume (drop_count_q_design == drop_count_q_mutant);
      assume (sof_error_q_design == sof_error_q_mutant);
      assume (eol_error_q_design == eol_error_q_mutant);
    end

    if (rst_n) begin
      assert (cam_ready_design == cam_ready_mutant);
      assert (camera_awake_design == camera_awake_mutant);
      assert (claim_search_design == claim_search_mutant);
      assert (claim_copy_design == claim_copy_mutant);
      assert (claim_buffer_design == claim_buffer_mutant);
      assert (word_write_design == word_write_mutant);
      assert (word_buffer_design == word_buffer_mutant);
      assert (word_odd_design == word_odd_mutant);
      assert (word_address_design == word_address_mutant);
      assert (word_data_design == word_data_mutant);
      assert (frame_dropped_design == frame_dropped_mutant);
      assert (drop_count_design == drop_count_mutant);
    end

    // registers alike in every cycle, in reset too
    assert (idle_count_q_design <= 5'd16);
    assert (idle_count_q_mutant == idle_count_expected);
    assert (ready_q_design == ready_q_mutant);
    assert (data_q_design == data_q_mutant);
    assert (valid_q_design == valid_q_mutant);
    assert (sof_q_design == sof_q_mutant);
    assert (eol_q_design == eol_q_mutant);
    assert (ready_seen_q_design == ready_seen_q_mutant);
    assert (in_frame_q_design == in_frame_q_mutant);
    assert (word_q_design == word_q_mutant);
    assert (line_address_q_design == line_address_q_mutant);
    assert (fill_buffer_q_design == fill_buffer_q_mutant);
    assert (claim_search_q_design == claim_search_q_mutant);
    assert (claim_copy_q_design == claim_copy_q_mutant);
    assert (claim_buffer_q_design == claim_buffer_q_mutant);
    assert (drop_count_q_design == drop_count_q_mutant);
    assert (sof_error_q_design == sof_error_q_mutant);
    assert (eol_error_q_design == eol_error_q_mutant);
  end

endmodule
