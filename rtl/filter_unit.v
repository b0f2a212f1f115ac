module filter_unit (
  input clk,
  input rst_n,
  input start,
  input restart,
  input [15:0] meas_x,
  input [15:0] meas_y,
  input [15:0] k_pos,
  input [15:0] k_vel,
  input [79:0] bq_x,
  input [79:0] bq_y,
  output reg pred_valid,
  output [7:0] pred_x,
  output [7:0] pred_y,
  output reg cmd_valid,
  output [15:0] cmd_x,
  output [15:0] cmd_y,
  output busy
);

  function [15:0] sat16;
    input [20:0] value;
    begin
      if (value[20:15] == {6{value[20]}}) begin
        sat16 = value[15:0];
      end else if (value[20]) begin
        sat16 = 16'h8000;
      end else begin
        sat16 = 16'h7fff;
      end
    end
  endfunction

  // one-hot step sequence, with the adder selects decoded one step early
  reg [20:1] step_q;
  reg axis_y_q;
  reg subtract_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= 20'd0;
      axis_y_q <= 1'b0;
      subtract_q <= 1'b0;
    end else begin
      step_q <= {step_q[19:1], start};
      axis_y_q <= step_q[2] | step_q[3] | step_q[9];
      subtract_q <= step_q[1] | step_q[3];
    end
  end

  assign busy = |step_q;

  // state
  reg [15:0] p_x_q;
  reg [15:0] v_x_q;
  reg [15:0] p_y_q;
  reg [15:0] v_y_q;
  reg [4:0] pred_x_q;
  reg [4:0] pred_y_q;
  reg [15:0] tip_x1_q;
  reg [15:0] tip_x2_q;
  reg [15:0] tip_y1_q;
  reg [15:0] tip_y2_q;
  reg [15:0] tilt_x1_q;
  reg [15:0] tilt_x2_q;
  reg [15:0] tilt_y1_q;
  reg [15:0] tilt_y2_q;

  wire [20:0] accumulator;
  wire [15:0] product_sum = sat16(accumulator);

  // shared adder for prior, error and next
  reg [15:0] adder_q;

  wire [15:0] position = axis_y_q ? p_y_q : p_x_q;
  wire [15:0] velocity = axis_y_q ? v_y_q : v_x_q;
  wire [15:0] measurement = axis_y_q ? meas_y : meas_x;
  wire [15:0] left = subtract_q ? measurement : position;
  wire [15:0] right = subtract_q ? ~position : velocity;
  wire [16:0] adder_sum = {left[15], left} + {right[15], right} + {16'd0, subtract_q};
  wire [15:0] adder_result = sat16({{4{adder_sum[16]}}, adder_sum});

  always @(posedge clk) begin
    if (step_q[2] | step_q[4] | step_q[8] | step_q[10]) begin
      adder_q <= adder_result;
    end
  end

  // multiplier operands, loaded one step ahead of the product
  reg [15:0] coefficient_q;
  reg [15:0] operand_q;
  reg [15:0] addend_q;
  reg first_q;

  always @(posedge clk) begin
    coefficient_q <= 16'd0;
    operand_q <= 16'd0;
    addend_q <= 16'd0;
    first_q <= 1'b0;
    if (step_q[3]) begin
      coefficient_q <= k_pos;
      operand_q <= adder_q;
      addend_q <= p_x_q;
      first_q <= 1'b1;
    end
    if (step_q[4]) begin
      coefficient_q <= k_vel;
      operand_q <= adder_q;
      addend_q <= v_x_q;
      first_q <= 1'b1;
    end
    if (step_q[5]) begin
      coefficient_q <= k_pos;
      operand_q <= adder_q;
      addend_q <= p_y_q;
      first_q <= 1'b1;
    end
    if (step_q[6]) begin
      coefficient_q <= k_vel;
      operand_q <= adder_q;
      addend_q <= v_y_q;
      first_q <= 1'b1;
    end
    if (step_q[7]) begin
      coefficient_q <= bq_x[79:64];
      operand_q <= meas_x;
      first_q <= 1'b1;
    end
    if (step_q[8]) begin
      coefficient_q <= bq_x[63:48];
      operand_q <= tip_x1_q;
    end
    if (step_q[9]) begin
      coefficient_q <= bq_x[47:32];
      operand_q <= tip_x2_q;
    end
    if (step_q[10]) begin
      coefficient_q <= bq_x[31:16];
      operand_q <= tip_y1_q;
    end
    if (step_q[11]) begin
      coefficient_q <= bq_x[15:0];
      operand_q <= tip_y2_q;
    end
    if (step_q[12]) begin
      coefficient_q <= bq_y[79:64];
      operand_q <= meas_y;
      first_q <= 1'b1;
    end
    if (step_q[13]) begin
      coefficient_q <= bq_y[63:48];
      operand_q <= tilt_x1_q;
    end
    if (step_q[14]) begin
      coefficient_q <= bq_y[47:32];
      operand_q <= tilt_x2_q;
    end
    if (step_q[15]) begin
      coefficient_q <= bq_y[31:16];
      operand_q <= tilt_y1_q;
    end
    if (step_q[16]) begin
      coefficient_q <= bq_y[15:0];
      operand_q <= tilt_y2_q;
    end
  end

  mac18 u_mac (
    .clk(clk),
    .first(first_q),
    .multiplicand({{2{coefficient_q[15]}}, coefficient_q}),
    .multiplier({{2{operand_q[15]}}, operand_q}),
    .addend(addend_q),
    .accumulator(accumulator)
  );

  // predictor, p holds the prior from step 1 to step 6
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_x_q <= 16'd0;
      v_x_q <= 16'd0;
      p_y_q <= 16'd0;
      v_y_q <= 16'd0;
    end else if (start & restart) begin
      p_x_q <= 16'd0;
      v_x_q <= 16'd0;
      p_y_q <= 16'd0;
      v_y_q <= 16'd0;
    end else begin
      if (step_q[1]) begin
        p_x_q <= adder_result;
      end
      if (step_q[3]) begin
        p_y_q <= adder_result;
      end
      if (step_q[6]) begin
        p_x_q <= product_sum;
      end
      if (step_q[7]) begin
        v_x_q <= product_sum;
      end
      if (step_q[8]) begin
        p_y_q <= product_sum;
      end
      if (step_q[9]) begin
        v_y_q <= product_sum;
      end
    end
  end

  // pred = floor((next + 128) / 256), clamped to -9 to 9
  wire [8:0] centre = {adder_q[15], adder_q[15:8]} + {8'd0, adder_q[7]};
  reg [4:0] pred_clamped;

  always @(*) begin
    if (!centre[8] & (centre > 9'd9)) begin
      pred_clamped = 5'd9;
    end else if (centre[8] & (centre < 9'h1f7)) begin
      pred_clamped = 5'h17;
    end else begin
      pred_clamped = centre[4:0];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred_x_q <= 5'd0;
      pred_y_q <= 5'd0;
    end else begin
      if (step_q[9]) begin
        pred_x_q <= pred_clamped;
      end
      if (step_q[11]) begin
        pred_y_q <= pred_clamped;
      end
    end
  end

  // controllers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tip_x1_q <= 16'd0;
      tip_x2_q <= 16'd0;
      tip_y1_q <= 16'd0;
      tip_y2_q <= 16'd0;
      tilt_x1_q <= 16'd0;
      tilt_x2_q <= 16'd0;
      tilt_y1_q <= 16'd0;
      tilt_y2_q <= 16'd0;
    end else if (step_q[14]) begin
      tip_x2_q <= tip_x1_q;
      tip_x1_q <= meas_x;
      tip_y2_q <= tip_y1_q;
      tip_y1_q <= product_sum;
    end else if (step_q[19]) begin
      tilt_x2_q <= tilt_x1_q;
      tilt_x1_q <= meas_y;
      tilt_y2_q <= tilt_y1_q;
      tilt_y1_q <= product_sum;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred_valid <= 1'b0;
      cmd_valid <= 1'b0;
    end else begin
      pred_valid <= step_q[11];
      cmd_valid <= step_q[19];
    end
  end

  assign pred_x = {{3{pred_x_q[4]}}, pred_x_q};
  assign pred_y = {{3{pred_y_q[4]}}, pred_y_q};
  assign cmd_x = tip_y1_q;
  assign cmd_y = tilt_y1_q;

endmodule
