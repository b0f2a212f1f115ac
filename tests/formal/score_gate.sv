module score_gate (
  input reset_in_n,
  input fit_start_next,
  input scores_loaded_next,
  input [299:0] lane_scores_next,
  input scoring_next,
  input score_rd_req_next,
  input [7:0] score_rd_index_next,
  input [7:0] centre_x_next,
  input [7:0] centre_y_next,
  input [7:0] minimum_index_next,
  input [19:0] minimum_score_next,
  input [3:0] minimum_column_next,
  input [3:0] minimum_row_next,
  input [19:0] fit_data_next
);

  (* anyconst, keep *) reg [31:0] oracle;

  // the core clock, one edge every second step of the solver
  (* gclk *) wire global_clock;
  reg clk = 1'b0;

  always @(posedge global_clock) begin
    clk <= !clk;
  end

  // core reset, asserted at once and released at a clock edge as by reset_sync
  reg rst_n;

  always @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      rst_n <= 1'b0;
    end else begin
      rst_n <= 1'b1;
    end
  end

  // inputs from core-clock registers; fit_start stands for the score unit's search_done, which
  // comes while scoring is high and would need 225 score writes to reach, and the fit takes its
  // minimum and neighbours from inputs, since only the time at which it is busy matters here
  reg fit_start;
  reg scores_loaded;
  reg [299:0] lane_scores;
  reg scoring;
  reg score_rd_req;
  reg [7:0] score_rd_index;
  reg [7:0] centre_x;
  reg [7:0] centre_y;
  reg [7:0] minimum_index;
  reg [19:0] minimum_score;
  reg [3:0] minimum_column;
  reg [3:0] minimum_row;
  reg [19:0] fit_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_start <= 1'b0;
      scores_loaded <= 1'b0;
      scoring <= 1'b0;
      score_rd_req <= 1'b0;
    end else begin
      fit_start <= fit_start_next;
      scores_loaded <= scores_loaded_next;
      scoring <= scoring_next;
      score_rd_req <= score_rd_req_next;
    end
  end

  always @(posedge clk) begin
    lane_scores <= lane_scores_next;
    score_rd_index <= score_rd_index_next;
    centre_x <= centre_x_next;
    centre_y <= centre_y_next;
    minimum_index <= minimum_index_next;
    minimum_score <= minimum_score_next;
    minimum_column <= minimum_column_next;
    minimum_row <= minimum_row_next;
    fit_data <= fit_data_next;
  end

  // score branch of the design behind its own gate
  wire score_busy_design;
  wire fit_busy_design;
  reg score_enable_design;
  wire score_clk_design;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_enable_design <= 1'b0;
    end else begin
      score_enable_design <= scoring | score_rd_req | score_busy_design | fit_busy_design;
    end
  end

  clock_gate u_cg_design (.clk(clk), .enable(score_enable_design), .scan_en(1'b0), .gclk(score_clk_design));

  wire score_rd_done_design;
  wire score_rd_refused_design;
  wire [19:0] score_rd_data_design;
  wire fit_read_design;
  wire [7:0] fit_read_index_design;
  wire search_done_design;
  wire [7:0] minimum_index_design;
  wire [19:0] minimum_score_design;
  wire [3:0] minimum_column_design;
  wire [3:0] minimum_row_design;
  wire memory_read_design;
  wire memory_write_design;
  wire [7:0] memory_address_design;
  wire [31:0] memory_write_data_design;
  wire [31:0] memory_read_data_design;
  wire fit_done_design;
  wire [15:0] measurement_x_design;
  wire [15:0] measurement_y_design;
  wire edge_found_design;
  wire [7:0] result_index_design;
  wire [19:0] result_score_design;

  score_unit u_score_unit_design (
    .clk(score_clk_design), .rst_n(rst_n), .scores_loaded(scores_loaded), .lane_scores(lane_scores), .scoring(scoring),
    .score_rd_req(score_rd_req), .score_rd_index(score_rd_index), .score_rd_done(score_rd_done_design),
    .score_rd_refused(score_rd_refused_design), .score_rd_data(score_rd_data_design), .fit_read(fit_read_design),
    .fit_read_index(fit_read_index_design), .search_done(search_done_design), .minimum_index(minimum_index_design),
    .minimum_score(minimum_score_design), .minimum_column(minimum_column_design), .minimum_row(minimum_row_design),
    .busy(score_busy_design), .memory_read(memory_read_design), .memory_write(memory_write_design),
    .memory_address(memory_address_design), .memory_write_data(memory_write_data_design),
    .memory_read_data(memory_read_data_design[19:0])
  );

  sram_256x32 u_score_design (
    .clk(score_clk_design), .read_enable(memory_read_design), .write_enable(memory_write_design),
    .address(memory_address_design), .write_data(memory_write_data_design), .read_data(memory_read_data_design)
  );

  subpix_fit u_subpix_fit_design (
    .clk(score_clk_design), .rst_n(rst_n), .start(fit_start), .minimum_index(minimum_index),
    .minimum_score(minimum_score), .minimum_column(minimum_column), .minimum_row(minimum_row),
    .centre_x(centre_x), .centre_y(centre_y), .read(fit_read_design), .read_index(fit_read_index_design),
    .read_data(fit_data), .done(fit_done_design), .measurement_x(measurement_x_design),
    .measurement_y(measurement_y_design), .edge_found(edge_found_design), .result_index(result_index_design),
    .result_score(result_score_design), .busy(fit_busy_design)
  );

  // score branch of the mutant behind its own gate
  wire score_busy_mutant;
  wire fit_busy_mutant;
  reg score_enable_mutant;
  wire score_clk_mutant;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_enable_mutant <= 1'b0;
    end else begin
      score_enable_mutant <= scoring | score_rd_req | score_busy_mutant | fit_busy_mutant;
    end
  end

  clock_gate u_cg_mutant (.clk(clk), .enable(score_enable_mutant), .scan_en(1'b0), .gclk(score_clk_mutant));

  wire score_rd_done_mutant;
  wire score_rd_refused_mutant;
  wire [19:0] score_rd_data_mutant;
  wire fit_read_mutant;
  wire [7:0] fit_read_index_mutant;
  wire search_done_mutant;
  wire [7:0] minimum_index_mutant;
  wire [19:0] minimum_score_mutant;
  wire [3:0] minimum_column_mutant;
  wire [3:0] minimum_row_mutant;
  wire memory_read_mutant;
  wire memory_write_mutant;
  wire [7:0] memory_address_mutant;
  wire [31:0] memory_write_data_mutant;
  wire [31:0] memory_read_data_mutant;
  wire fit_done_mutant;
  wire [15:0] measurement_x_mutant;
  wire [15:0] measurement_y_mutant;
  wire edge_found_mutant;
  wire [7:0] result_index_mutant;
  wire [19:0] result_score_mutant;

  score_unit u_score_unit_mutant (
    .clk(score_clk_mutant), .rst_n(rst_n), .scores_loaded(scores_loaded), .lane_scores(lane_scores), .scoring(scoring),
    .score_rd_req(score_rd_req), .score_rd_index(score_rd_index), .score_rd_done(score_rd_done_mutant),
    .score_rd_refused(score_rd_refused_mutant), .score_rd_data(score_rd_data_mutant), .fit_read(fit_read_mutant),
    .fit_read_index(fit_read_index_mutant), .search_done(search_done_mutant), .minimum_index(minimum_index_mutant),
    .minimum_score(minimum_score_mutant), .minimum_column(minimum_column_mutant), .minimum_row(minimum_row_mutant),
    .busy(score_busy_mutant), .memory_read(memory_read_mutant), .memory_write(memory_write_mutant),
    .memory_address(memory_address_mutant), .memory_write_data(memory_write_data_mutant),
    .memory_read_data(memory_read_data_mutant[19:0])
  );

  sram_256x32 u_score_mutant (
    .clk(score_clk_mutant), .read_enable(memory_read_mutant), .write_enable(memory_write_mutant),
    .address(memory_address_mutant), .write_data(memory_write_data_mutant), .read_data(memory_read_data_mutant)
  );

  subpix_fit_mutant u_subpix_fit_mutant (
    .clk(score_clk_mutant), .rst_n(rst_n), .start(fit_start), .minimum_index(minimum_index),
    .minimum_score(minimum_score), .minimum_column(minimum_column), .minimum_row(minimum_row),
    .centre_x(centre_x), .centre_y(centre_y), .read(fit_read_mutant), .read_index(fit_read_index_mutant),
    .read_data(fit_data), .done(fit_done_mutant), .measurement_x(measurement_x_mutant),
    .measurement_y(measurement_y_mutant), .edge_found(edge_found_mutant), .result_index(result_index_mutant),
    .result_score(result_score_mutant), .busy(fit_busy_mutant)
  );

  reg fitted;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fitted <= 1'b0;
    end else if (fit_done_design) begin
      fitted <= 1'b1;
    end
  end

  reg initial_step = 1'b1;

  always @(posedge global_clock) begin
    initial_step <= 1'b0;
  end

  always @(*) begin
    if (initial_step) begin
      assume (!reset_in_n);
    end
    if (fit_start) begin
      assume (scoring);
    end

    // one search: scoring ends with the fit and does not come back
    if (fitted) begin
      assume (!scoring & !fit_start);
    end

    // no score writes, so that the table stands for the memory
    assume (!scores_loaded);

    // the score read is answered in the same cycle by both copies
    if (!initial_step) begin
      assert (score_rd_done_design == score_rd_done_mutant);
      assert (score_rd_refused_design == score_rd_refused_mutant);
    end
  end

endmodule
