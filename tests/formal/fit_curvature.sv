module fit_curvature (
  input clk,
  input rst_n,
  input start,
  input [7:0] minimum_index,
  input [19:0] minimum_score,
  input [3:0] minimum_column,
  input [3:0] minimum_row,
  input [7:0] centre_x,
  input [7:0] centre_y,
  input [19:0] read_data
);

  wire read_design;
  wire [7:0] read_index_design;
  wire done_design;
  wire [15:0] measurement_x_design;
  wire [15:0] measurement_y_design;
  wire edge_found_design;
  wire [7:0] result_index_design;
  wire [19:0] result_score_design;
  wire busy_design;
  wire [4:0] step_q_design;
  wire [7:0] index_q_design;
  wire [19:0] score_q_design;
  wire [3:0] column_q_design;
  wire [3:0] row_q_design;
  wire [19:0] neighbour_q_design;
  wire [21:0] remainder_x_q_design;
  wire [20:0] divisor_x_q_design;
  wire [7:0] quotient_x_q_design;
  wire negative_x_q_design;
  wire flat_x_q_design;
  wire [21:0] remainder_y_q_design;
  wire [20:0] divisor_y_q_design;
  wire [7:0] quotient_y_q_design;
  wire negative_y_q_design;
  wire flat_y_q_design;
  wire [15:0] measurement_x_q_design;
  wire [15:0] measurement_y_q_design;
  wire edge_q_design;
  wire done_q_design;

  wire read_mutant;
  wire [7:0] read_index_mutant;
  wire done_mutant;
  wire [15:0] measurement_x_mutant;
  wire [15:0] measurement_y_mutant;
  wire edge_found_mutant;
  wire [7:0] result_index_mutant;
  wire [19:0] result_score_mutant;
  wire busy_mutant;
  wire [4:0] step_q_mutant;
  wire [7:0] index_q_mutant;
  wire [19:0] score_q_mutant;
  wire [3:0] column_q_mutant;
  wire [3:0] row_q_mutant;
  wire [19:0] neighbour_q_mutant;
  wire [21:0] remainder_x_q_mutant;
  wire [20:0] divisor_x_q_mutant;
  wire [7:0] quotient_x_q_mutant;
  wire negative_x_q_mutant;
  wire flat_x_q_mutant;
  wire [21:0] remainder_y_q_mutant;
  wire [20:0] divisor_y_q_mutant;
  wire [7:0] quotient_y_q_mutant;
  wire negative_y_q_mutant;
  wire flat_y_q_mutant;
  wire [15:0] measurement_x_q_mutant;
  wire [15:0] measurement_y_q_mutant;
  wire edge_q_mutant;
  wire done_q_mutant;

  // registers are ports here, added by expose in the script
  subpix_fit u_design (
    .clk(clk), .rst_n(rst_n), .start(start), .minimum_index(minimum_index), .minimum_score(minimum_score),
    .minimum_column(minimum_column), .minimum_row(minimum_row), .centre_x(centre_x), .centre_y(centre_y),
    .read_data(read_data),
    .read(read_design), .read_index(read_index_design), .done(done_design),
    .measurement_x(measurement_x_design), .measurement_y(measurement_y_design),
    .edge_found(edge_found_design), .result_index(result_index_design), .result_score(result_score_design),
    .busy(busy_design), .step_q(step_q_design), .index_q(index_q_design), .score_q(score_q_design),
    .column_q(column_q_design), .row_q(row_q_design), .neighbour_q(neighbour_q_design),
    .remainder_x_q(remainder_x_q_design), .divisor_x_q(divisor_x_q_design),
    .quotient_x_q(quotient_x_q_design), .negative_x_q(negative_x_q_design), .flat_x_q(flat_x_q_design),
    .remainder_y_q(remainder_y_q_design), .divisor_y_q(divisor_y_q_design),
    .quotient_y_q(quotient_y_q_design), .negative_y_q(negative_y_q_design), .flat_y_q(flat_y_q_design),
    .measurement_x_q(measurement_x_q_design), .measurement_y_q(measurement_y_q_design),
    .edge_q(edge_q_design), .done_q(done_q_design)
  );

  subpix_fit_mutant u_mutant (
    .clk(clk), .rst_n(rst_n), .start(start), .minimum_index(minimum_index), .minimum_score(minimum_score),
    .minimum_column(minimum_column), .minimum_row(minimum_row), .centre_x(centre_x), .centre_y(centre_y),
    .read_data(read_data),
    .read(read_mutant), .read_index(read_index_mutant), .done(done_mutant),
    .measurement_x(measurement_x_mutant), .measurement_y(measurement_y_mutant),
    .edge_found(edge_found_mutant), .result_index(result_index_mutant), .result_score(result_score_mutant),
    .busy(busy_mutant), .step_q(step_q_mutant), .index_q(index_q_mutant), .score_q(score_q_mutant),
    .column_q(column_q_mutant), .row_q(row_q_mutant), .neighbour_q(neighbour_q_mutant),
    .remainder_x_q(remainder_x_q_mutant), .divisor_x_q(divisor_x_q_mutant),
    .quotient_x_q(quotient_x_q_mutant), .negative_x_q(negative_x_q_mutant), .flat_x_q(flat_x_q_mutant),
    .remainder_y_q(remainder_y_q_mutant), .divisor_y_q(divisor_y_q_mutant),
    .quotient_y_q(quotient_y_q_mutant), .negative_y_q(negative_y_q_mutant), .flat_y_q(flat_y_q_mutant),
    .measurement_x_q(measurement_x_q_mutant), .measurement_y_q(measurement_y_q_mutant),
    .edge_q(edge_q_mutant), .done_q(done_q_mutant)
  );

  reg initial_cycle = 1'b1;

  always @(posedge clk) begin
    initial_cycle <= 1'b0;
  end

  always @(*) begin
    // both copies start from one state and leave reset together
    if (initial_cycle) begin
      assume (!rst_n);
      assume (step_q_design == step_q_mutant);
      assume (index_q_design == index_q_mutant);
      assume (score_q_design == score_q_mutant);
      assume (column_q_design == column_q_mutant);
      assume (row_q_design == row_q_mutant);
      assume (neighbour_q_design == neighbour_q_mutant);
      assume (remainder_x_q_design == remainder_x_q_mutant);
      assume (divisor_x_q_design == divisor_x_q_mutant);
      assume (quotient_x_q_design == quotient_x_q_mutant);
      assume (negative_x_q_design == negative_x_q_mutant);
      assume (flat_x_q_design == flat_x_q_mutant);
      assume (remainder_y_q_design == remainder_y_q_mutant);
      assume (divisor_y_q_design == divisor_y_q_mutant);
      assume (quotient_y_q_design == quotient_y_q_mutant);
      assume (negative_y_q_design == negative_y_q_mutant);
      assume (flat_y_q_design == flat_y_q_mutant);
      assume (measurement_x_q_design == measurement_x_q_mutant);
      assume (measurement_y_q_design == measurement_y_q_mutant);
      assume (edge_q_design == edge_q_mutant);
      assume (done_q_design == done_q_mutant);
    end

    // the minimum is the first least score, so a neighbour before it in raster order is
    // greater and one after it is not smaller, unless the axis lies on the search edge
    if (rst_n & (step_q_design == 5'd4) & (column_q_design != 4'd0)) begin
      assume (read_data > score_q_design);
    end
    if (rst_n & (step_q_design == 5'd5) & (column_q_design != 4'd14)) begin
      assume (read_data >= score_q_design);
    end
    if (rst_n & (step_q_design == 5'd6) & (row_q_design != 4'd0)) begin
      assume (read_data > score_q_design);
    end
    if (rst_n & (step_q_design == 5'd7) & (row_q_design != 4'd14)) begin
      assume (read_data >= score_q_design);
    end

    // outputs
    assert (read_design == read_mutant);
    assert (read_index_design == read_index_mutant);
    assert (done_design == done_mutant);
    assert (measurement_x_design == measurement_x_mutant);
    assert (measurement_y_design == measurement_y_mutant);
    assert (edge_found_design == edge_found_mutant);
    assert (result_index_design == result_index_mutant);
    assert (result_score_design == result_score_mutant);
    assert (busy_design == busy_mutant);

    // invariant: the copies differ at most in a flat flag that is latched again before its use,
    // or that belongs to an axis on the search edge
    assert (step_q_design == step_q_mutant);
    assert (index_q_design == index_q_mutant);
    assert (score_q_design == score_q_mutant);
    assert (column_q_design == column_q_mutant);
    assert (row_q_design == row_q_mutant);
    assert (neighbour_q_design == neighbour_q_mutant);
    assert (remainder_x_q_design == remainder_x_q_mutant);
    assert (divisor_x_q_design == divisor_x_q_mutant);
    assert (quotient_x_q_design == quotient_x_q_mutant);
    assert (negative_x_q_design == negative_x_q_mutant);
    assert (remainder_y_q_design == remainder_y_q_mutant);
    assert (divisor_y_q_design == divisor_y_q_mutant);
    assert (quotient_y_q_design == quotient_y_q_mutant);
    assert (negative_y_q_design == negative_y_q_mutant);
    assert (measurement_x_q_design == measurement_x_q_mutant);
    assert (measurement_y_q_design == measurement_y_q_mutant);
    assert (edge_q_design == edge_q_mutant);
    assert (done_q_design == done_q_mutant);
    if ((step_q_design >= 5'd6) & (column_q_design != 4'd0) & (column_q_design != 4'd14)) begin
      assert (flat_x_q_design == flat_x_q_mutant);
    end
    if ((step_q_design >= 5'd8) & (row_q_design != 4'd0) & (row_q_design != 4'd14)) begin
      assert (flat_y_q_design == flat_y_q_mutant);
    end
    if ((step_q_design == 5'd5) & (column_q_design != 4'd0)) begin
      assert (neighbour_q_design > score_q_design);
    end
    if ((step_q_design == 5'd7) & (row_q_design != 4'd0)) begin
      assert (neighbour_q_design > score_q_design);
    end
  end

endmodule
