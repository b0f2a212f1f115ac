module corr_lane (
  input clk,
  input rst_n,
  input [127:0] window_pixels,
  input [127:0] reference_pixels,
  input difference_enable_early,
  input sum_enable_early,
  input accumulate_early,
  input clear_early,
  input load_score_early,
  output [19:0] score
);

  reg [127:0] difference_q;
  reg [10:0] sum_low_q;
  reg [10:0] sum_high_q;
  reg [19:0] accumulator_q;
  reg [19:0] score_q;
  reg difference_enable;
  reg sum_enable;
  reg accumulate;
  reg clear;
  reg load_score;

  wire [127:0] difference;
  wire [11:0] total;
  wire [19:0] accumulator_base;
  wire [19:0] accumulator_next;

  // a balanced tree, since a running sum synthesizes as a chain of eight adders
  function [10:0] sum_of_eight;
    input [63:0] values;
    reg [8:0] pair_0;
    reg [8:0] pair_1;
    reg [8:0] pair_2;
    reg [8:0] pair_3;
    reg [9:0] quad_0;
    reg [9:0] quad_1;
    begin
      pair_0 = {1'b0, values[7:0]} + {1'b0, values[15:8]};
      pair_1 = {1'b0, values[23:16]} + {1'b0, values[31:24]};
      pair_2 = {1'b0, values[39:32]} + {1'b0, values[47:40]};
      pair_3 = {1'b0, values[55:48]} + {1'b0, values[63:56]};
      quad_0 = {1'b0, pair_0} + {1'b0, pair_1};
      quad_1 = {1'b0, pair_2} + {1'b0, pair_3};
      sum_of_eight = {1'b0, quad_0} + {1'b0, quad_1};
    end
  endfunction

  // absolute differences
  genvar n;
  generate
    for (n = 0; n < 16; n = n + 1) begin : pixel
      wire [8:0] signed_difference = {1'b0, window_pixels[8*n +: 8]} - {1'b0, reference_pixels[8*n +: 8]};
      wire [7:0] magnitude = signed_difference[8] ? 8'd0 - signed_difference[7:0] : signed_difference[7:0];
      assign difference[8*n +: 8] = magnitude;
    end
  endgenerate

  // each lane registers its own enables, so that synthesis gives every lane a clock gate of
  // its own at the lane instead of one gate in front of all fifteen lanes' registers
  (* keep *)
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_enable <= 1'b0;
      sum_enable <= 1'b0;
    end else begin
      difference_enable <= difference_enable_early;
      sum_enable <= sum_enable_early;
    end
  end

  always @(posedge clk) begin
    if (difference_enable)
      difference_q <= difference;
  end

  // two sums of eight
  always @(posedge clk) begin
    if (sum_enable) begin
      sum_low_q <= sum_of_eight(difference_q[63:0]);
      sum_high_q <= sum_of_eight(difference_q[127:64]);
    end
  end

  // final sum, accumulate and clear
  // kept apart in every lane, so that synthesis does not merge the fifteen copies
  (* keep *)
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate <= 1'b0;
      clear <= 1'b0;
      load_score <= 1'b0;
    end else begin
      accumulate <= accumulate_early;
      clear <= clear_early;
      load_score <= load_score_early;
    end
  end

  assign total = {1'b0, sum_low_q} + {1'b0, sum_high_q};
  assign accumulator_base = clear ? 20'd0 : accumulator_q;
  assign accumulator_next = accumulator_base + {8'd0, total};

  always @(posedge clk) begin
    if (accumulate)
      accumulator_q <= accumulator_next;
    if (load_score)
      score_q <= accumulator_next;
  end

  assign score = score_q;

endmodule
