module cam_if (
  input clk,
  input rst_n,
  input [63:0] cam_data,
  input cam_valid,
  input cam_sof,
  input cam_eol,
  output cam_ready,
  input memory_busy,
  input capture_pending,
  input track,
  input reference_valid,
  input correlator_free,
  output camera_awake,
  output claim_search,
  output claim_copy,
  output claim_buffer,
  output word_write,
  output word_buffer,
  output word_odd,
  output [8:0] word_address,
  output [63:0] word_data,
  output frame_dropped,
  output [15:0] drop_count
);

  localparam [3:0] LAST_WORD = 4'd9;
  localparam [8:0] LAST_LINE_ADDRESS = 9'd395;
  localparam [4:0] IDLE_LIMIT = 5'd16;

  reg [63:0] data_q;
  reg valid_q;
  reg sof_q;
  reg eol_q;
  reg ready_q;
  reg ready_seen_q;
  reg in_frame_q;
  reg [3:0] word_q;
  reg [8:0] line_address_q;
  reg fill_buffer_q;
  reg [4:0] idle_count_q;
  reg claim_search_q;
  reg claim_copy_q;
  reg claim_buffer_q;
  reg [15:0] drop_count_q;
  reg sof_error_q;
  reg eol_error_q;

  reg in_frame_next;
  reg [3:0] word_next;
  reg [8:0] line_address_next;

  // port registers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      sof_q <= 1'b0;
      eol_q <= 1'b0;
      ready_seen_q <= 1'b0;
    end else begin
      valid_q <= cam_valid;
      sof_q <= cam_sof;
      eol_q <= cam_eol;
      ready_seen_q <= ready_q;
    end
  end

  always @(posedge clk) begin
    if (ready_q)
      data_q <= cam_data;
  end

  // format check of the accepted word
  wire accepted = valid_q & ready_seen_q;
  wire start_word = accepted & sof_q;
  wire frame_word = accepted & ~sof_q & in_frame_q;
  wire line_end = word_q == LAST_WORD;
  wire last_line = line_address_q == LAST_LINE_ADDRESS;
  wire eol_expected = ~sof_q & line_end;
  wire eol_correct = eol_q == eol_expected;
  wire sof_error = start_word & in_frame_q;
  wire eol_error = (start_word | frame_word) & ~eol_correct;
  wire frame_complete = frame_word & line_end & last_line & eol_correct;

  always @(*) begin
    in_frame_next = in_frame_q;
    word_next = word_q;
    line_address_next = line_address_q;
    if (start_word) begin
      in_frame_next = eol_correct;
      word_next = 4'd1;
      line_address_next = 9'd0;
    end else if (frame_word) begin
      if (!eol_correct) begin
        in_frame_next = 1'b0;
      end else if (line_end) begin
        word_next = 4'd0;
        if (last_line)
          in_frame_next = 1'b0;
        else
          line_address_next = line_address_q + 9'd5;
      end else begin
        word_next = word_q + 4'd1;
      end
    end
  end

  // frame claim
  // a frame that completes with the correlator busy is released, which can only happen when
  // a capture or TRACK arrived after cam_ready was decided for its last word
  wire claim_wanted = capture_pending | (track & reference_valid);
  wire claim_copy_next = frame_complete & correlator_free & capture_pending;
  wire claim_search_next = frame_complete & correlator_free & ~capture_pending & track & reference_valid;

  // last word hold
  // the frame counters lag the pins by one word, so the word taken at this edge is counted
  // from cam_valid and cam_ready directly
  wire taken_now = cam_valid & ready_q;
  wire last_is_next = in_frame_next & (line_address_next == LAST_LINE_ADDRESS) & (word_next == LAST_WORD) & ~taken_now;
  wire last_is_after_next = in_frame_next & (line_address_next == LAST_LINE_ADDRESS) & (word_next == LAST_WORD - 4'd1) & taken_now;
  wire held_word = valid_q & ~ready_seen_q;
  // a refused word is on offer only while cam_valid stays high, since the camera may withdraw it
  wire held_word_cannot_complete = held_word & cam_valid & (sof_q | ~eol_q);
  wire last_word_due = last_is_after_next | (last_is_next & ~held_word_cannot_complete);
  wire hold_last_word = claim_wanted & ~correlator_free & last_word_due;

  // memory branch wake-up
  // cam_valid is counted at the pin, so the branch enable and cam_ready change on the same edge
  // and a word offered in the last idle cycle still finds the branch running
  wire [4:0] idle_count_next = cam_valid ? 5'd0 : (idle_count_q == IDLE_LIMIT ? IDLE_LIMIT : idle_count_q + 5'd1);
  assign camera_awake = idle_count_next != IDLE_LIMIT;
  wire ready_next = (camera_awake | memory_busy) & ~hold_last_word;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      idle_count_q <= IDLE_LIMIT;
      in_frame_q <= 1'b0;
      word_q <= 4'd0;
      line_address_q <= 9'd0;
      fill_buffer_q <= 1'b0;
      claim_search_q <= 1'b0;
      claim_copy_q <= 1'b0;
      claim_buffer_q <= 1'b0;
      drop_count_q <= 16'd0;
      sof_error_q <= 1'b0;
      eol_error_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      idle_count_q <= idle_count_next;
      in_frame_q <= in_frame_next;
      word_q <= word_next;
      line_address_q <= line_address_next;
      claim_search_q <= claim_search_next;
      claim_copy_q <= claim_copy_next;
      claim_buffer_q <= fill_buffer_q;
      if (claim_search_next | claim_copy_next)
        fill_buffer_q <= ~fill_buffer_q;
      // the count follows the format check by one cycle, to keep the check and the
      // 16-bit add out of one cycle after the port registers
      sof_error_q <= sof_error;
      eol_error_q <= eol_error;
      drop_count_q <= drop_count_q + {15'd0, sof_error_q} + {15'd0, eol_error_q};
    end
  end

  assign cam_ready = ready_q;
  assign claim_search = claim_search_q;
  assign claim_copy = claim_copy_q;
  assign claim_buffer = claim_buffer_q;
  assign word_write = (start_word | frame_word) & eol_correct;
  assign word_buffer = fill_buffer_q;
  assign word_odd = ~sof_q & word_q[0];
  assign word_address = sof_q ? 9'd0 : line_address_q + {6'd0, word_q[3:1]};
  assign word_data = data_q;
  assign frame_dropped = sof_error | eol_error;
  assign drop_count = drop_count_q;

endmodule
