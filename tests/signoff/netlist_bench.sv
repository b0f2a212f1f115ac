`timescale 1ns/1ps

// the bench may not write files, and Verilator fails on it with tracing on, so the
// inputs of the netlist are recorded here and replayed with tracing by replay_tb
module netlist_bench;
  chert_ct_tb bench ();

  wire [91:0] inputs = {bench.clk, bench.rst_n, bench.cam_data, bench.cam_valid, bench.cam_sof, bench.cam_eol,
                        bench.ring_clk, bench.ring_rst_n, bench.ring_in_valid, bench.ring_in_sop, bench.ring_in_data,
                        bench.scan_en, bench.test_mode, bench.scan_in};
  string stimulus_file;
  integer stimulus = 0;

  initial
    if ($value$plusargs("stimulus_file=%s", stimulus_file)) begin
      stimulus = $fopen(stimulus_file, "w");
      if (stimulus == 0) begin
        $display("STIMULUS FAIL: cannot write %s", stimulus_file);
        $finish;
      end
      $fwrite(stimulus, "%0.3f %h\n", $realtime, inputs);
    end

  always @(inputs)
    if (stimulus != 0)
      $fwrite(stimulus, "%0.3f %h\n", $realtime, inputs);

  always @(posedge bench.clk)
    if (bench.mir_valid)
      $display("STROBE %0.3f", $realtime);

  final
    if (stimulus != 0)
      $fclose(stimulus);
endmodule
