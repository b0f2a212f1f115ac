module claim_spacing (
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

  wire cam_ready;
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
  wire frame_complete;
  wire in_frame_q;
  wire [3:0] word_q;
  wire [8:0] line_address_q;

  // registers and the frame_complete net of cam_if are ports here, added by expose in the script
  cam_if u_cam_if (
    .clk(clk), .rst_n(rst_n), .cam_data(cam_data), .cam_valid(cam_valid), .cam_sof(cam_sof), .cam_eol(cam_eol),
    .cam_ready(cam_ready), .memory_busy(memory_busy), .capture_pending(capture_pending), .track(track),
    .reference_valid(reference_valid), .correlator_free(correlator_free), .camera_awake(camera_awake),
    .claim_search(claim_search), .claim_copy(claim_copy), .claim_buffer(claim_buffer), .word_write(word_write),
    .word_buffer(word_buffer), .word_odd(word_odd), .word_address(word_address), .word_data(word_data),
    .frame_dropped(frame_dropped), .drop_count(drop_count), .frame_complete(frame_complete),
    .in_frame_q(in_frame_q), .word_q(word_q), .line_address_q(line_address_q)
  );

  // cycles since the last complete frame or the core reset, held at 1023
  reg [9:0] since;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since <= 10'd0;
    end else if (frame_complete) begin
      since <= 10'd0;
    end else if (since != 10'd1023) begin
      since <= since + 10'd1;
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

    if (rst_n) begin
      // a frame is 800 words, taken at most one a cycle, so its claims are 800 cycles apart
      if (frame_complete) begin
        assert (since >= 10'd799);
      end

      // invariant: the frame in progress has taken one word a cycle at most since the last one
      assert (word_q <= 4'd9);
      assert ((line_address_q <= 9'd395) & (line_address_q % 9'd5 == 9'd0));
      if (in_frame_q) begin
        assert ({line_address_q, 1'b0} + {6'd0, word_q} <= since);
      end
    end
  end

endmodule
