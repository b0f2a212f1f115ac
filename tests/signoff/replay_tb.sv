`timescale 1ns/1fs

module replay_tb;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [63:0] cam_data = '0;
  logic cam_valid = 1'b0;
  logic cam_sof = 1'b0;
  logic cam_eol = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic ring_in_sop = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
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
    .cam_data(cam_data),
    .cam_valid(cam_valid),
    .cam_sof(cam_sof),
    .cam_eol(cam_eol),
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
    .ring_in_valid(ring_in_valid),
    .ring_in_sop(ring_in_sop),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop(ring_out_sop),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string stimulus_file;
  string trace_file;
  real trace_start_ns;
  real trace_end_ns;
  integer stimulus;

  initial begin
    real at_ns;
    logic [91:0] inputs;
    if (!$value$plusargs("stimulus_file=%s", stimulus_file) || !$value$plusargs("trace_file=%s", trace_file)
        || !$value$plusargs("trace_start_ns=%f", trace_start_ns) || !$value$plusargs("trace_end_ns=%f", trace_end_ns)
        || trace_end_ns <= trace_start_ns) begin
      $display("REPLAY FAIL: +stimulus_file, +trace_file, +trace_start_ns and +trace_end_ns are needed");
      $finish;
    end
    stimulus = $fopen(stimulus_file, "r");
    if (stimulus == 0) begin
      $display("REPLAY FAIL: cannot read %s", stimulus_file);
      $finish;
    end
    while ($fscanf(stimulus, "%f %h\n", at_ns, inputs) == 2) begin
      if (at_ns > $realtime) #(at_ns - $realtime);
      // a change that the bench makes in the step of a clock edge comes after that edge,
      // so the clocks are applied first and the other inputs 0.1 ps later
      clk = inputs[91];
      ring_clk = inputs[22];
      #0.0001;
      {rst_n, cam_data, cam_valid, cam_sof, cam_eol} = inputs[90:23];
      {ring_rst_n, ring_in_valid, ring_in_sop, ring_in_data, scan_en, test_mode, scan_in} = inputs[21:0];
    end
    $display("REPLAY FAIL: the stimulus ends at %0.3f ns, before the window", $realtime);
    $finish;
  end

  initial begin
    wait (trace_end_ns > 0.0);
    #(trace_start_ns);
    $dumpfile(trace_file);
    $dumpvars(0, dut);
    #(trace_end_ns - trace_start_ns);
    $display("REPLAY TRACE %0.3f %0.3f", trace_start_ns, $realtime);
    $finish;
  end

  always @(posedge clk)
    if (mir_valid)
      $display("STROBE %0.3f", $realtime);
endmodule
