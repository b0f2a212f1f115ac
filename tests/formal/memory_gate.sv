module memory_gate (
  input reset_in_n,
  input memory_enable_next,
  input word_write_next,
  input word_buffer_next,
  input word_odd_next,
  input [8:0] word_address_next,
  input [63:0] word_data_next,
  input live_read_b0_next,
  input live_read_b1_next,
  input [8:0] live_read_address_next,
  input reference_read_next,
  input reference_write_even_next,
  input reference_write_odd_next,
  input [7:0] reference_address_next,
  input [63:0] reference_write_data_next,
  input [63:0] oracle_live_b0_even,
  input [63:0] oracle_live_b0_odd,
  input [63:0] oracle_live_b1_even,
  input [63:0] oracle_live_b1_odd,
  input [63:0] oracle_ref_even,
  input [63:0] oracle_ref_odd
);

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

  // the branch inputs and the gate enable come from core-clock registers of cam_if and corr_seq
  reg memory_enable_q;
  reg word_write;
  reg word_buffer;
  reg word_odd;
  reg [8:0] word_address;
  reg [63:0] word_data;
  reg live_read_b0;
  reg live_read_b1;
  reg [8:0] live_read_address;
  reg reference_read;
  reg reference_write_even;
  reg reference_write_odd;
  reg [7:0] reference_address;
  reg [63:0] reference_write_data;

  // the enables are cleared by the core reset, as in cam_if and corr_seq
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable_q <= 1'b0;
      word_write <= 1'b0;
      live_read_b0 <= 1'b0;
      live_read_b1 <= 1'b0;
      reference_read <= 1'b0;
      reference_write_even <= 1'b0;
      reference_write_odd <= 1'b0;
    end else begin
      memory_enable_q <= memory_enable_next;
      word_write <= word_write_next;
      live_read_b0 <= live_read_b0_next;
      live_read_b1 <= live_read_b1_next;
      reference_read <= reference_read_next;
      reference_write_even <= reference_write_even_next;
      reference_write_odd <= reference_write_odd_next;
    end
  end

  always @(posedge clk) begin
    word_buffer <= word_buffer_next;
    word_odd <= word_odd_next;
    word_address <= word_address_next;
    word_data <= word_data_next;
    live_read_address <= live_read_address_next;
    reference_address <= reference_address_next;
    reference_write_data <= reference_write_data_next;
  end

  wire macro_access = live_read_b0 | live_read_b1 | reference_read | reference_write_even | reference_write_odd;
  wire live_read = live_read_b0 | live_read_b1 | reference_read;
  reg word_write_q;
  reg live_read_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_write_q <= 1'b0;
      live_read_q <= 1'b0;
    end else begin
      word_write_q <= word_write;
      live_read_q <= live_read;
    end
  end

  // memory branch gate of chert_ct, and the mutant's gate with its test enable inverted to 1
  wire memory_clk_design;
  wire memory_clk_mutant;

  clock_gate u_cg_design (.clk(clk), .enable(memory_enable_q), .scan_en(1'b0), .gclk(memory_clk_design));
  clock_gate u_cg_mutant (.clk(clk), .enable(memory_enable_q), .scan_en(1'b1), .gclk(memory_clk_mutant));

  wire [63:0] live_b0_even_data_design;
  wire live_b0_even_pending_design;
  wire [63:0] live_b0_even_dout_design;
  wire live_b0_even_enable_design;
  wire live_b0_even_write_design;
  wire live_b0_even_read_design;
  wire [8:0] live_b0_even_address_design;
  wire [63:0] live_b0_even_write_data_design;
  wire [63:0] live_b0_odd_data_design;
  wire live_b0_odd_pending_design;
  wire [63:0] live_b0_odd_dout_design;
  wire live_b0_odd_enable_design;
  wire live_b0_odd_write_design;
  wire live_b0_odd_read_design;
  wire [8:0] live_b0_odd_address_design;
  wire [63:0] live_b0_odd_write_data_design;
  wire [63:0] live_b1_even_data_design;
  wire live_b1_even_pending_design;
  wire [63:0] live_b1_even_dout_design;
  wire live_b1_even_enable_design;
  wire live_b1_even_write_design;
  wire live_b1_even_read_design;
  wire [8:0] live_b1_even_address_design;
  wire [63:0] live_b1_even_write_data_design;
  wire [63:0] live_b1_odd_data_design;
  wire live_b1_odd_pending_design;
  wire [63:0] live_b1_odd_dout_design;
  wire live_b1_odd_enable_design;
  wire live_b1_odd_write_design;
  wire live_b1_odd_read_design;
  wire [8:0] live_b1_odd_address_design;
  wire [63:0] live_b1_odd_write_data_design;
  wire [63:0] ref_even_data_design;
  wire ref_even_pending_design;
  wire [63:0] ref_even_dout_design;
  wire ref_even_enable_design;
  wire ref_even_write_design;
  wire ref_even_read_design;
  wire [7:0] ref_even_address_design;
  wire [63:0] ref_even_write_data_design;
  wire [63:0] ref_odd_data_design;
  wire ref_odd_pending_design;
  wire [63:0] ref_odd_dout_design;
  wire ref_odd_enable_design;
  wire ref_odd_write_design;
  wire ref_odd_read_design;
  wire [7:0] ref_odd_address_design;
  wire [63:0] ref_odd_write_data_design;
  wire b0_even_write_q_design;
  wire b0_odd_write_q_design;
  wire b1_even_write_q_design;
  wire b1_odd_write_q_design;
  wire [8:0] write_address_q_design;
  wire [63:0] write_data_q_design;

  wire [63:0] live_b0_even_data_mutant;
  wire live_b0_even_pending_mutant;
  wire [63:0] live_b0_even_dout_mutant;
  wire live_b0_even_enable_mutant;
  wire live_b0_even_write_mutant;
  wire live_b0_even_read_mutant;
  wire [8:0] live_b0_even_address_mutant;
  wire [63:0] live_b0_even_write_data_mutant;
  wire [63:0] live_b0_odd_data_mutant;
  wire live_b0_odd_pending_mutant;
  wire [63:0] live_b0_odd_dout_mutant;
  wire live_b0_odd_enable_mutant;
  wire live_b0_odd_write_mutant;
  wire live_b0_odd_read_mutant;
  wire [8:0] live_b0_odd_address_mutant;
  wire [63:0] live_b0_odd_write_data_mutant;
  wire [63:0] live_b1_even_data_mutant;
  wire live_b1_even_pending_mutant;
  wire [63:0] live_b1_even_dout_mutant;
  wire live_b1_even_enable_mutant;
  wire live_b1_even_write_mutant;
  wire live_b1_even_read_mutant;
  wire [8:0] live_b1_even_address_mutant;
  wire [63:0] live_b1_even_write_data_mutant;
  wire [63:0] live_b1_odd_data_mutant;
  wire live_b1_odd_pending_mutant;
  wire [63:0] live_b1_odd_dout_mutant;
  wire live_b1_odd_enable_mutant;
  wire live_b1_odd_write_mutant;
  wire live_b1_odd_read_mutant;
  wire [8:0] live_b1_odd_address_mutant;
  wire [63:0] live_b1_odd_write_data_mutant;
  wire [63:0] ref_even_data_mutant;
  wire ref_even_pending_mutant;
  wire [63:0] ref_even_dout_mutant;
  wire ref_even_enable_mutant;
  wire ref_even_write_mutant;
  wire ref_even_read_mutant;
  wire [7:0] ref_even_address_mutant;
  wire [63:0] ref_even_write_data_mutant;
  wire [63:0] ref_odd_data_mutant;
  wire ref_odd_pending_mutant;
  wire [63:0] ref_odd_dout_mutant;
  wire ref_odd_enable_mutant;
  wire ref_odd_write_mutant;
  wire ref_odd_read_mutant;
  wire [7:0] ref_odd_address_mutant;
  wire [63:0] ref_odd_write_data_mutant;
  wire b0_even_write_q_mutant;
  wire b0_odd_write_q_mutant;
  wire b1_even_write_q_mutant;
  wire b1_odd_write_q_mutant;
  wire [8:0] write_address_q_mutant;
  wire [63:0] write_data_q_mutant;

  memory_branch u_design (
    .clk(memory_clk_design), .rst_n(rst_n), .word_write(word_write), .word_buffer(word_buffer), .word_odd(word_odd),
    .word_address(word_address), .word_data(word_data), .live_read_b0(live_read_b0), .live_read_b1(live_read_b1),
    .live_read_address(live_read_address), .reference_read(reference_read),
    .reference_write_even(reference_write_even), .reference_write_odd(reference_write_odd),
    .reference_address(reference_address), .reference_write_data(reference_write_data),
    .live_b0_even_data(live_b0_even_data_design), .live_b0_even_pending(live_b0_even_pending_design),
    .live_b0_even_dout(live_b0_even_dout_design), .live_b0_even_enable(live_b0_even_enable_design),
    .live_b0_even_write(live_b0_even_write_design), .live_b0_even_read(live_b0_even_read_design),
    .live_b0_even_address(live_b0_even_address_design),
    .live_b0_even_write_data(live_b0_even_write_data_design), .live_b0_odd_data(live_b0_odd_data_design),
    .live_b0_odd_pending(live_b0_odd_pending_design), .live_b0_odd_dout(live_b0_odd_dout_design),
    .live_b0_odd_enable(live_b0_odd_enable_design), .live_b0_odd_write(live_b0_odd_write_design),
    .live_b0_odd_read(live_b0_odd_read_design), .live_b0_odd_address(live_b0_odd_address_design),
    .live_b0_odd_write_data(live_b0_odd_write_data_design), .live_b1_even_data(live_b1_even_data_design),
    .live_b1_even_pending(live_b1_even_pending_design), .live_b1_even_dout(live_b1_even_dout_design),
    .live_b1_even_enable(live_b1_even_enable_design), .live_b1_even_write(live_b1_even_write_design),
    .live_b1_even_read(live_b1_even_read_design), .live_b1_even_address(live_b1_even_address_design),
    .live_b1_even_write_data(live_b1_even_write_data_design), .live_b1_odd_data(live_b1_odd_data_design),
    .live_b1_odd_pending(live_b1_odd_pending_design), .live_b1_odd_dout(live_b1_odd_dout_design),
    .live_b1_odd_enable(live_b1_odd_enable_design), .live_b1_odd_write(live_b1_odd_write_design),
    .live_b1_odd_read(live_b1_odd_read_design), .live_b1_odd_address(live_b1_odd_address_design),
    .live_b1_odd_write_data(live_b1_odd_write_data_design), .ref_even_data(ref_even_data_design),
    .ref_even_pending(ref_even_pending_design), .ref_even_dout(ref_even_dout_design),
    .ref_even_enable(ref_even_enable_design), .ref_even_write(ref_even_write_design),
    .ref_even_read(ref_even_read_design), .ref_even_address(ref_even_address_design),
    .ref_even_write_data(ref_even_write_data_design), .ref_odd_data(ref_odd_data_design),
    .ref_odd_pending(ref_odd_pending_design), .ref_odd_dout(ref_odd_dout_design),
    .ref_odd_enable(ref_odd_enable_design), .ref_odd_write(ref_odd_write_design),
    .ref_odd_read(ref_odd_read_design), .ref_odd_address(ref_odd_address_design),
    .ref_odd_write_data(ref_odd_write_data_design), .b0_even_write_q(b0_even_write_q_design),
    .b0_odd_write_q(b0_odd_write_q_design), .b1_even_write_q(b1_even_write_q_design),
    .b1_odd_write_q(b1_odd_write_q_design), .write_address_q(write_address_q_design),
    .write_data_q(write_data_q_design)
  );

  memory_branch u_mutant (
    .clk(memory_clk_mutant), .rst_n(rst_n), .word_write(word_write), .word_buffer(word_buffer), .word_odd(word_odd),
    .word_address(word_address), .word_data(word_data), .live_read_b0(live_read_b0), .live_read_b1(live_read_b1),
    .live_read_address(live_read_address), .reference_read(reference_read),
    .reference_write_even(reference_write_even), .reference_write_odd(reference_write_odd),
    .reference_address(reference_address), .reference_write_data(reference_write_data),
    .live_b0_even_data(live_b0_even_data_mutant), .live_b0_even_pending(live_b0_even_pending_mutant),
    .live_b0_even_dout(live_b0_even_dout_mutant), .live_b0_even_enable(live_b0_even_enable_mutant),
    .live_b0_even_write(live_b0_even_write_mutant), .live_b0_even_read(live_b0_even_read_mutant),
    .live_b0_even_address(live_b0_even_address_mutant),
    .live_b0_even_write_data(live_b0_even_write_data_mutant), .live_b0_odd_data(live_b0_odd_data_mutant),
    .live_b0_odd_pending(live_b0_odd_pending_mutant), .live_b0_odd_dout(live_b0_odd_dout_mutant),
    .live_b0_odd_enable(live_b0_odd_enable_mutant), .live_b0_odd_write(live_b0_odd_write_mutant),
    .live_b0_odd_read(live_b0_odd_read_mutant), .live_b0_odd_address(live_b0_odd_address_mutant),
    .live_b0_odd_write_data(live_b0_odd_write_data_mutant), .live_b1_even_data(live_b1_even_data_mutant),
    .live_b1_even_pending(live_b1_even_pending_mutant), .live_b1_even_dout(live_b1_even_dout_mutant),
    .live_b1_even_enable(live_b1_even_enable_mutant), .live_b1_even_write(live_b1_even_write_mutant),
    .live_b1_even_read(live_b1_even_read_mutant), .live_b1_even_address(live_b1_even_address_mutant),
    .live_b1_even_write_data(live_b1_even_write_data_mutant), .live_b1_odd_data(live_b1_odd_data_mutant),
    .live_b1_odd_pending(live_b1_odd_pending_mutant), .live_b1_odd_dout(live_b1_odd_dout_mutant),
    .live_b1_odd_enable(live_b1_odd_enable_mutant), .live_b1_odd_write(live_b1_odd_write_mutant),
    .live_b1_odd_read(live_b1_odd_read_mutant), .live_b1_odd_address(live_b1_odd_address_mutant),
    .live_b1_odd_write_data(live_b1_odd_write_data_mutant), .ref_even_data(ref_even_data_mutant),
    .ref_even_pending(ref_even_pending_mutant), .ref_even_dout(ref_even_dout_mutant),
    .ref_even_enable(ref_even_enable_mutant), .ref_even_write(ref_even_write_mutant),
    .ref_even_read(ref_even_read_mutant), .ref_even_address(ref_even_address_mutant),
    .ref_even_write_data(ref_even_write_data_mutant), .ref_odd_data(ref_odd_data_mutant),
    .ref_odd_pending(ref_odd_pending_mutant), .ref_odd_dout(ref_odd_dout_mutant),
    .ref_odd_enable(ref_odd_enable_mutant), .ref_odd_write(ref_odd_write_mutant),
    .ref_odd_read(ref_odd_read_mutant), .ref_odd_address(ref_odd_address_mutant),
    .ref_odd_write_data(ref_odd_write_data_mutant), .b0_even_write_q(b0_even_write_q_mutant),
    .b0_odd_write_q(b0_odd_write_q_mutant), .b1_even_write_q(b1_even_write_q_mutant),
    .b1_odd_write_q(b1_odd_write_q_mutant), .write_address_q(write_address_q_mutant),
    .write_data_q(write_data_q_mutant)
  );

  // set by each capture in the mutant copy since the last core reset
  reg live_b0_even_fresh;
  reg live_b0_odd_fresh;
  reg live_b1_even_fresh;
  reg live_b1_odd_fresh;
  reg ref_even_fresh;
  reg ref_odd_fresh;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_b0_even_fresh <= 1'b0;
      live_b0_odd_fresh <= 1'b0;
      live_b1_even_fresh <= 1'b0;
      live_b1_odd_fresh <= 1'b0;
      ref_even_fresh <= 1'b0;
      ref_odd_fresh <= 1'b0;
    end else begin
      live_b0_even_fresh <= live_b0_even_fresh | live_b0_even_pending_mutant;
      live_b0_odd_fresh <= live_b0_odd_fresh | live_b0_odd_pending_mutant;
      live_b1_even_fresh <= live_b1_even_fresh | live_b1_even_pending_mutant;
      live_b1_odd_fresh <= live_b1_odd_fresh | live_b1_odd_pending_mutant;
      ref_even_fresh <= ref_even_fresh | ref_even_pending_mutant;
      ref_odd_fresh <= ref_odd_fresh | ref_odd_pending_mutant;
    end
  end

  reg initial_step = 1'b1;

  always @(posedge global_clock) begin
    initial_step <= 1'b0;
  end

  always @(*) begin
    // both copies start from one state and leave reset together
    if (initial_step) begin
      assume (!reset_in_n);
      assume (live_b0_even_data_design == live_b0_even_data_mutant);
      assume (live_b0_even_pending_design == live_b0_even_pending_mutant);
      assume (live_b0_even_dout_design == live_b0_even_dout_mutant);
      assume (live_b0_odd_data_design == live_b0_odd_data_mutant);
      assume (live_b0_odd_pending_design == live_b0_odd_pending_mutant);
      assume (live_b0_odd_dout_design == live_b0_odd_dout_mutant);
      assume (live_b1_even_data_design == live_b1_even_data_mutant);
      assume (live_b1_even_pending_design == live_b1_even_pending_mutant);
      assume (live_b1_even_dout_design == live_b1_even_dout_mutant);
      assume (live_b1_odd_data_design == live_b1_odd_data_mutant);
      assume (live_b1_odd_pending_design == live_b1_odd_pending_mutant);
      assume (live_b1_odd_dout_design == live_b1_odd_dout_mutant);
      assume (ref_even_data_design == ref_even_data_mutant);
      assume (ref_even_pending_design == ref_even_pending_mutant);
      assume (ref_even_dout_design == ref_even_dout_mutant);
      assume (ref_odd_data_design == ref_odd_data_mutant);
      assume (ref_odd_pending_design == ref_odd_pending_mutant);
      assume (ref_odd_dout_design == ref_odd_dout_mutant);
      assume (b0_even_write_q_design == b0_even_write_q_mutant);
      assume (b0_odd_write_q_design == b0_odd_write_q_mutant);
      assume (b1_even_write_q_design == b1_even_write_q_mutant);
      assume (b1_odd_write_q_design == b1_odd_write_q_mutant);
      assume (write_address_q_design == write_address_q_mutant);
      assume (write_data_q_design == write_data_q_mutant);
    end

    // what the memory_cover proof shows of cam_if and corr_seq: no word or macro access in
    // reset, and every access, word write and read capture on an edge with the gate enabled
    if (!rst_n) begin
      assume (!(word_write | macro_access));
    end
`ifdef WRONG_ENABLE
    if (rst_n & (word_write | word_write_q | macro_access)) begin
`else
    if (rst_n & (word_write | word_write_q | macro_access | live_read_q)) begin
`endif
      assume (memory_enable_q);
    end

    if (!initial_step & !clk) begin
      // both copies see the same macro accesses, on edges that reach the design's macros
      if (live_b0_even_enable_mutant) begin
        assert (memory_enable_q);
      end
      if (memory_enable_q) begin
        assert (live_b0_even_enable_design == live_b0_even_enable_mutant);
        if (live_b0_even_enable_mutant) begin
          assert (live_b0_even_write_design == live_b0_even_write_mutant);
          assert (live_b0_even_read_design == live_b0_even_read_mutant);
          assert (live_b0_even_address_design == live_b0_even_address_mutant);
        end
        if (live_b0_even_write_mutant) begin
          assert (live_b0_even_write_data_design == live_b0_even_write_data_mutant);
        end
      end
      if (live_b0_odd_enable_mutant) begin
        assert (memory_enable_q);
      end
      if (memory_enable_q) begin
        assert (live_b0_odd_enable_design == live_b0_odd_enable_mutant);
        if (live_b0_odd_enable_mutant) begin
          assert (live_b0_odd_write_design == live_b0_odd_write_mutant);
          assert (live_b0_odd_read_design == live_b0_odd_read_mutant);
          assert (live_b0_odd_address_design == live_b0_odd_address_mutant);
        end
        if (live_b0_odd_write_mutant) begin
          assert (live_b0_odd_write_data_design == live_b0_odd_write_data_mutant);
        end
      end
      if (live_b1_even_enable_mutant) begin
        assert (memory_enable_q);
      end
      if (memory_enable_q) begin
        assert (live_b1_even_enable_design == live_b1_even_enable_mutant);
        if (live_b1_even_enable_mutant) begin
          assert (live_b1_even_write_design == live_b1_even_write_mutant);
          assert (live_b1_even_read_design == live_b1_even_read_mutant);
          assert (live_b1_even_address_design == live_b1_even_address_mutant);
        end
        if (live_b1_even_write_mutant) begin
          assert (live_b1_even_write_data_design == live_b1_even_write_data_mutant);
        end
      end
      if (live_b1_odd_enable_mutant) begin
        assert (memory_enable_q);
      end
      if (memory_enable_q) begin
        assert (live_b1_odd_enable_design == live_b1_odd_enable_mutant);
        if (live_b1_odd_enable_mutant) begin
          assert (live_b1_odd_write_design == live_b1_odd_write_mutant);
          assert (live_b1_odd_read_design == live_b1_odd_read_mutant);
          assert (live_b1_odd_address_design == live_b1_odd_address_mutant);
        end
        if (live_b1_odd_write_mutant) begin
          assert (live_b1_odd_write_data_design == live_b1_odd_write_data_mutant);
        end
      end
      if (ref_even_enable_mutant) begin
        assert (memory_enable_q);
      end
      if (memory_enable_q) begin
        assert (ref_even_enable_design == ref_even_enable_mutant);
        if (ref_even_enable_mutant) begin
          assert (ref_even_write_design == ref_even_write_mutant);
          assert (ref_even_read_design == ref_even_read_mutant);
          assert (ref_even_address_design == ref_even_address_mutant);
        end
        if (ref_even_write_mutant) begin
          assert (ref_even_write_data_design == ref_even_write_data_mutant);
        end
      end
      if (ref_odd_enable_mutant) begin
        assert (memory_enable_q);
      end
      if (memory_enable_q) begin
        assert (ref_odd_enable_design == ref_odd_enable_mutant);
        if (ref_odd_enable_mutant) begin
          assert (ref_odd_write_design == ref_odd_write_mutant);
          assert (ref_odd_read_design == ref_odd_read_mutant);
          assert (ref_odd_address_design == ref_odd_address_mutant);
        end
        if (ref_odd_write_mutant) begin
          assert (ref_odd_write_data_design == ref_odd_write_data_mutant);
        end
      end

      // every read is captured alike
      if (live_b0_even_fresh) begin
        assert (live_b0_even_data_design == live_b0_even_data_mutant);
      end
      if (live_b0_odd_fresh) begin
        assert (live_b0_odd_data_design == live_b0_odd_data_mutant);
      end
      if (live_b1_even_fresh) begin
        assert (live_b1_even_data_design == live_b1_even_data_mutant);
      end
      if (live_b1_odd_fresh) begin
        assert (live_b1_odd_data_design == live_b1_odd_data_mutant);
      end
      if (ref_even_fresh) begin
        assert (ref_even_data_design == ref_even_data_mutant);
      end
      if (ref_odd_fresh) begin
        assert (ref_odd_data_design == ref_odd_data_mutant);
      end

      // invariant: equal frame writers and macro outputs, and capture registers that differ only
      // after a capture edge that a core reset took from the design's copy
      assert (b0_even_write_q_design == b0_even_write_q_mutant);
      assert (b0_odd_write_q_design == b0_odd_write_q_mutant);
      assert (b1_even_write_q_design == b1_even_write_q_mutant);
      assert (b1_odd_write_q_design == b1_odd_write_q_mutant);
      assert (write_address_q_design == write_address_q_mutant);
      assert (write_data_q_design == write_data_q_mutant);
      assert (live_b0_even_dout_design == live_b0_even_dout_mutant);
      assert ((live_b0_even_pending_design == live_b0_even_pending_mutant) | (live_b0_even_pending_design & !live_b0_even_fresh));
      if (live_b0_even_fresh & !live_b0_even_pending_mutant) begin
        assert (live_b0_even_data_mutant == live_b0_even_dout_mutant);
      end
      assert (live_b0_odd_dout_design == live_b0_odd_dout_mutant);
      assert ((live_b0_odd_pending_design == live_b0_odd_pending_mutant) | (live_b0_odd_pending_design & !live_b0_odd_fresh));
      if (live_b0_odd_fresh & !live_b0_odd_pending_mutant) begin
        assert (live_b0_odd_data_mutant == live_b0_odd_dout_mutant);
      end
      assert (live_b1_even_dout_design == live_b1_even_dout_mutant);
      assert ((live_b1_even_pending_design == live_b1_even_pending_mutant) | (live_b1_even_pending_design & !live_b1_even_fresh));
      if (live_b1_even_fresh & !live_b1_even_pending_mutant) begin
        assert (live_b1_even_data_mutant == live_b1_even_dout_mutant);
      end
      assert (live_b1_odd_dout_design == live_b1_odd_dout_mutant);
      assert ((live_b1_odd_pending_design == live_b1_odd_pending_mutant) | (live_b1_odd_pending_design & !live_b1_odd_fresh));
      if (live_b1_odd_fresh & !live_b1_odd_pending_mutant) begin
        assert (live_b1_odd_data_mutant == live_b1_odd_dout_mutant);
      end
      assert (ref_even_dout_design == ref_even_dout_mutant);
      assert ((ref_even_pending_design == ref_even_pending_mutant) | (ref_even_pending_design & !ref_even_fresh));
      if (ref_even_fresh & !ref_even_pending_mutant) begin
        assert (ref_even_data_mutant == ref_even_dout_mutant);
      end
      assert (ref_odd_dout_design == ref_odd_dout_mutant);
      assert ((ref_odd_pending_design == ref_odd_pending_mutant) | (ref_odd_pending_design & !ref_odd_fresh));
      if (ref_odd_fresh & !ref_odd_pending_mutant) begin
        assert (ref_odd_data_mutant == ref_odd_dout_mutant);
      end
    end
  end

endmodule
