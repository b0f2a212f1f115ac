module corr_seq (
  input clk,
  input rst_n,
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
  input [63:0] live_b1_odd,
  output capture_pending,
  output reference_valid,
  output restart,
  output correlator_free,
  output scoring,
  output copying,
  output memory_busy,
  output array_busy,
  output [7:0] centre_x,
  output [7:0] centre_y,
  output live_read_b0,
  output live_read_b1,
  output [8:0] live_address,
  output reference_read,
  output reference_write_even,
  output reference_write_odd,
  output [7:0] reference_address,
  output [63:0] reference_write_data,
  output read_buffer,
  output [3:0] window_shift,
  output accumulate_tag,
  output first_tag,
  output last_tag
);

  localparam [8:0] COPY_FIRST_ADDRESS = 9'd81;
  localparam [7:0] REFERENCE_LAST_ADDRESS = 8'd143;
  localparam [3:0] DRAIN_CYCLES = 4'd8;

  reg capture_pending_q;
  reg reference_valid_q;
  reg restart_q;
  reg search_busy_q;
  reg scoring_q;
  reg copying_q;
  reg [7:0] centre_x_q;
  reg [7:0] centre_y_q;

  reg searching_q;
  reg [3:0] pass_q;
  reg [5:0] row_q;
  reg [2:0] step_q;
  reg [8:0] pass_address_q;
  reg [8:0] live_address_q;
  reg late_groups_q;
  reg [3:0] window_shift_q;
  reg read_buffer_q;
  reg live_read_b0_q;
  reg live_read_b1_q;
  reg reference_read_q;
  reg reference_write_even_q;
  reg reference_write_odd_q;
  reg [7:0] reference_address_q;
  reg [7:0] copy_write_address_q;
  reg [63:0] reference_write_data_q;

  reg accumulate_0_q;
  reg first_0_q;
  reg last_0_q;
  reg accumulate_1_q;
  reg first_1_q;
  reg last_1_q;
  reg accumulate_2_q;
  reg first_2_q;
  reg last_2_q;
  reg copy_read_0_q;
  reg copy_read_1_q;
  reg copy_read_2_q;
  reg copy_read_3_q;
  reg [3:0] drain_q;

  // search geometry of the next claim
  wire [4:0] base_x = centre_x_q[4:0] + 5'd9;
  wire [4:0] base_y = centre_y_q[4:0] + 5'd9;
  wire [8:0] start_address = {2'd0, base_y, 2'd0} + {4'd0, base_y};
  wire late_groups_start = base_x > 5'd2;
  wire [3:0] shift_early = base_x[3:0] + 4'd13;
  wire [3:0] shift_late = base_x[3:0] - 4'd3;
  wire [3:0] shift_start = late_groups_start ? shift_late : shift_early;

  // search stepping
  wire row_end = step_q == 3'd4;
  wire pass_end = row_end & (row_q == 6'd47);
  wire search_end = pass_end & (pass_q == 4'd14);
  wire [2:0] step_next = row_end ? 3'd0 : step_q + 3'd1;
  wire [5:0] row_next = pass_end ? 6'd0 : (row_end ? row_q + 6'd1 : row_q);
  wire [8:0] next_pass_address = pass_address_q + 9'd5;
  wire [2:0] group_first_step = late_groups_q ? 3'd2 : 3'd1;
  wire [2:0] group_last_step = late_groups_q ? 3'd4 : 3'd3;
  wire group_next = (step_next >= group_first_step) & (step_next <= group_last_step);
  wire first_next = (row_next == 6'd0) & (step_next == group_first_step);
  wire last_next = (row_next == 6'd47) & (step_next == group_last_step);

  // copy stepping
  wire copy_last_read = (row_q == 6'd47) & (step_q == 3'd2);
  wire copy_issue = copying_q & ~copy_read_0_q & ~copy_last_read;
  wire copy_end = reference_write_odd_q & (reference_address_q == REFERENCE_LAST_ADDRESS);

  // frame state
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_pending_q <= 1'b0;
      reference_valid_q <= 1'b0;
      restart_q <= 1'b0;
      search_busy_q <= 1'b0;
      scoring_q <= 1'b0;
      copying_q <= 1'b0;
      centre_x_q <= 8'd0;
      centre_y_q <= 8'd0;
    end else begin
      if (capture_command)
        capture_pending_q <= 1'b1;
      else if (claim_copy)
        capture_pending_q <= 1'b0;

      if (claim_copy)
        reference_valid_q <= 1'b0;
      else if (copy_end)
        reference_valid_q <= 1'b1;

      if (claim_copy)
        copying_q <= 1'b1;
      else if (copy_end)
        copying_q <= 1'b0;

      if (claim_copy)
        restart_q <= 1'b1;
      else if (fit_done)
        restart_q <= 1'b0;

      if (claim_search)
        search_busy_q <= 1'b1;
      else if (prediction_valid)
        search_busy_q <= 1'b0;

      if (claim_search)
        scoring_q <= 1'b1;
      else if (fit_done)
        scoring_q <= 1'b0;

      if (claim_copy) begin
        centre_x_q <= 8'd0;
        centre_y_q <= 8'd0;
      end else if (prediction_valid) begin
        centre_x_q <= prediction_x;
        centre_y_q <= prediction_y;
      end
    end
  end

  // read addresses and enables
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searching_q <= 1'b0;
      pass_q <= 4'd0;
      row_q <= 6'd0;
      step_q <= 3'd0;
      pass_address_q <= 9'd0;
      live_address_q <= 9'd0;
      late_groups_q <= 1'b0;
      window_shift_q <= 4'd0;
      read_buffer_q <= 1'b0;
      live_read_b0_q <= 1'b0;
      live_read_b1_q <= 1'b0;
      reference_read_q <= 1'b0;
      reference_write_even_q <= 1'b0;
      reference_write_odd_q <= 1'b0;
      reference_address_q <= 8'd0;
      copy_write_address_q <= 8'd0;
      accumulate_0_q <= 1'b0;
      first_0_q <= 1'b0;
      last_0_q <= 1'b0;
      copy_read_0_q <= 1'b0;
    end else if (claim_search) begin
      searching_q <= 1'b1;
      read_buffer_q <= claim_buffer;
      pass_q <= 4'd0;
      row_q <= 6'd0;
      step_q <= 3'd0;
      pass_address_q <= start_address;
      live_address_q <= start_address;
      late_groups_q <= late_groups_start;
      window_shift_q <= shift_start;
      live_read_b0_q <= ~claim_buffer;
      live_read_b1_q <= claim_buffer;
      reference_read_q <= 1'b0;
      reference_address_q <= 8'd0;
      accumulate_0_q <= 1'b0;
      first_0_q <= 1'b0;
      last_0_q <= 1'b0;
    end else if (claim_copy) begin
      read_buffer_q <= claim_buffer;
      row_q <= 6'd0;
      step_q <= 3'd0;
      live_address_q <= COPY_FIRST_ADDRESS;
      live_read_b0_q <= ~claim_buffer;
      live_read_b1_q <= claim_buffer;
      copy_read_0_q <= 1'b1;
      copy_write_address_q <= 8'd0;
    end else if (searching_q) begin
      step_q <= step_next;
      row_q <= row_next;
      if (pass_end) begin
        pass_q <= pass_q + 4'd1;
        pass_address_q <= next_pass_address;
        live_address_q <= next_pass_address;
        reference_address_q <= 8'd0;
      end else begin
        live_address_q <= live_address_q + 9'd1;
        if (accumulate_0_q)
          reference_address_q <= reference_address_q + 8'd1;
      end

      if (search_end) begin
        searching_q <= 1'b0;
        live_read_b0_q <= 1'b0;
        live_read_b1_q <= 1'b0;
        reference_read_q <= 1'b0;
        accumulate_0_q <= 1'b0;
        first_0_q <= 1'b0;
        last_0_q <= 1'b0;
      end else begin
        reference_read_q <= group_next;
        accumulate_0_q <= group_next;
        first_0_q <= first_next;
        last_0_q <= last_next;
      end
    end else begin
      // the copy reads a live pair every other cycle and writes both halves into the reference
      copy_read_0_q <= copy_issue;
      live_read_b0_q <= copy_issue & ~read_buffer_q;
      live_read_b1_q <= copy_issue & read_buffer_q;
      if (copy_issue) begin
        if (step_q == 3'd2) begin
          step_q <= 3'd0;
          row_q <= row_q + 6'd1;
          live_address_q <= live_address_q + 9'd3;
        end else begin
          step_q <= step_q + 3'd1;
          live_address_q <= live_address_q + 9'd1;
        end
      end

      reference_write_even_q <= copy_read_2_q;
      reference_write_odd_q <= copy_read_3_q;
      if (copy_read_2_q)
        reference_address_q <= copy_write_address_q;
      if (copy_read_3_q)
        copy_write_address_q <= copy_write_address_q + 8'd1;
    end
  end

  // read pipeline tags
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_1_q <= 1'b0;
      first_1_q <= 1'b0;
      last_1_q <= 1'b0;
      accumulate_2_q <= 1'b0;
      first_2_q <= 1'b0;
      last_2_q <= 1'b0;
      copy_read_1_q <= 1'b0;
      copy_read_2_q <= 1'b0;
      copy_read_3_q <= 1'b0;
      drain_q <= 4'd0;
    end else begin
      accumulate_1_q <= accumulate_0_q;
      first_1_q <= first_0_q;
      last_1_q <= last_0_q;
      accumulate_2_q <= accumulate_1_q;
      first_2_q <= first_1_q;
      last_2_q <= last_1_q;
      copy_read_1_q <= copy_read_0_q;
      copy_read_2_q <= copy_read_1_q;
      copy_read_3_q <= copy_read_2_q;

      // the last read reaches the accumulators seven cycles later, so the array branch runs on for eight
      if (searching_q)
        drain_q <= DRAIN_CYCLES;
      else if (drain_q != 4'd0)
        drain_q <= drain_q - 4'd1;
    end
  end

  // reference write bus
  always @(posedge clk) begin
    if (copy_read_2_q)
      reference_write_data_q <= read_buffer_q ? live_b1_even : live_b0_even;
    else if (copy_read_3_q)
      reference_write_data_q <= read_buffer_q ? live_b1_odd : live_b0_odd;
  end

  assign capture_pending = capture_pending_q;
  assign reference_valid = reference_valid_q;
  assign restart = restart_q;
  assign correlator_free = ~search_busy_q & ~copying_q;
  assign scoring = scoring_q;
  assign copying = copying_q;
  assign memory_busy = searching_q | copying_q;
  assign array_busy = searching_q | (drain_q != 4'd0);
  assign centre_x = centre_x_q;
  assign centre_y = centre_y_q;
  assign live_read_b0 = live_read_b0_q;
  assign live_read_b1 = live_read_b1_q;
  assign live_address = live_address_q;
  assign reference_read = reference_read_q;
  assign reference_write_even = reference_write_even_q;
  assign reference_write_odd = reference_write_odd_q;
  assign reference_address = reference_address_q;
  assign reference_write_data = reference_write_data_q;
  assign read_buffer = read_buffer_q;
  assign window_shift = window_shift_q;
  assign accumulate_tag = accumulate_2_q;
  assign first_tag = first_2_q;
  assign last_tag = last_2_q;

endmodule
