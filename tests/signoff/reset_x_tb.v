`timescale 1ns/1ps

module reset_x_tb;
  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b1;
  reg ring_rst_n = 1'b1;
  wire cam_ready;
  wire [15:0] mir_tip;
  wire [15:0] mir_tilt;
  wire mir_valid;
  wire sts_ref_valid;
  wire sts_tracking;
  wire sts_edge;
  wire sts_error;
  wire ring_out_valid;
  wire ring_out_sop;
  wire [7:0] ring_out_data;
  wire [8:0] scan_out;

  chert_ct dut (
    .clk(clk),
    .rst_n(rst_n),
    .cam_data(64'd0),
    .cam_valid(1'b0),
    .cam_sof(1'b0),
    .cam_eol(1'b0),
    .cam_ready(cam_ready),
    .mir_tip(mir_tip),
    .mir_tilt(mir_tilt),
    .mir_valid(mir_valid),
    .sts_ref_valid(sts_ref_valid),
    .sts_tracking(sts_tracking),
    .sts_edge(sts_edge),
    .sts_error(sts_error),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(1'b0),
    .ring_in_sop(1'b0),
    .ring_in_data(8'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop(ring_out_sop),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  always #4.235 clk = ~clk;
  initial begin
    #1.3;
    forever #20 ring_clk = ~ring_clk;
  end

  // core outputs are sampled on the core clock, ring outputs on the ring clock
  wire [5:0] core_controls = {cam_ready, mir_valid, sts_ref_valid, sts_tracking, sts_edge, sts_error};
  wire [1:0] ring_controls = {ring_out_valid, ring_out_sop};
  reg checking = 1'b0;
  integer unknown [0:7];
  real first_unknown [0:7];
  integer samples = 0;
  integer index;

  task note;
    input integer bit_index;
    input value;
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        if (unknown[bit_index] == 0) first_unknown[bit_index] = $realtime;
        unknown[bit_index] = unknown[bit_index] + 1;
      end
    end
  endtask

  always @(negedge clk)
    if (checking) begin
      samples = samples + 1;
      for (index = 0; index < 6; index = index + 1) note(index, core_controls[index]);
    end

  always @(negedge ring_clk)
    if (checking) begin
      note(6, ring_controls[0]);
      note(7, ring_controls[1]);
    end

  // both resets asserted together for four ring periods, which is more than either minimum length
  integer failures;
  initial begin
    for (index = 0; index < 8; index = index + 1) begin
      unknown[index] = 0;
      first_unknown[index] = 0.0;
    end
    #50;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #80;
    checking = 1'b1;
    #80;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #2000;
    failures = 0;
    for (index = 0; index < 8; index = index + 1) begin
      $display("output %0s unknown in %0d samples%0s", name(index), unknown[index],
               unknown[index] ? $sformatf(", first at %0.3f ns", first_unknown[index]) : "");
      if (unknown[index]) failures = failures + 1;
    end
    if (failures == 0) $display("RESET_X PASS %0d core cycles checked", samples);
    else $display("RESET_X FAIL %0d of 8 control outputs unknown", failures);
    $finish;
  end

  function [8*16-1:0] name;
    input integer bit_index;
    case (bit_index)
      0: name = "sts_error";
      1: name = "sts_edge";
      2: name = "sts_tracking";
      3: name = "sts_ref_valid";
      4: name = "mir_valid";
      5: name = "cam_ready";
      6: name = "ring_out_valid";
      default: name = "ring_out_sop";
    endcase
  endfunction
endmodule
