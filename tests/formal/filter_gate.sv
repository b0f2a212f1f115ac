module filter_gate (
  input rst_n,
  input start_next,
  input fit_busy_next,
  input restart_next,
  input [15:0] meas_x_next,
  input [15:0] meas_y_next,
  input [15:0] k_pos_next,
  input [15:0] k_vel_next,
  input [79:0] bq_x_next,
  input [79:0] bq_y_next
);

  // the core clock, one edge every second step of the solver
  (* gclk *) wire global_clock;
  reg clk = 1'b0;

  always @(posedge global_clock) begin
    clk <= !clk;
  end

  // inputs come from core-clock registers, as in chert_ct
  // start and fit_busy stand for the fit's done and busy flags, which the core reset clears
  reg start;
  reg fit_busy;
  reg restart;
  reg [15:0] meas_x;
  reg [15:0] meas_y;
  reg [15:0] k_pos;
  reg [15:0] k_vel;
  reg [79:0] bq_x;
  reg [79:0] bq_y;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
      fit_busy <= 1'b0;
    end else begin
      start <= start_next;
      fit_busy <= fit_busy_next;
    end
  end

  always @(posedge clk) begin
    restart <= restart_next;
    meas_x <= meas_x_next;
    meas_y <= meas_y_next;
    k_pos <= k_pos_next;
    k_vel <= k_vel_next;
    bq_x <= bq_x_next;
    bq_y <= bq_y_next;
  end

  wire pred_valid_design;
  wire [7:0] pred_x_design;
  wire [7:0] pred_y_design;
  wire cmd_valid_design;
  wire [15:0] cmd_x_design;
  wire [15:0] cmd_y_design;
  wire busy_design;
  wire [20:1] step_q_design;
  wire axis_y_q_design;
  wire subtract_q_design;
  wire [15:0] p_x_q_design;
  wire [15:0] v_x_q_design;
  wire [15:0] p_y_q_design;
  wire [15:0] v_y_q_design;
  wire [4:0] pred_x_q_design;
  wire [4:0] pred_y_q_design;
  wire [15:0] tip_x1_q_design;
  wire [15:0] tip_x2_q_design;
  wire [15:0] tip_y1_q_design;
  wire [15:0] tip_y2_q_design;
  wire [15:0] tilt_x1_q_design;
  wire [15:0] tilt_x2_q_design;
  wire [15:0] tilt_y1_q_design;
  wire [15:0] tilt_y2_q_design;
  wire [15:0] coefficient_q_design;
  wire [15:0] operand_q_design;
  wire [15:0] addend_q_design;
  wire first_q_design;
  wire [35:0] mac_sum_design;
  wire [35:0] mac_carry_design;
  wire mac_negative_design;
  wire mac_first_design;
  wire [15:0] mac_addend_design;
  wire [15:0] adder_q_design;
  wire [20:0] accumulator_design;

  wire pred_valid_mutant;
  wire [7:0] pred_x_mutant;
  wire [7:0] pred_y_mutant;
  wire cmd_valid_mutant;
  wire [15:0] cmd_x_mutant;
  wire [15:0] cmd_y_mutant;
  wire busy_mutant;
  wire [20:1] step_q_mutant;
  wire axis_y_q_mutant;
  wire subtract_q_mutant;
  wire [15:0] p_x_q_mutant;
  wire [15:0] v_x_q_mutant;
  wire [15:0] p_y_q_mutant;
  wire [15:0] v_y_q_mutant;
  wire [4:0] pred_x_q_mutant;
  wire [4:0] pred_y_q_mutant;
  wire [15:0] tip_x1_q_mutant;
  wire [15:0] tip_x2_q_mutant;
  wire [15:0] tip_y1_q_mutant;
  wire [15:0] tip_y2_q_mutant;
  wire [15:0] tilt_x1_q_mutant;
  wire [15:0] tilt_x2_q_mutant;
  wire [15:0] tilt_y1_q_mutant;
  wire [15:0] tilt_y2_q_mutant;
  wire [15:0] coefficient_q_mutant;
  wire [15:0] operand_q_mutant;
  wire [15:0] addend_q_mutant;
  wire first_q_mutant;
  wire [35:0] mac_sum_mutant;
  wire [35:0] mac_carry_mutant;
  wire mac_negative_mutant;
  wire mac_first_mutant;
  wire [15:0] mac_addend_mutant;
  wire [15:0] adder_q_mutant;
  wire [20:0] accumulator_mutant;

  wire [35:0] mac_rows_sum_design;
  wire [35:0] mac_rows_carry_design;
  wire [8:0] mac_row_negative_design;
  wire [35:0] mac_total_design;
  wire [35:0] mac_rows_sum_mutant;
  wire [35:0] mac_rows_carry_mutant;
  wire [8:0] mac_row_negative_mutant;
  wire [35:0] mac_total_mutant;

  // filter branch gate of chert_ct, and the mutant's gate with its enable stuck at 1
  reg filter_enable_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_enable_q <= 1'b0;
    end else begin
