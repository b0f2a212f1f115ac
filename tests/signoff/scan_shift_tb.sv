`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 9;
  localparam int RING_CHAIN = 8;
  localparam int EXTRA = 256;
  localparam int MAX_LENGTH = 4096;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;
  wire [15:0] mir_tip;
  wire [15:0] mir_tilt;
  wire [7:0] ring_out_data;
  wire cam_ready;
  wire mir_valid;
  wire sts_ref_valid;
  wire sts_tracking;
  wire sts_edge;
  wire sts_error;
  wire ring_out_valid;
  wire ring_out_sop;

  chert_ct dut (
    .clk(clk),
    .rst_n(1'b1),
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
    .ring_rst_n(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_sop(1'b0),
    .ring_in_data(8'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop(ring_out_sop),
    .ring_out_data(ring_out_data),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  int shifts [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + EXTRA];
  bit seen [CHAINS][MAX_LENGTH + EXTRA];
  int done = 0;

  // shift period of both clocks, ring clock half a period late
  always #25 clk = ~clk;
  initial begin
    #12.5;
    forever #25 ring_clk = ~ring_clk;
  end

  function automatic bit pattern_bit(int chain, int index);
    int unsigned state;
    state = 32'h9e37_79b9 * (index + 1) ^ 32'h85eb_ca6b * (chain + 7);
    state ^= state >> 15;
    state *= 32'h2c1b_3c6d;
    state ^= state >> 12;
    return state[7];
  endfunction

  // bit n enters before edge n and must leave after edge n + length - 1
  task automatic shift_chain(int chain);
    for (int n = 0; n < shifts[chain]; n++) begin
      if (chain == RING_CHAIN) @(negedge ring_clk);
      else @(negedge clk);
      if (n > 0) seen[chain][n - 1] = scan_out[chain];
      scan_in[chain] = pattern[chain][n];
    end
    if (chain == RING_CHAIN) @(negedge ring_clk);
    else @(negedge clk);
    seen[chain][shifts[chain] - 1] = scan_out[chain];
    done++;
  endtask

  // smallest delay at which the last EXTRA bits out match the bits in
  function automatic int measured(int chain);
    for (int delay = 1; delay <= shifts[chain] - EXTRA; delay++) begin
      bit match = 1;
      for (int n = shifts[chain] - EXTRA; n < shifts[chain] && match; n++)
        if (seen[chain][n] != pattern[chain][n - delay + 1]) match = 0;
      if (match) return delay;
    end
    return -1;
  endfunction

  initial begin
    int failures = 0;
    string lengths;
    if (!$value$plusargs("lengths=%s", lengths)
        || $sscanf(lengths, "%d,%d,%d,%d,%d,%d,%d,%d,%d", length[0], length[1], length[2], length[3], length[4],
                   length[5], length[6], length[7], length[8]) != CHAINS) begin
      $display("SHIFT FAIL: +lengths= does not give %0d chain lengths", CHAINS);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SHIFT FAIL: chain %0d length %0d", chain, length[chain]);
        $finish;
      end
      // room to find a chain that is longer than expected
      shifts[chain] = 2 * length[chain] + EXTRA;
      if (shifts[chain] > MAX_LENGTH + EXTRA) shifts[chain] = MAX_LENGTH + EXTRA;
      for (int n = 0; n < shifts[chain]; n++) pattern[chain][n] = pattern_bit(chain, n);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        shift_chain(index);
      join_none
    end
    wait (done == CHAINS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int delay = measured(chain);
      $display("chain %0d clock %s length %0d shifted %0d measured %0d", chain,
               chain == RING_CHAIN ? "ring_clk" : "clk", length[chain], shifts[chain], delay);
      if (delay != length[chain]) failures++;
    end
    if (failures == 0) $display("SHIFT PASS");
    else $display("SHIFT FAIL %0d chains", failures);
    $finish;
  end

  initial begin
    #1ms;
    $display("SHIFT FAIL watchdog");
    $finish;
  end
endmodule
