module subpix_fit (
  input clk,
  input rst_n,
  input start,
  input [7:0] minimum_index,
  input [19:0] minimum_score,
  input [3:0] minimum_column,
  input [3:0] minimum_row,
  input [7:0] centre_x,
  input [7:0] centre_y,
  output read,
  output [7:0] read_index,
  input [19:0] read_data,
  output done,
  output [15:0] measurement_x,
  output [15:0] measurement_y,
  output edge_found,
  output [7:0] result_index,
  output [19:0] result_score,
  output busy
);

  localparam [4:0] STEP_IDLE = 5'd0;
  localparam [4:0] STEP_FIRST_READ = 5'd1;
  localparam [4:0] STEP_LAST_READ = 5'd4;
  localparam [4:0] STEP_X_BEFORE = 5'd4;
  localparam [4:0] STEP_X_AFTER = 5'd5;
  localparam [4:0] STEP_Y_BEFORE = 5'd6;
  localparam [4:0] STEP_Y_AFTER = 5'd7;
  localparam [4:0] STEP_FIRST_DIVIDE = 5'd8;
  localparam [4:0] STEP_LAST_DIVIDE = 5'd15;
  localparam [4:0] STEP_RESULT = 5'd16;
  localparam [3:0] EDGE_LOW = 4'd0;
  localparam [3:0] EDGE_HIGH = 4'd14;

  reg [4:0] step_q;
  reg [7:0] index_q;
  reg [19:0] score_q;
  reg [3:0] column_q;
  reg [3:0] row_q;
  reg [19:0] neighbour_q;
  reg [21:0] remainder_x_q;
  reg [20:0] divisor_x_q;
  reg [7:0] quotient_x_q;
  reg negative_x_q;
  reg flat_x_q;
  reg [21:0] remainder_y_q;
  reg [20:0] divisor_y_q;
  reg [7:0] quotient_y_q;
  reg negative_y_q;
  reg flat_y_q;
  reg [15:0] measurement_x_q;
  reg [15:0] measurement_y_q;
  reg edge_q;
  reg done_q;

  reg [7:0] read_index_next;

  // neighbour reads: left, right, above, below
  always @(*) begin
    case (step_q[1:0])
      2'd1: read_index_next = index_q - 8'd1;
      2'd2: read_index_next = index_q + 8'd1;
      2'd3: read_index_next = index_q - 8'd15;
      default: read_index_next = index_q + 8'd15;
    endcase
  end

  // curvature and slope of the axis whose second neighbour is on read_data
  // the curvature is zero only when both neighbours equal the minimum
  wire [20:0] curvature = {1'b0, neighbour_q} + {1'b0, read_data} - {score_q, 1'b0};
  wire [20:0] slope_forward = {1'b0, neighbour_q} - {1'b0, read_data};
  wire [20:0] slope_backward = {1'b0, read_data} - {1'b0, neighbour_q};
  wire slope_negative = slope_forward[20];
  wire [20:0] slope_magnitude = slope_negative ? slope_backward : slope_forward;
  wire curvature_zero = (neighbour_q == score_q) & (read_data == score_q);

  // one quotient bit per cycle and axis
  wire x_fits = remainder_x_q >= {1'b0, divisor_x_q};
  wire [21:0] x_reduced = x_fits ? remainder_x_q - {1'b0, divisor_x_q} : remainder_x_q;
  wire y_fits = remainder_y_q >= {1'b0, divisor_y_q};
  wire [21:0] y_reduced = y_fits ? remainder_y_q - {1'b0, divisor_y_q} : remainder_y_q;

  // fractions and measurements
  wire edge_x = (column_q == EDGE_LOW) | (column_q == EDGE_HIGH) | flat_x_q;
  wire edge_y = (row_q == EDGE_LOW) | (row_q == EDGE_HIGH) | flat_y_q;
  wire [8:0] fraction_x_magnitude = {1'b0, quotient_x_q};
  wire [8:0] fraction_y_magnitude = {1'b0, quotient_y_q};
  wire [8:0] fraction_x_signed = negative_x_q ? 9'd0 - fraction_x_magnitude : fraction_x_magnitude;
  wire [8:0] fraction_y_signed = negative_y_q ? 9'd0 - fraction_y_magnitude : fraction_y_magnitude;
  wire [8:0] fraction_x = edge_x ? 9'd0 : fraction_x_signed;
  wire [8:0] fraction_y = edge_y ? 9'd0 : fraction_y_signed;
  wire [7:0] position_x = centre_x + {4'd0, column_q} - 8'd7;
  wire [7:0] position_y = centre_y + {4'd0, row_q} - 8'd7;
  wire [15:0] result_x = {position_x, 8'd0} + {{7{fraction_x[8]}}, fraction_x};
  wire [15:0] result_y = {position_y, 8'd0} + {{7{fraction_y[8]}}, fraction_y};

  // sequence
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= STEP_IDLE;
      done_q <= 1'b0;
    end else begin
      done_q <= step_q == STEP_RESULT;
      if (start)
        step_q <= STEP_FIRST_READ;
      else if (step_q == STEP_RESULT)
        step_q <= STEP_IDLE;
      else if (step_q != STEP_IDLE)
        step_q <= step_q + 5'd1;
    end
  end

  // minimum and results
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_q <= 8'd0;
      score_q <= 20'd0;
      measurement_x_q <= 16'd0;
      measurement_y_q <= 16'd0;
      edge_q <= 1'b0;
    end else begin
      if (start) begin
        index_q <= minimum_index;
        score_q <= minimum_score;
      end
      if (step_q == STEP_RESULT) begin
        measurement_x_q <= result_x;
        measurement_y_q <= result_y;
        edge_q <= edge_x | edge_y;
      end
    end
  end

  // neighbours and dividers
  always @(posedge clk) begin
    if (start) begin
      column_q <= minimum_column;
      row_q <= minimum_row;
    end

    if ((step_q == STEP_X_BEFORE) | (step_q == STEP_Y_BEFORE))
      neighbour_q <= read_data;

    if (step_q == STEP_X_AFTER) begin
      remainder_x_q <= {1'b0, slope_magnitude};
      divisor_x_q <= curvature;
      quotient_x_q <= 8'd0;
      negative_x_q <= slope_negative;
      flat_x_q <= curvature_zero;
    end else if ((step_q >= STEP_FIRST_DIVIDE) & (step_q <= STEP_LAST_DIVIDE)) begin
      remainder_x_q <= x_reduced << 1;
      quotient_x_q <= {quotient_x_q[6:0], x_fits};
    end

    if (step_q == STEP_Y_AFTER) begin
      remainder_y_q <= {1'b0, slope_magnitude};
      divisor_y_q <= curvature;
      quotient_y_q <= 8'd0;
      negative_y_q <= slope_negative;
      flat_y_q <= curvature_zero;
    end else if ((step_q >= STEP_FIRST_DIVIDE) & (step_q <= STEP_LAST_DIVIDE)) begin
      remainder_y_q <= y_reduced << 1;
      quotient_y_q <= {quotient_y_q[6:0], y_fits};
    end
  end

  assign read = (step_q >= STEP_FIRST_READ) & (step_q <= STEP_LAST_READ);
  assign read_index = read_index_next;
  assign done = done_q;
  assign measurement_x = measurement_x_q;
  assign measurement_y = measurement_y_q;
  assign edge_found = edge_q;
  assign result_index = index_q;
  assign result_score = score_q;
  assign busy = (step_q != STEP_IDLE) | done_q;

endmodule
