module score_unit (
  input clk,
  input rst_n,
  input scores_loaded,
  input [299:0] lane_scores,
  input scoring,
  input score_rd_req,
  input [7:0] score_rd_index,
  output score_rd_done,
  output score_rd_refused,
  output [19:0] score_rd_data,
  input fit_read,
  input [7:0] fit_read_index,
  output search_done,
  output [7:0] minimum_index,
  output [19:0] minimum_score,
  output [3:0] minimum_column,
  output [3:0] minimum_row,
  output busy,
  output memory_read,
  output memory_write,
  output [7:0] memory_address,
  output [31:0] memory_write_data,
  input [19:0] memory_read_data
);

  localparam [3:0] LAST_LANE = 4'd14;
  localparam [3:0] LAST_PASS = 4'd14;
  localparam [7:0] LAST_INDEX = 8'd224;

  reg writing_q;
  reg [3:0] lane_q;
  reg [3:0] pass_q;
  reg [7:0] write_index_q;
  reg memory_read_q;
  reg memory_write_q;
  reg [7:0] memory_address_q;
  reg [19:0] memory_data_q;
  reg [3:0] memory_column_q;
  reg [3:0] memory_row_q;
  reg [7:0] minimum_index_q;
  reg [19:0] minimum_score_q;
  reg [3:0] minimum_column_q;
  reg [3:0] minimum_row_q;
  reg search_done_q;
  reg ring_read_1_q;
  reg ring_read_2_q;
  reg ring_done_q;
  reg ring_refused_q;
  reg ring_served_q;

  // ring reads are refused while a frame is in its passes, drain or fit
  wire ring_request = score_rd_req & ~ring_served_q & ~ring_read_1_q & ~ring_read_2_q & ~ring_done_q;
  wire ring_refuse = ring_request & scoring;
  wire ring_issue = ring_request & ~scoring;

  wire [19:0] lane_score = lane_scores[20*lane_q +: 20];
  wire minimum_first = memory_address_q == 8'd0;
  wire minimum_lower = memory_data_q < minimum_score_q;

  // score writes, lane 0 first
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing_q <= 1'b0;
      lane_q <= 4'd0;
      pass_q <= 4'd0;
      write_index_q <= 8'd0;
    end else if (scores_loaded) begin
      writing_q <= 1'b1;
      lane_q <= 4'd0;
    end else if (writing_q) begin
      lane_q <= lane_q + 4'd1;
      write_index_q <= (write_index_q == LAST_INDEX) ? 8'd0 : write_index_q + 8'd1;
      if (lane_q == LAST_LANE) begin
        writing_q <= 1'b0;
        pass_q <= (pass_q == LAST_PASS) ? 4'd0 : pass_q + 4'd1;
      end
    end
  end

  // score memory port
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_read_q <= 1'b0;
      memory_write_q <= 1'b0;
      memory_address_q <= 8'd0;
    end else begin
      memory_write_q <= writing_q;
      memory_read_q <= fit_read | ring_issue;
      if (writing_q)
        memory_address_q <= write_index_q;
      else if (fit_read)
        memory_address_q <= fit_read_index;
      else if (ring_issue)
        memory_address_q <= score_rd_index;
    end
  end

  always @(posedge clk) begin
    if (writing_q) begin
      memory_data_q <= lane_score;
      memory_column_q <= lane_q;
      memory_row_q <= pass_q;
    end
  end

  // first strict minimum in raster order
  always @(posedge clk) begin
    if (memory_write_q & (minimum_first | minimum_lower)) begin
      minimum_score_q <= memory_data_q;
      minimum_index_q <= memory_address_q;
      minimum_column_q <= memory_column_q;
      minimum_row_q <= memory_row_q;
    end
  end

  // search end and ring reads
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_done_q <= 1'b0;
      ring_read_1_q <= 1'b0;
      ring_read_2_q <= 1'b0;
      ring_done_q <= 1'b0;
      ring_refused_q <= 1'b0;
      ring_served_q <= 1'b0;
    end else begin
      search_done_q <= memory_write_q & (memory_address_q == LAST_INDEX);
      ring_read_1_q <= ring_issue;
      ring_read_2_q <= ring_read_1_q;
      ring_done_q <= ring_read_2_q | ring_refuse;
      ring_refused_q <= ring_refuse;
      if (ring_done_q)
        ring_served_q <= 1'b1;
      else if (!score_rd_req)
        ring_served_q <= 1'b0;
    end
  end

  assign score_rd_done = ring_done_q;
  assign score_rd_refused = ring_refused_q;
  assign score_rd_data = memory_read_data;
  assign search_done = search_done_q;
  assign minimum_index = minimum_index_q;
  assign minimum_score = minimum_score_q;
  assign minimum_column = minimum_column_q;
  assign minimum_row = minimum_row_q;
  assign busy = writing_q | memory_read_q | memory_write_q | search_done_q | ring_read_1_q | ring_read_2_q | ring_done_q;
  assign memory_read = memory_read_q;
  assign memory_write = memory_write_q;
  assign memory_address = memory_address_q;
  assign memory_write_data = {12'd0, memory_data_q};

endmodule
