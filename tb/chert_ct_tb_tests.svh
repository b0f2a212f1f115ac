  // background ring traffic

  bit background_stop = 0;
  bit background_running = 0;

  task automatic background_reads();
    logic [7:0] status;
    logic [23:0] data;
    background_running = 1;
    while (!background_stop) begin
      case (pick(0, 7))
        0, 1: score_read(pick(0, 224), status, data);
        2: register_read(REG_STATUS, status, data);
        3: register_read(REG_FRAME_COUNT, status, data);
        4: register_read(REG_PRED, status, data);
        5: register_read(REG_MEAS_X, status, data);
        6: register_read(REG_DROP_COUNT, status, data);
        default: ring_op(OP_NOP, 8'h00, 16'h0000, status);
      endcase
      if (!background_stop && pick(0, 3) == 0) ring_idle(pick(1, 8));
    end
    background_running = 0;
  endtask

  task automatic background_start();
    background_stop = 0;
    fork
      background_reads();
    join_none
    while (!background_running) @(core_tick);
  endtask

  task automatic background_end();
    background_stop = 1;
    while (background_running) @(core_tick);
  endtask

  // helpers

  task automatic wait_until_cycle(longint target);
    while (cycle < target) @(posedge clk);
  endtask

  task automatic wait_flights();
    while (flights.size() > 0) @(core_tick);
  endtask

  task automatic wait_claims(int count);
    while (claims_total < count) @(core_tick);
  endtask

  task automatic read_core_registers();
    logic [7:0] status;
    logic [23:0] data;
    logic [7:0] addresses [8];
    addresses = '{REG_MEAS_X, REG_MEAS_Y, REG_PRED, REG_MIN_INDEX, REG_MIN_SCORE, REG_FRAME_COUNT, REG_DROP_COUNT, REG_STATUS};
    foreach (addresses[i]) begin
      register_read(addresses[i], status, data);
      if (status != ST_OK)
        fail($sformatf("read of register 0x%02h returned %s (interface, Register ring)", addresses[i], status_name(status)));
    end
  endtask

  // CAPTURE for a frame that is already streaming, with its last word held until the command is in
  task automatic capture_streaming(int frame);
    cam_hold_frame = frame;
    while (!(fw_tag == frame && fw_count >= 10)) @(core_tick);
    capture_next();
    cam_hold_frame = HOLD_NONE;
  endtask

  task automatic apply_gated(config_t set);
    logic [7:0] status;
    cam_hold_frame = HOLD_ANY;
    write_set(set);
    for (int tries = 0; tries < 40; tries++) begin
      apply_now(status);
      if (status == ST_OK) break;
      ring_idle(4);
    end
    cam_hold_frame = HOLD_NONE;
    if (status != ST_OK) fail("APPLY stayed BUSY (interface, Configuration transfer)");
    wait_xfer_idle();
  endtask

  // reset pulses timed from the sampling of a packet's STATUS byte, for a packet sent without gaps
  task automatic reset_after_status(int packet_id, real delay_ns, real core_ns, real ring_ns, real skew_ns = 0.0);
    while (first_packet != packet_id) @(ring_tick);
    #(6.0 * ring_period_ns + delay_ns);
    reset_pulse(core_ns, ring_ns, skew_ns);
  endtask

  // the frames since the last capture admit only this set
  function automatic void check_restart_set(config_t set, string where);
    if (hypotheses.size() == 0) return;
    foreach (hypotheses[i])
      if (offers[hypotheses[i].set_index].set != set)
        fail($sformatf("%s: the frames are explained by a set other than the expected one (interface, Configuration transfer)", where));
  endfunction

  // the set that the core is known to hold after the last frame, and the other one
  function automatic config_t other_set();
    if (hypotheses.size() > 0 && offers[hypotheses[0].set_index].set == config_a) return config_b;
    return config_a;
  endfunction

  // gaps inside the case frames, in percent of their words
  int case_gap_percent = 0;

  task automatic stream_case_roles();
    config_t track_off;
    track_off = config_a;
    track_off[0] = 16'h0000;
    for (int frame = 0; frame < case_frames; frame++) begin
      case (case_roles[frame])
        0: begin
          if (frame == 0) capture_next();
          queue_frame(frame, ERR_NONE, 0, 0, case_gap_percent);
          if (frame != 0) capture_streaming(frame);
        end
        2: begin
          wait_claims(claims_total + camera_jobs.size());
          cam_hold_frame = HOLD_ANY;
          queue_frame(frame, ERR_NONE, 0, 0, case_gap_percent);
          apply_gated(track_off);
          wait_claims(claims_total + camera_jobs.size());
          apply_gated(config_a);
        end
        default: queue_frame(frame, ERR_NONE, 0, 0, case_gap_percent);
      endcase
    end
  endtask

  // runs

  task automatic test_workload();
    longint first_cycle;
    logic [7:0] status;
    logic [23:0] data;
    apply_set(config_a);
    capture_next();
    case_mode_start();
    first_cycle = cycle;
    for (int frame = 0; frame < case_frames; frame++) begin
      if (frame > 0 && case_roles[frame] != 1) fail("case track must be one reference frame and then searched frames");
      queue_frame(frame);
    end
    for (int searched = 1; searched <= case_searched; searched++) begin
      wait_strobes(searched);
      if (searched == 1) measure_intervals = 1;
      if (searched < case_searched) begin
        read_core_registers();
        if (searched % 3 == 1) score_read(pick(0, 224), status, data);
      end
    end
    read_core_registers();
    if (case_index != case_searched) fail($sformatf("%0d of %0d searched frames checked", case_index, case_searched));
    $display("FIGURE frame_cycles %0d", interval_max);
    $display("FIGURE cycles %0d", last_strobe_cycle - first_cycle);
    if (interval_max > LOOP_LIMIT)
      fail($sformatf("frame interval %0d cycles is over %0d (specification, Cycle budget)", interval_max, LOOP_LIMIT));
  endtask

  task automatic test_idle();
    real idle_start;
    real idle_end;
    int frame;
    apply_set(config_a);
    capture_next();
    case_mode_start();
    queue_frame(0);
    queue_frame(1);
    wait_strobes(1);
    frame = 2;

    // long stretches with the camera stopped and tracking on, each ended by a frame in its first cycle
    for (int stretch = 0; stretch < 3; stretch++) begin
      wait_cycles(300);
      idle_start = $realtime;
      wait_cycles(2500 + pick(0, 500));
      idle_end = $realtime;
      if (stretch == 0) begin
        $display("FIGURE idle_start_ns %0.1f", idle_start);
        $display("FIGURE idle_end_ns %0.1f", idle_end);
      end
      if (cam_ready !== 1'b0) fail("cam_ready high in a long idle stretch (interface, Camera interface)");
      #(pick(0, 7) * 1.0);
      queue_frame(frame);
      frame++;
      wait_strobes(frame - 1);
    end

    // pauses inside frames around the 16 cycles after which the memory branch stops
    while (frame < case_frames) begin
      wait_cycles(pick(10, 40));
      queue_frame(frame, ERR_NONE, 0, 0, (frame % 2) ? 2 : 40, 0, 800, 22);
      frame++;
      wait_strobes(frame - 1);
    end
    wait_camera_done();
  endtask

  task automatic test_roles();
    config_t track_off;
    apply_set(config_a);
    track_off = config_a;
    track_off[0] = 16'h0000;

    // the camera runs with nothing to claim its frames, then a capture takes the newest one
    for (int frame = case_frames - 1; frame > case_frames - 5; frame--) queue_frame(frame);
    case_mode_start();
    for (int frame = 0; frame < case_frames; frame++) begin
      case (case_roles[frame])
        0: begin
          queue_frame(frame);
          capture_streaming(frame);
        end
        2: begin
          if (frame == 0 || case_roles[frame - 1] != 2) begin
            wait_claims(claims_total + camera_jobs.size());
            cam_hold_frame = HOLD_ANY;
            queue_frame(frame);
            apply_gated(track_off);
          end else queue_frame(frame);
        end
        default: begin
          if (frame > 0 && case_roles[frame - 1] == 2) begin
            // released frames that a restart must not pick up
            queue_frame((frame + 2) % case_frames);
            queue_frame((frame + 3) % case_frames);
            wait_claims(claims_total + camera_jobs.size());
            cam_hold_frame = HOLD_ANY;
            queue_frame(frame);
            apply_gated(config_a);
          end else queue_frame(frame, ERR_NONE, 0, 0, (frame % 2) ? 0 : 3);
        end
      endcase
    end
    wait_camera_done();
    wait_strobes(case_searched);
    if (case_index != case_searched) fail($sformatf("%0d of %0d searched frames checked", case_index, case_searched));
    read_core_registers();
  endtask

  task automatic test_apply();
    int switch_frame;
    int phase;
    int base;
    int offsets [$];
    int order [$];
    logic [7:0] status;
    config_t target;
    string alive;
    apply_set(config_a);
    capture_next();
    case_mode_start();
    write_set(config_b);

    // one change at a random phase of one frame, judged by the alternatives of the case
    base = claims_total;
    for (int frame = 0; frame < case_frames; frame++) queue_frame(frame);
    switch_frame = pick(0, case_searched - 2);
    phase = pick(0, 3790);
    wait_claims(base + switch_frame + 2);
    wait_until_cycle(last_frame_accept + phase - 33);
    apply_now(status);
    wait_xfer_idle();
    wait_camera_done();
    wait_strobes(case_searched);
    alive = "";
    for (int j = 0; j < case_alternatives; j++) if (alternative_alive[j]) alive = {alive, $sformatf(" %0d", j)};
    $display("APPLY %0d cycles into searched frame %0d: alternatives%s match", phase, switch_frame, alive);
    case_mode = 0;

    // many phases: the two sets alternate, one change per frame
    offsets = '{10, 400, 1500, 2800, 3400, 3540, 3580, 3600, 3615, 3630, 3645, 3660, 3675, 3690, 3710, 3740};
    while (offsets.size() > 0) begin
      int index;
      index = pick(0, offsets.size() - 1);
      order.push_back(offsets[index] + pick(0, 9));
      offsets.delete(index);
    end
    capture_next();
    base = claims_total;
    queue_frame(0);
    for (int round = 0; round < 2; round++)
      for (int frame = 1; frame < case_frames; frame++) queue_frame(frame);
    for (int k = 0; k < 2 * (case_frames - 1); k++) begin
      target = (holding == config_a) ? config_b : config_a;
      write_set(target);
      wait_claims(base + 2 + k);
      wait_until_cycle(last_frame_accept + order[k % order.size()] - 33);
      apply_now(status);
      if (status != ST_OK) fail($sformatf("APPLY %0d returned %s", k, status_name(status)));
      wait_xfer_idle();
    end
    wait_camera_done();
    wait_strobes(case_searched + 2 * (case_frames - 1));

    // random coefficients and gains, applied between frames
    base = claims_total;
    for (int round = 0; round < 16; round++)
      for (int frame = 1; frame < case_frames; frame++) queue_frame(frame);
    for (int k = 0; k < 16 * (case_frames - 1); k++) begin
      for (int i = 1; i < 13; i++)
        case (pick(0, 5))
          0: target[i] = 16'h8000;
          1: target[i] = 16'h7FFF;
          2: target[i] = 16'hFFFF;
          3: target[i] = 16'h0001;
          default: target[i] = next_random();
        endcase
      target[0] = 16'h0001;
      write_set(target);
      wait_claims(base + 1 + k);
      wait_until_cycle(last_frame_accept + 200);
      apply_now(status);
      wait_xfer_idle();
      read_core_registers();
    end
    wait_camera_done();
    wait_flights();
    read_core_registers();
  endtask

  task automatic test_scores();
    int served;
    int refused;
    bit stop;
    apply_set(config_a);
    capture_next();
    case_mode_start();
    queue_frame(0);
    served = 0;
    refused = 0;
    stop = 0;
    fork
      begin
        logic [7:0] status;
        logic [23:0] data;
        while (!stop) begin
          score_read(pick(0, 224), status, data);
          if (status == ST_OK) served++;
          else if (status == ST_CORE_BUSY) refused++;
          else fail($sformatf("score read returned %s (interface, Where requests meet)", status_name(status)));
          if (pick(0, 7) == 0) register_read(REG_MIN_INDEX, status, data);
          ring_idle(pick(0, 5));
        end
      end
      begin
        for (int frame = 1; frame < case_frames; frame++) begin
          queue_frame(frame, ERR_NONE, 0, 0, (frame % 3 == 0) ? 10 : 0);
          wait_strobes(frame);
          wait_cycles(pick(50, 1200));
        end
        stop = 1;
      end
    join
    wait_camera_done();

    // one read per frame, its STATUS byte stepping a few cycles at a time through the end of passes, drain and fit
    case_mode = 0;
    for (int step = 0; step < 48; step++) begin
      logic [7:0] status;
      logic [23:0] data;
      int claims;
      claims = claims_total;
      queue_frame(1 + step % (case_frames - 1));
      while (claims_total == claims) @(core_tick);
      wait_until_cycle(last_frame_accept + 3530 + 4 * step - 33);
      score_read(pick(0, 224), status, data);
      if (status != ST_OK && status != ST_CORE_BUSY)
        fail($sformatf("score read returned %s (interface, Where requests meet)", status_name(status)));
      wait_flights();
    end
    wait_cycles(200);

    // every score of the last search, so that each lane and row is seen
    for (int index = 0; index < SCORES; index++) begin
      logic [7:0] status;
      logic [23:0] data;
      score_read(index, status, data);
      if (status != ST_OK) fail($sformatf("score read %0d between frames returned %s (interface, Where requests meet)", index, status_name(status)));
    end

    // reads during a reference copy are served from the last search
    capture_next();
    fork
      queue_frame(0);
      begin
        logic [7:0] status;
        logic [23:0] data;
        while (!copy_running) @(core_tick);
        for (int i = 0; i < 4; i++) begin
          score_read(pick(0, 224), status, data);
          if (status != ST_OK)
            fail($sformatf("score read during a copy returned %s (interface, Where requests meet)", status_name(status)));
        end
      end
    join
    wait_camera_done();
    $display("score reads: %0d served, %0d refused with CORE_BUSY", served, refused);
    if (served < 10 || refused < 10) fail("bench: too few score reads in one of the two outcomes");
  endtask

  task automatic test_camera();
    logic [7:0] status;
    logic [23:0] data;
    longint strobes_before;
    apply_set(config_a);

    // words before the first sof, then the reference and bad frames of each kind
    capture_next();
    queue_frame(0, ERR_NONE, 0, 7, 10);
    queue_frame(1, ERR_NONE, 0, 0, 20);
    queue_frame(2, ERR_MISSING_EOL, 10 * 5 + 9, 0, 5);
    queue_frame(2, ERR_NONE, 0, 0, 5);
    queue_frame(3, ERR_EXTRA_EOL, 10 * 10 + 3);
    queue_frame(3, ERR_TRUNCATE, 400);
    queue_frame(3, ERR_NONE, 0, 2, 10);
    wait_camera_done();
    wait_strobes(3);
    register_read(REG_DROP_COUNT, status, data);
    if (data[15:0] !== 16'd3) fail($sformatf("DROP_COUNT is %0d after three bad frames (interface, Camera interface)", data[15:0]));
    read_core_registers();

    send_command(CMD_CLEAR_ERROR, status);
    wait_cycles(10);
    if (sts_error !== 1'b0) fail("sts_error still set after CLEAR_ERROR (interface, Mirror and status outputs)");
    queue_frame(4, ERR_EOL_ON_SOF);
    queue_frame(4, ERR_TRUNCATE, 799);
    queue_frame(4, ERR_NONE, 0, 0, 15);
    queue_frame(5, ERR_MISSING_EOL, 799);
    queue_frame(5, ERR_NONE, 0, 3);
    wait_camera_done();
    wait_strobes(5);

    // capture and clear in one write
    send_command(CMD_CAPTURE | CMD_CLEAR_ERROR, status);
    if (status != ST_OK) fail($sformatf("CAPTURE with CLEAR_ERROR returned %s", status_name(status)));
    queue_frame(6, ERR_NONE, 0, 0, 10);
    queue_frame(7);

    // bad frames while the last good one is searched leave that search alone
    queue_frame(8, ERR_TRUNCATE, 300);
    queue_frame(8, ERR_EXTRA_EOL, 790);
    queue_frame(8);
    queue_frame(9, ERR_NONE, 0, 0, 30);
    wait_camera_done();
    wait_strobes(8);
    read_core_registers();

    // pauses just before the last words while the previous frame is searched
    for (int word = 795; word < 800; word++) queue_frame(1 + word % 9, ERR_NONE, 0, 0, 0, 0, 800, 3, word, 1 + word % 3);
    wait_camera_done();
    wait_strobes(13);

    // a drop landing near a clear may leave the flag either way, but it must then hold
    for (int k = 0; k < 6; k++) begin
      int packet_id;
      packet_id = packet_next;
      fork
        send_command(CMD_CLEAR_ERROR, status);
        begin
          while (status_packet != packet_id) @(ring_tick);
          repeat (k) @(posedge clk);
          queue_frame(10, ERR_MISSING_EOL, 9, 0, 0, 0, 10);
        end
      join
      wait_camera_done();
      wait_cycles(40);
    end
    send_command(CMD_CLEAR_ERROR, status);
    wait_cycles(10);
    if (sts_error !== 1'b0) fail("sts_error still set after CLEAR_ERROR (interface, Mirror and status outputs)");
    read_core_registers();

    // a malformed last word withdrawn while the previous frame is searched, then the true last word
    strobes_before = strobes_seen;
    queue_frame(1);
    wait_camera_done();
    for (int variant = 0; variant < 4; variant++) begin
      longint previous;
      string decoy;
      if (!search_in_flight()) fail("bench: the frame before a withdrawn last word is not searched");
      previous = last_frame_accept;
      if (variant % 2) decoy = "a cam_sof word";
      else decoy = "an unterminated word";
      if (variant / 2) decoy = {decoy, " offered for two cycles"};
      else decoy = {decoy, " offered for one cycle"};
      queue_frame(2 + variant, ERR_NONE, 0, 0, 0, 0, 800, 3, -1, 0, (variant % 2) ? DECOY_SOF : DECOY_NO_EOL, 1 + variant / 2);
      wait_camera_done();
      if (decoy_taken)
        fail($sformatf("frame %0d: %s in place of the last word was accepted while the previous frame was searched (interface, Camera interface)",
                       2 + variant, decoy));
      else if (cam_refusals == 0)
        fail($sformatf("frame %0d: cam_ready high for the last word after %s and withdrawn, %0d cycles into the previous frame's search (interface, Camera interface)",
                       2 + variant, decoy, last_frame_accept - previous));
      else if (last_frame_accept < previous + 3600)
        fail($sformatf("frame %0d: last word after %s accepted %0d cycles into the previous frame's search of 3600 (interface, Camera interface)",
                       2 + variant, decoy, last_frame_accept - previous));
    end

    // a frame released instead of searched never strobes, so its flight is dropped for the parts that follow
    for (int i = 0; i < LOOP_LIMIT + 20 && strobes_seen < strobes_before + 5; i++) @(posedge clk);
    if (strobes_seen != strobes_before + 5) begin
      fail($sformatf("%0d mir_valid for 5 searched frames, four of them after a withdrawn last word (interface, Camera interface)",
                     strobes_seen - strobes_before));
      flights.delete();
    end
  endtask

  task automatic test_ring();
    logic [7:0] status;
    logic [23:0] data;
    logic [7:0] bad_read [$];
    logic [7:0] bad_write [$];
    logic [7:0] bad_ops [$];
    packet_t bytes;
    int not_ready;
    ring_gap_max = 3;
    ring_gap_percent = 30;

    // defaults and read-back, CTRL keeping bit 0 only
    for (int address = 0; address < 13; address++) register_read(address[7:0], status, data);
    register_read(REG_XFER, status, data);
    for (int address = 0; address < 13; address++) register_write(address[7:0], next_random());
    for (int address = 12; address >= 0; address--) register_read(address[7:0], status, data);
    register_write(REG_CTRL, 16'hFFFE);
    register_read(REG_CTRL, status, data);
    register_write(REG_CTRL, 16'hFFFF);
    register_read(REG_CTRL, status, data);

    // bad addresses and operations
    bad_read = '{8'h0D, REG_APPLY, REG_COMMAND, 8'h19, 8'h1F, 8'h20, 8'h7F, 8'h80, 8'hFF};
    bad_write = '{8'h0D, REG_XFER, REG_STATUS, REG_FRAME_COUNT, REG_DROP_COUNT, REG_MEAS_X, REG_MEAS_Y, REG_PRED,
                  REG_MIN_INDEX, REG_MIN_SCORE, 8'h19, 8'h40, 8'hFF};
    bad_ops = '{8'h04, 8'h05, 8'h07, 8'h08, 8'h0F, 8'h10, 8'h42, 8'h80, 8'hFE, 8'hFF};
    foreach (bad_read[i]) ring_op(OP_READ, bad_read[i], 16'h1234, status);
    foreach (bad_write[i]) ring_op(OP_WRITE, bad_write[i], 16'hBEEF, status);
    for (int index = 225; index < 256; index += 6) ring_op(OP_SCORE_READ, index[7:0], 16'h0000, status);
    ring_op(OP_SCORE_READ, 8'd255, 16'h0000, status);
    foreach (bad_ops[i]) ring_op(bad_ops[i], pick(0, 255), next_random(), status);
    ring_op(OP_NOP, 8'h00, 16'h0000, status);
    ring_fetch(status, data);
    for (int address = 0; address < 13; address++) register_read(address[7:0], status, data);

    // one held result at a time
    ring_gap_max = 0;
    ring_op(OP_READ, REG_STATUS, 16'h0000, status);
    ring_op(OP_READ, REG_FRAME_COUNT, 16'h0000, status);
    ring_op(OP_SCORE_READ, 8'd3, 16'h0000, status);
    ring_op(OP_WRITE, REG_COMMAND, 16'h0000, status);
    ring_result(status, data);
    ring_fetch(status, data);
    ring_op(OP_READ, REG_DROP_COUNT, 16'h0000, status);
    ring_idle(24);
    ring_op(OP_READ, REG_PRED, 16'h0000, status);
    ring_op(OP_WRITE, REG_COMMAND, 16'h0000, status);
    ring_op(OP_SCORE_READ, 8'd100, 16'h0000, status);
    ring_result(status, data);
    not_ready = 0;
    for (int i = 0; i < 6; i++) begin
      ring_op(OP_READ, REG_STATUS, 16'h0000, status);
      ring_fetch(status, data);
      if (status == ST_NOT_READY) not_ready++;
      ring_result(status, data);
    end
    $display("NOT_READY on %0d of 6 early fetches", not_ready);
    ring_gap_max = 3;

    // packets for other nodes pass with HOP decremented and no action
    for (int i = 0; i < 40; i++) begin
      logic [7:0] hop;
      hop = (i == 0) ? 8'h01 : (i == 1) ? 8'h02 : (i == 2) ? 8'h80 : (i == 3) ? 8'hFF : pick(1, 255);
      ring_transact(hop, (i % 3 == 0) ? OP_WRITE : next_random(), (i % 2) ? pick(0, 12) : next_random(), next_random(),
                    next_random(), next_random(), next_random(), status, data);
      if (pick(0, 2) == 0) ring_stray(pick(1, 3));
    end
    for (int address = 0; address < 13; address++) register_read(address[7:0], status, data);

    // abandoned packets do nothing, and an abandoned fetch leaves the result held
    for (int count = 1; count < 7; count++) begin
      bytes = packet(8'h00, OP_WRITE, pick(1, 12), 8'h00, next_random(), next_random(), 8'h00);
      ring_partial(bytes, count);
      if (count > 2) ring_idle(pick(0, 2));
      ring_op(OP_NOP, 8'h00, 16'h0000, status);
    end
    for (int address = 0; address < 13; address++) register_read(address[7:0], status, data);
    ring_op(OP_READ, 8'h05, 16'h0000, status);
    bytes = packet(8'h00, OP_FETCH, 8'h00, 8'hA5, 8'h5A, 8'hC3, 8'h00);
    ring_partial(bytes, 5);
    ring_fetch(status, data);
    ring_op(OP_READ, REG_FRAME_COUNT, 16'h0000, status);
    ring_idle(20);
    ring_partial(bytes, 4);
    ring_partial(bytes, 2);
    ring_stray(2);
    ring_result(status, data);
    ring_stray(3);
    ring_fetch(status, data);

    // transfers
    ring_op(OP_WRITE, REG_APPLY, 16'h0000, status);
    register_read(REG_XFER, status, data);
    write_set(config_a);
    ring_gap_max = 0;
    apply_now(status);
    apply_now(status);
    register_read(REG_XFER, status, data);
    ring_gap_max = 3;
    wait_xfer_idle();
    apply_now(status);
    register_read(REG_XFER, status, data);
    wait_xfer_idle();

    // core accesses while the core is in reset
    fork
      reset_pulse(3000.0, 0.0);
      begin
        #(200.0);
        register_read(REG_STATUS, status, data);
        if (status != ST_CORE_RESET) fail($sformatf("read during a core reset returned %s (interface, Resets)", status_name(status)));
        send_command(CMD_CAPTURE, status);
        if (status != ST_CORE_RESET) fail($sformatf("COMMAND during a core reset returned %s (interface, Resets)", status_name(status)));
        score_read(7, status, data);
      end
    join
    wait_core_up();
    wait_xfer_idle();

    // frames for CORE_BUSY and served score reads
    apply_set(config_a);
    capture_next();
    queue_frame(0);
    queue_frame(1);
    queue_frame(2);
    wait_claims(claims_total + 2);
    for (int i = 0; i < 6; i++) begin
      score_read(pick(0, 224), status, data);
      if (status != ST_CORE_BUSY) fail($sformatf("score read during a search returned %s (interface, Where requests meet)", status_name(status)));
      ring_idle(pick(10, 200));
    end
    wait_strobes(2);
    wait_cycles(300);
    for (int i = 0; i < 6; i++) begin
      score_read((i == 0) ? 0 : (i == 1) ? 224 : pick(0, 224), status, data);
      if (status != ST_OK) fail($sformatf("score read between frames returned %s (interface, Where requests meet)", status_name(status)));
    end
    read_core_registers();

    // random traffic, every byte compared
    for (int i = 0; i < 500; i++) begin
      logic [7:0] hop;
      logic [7:0] op;
      logic [7:0] address;
      int choice;
      hop = (pick(0, 4) == 0) ? pick(1, 255) : 8'h00;
      choice = pick(0, 11);
      case (choice)
        0: op = OP_NOP;
        1, 2: op = OP_WRITE;
        3, 4: op = OP_READ;
        5, 6, 7: op = OP_FETCH;
        8: op = OP_SCORE_READ;
        default: op = next_random();
      endcase
      address = (pick(0, 3) == 0) ? next_random() : pick(0, 24);
      if (hop == 8'h00 && op == OP_READ && (address <= 8'h0C || address == REG_XFER) && holder != HOLD_EMPTY) op = OP_FETCH;
      if (hop == 8'h00 && op == OP_WRITE && address == REG_APPLY) address = pick(0, 12);
      if (hop == 8'h00 && op == OP_WRITE && address == REG_COMMAND) address = REG_STATUS;
      if (pick(0, 9) == 0) begin
        bytes = packet(hop, op, address, next_random(), next_random(), next_random(), 8'h00);
        ring_partial(bytes, pick(1, 6));
      end
      if (pick(0, 11) == 0) ring_partial(packet(8'h00, OP_FETCH, 8'h00, 8'hA5, 8'h5A, 8'hC3, 8'h00), pick(4, 6));
      if (pick(0, 7) == 0) ring_stray(pick(1, 2));
      ring_transact(hop, op, address, (op == OP_FETCH) ? 8'hA5 : next_random(), next_random(), next_random(),
                    (hop == 8'h00) ? 8'h00 : next_random(), status, data);
      if (pick(0, 5) == 0) ring_idle(pick(1, 12));
    end
    ring_result(status, data);
    for (int address = 0; address < 13; address++) register_read(address[7:0], status, data);
    wait_camera_done();
  endtask

  task automatic recover_after_reset(bit ring);
    wait_core_up();
    wait_ring_up();
    repeat (3) @(posedge ring_clk);
    wait_xfer_idle();
    if (ring || holding != config_a) apply_set(config_a);
  endtask

  task automatic test_reset();
    logic [7:0] status;
    logic [23:0] data;
    apply_set(config_a);

    for (int round = 0; round < 2; round++) begin
      // core reset with the camera and the ring busy, then a frame in the first cycle after it
      capture_next();
      for (int frame = 0; frame < 4; frame++) queue_frame(frame);
      background_start();
      wait_claims(claims_total + 3);
      wait_cycles(pick(0, 3700));
      reset_pulse((round == 0) ? 17.0 : pick(17, 400) * 1.0, 0.0);
      while (!(rst_n === 1'b1 && core_high_edges == 2)) @(core_tick);
      cam_hold_frame = 4 + round;
      queue_frame(4 + round);
      background_end();
      capture_next();
      cam_hold_frame = HOLD_NONE;
      recover_after_reset(0);
      for (int i = 0; i < 8; i++) score_read(pick(0, 224), status, data);
      queue_frame(6 + round);
      queue_frame(8 + round);
      wait_camera_done();
      wait_strobes(strobes_seen + 2);

      // ring reset with the camera and the ring busy
      queue_frame(1);
      queue_frame(2);
      queue_frame(3);
      background_start();
      wait_claims(claims_total + 1);
      wait_cycles(pick(0, 3000));
      reset_pulse(0.0, (round == 0) ? 80.0 : pick(80, 400) * 1.0);
      wait_ring_up();
      background_end();

      // a packet in the first ring cycle after a ring reset
      reset_pulse(0.0, 80.0 + pick(0, 30));
      while (ring_high_edges != 1) @(ring_tick);
      ring_op(OP_READ, REG_K_POS, 16'h0000, status);
      ring_result(status, data);
      if (data[15:0] !== 16'h2000) fail("K_POS not back to its default after a ring reset (interface, Resets)");
      wait_camera_done();
      recover_after_reset(1);
    end

    // a word waits on the camera through a core reset and its release
    capture_next();
    queue_frame(0);
    queue_frame(1);
    wait_claims(claims_total + 1);
    while (fw_count < 300) @(core_tick);
    reset_pulse(17.0 + pick(0, 40), 0.0, 0.0, 0);
    wait_camera_done();
    recover_after_reset(0);
    capture_next();
    queue_frame(2);
    queue_frame(3);
    wait_camera_done();
    wait_flights();

    // ring bytes keep arriving through a ring reset and its release
    for (int round = 0; round < 3; round++) begin
      fork
        begin
          ring_stray(40);
          ring_op(OP_NOP, 8'h00, 16'h0000, status);
        end
        begin
          wait_cycles(pick(20, 60));
          reset_pulse(0.0, 80.0 + pick(0, 60));
        end
      join
      ring_drain();
      register_read(REG_K_POS, status, data);
    end
    recover_after_reset(1);

    // shortest pulses, alone and together, from random points
    for (int round = 0; round < 6; round++) begin
      int kind;
      int skew;
      kind = round % 3;
      capture_next();
      queue_frame(0);
      queue_frame(pick(1, 5));
      queue_frame(pick(6, 11));
      background_start();
      wait_cycles(pick(0, 6000));
      skew = pick(-60, 60);
      reset_pulse((kind != 1) ? 17.0 : 0.0, (kind != 0) ? 80.0 : 0.0, skew * 1.0 + 0.5);
      background_end();
      wait_camera_done();
      recover_after_reset(kind != 0);
      if (kind != 1) begin
        capture_next();
        queue_frame(0);
      end
      queue_frame(pick(1, 11));
      wait_camera_done();
      wait_flights();
    end
    read_core_registers();
  endtask

  task automatic test_reset_read();
    logic [7:0] status;
    logic [23:0] data;
    config_t target;
    apply_set(config_a);

    // core reset in every core cycle around a status transfer
    for (int offset = -8; offset <= 64; offset++) begin
      int packet_id;
      packet_id = packet_next;
      fork
        ring_op(OP_READ, (offset % 2) ? REG_FRAME_COUNT : REG_STATUS, 16'h0000, status);
        reset_after_status(packet_id, offset * period_ns + (pick(0, 99) / 100.0) * period_ns, 17.0 + pick(0, 12), 0.0);
      join
      ring_result(status, data);
      wait_core_up();
      register_read(REG_FRAME_COUNT, status, data);
      if (status != ST_OK) fail($sformatf("read after a core reset returned %s", status_name(status)));
      wait_xfer_idle();
    end

    // ring reset in every ring cycle around a status transfer
    for (int offset = -2; offset <= 14; offset++) begin
      int packet_id;
      packet_id = packet_next;
      fork
        ring_op(OP_READ, REG_DROP_COUNT, 16'h0000, status);
        reset_after_status(packet_id, offset * ring_period_ns + pick(1, 38) * 1.0, 0.0, 80.0 + pick(0, 40));
      join
      wait_ring_up();
      ring_fetch(status, data);
      if (status != ST_NO_RESULT) fail($sformatf("fetch after a ring reset returned %s (interface, Resets)", status_name(status)));
      register_read(REG_FRAME_COUNT, status, data);
      if (status != ST_OK) fail($sformatf("read after a ring reset returned %s", status_name(status)));
      if (offset % 4 == 0) apply_set(config_a);
    end

    // both together
    for (int round = 0; round < 8; round++) begin
      int packet_id;
      packet_id = packet_next;
      fork
        ring_op(OP_SCORE_READ, pick(0, 224), 16'h0000, status);
        reset_after_status(packet_id, pick(-40, 300) * 1.0 + 0.3, 17.0 + pick(0, 30), 80.0 + pick(0, 30), pick(-100, 100) * 1.0);
      join
      wait_core_up();
      wait_ring_up();
      ring_result(status, data);
      wait_xfer_idle();
      apply_set(config_a);
      register_read(REG_STATUS, status, data);
      if (status != ST_OK) fail($sformatf("read after both resets returned %s", status_name(status)));
    end

    // ring reset across a configuration transfer in 10 ns steps, each judged by the next frame
    capture_next();
    queue_frame(0);
    for (int round = 0; round < 2; round++)
      for (int frame = 1; frame < case_frames; frame++) queue_frame(frame);
    wait_strobes(strobes_seen + 1);
    for (int delay = -20; delay <= 220; delay += 10) begin
      int packet_id;
      target = other_set();
      write_set(target);
      wait_cycles(pick(0, 2500));
      packet_id = packet_next;
      fork
        apply_now(status);
        reset_after_status(packet_id, delay + 0.5, 0.0, 80.0 + pick(0, 20));
      join
      wait_ring_up();
      wait_strobes(strobes_seen + 1);
      if (camera_jobs.size() < 3)
        for (int frame = 1; frame < case_frames; frame++) queue_frame(frame);
    end
    wait_strobes(strobes_seen + 1);
    camera_abort_queue();
  endtask

  task automatic test_reset_apply();
    logic [7:0] status;
    logic [23:0] data;
    config_t target;
    config_t ring_expected;
    logic [7:0] partial [4];
    int frames_after;
    int delay;
    apply_set(config_a);

    // core reset in every core cycle of a configuration transfer, with the next frames showing which set the core holds
    for (int offset = -4; offset <= 40; offset++) begin
      int packet_id;
      target = (holding == config_a) ? config_b : config_a;
      write_set(target);
      packet_id = packet_next;
      fork
        apply_now(status);
        reset_after_status(packet_id, offset * period_ns + (pick(0, 99) / 100.0) * period_ns, 17.0 + pick(0, 8), 0.0);
      join
      wait_core_up();
      cam_hold_frame = 0;
      queue_frame(0);
      wait_xfer_idle();
      capture_next();
      cam_hold_frame = HOLD_NONE;
      frames_after = (offset % 8 == 0) ? 3 : 1;
      for (int i = 0; i < frames_after; i++) queue_frame(1 + (offset + 6 + i) % (case_frames - 1));
      wait_camera_done();
      wait_flights();
    end

    // coefficients written without APPLY, then a core reset: the core restarts with the whole applied set
    apply_set(config_a);
    ring_expected = config_a;
    partial = '{REG_X_B0, REG_X_B1, REG_Y_A1, REG_K_POS};
    for (int round = 0; round < 3; round++) begin
      longint base;
      base = strobes_seen;
      capture_next();
      for (int frame = 0; frame < 3; frame++) queue_frame(frame);
      wait_strobes(base + 1);

      for (int i = (round == 0) ? 0 : round + 1; i <= round + 1; i++) begin
        register_write(partial[i], config_b[partial[i]]);
        ring_expected[partial[i]] = config_b[partial[i]];
      end
      delay = pick(0, 4000);
      wait_cycles(delay);
      #((pick(0, 99) / 100.0) * period_ns);
      reset_pulse(17.0, 0.0);
      $display("core reset at cycle %0d, %0d cycles after the writes without APPLY", cycle, delay);
      wait_camera_done();

      wait_core_up();
      cam_hold_frame = 0;
      queue_frame(0);
      wait_xfer_idle();
      capture_next();
      cam_hold_frame = HOLD_NONE;
      for (int i = 0; i < 3; i++) queue_frame(1 + (round + i) % (case_frames - 1));
      wait_camera_done();
      wait_flights();
      read_core_registers();
      check_restart_set(config_a, $sformatf("core reset after partial writes, round %0d", round));

      for (int i = 0; i < 13; i++) begin
        register_read(i[7:0], status, data);
        if (status != ST_OK || data !== {8'h00, ring_expected[i]})
          fail($sformatf("ring register 0x%02h read %s %06h after a core reset, expected %04h (interface, Resets)",
                         i, status_name(status), data, ring_expected[i]));
      end
    end

    // one APPLY then takes every ring register, the partial writes included
    apply_now(status);
    if (status != ST_OK) fail($sformatf("APPLY after the core resets returned %s (interface, Configuration transfer)", status_name(status)));
    wait_xfer_idle();
    if (holding != ring_expected) fail("bench: the holding register model differs from the ring registers written");
    capture_next();
    for (int frame = 0; frame < 4; frame++) queue_frame(frame);
    wait_camera_done();
    wait_flights();
    read_core_registers();
    check_restart_set(ring_expected, "APPLY after the partial writes");
  endtask

  // parts after the body of a run, each from both resets

  task automatic core_read(logic [7:0] op, logic [7:0] address, logic [15:0] ignored, output logic [7:0] status,
                           output logic [23:0] data);
    ring_call(REQUEST_ACCESS, packet(8'h00, op, address, ignored[15:8], ignored[15:8], ignored[7:0], 8'h00), 0, status, data);
  endtask

  // the centre predicted after one measurement from a cleared predictor, with K_VEL at 0
  function automatic int first_centre(int gain, int measurement);
    int position;
    int centre;
    position = sat16(rnd14(longint'(gain) * sat16(measurement)));
    centre = (position + 128) >>> 8;
    if (centre > 9) centre = 9;
    if (centre < -9) centre = -9;
    return centre;
  endfunction

  // an even K_POS whose product puts the centre on the other side of a rounding step than K_POS + 1
  task automatic test_gain_rounding();
    config_t set;
    model_state state;
    int frame;
    int gain;
    apply_set(config_a);
    capture_next();
    queue_frame(0);
    wait_camera_done();
    wait_flights();

    gain = -1;
    frame = 0;
    for (int candidate = 1; candidate < case_frames && gain < 0; candidate++) begin
      state = new();
      model_search(candidate, state);
      for (int axis = 0; axis < 2 && gain < 0; axis++)
        for (int k = 2; k < 32767; k += 2)
          if (first_centre(k, state.meas[axis]) != first_centre(k + 1, state.meas[axis])) begin
            gain = k;
            frame = candidate;
            $display("K_POS %04h puts the centre of frame %0d at a rounding step of axis %0d, measurement %0d", k, candidate,
                     axis, state.meas[axis]);
            break;
          end
    end
    if (gain < 0) begin
      fail("bench: no frame of the case measures far enough from the centre for a rounding step of K_POS");
      return;
    end

    set = config_a;
    set[1] = gain[15:0];
    set[2] = 16'h0000;
    apply_set(set);
    for (int round = 0; round < 2; round++) begin
      capture_next();
      queue_frame(0);
      queue_frame(frame);
      queue_frame((frame % (case_frames - 1)) + 1);
      wait_strobes(strobes_seen + 1);
      read_core_registers();
      wait_camera_done();
      wait_flights();
      read_core_registers();
      set[1] = gain[15:0] + 16'd1;
      if (round == 0) apply_set(set);
    end
  endtask

  // last words after pauses around the length at which the memory branch stops, with the correlator free
  task automatic test_last_word_pause();
    logic [7:0] status;
    logic [23:0] data;
    apply_set(config_a);
    for (int pause = 14; pause <= 18; pause++) begin
      capture_next();
      queue_frame(pause % 4, ERR_NONE, 0, 0, 0, 0, 800, 3, 799, pause);
      wait_camera_done();
      wait_flights();
      queue_frame(pause % 4 + 4, ERR_NONE, 0, 0, 0, 0, 800, 3, 799, pause);
      wait_camera_done();
      wait_flights();
      read_core_registers();

      // the first reads of a search are the first row of pass dy = -7
      for (int index = 0; index < 15; index++) score_read(index, status, data);
    end
  endtask

  // a word that starts a frame, offered in place of a searched frame's last word, is not held
  task automatic test_held_start();
    logic [7:0] status;
    logic [23:0] data;
    apply_set(config_a);
    capture_next();
    queue_frame(0);
    queue_frame(1);
    queue_frame(2, ERR_TRUNCATE, 799);
    queue_frame(3, ERR_EOL_ON_SOF);
    queue_frame(4, ERR_TRUNCATE, 799);
    queue_frame(5);
    queue_frame(6);
    wait_camera_done();
    wait_flights();
    register_read(REG_DROP_COUNT, status, data);
    if (data[15:0] !== 16'd3) fail($sformatf("DROP_COUNT is %0d after three bad frames (interface, Camera interface)", data[15:0]));
    read_core_registers();
  endtask

  // data bytes of reads and score reads are ignored, so they neither clear the error nor capture
  task automatic test_read_data_bytes();
    logic [7:0] status;
    logic [23:0] data;
    apply_set(config_a);
    queue_frame(1, ERR_MISSING_EOL, 9, 0, 0, 0, 10);
    wait_camera_done();
    wait_cycles(20);
    if (sts_error !== 1'b1) fail("sts_error not set by a dropped frame (interface, Mirror and status outputs)");
    for (int i = 0; i < 8; i++) begin
      core_read(OP_SCORE_READ, pick(0, 224), (i % 2) ? 16'hFFFF : 16'h0003, status, data);
      core_read(OP_READ, pick(REG_STATUS, REG_MIN_SCORE), (i % 2) ? 16'h0003 : 16'hFFFF, status, data);
    end
    wait_cycles(20);
    if (sts_error !== 1'b1) fail("sts_error cleared by reads with data bytes (interface, Register ring)");
    queue_frame(2);
    wait_camera_done();
    wait_flights();
    if (sts_ref_valid !== 1'b0) fail("a read with data bytes captured a frame (interface, Register ring)");
    send_command(CMD_CLEAR_ERROR, status);
    wait_cycles(10);
    if (sts_error !== 1'b0) fail("sts_error still set after CLEAR_ERROR (interface, Mirror and status outputs)");
  endtask

  // every score of a search whose scores all reach the top of their 20 bits
  task automatic test_max_scores();
    logic [7:0] status;
    logic [23:0] data;
    apply_set(config_a);
    case_mode_start();
    stream_case_roles();
    wait_camera_done();
    wait_flights();
    for (int index = 0; index < SCORES; index++) begin
      score_read(index, status, data);
      if (status != ST_OK) fail($sformatf("score read %0d between frames returned %s (interface, Where requests meet)", index, status_name(status)));
    end
    case_mode = 0;
  endtask

  function automatic void more_parts_of(string name, ref string parts [$]);
    case (name)
      "roles": parts = '{"gain_rounding"};
      "camera": parts = '{"last_word_pause", "held_start", "read_data_bytes"};
      "cases_b": parts = '{"max_scores"};
      default: parts = {};
    endcase
  endfunction

  task automatic run_more_part(string part);
    int errors_before;
    wait_camera_done();
    wait_flights();
    ring_drain();
    $display("part %s from cycle %0d", part, cycle);
    errors_before = errors;
    reset_pulse(60.0 + pick(0, 40), 100.0 + pick(0, 40), pick(-30, 30) * 1.0);
    case_mode = 0;
    load_case((part == "max_scores") ? "maxscore" : "track");
    recover_after_reset(1);
    case (part)
      "gain_rounding": test_gain_rounding();
      "last_word_pause": test_last_word_pause();
      "held_start": test_held_start();
      "read_data_bytes": test_read_data_bytes();
      "max_scores": test_max_scores();
      default: fail($sformatf("bench: unknown part %s", part));
    endcase
    wait_camera_done();
    wait_flights();
    $display("part %s: %0d errors", part, errors - errors_before);
  endtask

  task automatic run_cases(string names [$]);
    foreach (names[i]) begin
      if (i > 0) begin
        wait_camera_done();
        wait_flights();
        reset_pulse(60.0 + pick(0, 40), 100.0 + pick(0, 40), pick(-30, 30) * 1.0);
      end
      if (i > 0) begin
        load_case(names[i]);
        recover_after_reset(1);
      end else apply_set(config_a);
      case_mode_start();
      stream_case_roles();
      wait_camera_done();
      wait_flights();
      read_core_registers();
      if (case_index != case_searched)
        fail($sformatf("case %s: %0d of %0d searched frames checked", names[i], case_index, case_searched));

      // unity position gain and no velocity make the prediction the measurement, which these cases put on a rounding tie
      if (names[i] == "ties" || names[i] == "halfpixel") begin
        config_t unity;
        unity = config_a;
        unity[1] = 16'h4000;
        unity[2] = 16'h0000;
        case_mode = 0;
        apply_set(unity);
        capture_next();
        queue_frame(0);
        for (int frame = 1; frame < case_frames; frame++) begin
          queue_frame(frame);
          wait_strobes(strobes_seen + 1);
          read_core_registers();
        end
        wait_camera_done();
        apply_set(config_a);
      end

      // the motion played backwards drives both axes to the other end of their range
      if (names[i] == "clamp" || names[i] == "edge") begin
        case_mode = 0;
        cam_hold_frame = case_frames - 1;
        queue_frame(case_frames - 1);
        capture_streaming(case_frames - 1);
        for (int frame = case_frames - 2; frame > 0; frame--) queue_frame(frame);
        wait_camera_done();
        wait_flights();
        read_core_registers();
      end
    end
  endtask

  function automatic string first_case(string name);
    case (name)
      "roles": return "roles";
      "apply", "reset_read", "reset_apply": return "phases";
      "cases_a": return "clamp";
      "cases_b": return "edge";
      default: return "track";
    endcase
  endfunction

  task automatic run_test(string name);
    string more [$];
    load_case(first_case(name));
    bring_up();
    case (name)
      "workload": test_workload();
      "idle": test_idle();
      "roles": test_roles();
      "apply": test_apply();
      "scores": test_scores();
      "camera": test_camera();
      "ring": test_ring();
      "reset": test_reset();
      "reset_read": test_reset_read();
      "reset_apply": test_reset_apply();
      "cases_a": run_cases('{"clamp", "saturate", "halfpixel"});
      "cases_b": begin
        // the flat frames are searched at the (-9, -9) clamp, which reads the first word of the frame
        idle_junk = 1;
        case_gap_percent = 2;
        run_cases('{"edge", "flat", "maxscore", "ties"});
      end
      default: fail($sformatf("unknown test %s", name));
    endcase
    more_parts_of(name, more);
    foreach (more[i]) run_more_part(more[i]);
  endtask

  // simulated time allowed, in microseconds
  function automatic real watchdog_for(string name);
    case (name)
      "workload": return 1500.0;
      "idle": return 2500.0;
      "roles": return 1500.0;
      "apply": return 10000.0;
      "scores": return 10000.0;
      "camera": return 3000.0;
      "ring": return 3000.0;
      "reset": return 5000.0;
      "reset_read": return 5000.0;
      "reset_apply": return 10000.0;
      "cases_a": return 5000.0;
      "cases_b": return 5000.0;
      default: return 100.0;
    endcase
  endfunction
