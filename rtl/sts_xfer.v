module sts_xfer (
  input ring_clk,
  input ring_rst_n,
  input core_rst_ring_n,
  input acc_req,
  input [1:0] acc_kind,
  input [7:0] acc_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input [15:0] acc_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output acc_busy,
  output res_valid,
  output [7:0] res_code,
  output [23:0] res_data,
  input clk,
  input rst_n,
  input ring_rst_core_n,
  input st_ref_valid,
  input st_tracking,
  input st_edge,
  input st_error,
  input st_capture_pending,
  input st_frame_active,
  input [15:0] st_frame_count,
  input [15:0] st_drop_count,
  input [15:0] st_meas_x,
  input [15:0] st_meas_y,
  input [7:0] st_pred_x,
  input [7:0] st_pred_y,
  input [7:0] st_min_index,
  input [19:0] st_min_score,
  output reg cmd_capture,
  output reg cmd_clear_error,
  output score_rd_req,
  output [7:0] score_rd_index,
  input score_rd_done,
  input score_rd_refused,
  input [19:0] score_rd_data
);

  localparam [1:0] KIND_READ = 2'd0;
  localparam [1:0] KIND_WRITE = 2'd1;

  localparam [7:0] STATUS_OK = 8'h01;
  localparam [7:0] STATUS_CORE_RESET = 8'h07;
  localparam [7:0] STATUS_CORE_BUSY = 8'h08;

  wire ring_clear_n = ring_rst_n & core_rst_ring_n;
  wire core_clear_n = rst_n & ring_rst_core_n;

  reg request_q;
  wire request_seen;
  wire acknowledge_seen;
  wire acknowledge;

  // ring side
  reg [1:0] held_kind_q;
  reg [7:0] held_addr_q;
  reg [1:0] held_command_q;
  reg pending_q;
  reg core_down_q;
  reg result_valid_q;
  reg result_reset_q;

  // the core uses only the two command bits of the write data
  always @(posedge ring_clk) begin
    if (acc_req) begin
      held_kind_q <= acc_kind;
      held_addr_q <= acc_addr;
      held_command_q <= acc_wdata[1:0];
    end
  end

  // only result_valid_q samples the request and acknowledge, which a core reset can clear at any moment.
  // pending_q follows it a cycle later, and a cut access gets exactly one answer.
  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      pending_q <= 1'b0;
      core_down_q <= 1'b0;
      result_valid_q <= 1'b0;
      result_reset_q <= 1'b0;
    end else begin
      core_down_q <= !core_rst_ring_n;
      result_valid_q <= pending_q & !result_valid_q & (core_down_q | (request_q & acknowledge_seen));
      result_reset_q <= core_down_q;
      if (acc_req) begin
        pending_q <= 1'b1;
      end else if (result_valid_q) begin
        pending_q <= 1'b0;
      end
    end
  end

  always @(posedge ring_clk or negedge ring_clear_n) begin
    if (!ring_clear_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= pending_q & !acknowledge_seen & !result_valid_q & !core_down_q;
    end
  end

  assign acc_busy = pending_q | request_q | acknowledge_seen;

  sync_2ff u_sync_acknowledge (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // core side
  localparam [2:0] STATE_IDLE = 3'd0;
  localparam [2:0] STATE_DECODE = 3'd1;
  localparam [2:0] STATE_SCORE = 3'd2;
  localparam [2:0] STATE_ANSWER = 3'd3;
  localparam [2:0] STATE_DONE = 3'd4;

  reg [2:0] state_q;
  reg [1:0] kind_q;
  reg [7:0] addr_q;
  reg [1:0] command_q;
  reg [23:0] result_data_q;
  reg result_refused_q;

  // the request synchronizer is cleared by the core reset only, as in the configuration crossing
  sync_2ff u_sync_request (
    .clk(clk),
    .rst_n(rst_n),
    .d(request_q),
    .q(request_seen)
  );

  wire capture_access = (state_q == STATE_IDLE) & request_seen;

  always @(posedge clk) begin
    if (capture_access) begin
      kind_q <= held_kind_q;
      addr_q <= held_addr_q;
      command_q <= held_command_q;
    end
  end

  reg [23:0] register_value;

  always @(*) begin
    case (addr_q[2:0])
      3'd0: register_value = {18'd0, st_frame_active, st_capture_pending, st_error, st_edge, st_tracking, st_ref_valid};
      3'd1: register_value = {8'd0, st_frame_count};
      3'd2: register_value = {8'd0, st_drop_count};
      3'd3: register_value = {8'd0, st_meas_x};
      3'd4: register_value = {8'd0, st_meas_y};
      3'd5: register_value = {8'd0, st_pred_y, st_pred_x};
      3'd6: register_value = {16'd0, st_min_index};
      default: register_value = {4'd0, st_min_score};
    endcase
  end

  always @(posedge clk or negedge core_clear_n) begin
    if (!core_clear_n) begin
      state_q <= STATE_IDLE;
      cmd_capture <= 1'b0;
      cmd_clear_error <= 1'b0;
    end else begin
      cmd_capture <= 1'b0;
      cmd_clear_error <= 1'b0;
      case (state_q)
        STATE_IDLE: begin
          if (request_seen) begin
            state_q <= STATE_DECODE;
          end
        end
        STATE_DECODE: begin
          if (kind_q == KIND_READ) begin
            state_q <= STATE_ANSWER;
          end else if (kind_q == KIND_WRITE) begin
            cmd_capture <= command_q[0];
            cmd_clear_error <= command_q[1];
            state_q <= STATE_ANSWER;
          end else begin
            state_q <= STATE_SCORE;
          end
        end
        STATE_SCORE: begin
          if (score_rd_done) begin
            state_q <= STATE_ANSWER;
          end
        end
        STATE_ANSWER: begin
          state_q <= STATE_DONE;
        end
        default: begin
          if (!request_seen) begin
            state_q <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (state_q == STATE_DECODE) begin
      result_data_q <= (kind_q == KIND_READ) ? register_value : 24'd0;
      result_refused_q <= 1'b0;
    end else if ((state_q == STATE_SCORE) & score_rd_done) begin
      result_data_q <= score_rd_refused ? 24'd0 : {4'd0, score_rd_data};
      result_refused_q <= score_rd_refused;
    end
  end

  // the acknowledge is the top state bit and leaves a flip-flop directly
  assign acknowledge = state_q[2];

  assign score_rd_req = (state_q == STATE_SCORE);
  assign score_rd_index = addr_q;

  // results back to the ring
  assign res_valid = result_valid_q;
  assign res_code = result_reset_q ? STATUS_CORE_RESET : (result_refused_q ? STATUS_CORE_BUSY : STATUS_OK);
  assign res_data = result_reset_q ? 24'd0 : result_data_q;

endmodule
