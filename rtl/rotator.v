module rotator (
  input clk,
  input rst_n,
  input read_buffer,
  input [3:0] window_shift,
  input [63:0] live_b0_even,
  input [63:0] live_b0_odd,
  input [63:0] live_b1_even,
  input [63:0] live_b1_odd,
  input [63:0] reference_even,
  input [63:0] reference_odd,
  input accumulate_tag,
  input first_tag,
  input last_tag,
  output [239:0] window,
  output [383:0] reference_broadcast,
  output difference_enable_early,
  output sum_enable_early,
  output accumulate_early,
  output clear_early,
  output load_score_early,
  output load_score
);

  reg [127:0] pair_q;
  reg [127:0] pair_previous_q;
  reg [127:24] pair_oldest_q;
  reg [127:0] reference_q;
  reg [239:0] window_q;
  reg [127:0] broadcast_0_q;
  reg [127:0] broadcast_1_q;
  reg [127:0] broadcast_2_q;

  reg accumulate_3_q;
  reg window_low_enable_q;
  reg window_high_enable_q;
  reg broadcast_0_enable_q;
  reg broadcast_1_enable_q;
  reg broadcast_2_enable_q;
  reg first_3_q;
  reg last_3_q;
  reg accumulate_4_q;
  reg first_4_q;
  reg last_4_q;
  reg accumulate_5_q;
  reg first_5_q;
  reg last_5_q;
  reg last_6_q;

  wire [359:0] kept;
  wire [239:0] aligned;

  // transport and buffer selection
  always @(posedge clk) begin
    if (read_buffer)
      pair_q <= {live_b1_odd, live_b1_even};
    else
      pair_q <= {live_b0_odd, live_b0_even};
    pair_previous_q <= pair_q;
    pair_oldest_q <= pair_previous_q[127:24];
    if (accumulate_tag)
      reference_q <= {reference_odd, reference_even};
  end

  // window alignment
  // the three oldest pixels are left out because the window offset is at least 3
  assign kept = {pair_q, pair_previous_q, pair_oldest_q};
  assign aligned = kept[{2'd0, window_shift, 3'b000} +: 240];

  // window and broadcast enables
  // one copy of the accumulate flag for each group of up to 128 registers below, so that each
  // group gets a clock gate of its own. The keep attribute stops synthesis from merging them.
  (* keep *)
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_low_enable_q <= 1'b0;
      window_high_enable_q <= 1'b0;
      broadcast_0_enable_q <= 1'b0;
      broadcast_1_enable_q <= 1'b0;
      broadcast_2_enable_q <= 1'b0;
    end else begin
      window_low_enable_q <= accumulate_tag;
      window_high_enable_q <= accumulate_tag;
      broadcast_0_enable_q <= accumulate_tag;
      broadcast_1_enable_q <= accumulate_tag;
      broadcast_2_enable_q <= accumulate_tag;
    end
  end

  always @(posedge clk) begin
    if (window_low_enable_q)
      window_q[119:0] <= aligned[119:0];
  end

  always @(posedge clk) begin
    if (window_high_enable_q)
      window_q[239:120] <= aligned[239:120];
  end

  // reference broadcast, one copy for every five lanes
  // the keep attribute stops synthesis from merging the three identical copies
  (* keep *)
  always @(posedge clk) begin
    if (broadcast_0_enable_q)
      broadcast_0_q <= reference_q;
  end

  (* keep *)
  always @(posedge clk) begin
    if (broadcast_1_enable_q)
      broadcast_1_q <= reference_q;
  end

  (* keep *)
  always @(posedge clk) begin
    if (broadcast_2_enable_q)
      broadcast_2_q <= reference_q;
  end

  // lane control
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_3_q <= 1'b0;
      first_3_q <= 1'b0;
      last_3_q <= 1'b0;
      accumulate_4_q <= 1'b0;
      first_4_q <= 1'b0;
      last_4_q <= 1'b0;
      accumulate_5_q <= 1'b0;
      first_5_q <= 1'b0;
      last_5_q <= 1'b0;
      last_6_q <= 1'b0;
    end else begin
      accumulate_3_q <= accumulate_tag;
      first_3_q <= first_tag;
      last_3_q <= last_tag;
      accumulate_4_q <= accumulate_3_q;
      first_4_q <= first_3_q;
      last_4_q <= last_3_q;
      accumulate_5_q <= accumulate_4_q;
      first_5_q <= first_4_q;
      last_5_q <= last_4_q;
      last_6_q <= last_5_q;
    end
  end

  assign window = window_q;
  assign reference_broadcast = {broadcast_2_q, broadcast_1_q, broadcast_0_q};
  // each lane registers these once more
  assign difference_enable_early = accumulate_3_q;
  assign sum_enable_early = accumulate_4_q;
  // each lane registers its own accumulate, clear and load flags, since one register
  // could not reach all fifteen accumulators in the cycle
  assign accumulate_early = accumulate_5_q;
  assign clear_early = first_5_q;
  assign load_score_early = last_5_q;
  assign load_score = last_6_q;

endmodule