`ifdef WRONG_ENABLE
      filter_enable_q <= busy_design;
`else
      filter_enable_q <= fit_busy | busy_design;
`endif
    end
  end

  wire filter_clk_design;
  wire filter_clk_mutant;

  clock_gate u_cg_design (.clk(clk), .enable(filter_enable_q), .scan_en(1'b0), .gclk(filter_clk_design));
  clock_gate u_cg_mutant (.clk(clk), .enable(1'b1), .scan_en(1'b0), .gclk(filter_clk_mutant));

  // registers are ports here, added by expose in the script
  filter_unit u_design (
    .clk(filter_clk_design), .rst_n(rst_n), .start(start), .restart(restart), .meas_x(meas_x), .meas_y(meas_y),
    .k_pos(k_pos), .k_vel(k_vel), .bq_x(bq_x), .bq_y(bq_y),
    .pred_valid(pred_valid_design), .pred_x(pred_x_design), .pred_y(pred_y_design),
    .cmd_valid(cmd_valid_design), .cmd_x(cmd_x_design), .cmd_y(cmd_y_design), .busy(busy_design),
    .step_q(step_q_design), .axis_y_q(axis_y_q_design), .subtract_q(subtract_q_design), .p_x_q(p_x_q_design),
    .v_x_q(v_x_q_design), .p_y_q(p_y_q_design), .v_y_q(v_y_q_design), .pred_x_q(pred_x_q_design),
    .pred_y_q(pred_y_q_design), .tip_x1_q(tip_x1_q_design), .tip_x2_q(tip_x2_q_design),
    .tip_y1_q(tip_y1_q_design), .tip_y2_q(tip_y2_q_design), .tilt_x1_q(tilt_x1_q_design),
    .tilt_x2_q(tilt_x2_q_design), .tilt_y1_q(tilt_y1_q_design), .tilt_y2_q(tilt_y2_q_design),
    .coefficient_q(coefficient_q_design), .operand_q(operand_q_design), .addend_q(addend_q_design),
    .first_q(first_q_design), .\u_mac.sum_q (mac_sum_design), .\u_mac.carry_q (mac_carry_design),
    .\u_mac.negative_last_q (mac_negative_design), .\u_mac.first_q (mac_first_design),
    .\u_mac.addend_q (mac_addend_design), .adder_q(adder_q_design), .accumulator(accumulator_design), .\u_mac.level4_sum (mac_rows_sum_design),
    .\u_mac.level4_carry (mac_rows_carry_design), .\u_mac.negative (mac_row_negative_design), .\u_mac.total (mac_total_design)
  );

  filter_unit u_mutant (
    .clk(filter_clk_mutant), .rst_n(rst_n), .start(start), .restart(restart), .meas_x(meas_x), .meas_y(meas_y),
    .k_pos(k_pos), .k_vel(k_vel), .bq_x(bq_x), .bq_y(bq_y),
    .pred_valid(pred_valid_mutant), .pred_x(pred_x_mutant), .pred_y(pred_y_mutant),
    .cmd_valid(cmd_valid_mutant), .cmd_x(cmd_x_mutant), .cmd_y(cmd_y_mutant), .busy(busy_mutant),
    .step_q(step_q_mutant), .axis_y_q(axis_y_q_mutant), .subtract_q(subtract_q_mutant), .p_x_q(p_x_q_mutant),
    .v_x_q(v_x_q_mutant), .p_y_q(p_y_q_mutant), .v_y_q(v_y_q_mutant), .pred_x_q(pred_x_q_mutant),
    .pred_y_q(pred_y_q_mutant), .tip_x1_q(tip_x1_q_mutant), .tip_x2_q(tip_x2_q_mutant),
    .tip_y1_q(tip_y1_q_mutant), .tip_y2_q(tip_y2_q_mutant), .tilt_x1_q(tilt_x1_q_mutant),
    .tilt_x2_q(tilt_x2_q_mutant), .tilt_y1_q(tilt_y1_q_mutant), .tilt_y2_q(tilt_y2_q_mutant),
    .coefficient_q(coefficient_q_mutant), .operand_q(operand_q_mutant), .addend_q(addend_q_mutant),
    .first_q(first_q_mutant), .\u_mac.sum_q (mac_sum_mutant), .\u_mac.carry_q (mac_carry_mutant),
    .\u_mac.negative_last_q (mac_negative_mutant), .\u_mac.first_q (mac_first_mutant),
    .\u_mac.addend_q (mac_addend_mutant), .adder_q(adder_q_mutant), .accumulator(accumulator_mutant), .\u_mac.level4_sum (mac_rows_sum_mutant),
    .\u_mac.level4_carry (mac_rows_carry_mutant), .\u_mac.negative (mac_row_negative_mutant), .\u_mac.total (mac_total_mutant)
  );

  // set once a whole update has run on both copies since the last reset
  reg synced;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
    end else if (step_q_design[19]) begin
      synced <= 1'b1;
    end
  end

  reg initial_step = 1'b1;

  always @(posedge global_clock) begin
    initial_step <= 1'b0;
  end

  always @(*) begin
    // both copies leave reset together
    if (initial_step) begin
      assume (!rst_n);
    end

    // start is the fit's done flag: the fit is busy in that cycle and the one before, and
    // the next fit ends thousands of cycles after the filter
    if (start_next) begin
      assume (fit_busy_next & fit_busy);
    end
    if (start) begin
      assume (step_q_design == 20'd0);
    end

    // the two copies of the multiplier tree and of the accumulating sum compute one function,
    // which is taken as given because the solver cannot show two carry-save trees equal in time
    if ((coefficient_q_design == coefficient_q_mutant) & (operand_q_design == operand_q_mutant)) begin
      assume (mac_rows_sum_design == mac_rows_sum_mutant);
      assume (mac_rows_carry_design == mac_rows_carry_mutant);
      assume (mac_row_negative_design == mac_row_negative_mutant);
    end
    if ((mac_sum_design == mac_sum_mutant) & (mac_carry_design == mac_carry_mutant)
        & (mac_negative_design == mac_negative_mutant) & (mac_first_design == mac_first_mutant)
        & (mac_addend_design == mac_addend_mutant) & (accumulator_design == accumulator_mutant)) begin
      assume (mac_total_design == mac_total_mutant);
    end

    if (!initial_step) begin
      // outputs
      assert (pred_valid_design == pred_valid_mutant);
      assert (pred_x_design == pred_x_mutant);
      assert (pred_y_design == pred_y_mutant);
      assert (cmd_valid_design == cmd_valid_mutant);
      assert (cmd_x_design == cmd_x_mutant);
      assert (cmd_y_design == cmd_y_mutant);
      assert (busy_design == busy_mutant);

      // invariant: the gate closes only on an idle unit, whose operand and product registers
      // hold the values that the open clock would give them again
      if (start) begin
        assert (filter_enable_q);
      end
      if (!filter_enable_q) begin
        assert (step_q_design == 20'd0);
      end
      assert (step_q_design == step_q_mutant);
      assert (axis_y_q_design == axis_y_q_mutant);
      assert (subtract_q_design == subtract_q_mutant);
      assert (p_x_q_design == p_x_q_mutant);
      assert (v_x_q_design == v_x_q_mutant);
      assert (p_y_q_design == p_y_q_mutant);
      assert (v_y_q_design == v_y_q_mutant);
      assert (pred_x_q_design == pred_x_q_mutant);
      assert (pred_y_q_design == pred_y_q_mutant);
      assert (tip_x1_q_design == tip_x1_q_mutant);
      assert (tip_x2_q_design == tip_x2_q_mutant);
      assert (tip_y1_q_design == tip_y1_q_mutant);
      assert (tip_y2_q_design == tip_y2_q_mutant);
      assert (tilt_x1_q_design == tilt_x1_q_mutant);
      assert (tilt_x2_q_design == tilt_x2_q_mutant);
      assert (tilt_y1_q_design == tilt_y1_q_mutant);
      assert (tilt_y2_q_design == tilt_y2_q_mutant);
      if ((step_q_design != 20'd0) | synced) begin
        assert (coefficient_q_design == coefficient_q_mutant);
        assert (operand_q_design == operand_q_mutant);
        assert (addend_q_design == addend_q_mutant);
        assert (first_q_design == first_q_mutant);
      end
      if ((step_q_design[20:2] != 19'd0) | synced) begin
        assert (mac_sum_design == mac_sum_mutant);
        assert (mac_carry_design == mac_carry_mutant);
        assert (mac_negative_design == mac_negative_mutant);
        assert (mac_first_design == mac_first_mutant);
        assert (mac_addend_design == mac_addend_mutant);
      end
      if ((step_q_design[20:3] != 18'd0) | synced) begin
        assert (adder_q_design == adder_q_mutant);
      end
      if ((step_q_design[20:6] != 15'd0) | synced) begin
        assert (accumulator_design == accumulator_mutant);
      end
      if (synced & (step_q_design == 20'd0)) begin
        assert (coefficient_q_design == 16'd0);
        assert (operand_q_design == 16'd0);
        assert (addend_q_design == 16'd0);
        assert (!first_q_design);
        assert (mac_sum_design == 36'h555540000);
        assert (mac_carry_design == 36'd0);
        assert (!mac_negative_design);
        assert (!mac_first_design);
        assert (mac_addend_design == 16'd0);
      end
    end
  end

endmodule
