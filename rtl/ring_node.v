module ring_node (
  input ring_clk,
  input ring_rst_n,
  input ring_in_valid,
  input ring_in_sop,
  input [7:0] ring_in_data,
  output reg ring_out_valid,
  output reg ring_out_sop,
  output reg [7:0] ring_out_data,
  output [192:0] cfg_set,
  output cfg_apply,
  input cfg_busy,
  output acc_req,
  output [1:0] acc_kind,
  output [7:0] acc_addr,
  output [15:0] acc_wdata,
  input acc_busy,
  input res_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input [7:0] res_code,
  /* verilator lint_on UNUSEDSIGNAL */
  input [23:0] res_data
);

  localparam [7:0] OP_NOP = 8'h00;
  localparam [7:0] OP_WRITE = 8'h01;
  localparam [7:0] OP_READ = 8'h02;
  localparam [7:0] OP_FETCH = 8'h03;
  localparam [7:0] OP_SCORE_READ = 8'h06;

  localparam [7:0] STATUS_OK = 8'h01;
  localparam [7:0] STATUS_BUSY = 8'h02;
  localparam [7:0] STATUS_NOT_READY = 8'h03;
  localparam [7:0] STATUS_NO_RESULT = 8'h04;
  localparam [7:0] STATUS_BAD_ADDRESS = 8'h05;
  localparam [7:0] STATUS_BAD_OP = 8'h06;

  localparam [7:0] ADDR_LAST_CONFIG = 8'h0C;
  localparam [7:0] ADDR_XFER = 8'h0E;
  localparam [7:0] ADDR_APPLY = 8'h0F;
  localparam [7:0] ADDR_COMMAND = 8'h18;
  localparam [7:0] LAST_SCORE = 8'd224;

  // packet position
  reg in_packet_q;
  reg [2:0] position_q;
  reg for_node_q;
  reg [7:0] op_q;
  reg [7:0] addr_q;
  reg [7:0] data_high_q;
  reg [7:0] data_low_q;

  wire first_byte = ring_in_valid & ring_in_sop;
  wire next_byte = ring_in_valid & !ring_in_sop & in_packet_q;
  wire at_op = next_byte & (position_q == 3'd0);
  wire at_addr = next_byte & (position_q == 3'd1);
  wire at_d2 = next_byte & (position_q == 3'd2);
  wire at_d1 = next_byte & (position_q == 3'd3);
  wire at_d0 = next_byte & (position_q == 3'd4);
  wire at_status = next_byte & (position_q == 3'd5);

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_packet_q <= 1'b0;
      position_q <= 3'd0;
      for_node_q <= 1'b0;
    end else if (first_byte) begin
      in_packet_q <= 1'b1;
      position_q <= 3'd0;
      for_node_q <= (ring_in_data == 8'd0);
    end else if (next_byte) begin
      in_packet_q <= !at_status;
      position_q <= position_q + 3'd1;
    end
  end

  always @(posedge ring_clk) begin
    if (at_op) begin
      op_q <= ring_in_data;
    end
    if (at_addr) begin
      addr_q <= ring_in_data;
    end
    if (at_d1) begin
      data_high_q <= ring_in_data;
    end
    if (at_d0) begin
      data_low_q <= ring_in_data;
    end
  end

  // decode, valid at the status byte
  wire is_nop = (op_q == OP_NOP);
  wire is_write = (op_q == OP_WRITE);
  wire is_read = (op_q == OP_READ);
  wire is_fetch = (op_q == OP_FETCH);
  wire is_score_read = (op_q == OP_SCORE_READ);

  wire config_register = (addr_q <= ADDR_LAST_CONFIG);
  wire xfer_register = (addr_q == ADDR_XFER);
  wire apply_register = (addr_q == ADDR_APPLY);
  wire core_read_register = (addr_q[7:3] == 5'b00010);
  wire command_register = (addr_q == ADDR_COMMAND);
  wire score_in_range = (addr_q <= LAST_SCORE);

  wire ring_write = is_write & config_register;
  wire ring_read = is_read & (config_register | xfer_register);
  wire apply_write = is_write & apply_register & data_low_q[0];
  wire core_access = (is_read & core_read_register) | (is_write & command_register) | (is_score_read & score_in_range);

  // result holder
  reg outstanding_q;
  reg holder_full_q;
  reg [3:0] holder_code_q;
  reg [23:0] holder_data_q;
  reg fetch_hit_q;
  reg [3:0] fetch_code_q;

  wire holder_taken = outstanding_q | holder_full_q;
  wire for_node_status = at_status & for_node_q;
  wire fetch_at_d2 = at_d2 & for_node_q & is_fetch;

  assign acc_req = for_node_status & core_access & !holder_taken & !acc_busy;
  assign acc_kind = {is_score_read, is_write};
  assign acc_addr = addr_q;
  assign acc_wdata = {data_high_q, data_low_q};
  assign cfg_apply = for_node_status & apply_write & !cfg_busy;

  wire ring_read_accept = for_node_status & ring_read & !holder_taken;
  wire fetch_release = for_node_status & fetch_hit_q;

  reg [7:0] status_code;

  always @(*) begin
    if (is_nop) begin
      status_code = STATUS_OK;
    end else if (is_fetch) begin
      status_code = {4'd0, fetch_code_q};
    end else if (!(is_write | is_read | is_score_read)) begin
      status_code = STATUS_BAD_OP;
    end else if (ring_write | (is_write & apply_register)) begin
      status_code = (apply_write & cfg_busy) ? STATUS_BUSY : STATUS_OK;
    end else if (ring_read) begin
      status_code = holder_taken ? STATUS_BUSY : STATUS_OK;
    end else if (core_access) begin
      status_code = (holder_taken | acc_busy) ? STATUS_BUSY : STATUS_OK;
    end else begin
      status_code = STATUS_BAD_ADDRESS;
    end
  end

  // ring registers
  reg track_q;
  reg [15:0] k_pos_q;
  reg [15:0] k_vel_q;
  reg [15:0] x_b0_q;
  reg [15:0] x_b1_q;
  reg [15:0] x_b2_q;
  reg [15:0] x_a1_q;
  reg [15:0] x_a2_q;
  reg [15:0] y_b0_q;
  reg [15:0] y_b1_q;
  reg [15:0] y_b2_q;
  reg [15:0] y_a1_q;
  reg [15:0] y_a2_q;

  wire [15:0] write_value = {data_high_q, data_low_q};

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      track_q <= 1'b0;
      k_pos_q <= 16'h2000;
      k_vel_q <= 16'h0800;
      x_b0_q <= 16'h4000;
      x_b1_q <= 16'h0000;
      x_b2_q <= 16'h0000;
      x_a1_q <= 16'h0000;
      x_a2_q <= 16'h0000;
      y_b0_q <= 16'h4000;
      y_b1_q <= 16'h0000;
      y_b2_q <= 16'h0000;
      y_a1_q <= 16'h0000;
      y_a2_q <= 16'h0000;
    end else if (for_node_status & ring_write) begin
      case (addr_q[3:0])
        4'd0: track_q <= write_value[0];
        4'd1: k_pos_q <= write_value;
        4'd2: k_vel_q <= write_value;
        4'd3: x_b0_q <= write_value;
        4'd4: x_b1_q <= write_value;
        4'd5: x_b2_q <= write_value;
        4'd6: x_a1_q <= write_value;
        4'd7: x_a2_q <= write_value;
        4'd8: y_b0_q <= write_value;
        4'd9: y_b1_q <= write_value;
        4'd10: y_b2_q <= write_value;
        4'd11: y_a1_q <= write_value;
        default: y_a2_q <= write_value;
      endcase
    end
  end

  assign cfg_set = {track_q, k_pos_q, k_vel_q,
                    x_b0_q, x_b1_q, x_b2_q, x_a1_q, x_a2_q,
                    y_b0_q, y_b1_q, y_b2_q, y_a1_q, y_a2_q};

  reg [15:0] read_value;

  always @(*) begin
    case (addr_q[3:0])
      4'd0: read_value = {15'd0, track_q};
      4'd1: read_value = k_pos_q;
      4'd2: read_value = k_vel_q;
      4'd3: read_value = x_b0_q;
      4'd4: read_value = x_b1_q;
      4'd5: read_value = x_b2_q;
      4'd6: read_value = x_a1_q;
      4'd7: read_value = x_a2_q;
      4'd8: read_value = y_b0_q;
      4'd9: read_value = y_b1_q;
      4'd10: read_value = y_b2_q;
      4'd11: read_value = y_a1_q;
      4'd12: read_value = y_a2_q;
      default: read_value = {15'd0, cfg_busy};
    endcase
  end

  // holder state
  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      outstanding_q <= 1'b0;
      holder_full_q <= 1'b0;
      fetch_hit_q <= 1'b0;
    end else begin
      if (acc_req) begin
        outstanding_q <= 1'b1;
      end else if (res_valid) begin
        outstanding_q <= 1'b0;
      end

      if (res_valid | ring_read_accept) begin
        holder_full_q <= 1'b1;
      end else if (fetch_release) begin
        holder_full_q <= 1'b0;
      end

      if (fetch_at_d2) begin
        fetch_hit_q <= holder_full_q;
      end else if (first_byte | at_status) begin
        fetch_hit_q <= 1'b0;
      end
    end
  end

  // a fetch decides at its d2 byte and keeps that decision for its status byte
  always @(posedge ring_clk) begin
    if (res_valid) begin
      holder_code_q <= res_code[3:0];
      holder_data_q <= res_data;
    end else if (ring_read_accept) begin
      holder_code_q <= STATUS_OK[3:0];
      holder_data_q <= {8'd0, read_value};
    end

    if (fetch_at_d2) begin
      if (holder_full_q) begin
        fetch_code_q <= holder_code_q;
      end else if (outstanding_q) begin
        fetch_code_q <= STATUS_NOT_READY[3:0];
      end else begin
        fetch_code_q <= STATUS_NO_RESULT[3:0];
      end
    end
  end

  // forwarding
  reg [7:0] out_byte;

  always @(*) begin
    if (first_byte) begin
      out_byte = ring_in_data - 8'd1;
    end else if (fetch_at_d2 & holder_full_q) begin
      out_byte = holder_data_q[23:16];
    end else if (at_d1 & fetch_hit_q) begin
      out_byte = holder_data_q[15:8];
    end else if (at_d0 & fetch_hit_q) begin
      out_byte = holder_data_q[7:0];
    end else if (for_node_status) begin
      out_byte = status_code;
    end else begin
      out_byte = ring_in_data;
    end
  end

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_sop <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_sop <= ring_in_sop;
      ring_out_data <= out_byte;
    end
  end

endmodule
