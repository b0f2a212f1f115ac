diff -ruN a/tb/chert_ct_tb.sv b/tb/chert_ct_tb.sv
--- a/tb/chert_ct_tb.sv
+++ b/tb/chert_ct_tb.sv
@@ -109,8 +109,12 @@
   bit measure_intervals = 1'b0;
   longint strobes_seen = 0;
 
+  // the edge-hold part that a run is in, named in its error lines
+  string part_name = "";
+
   function automatic void fail(string message);
     errors++;
+    if (part_name != "") message = {part_name, ": ", message};
     if (errors <= 20)
       $display("ERROR cycle %0d ring cycle %0d (%0.3f ns): %s", cycle, ring_cycle, $realtime, message);
     if (errors == 20) begin
@@ -1322,7 +1326,7 @@
     logic [1:0] xfer_allowed;
     act_pending = 0;
     case (act_kind)
-      ACT_RING_WRITE: ring_regs[act_address] = (act_address == REG_CTRL) ? {15'h0, act_value[0]} : act_value;
+      ACT_RING_WRITE: ring_regs[act_address] = (act_address == REG_CTRL) ? {14'h0, act_value[1:0]} : act_value;
       ACT_APPLY: begin
         if (act_value[0] && status == ST_OK) begin
           offers_settle(act_cycle);
diff -ruN a/tb/chert_ct_tb_pkg.sv b/tb/chert_ct_tb_pkg.sv
--- a/tb/chert_ct_tb_pkg.sv
+++ b/tb/chert_ct_tb_pkg.sv
@@ -42,6 +42,9 @@
   localparam logic [7:0] REG_MIN_SCORE = 8'h17;
   localparam logic [7:0] REG_COMMAND = 8'h18;
 
+  localparam logic [15:0] CTRL_TRACK = 16'h0001;
+  localparam logic [15:0] CTRL_EDGE_HOLD = 16'h0002;
+
   localparam logic [15:0] CMD_CAPTURE = 16'h0001;
   localparam logic [15:0] CMD_CLEAR_ERROR = 16'h0002;
 
@@ -157,6 +160,7 @@
       end
     endfunction
 
+    // with EDGE_HOLD (CTRL bit 1) a flagged axis coasts on a zero error and keeps its controller
     function void filter(config_t set);
       int k_pos;
       int k_vel;
@@ -164,18 +168,21 @@
       int error;
       int next;
       int base;
+      bit hold;
       longint sum;
       k_pos = signed16(set[1]);
       k_vel = signed16(set[2]);
       for (int axis = 0; axis < 2; axis++) begin
+        hold = set[0][1] && edge_flag[axis];
         prior = sat16(longint'(p[axis]) + v[axis]);
-        error = sat16(longint'(meas[axis]) - prior);
+        error = hold ? 0 : sat16(longint'(meas[axis]) - prior);
         p[axis] = sat16(longint'(prior) + rnd14(longint'(k_pos) * error));
         v[axis] = sat16(longint'(v[axis]) + rnd14(longint'(k_vel) * error));
         next = sat16(longint'(p[axis]) + v[axis]);
         pred[axis] = (next + 128) >>> 8;
         if (pred[axis] > 9) pred[axis] = 9;
         if (pred[axis] < -9) pred[axis] = -9;
+        if (hold) continue;
 
         base = (axis == 0) ? 3 : 8;
         sum = rnd14(longint'(signed16(set[base])) * meas[axis])
diff -ruN a/tb/chert_ct_tb_tests.svh b/tb/chert_ct_tb_tests.svh
--- a/tb/chert_ct_tb_tests.svh
+++ b/tb/chert_ct_tb_tests.svh
@@ -110,7 +110,7 @@
   task automatic stream_case_roles();
     config_t track_off;
     track_off = config_a;
-    track_off[0] = 16'h0000;
+    track_off[0] = config_a[0] & ~CTRL_TRACK;
     for (int frame = 0; frame < case_frames; frame++) begin
       case (case_roles[frame])
         0: begin
@@ -521,15 +521,19 @@
     ring_gap_max = 3;
     ring_gap_percent = 30;
 
-    // defaults and read-back, CTRL keeping bit 0 only
+    // defaults and read-back, CTRL keeping bits 1 and 0
     for (int address = 0; address < 13; address++) register_read(address[7:0], status, data);
     register_read(REG_XFER, status, data);
     for (int address = 0; address < 13; address++) register_write(address[7:0], next_random());
     for (int address = 12; address >= 0; address--) register_read(address[7:0], status, data);
     register_write(REG_CTRL, 16'hFFFE);
     register_read(REG_CTRL, status, data);
+    if (status != ST_OK || data !== 24'h000002)
+      fail($sformatf("CTRL read %s %06h after a write of FFFE, expected 000002 (interface, Registers)", status_name(status), data));
     register_write(REG_CTRL, 16'hFFFF);
     register_read(REG_CTRL, status, data);
+    if (status != ST_OK || data !== 24'h000003)
+      fail($sformatf("CTRL read %s %06h after a write of FFFF, expected 000003 (interface, Registers)", status_name(status), data));
 
     // bad addresses and operations
     bad_read = '{8'h0D, REG_APPLY, REG_COMMAND, 8'h19, 8'h1F, 8'h20, 8'h7F, 8'h80, 8'hFF};
@@ -1198,6 +1202,247 @@
     end
   endtask
 
+  // edge hold
+
+  function automatic logic [23:0] expected_register(logic [7:0] address, logic [127:0] word);
+    case (address)
+      REG_MEAS_X: return {8'h00, word[95:80]};
+      REG_MEAS_Y: return {8'h00, word[79:64]};
+      REG_PRED: return {8'h00, word[55:48], word[63:56]};
+      REG_MIN_INDEX: return {16'h0000, word[127:120]};
+      default: return word[119:96];
+    endcase
+  endfunction
+
+  // the registers after each searched frame against its expectation word, read before the next strobe
+  task automatic check_case_registers(longint base);
+    logic [7:0] addresses [5];
+    addresses = '{REG_MEAS_X, REG_MEAS_Y, REG_PRED, REG_MIN_INDEX, REG_MIN_SCORE};
+    for (int searched = 0; searched < case_searched; searched++) begin
+      longint strobe_at;
+      wait_strobes(base + searched + 1);
+      strobe_at = last_strobe_cycle;
+      foreach (addresses[i]) begin
+        logic [7:0] status;
+        logic [23:0] data;
+        bit matched;
+        bit any_alive;
+        string seen;
+        register_read(addresses[i], status, data);
+        if (strobes_seen != base + searched + 1) begin
+          fail($sformatf("bench: the reads after searched frame %0d of case %s met the next strobe", searched, case_name));
+          break;
+        end
+        matched = 0;
+        seen = "";
+        any_alive = 0;
+        for (int j = 0; j < case_alternatives; j++) any_alive |= alternative_alive[j];
+        for (int j = 0; j < case_alternatives; j++)
+          if (alternative_alive[j] || !any_alive) begin
+            logic [23:0] expected;
+            expected = expected_register(addresses[i], case_expect[j * case_searched + searched]);
+            if (data === expected) matched = 1;
+            else if (seen.len() < 120) seen = {seen, $sformatf(" %06h", expected)};
+          end
+
+        // a copy claimed since the strobe restarts the predictor
+        if (addresses[i] == REG_PRED && data === '0 && (copy_running || copy_end_cycle > strobe_at)) matched = 1;
+        if (status != ST_OK || !matched)
+          fail($sformatf("case %s searched frame %0d: register 0x%02h read %s %06h, expect.hex gives%s (interface, Edge hold)",
+                         case_name, searched, addresses[i], status_name(status), data, seen));
+      end
+    end
+  endtask
+
+  task automatic test_hold_case();
+    longint base;
+    apply_set(config_a);
+    case_mode_start();
+    base = strobes_seen;
+    fork
+      stream_case_roles();
+      check_case_registers(base);
+    join
+    wait_camera_done();
+    wait_flights();
+    read_core_registers();
+    if (case_index != case_searched)
+      fail($sformatf("case %s: %0d of %0d searched frames checked", case_name, case_index, case_searched));
+  endtask
+
+  // EDGE_HOLD changed in the filter run of a frame, which must then use one value for both axes
+  task automatic test_hold_apply();
+    int switch_frame;
+    int phase;
+    int base;
+    longint strobes_base;
+    int outcome [2][3];
+    logic [7:0] status;
+    config_t target;
+    string alive;
+    apply_set(config_a);
+    capture_next();
+    case_mode_start();
+    write_set(config_b);
+
+    // one change, judged by the alternatives of the case
+    base = claims_total;
+    for (int frame = 0; frame < case_frames; frame++) queue_frame(frame);
+    switch_frame = pick(0, case_searched - 2);
+    phase = pick(3590, 3660);
+    wait_claims(base + switch_frame + 2);
+    wait_until_cycle(last_frame_accept + phase - 33);
+    apply_now(status);
+    if (status != ST_OK) fail($sformatf("APPLY returned %s", status_name(status)));
+    wait_xfer_idle();
+    wait_camera_done();
+    wait_flights();
+    alive = "";
+    for (int j = 0; j < case_alternatives; j++)
+      if (alternative_alive[j]) begin
+        alive = {alive, $sformatf(" %0d", j)};
+        if (j != switch_frame && j != switch_frame + 1)
+          fail($sformatf("APPLY in searched frame %0d: alternative %0d of the case matches, only %0d or %0d may (interface, Where requests meet)",
+                         switch_frame, j, switch_frame, switch_frame + 1));
+      end
+    $display("APPLY %0d cycles into searched frame %0d: alternatives%s match", phase, switch_frame, alive);
+    if (case_index != case_searched) fail($sformatf("%0d of %0d searched frames checked", case_index, case_searched));
+    case_mode = 0;
+    read_core_registers();
+
+    // the bit toggles once per frame, its offer stepping through the fit and the filter run, and each frame
+    // is explained by the old or the new set alone
+    for (int direction = 0; direction < 2; direction++)
+      for (int kind = 0; kind < 3; kind++) outcome[direction][kind] = 0;
+    capture_next();
+    base = claims_total;
+    strobes_base = strobes_seen;
+    queue_frame(0);
+    for (int round = 0; round < 6; round++)
+      for (int frame = 1; frame < case_frames; frame++) queue_frame(frame);
+    for (int k = 0; k < 32; k++) begin
+      longint target_cycle;
+      int newest;
+      int newer;
+      int older;
+      int direction;
+      target = holding;
+      target[0] = holding[0] ^ CTRL_EDGE_HOLD;
+      direction = target[0][1];
+      register_write(REG_CTRL, target[0]);
+      wait_claims(base + 2 + k);
+      target_cycle = last_frame_accept + 3566 + 6 * (k / 2) + pick(0, 5) - 33;
+      if (cycle > target_cycle) fail($sformatf("bench: APPLY %0d is %0d cycles late", k, cycle - target_cycle));
+      wait_until_cycle(target_cycle);
+      apply_now(status);
+      if (status != ST_OK) fail($sformatf("APPLY %0d returned %s", k, status_name(status)));
+      newest = offers.size() - 1;
+      wait_strobes(strobes_base + k + 1);
+      newer = 0;
+      older = 0;
+      foreach (hypotheses[h])
+        if (hypotheses[h].set_index >= newest) newer++;
+        else older++;
+      outcome[direction][(newer == 0) ? 0 : (older == 0) ? 1 : 2]++;
+      wait_xfer_idle();
+      read_core_registers();
+    end
+    wait_camera_done();
+    wait_flights();
+    read_core_registers();
+    $display("EDGE_HOLD set: %0d frames kept the old value, %0d used the new one, %0d either", outcome[1][0], outcome[1][1],
+             outcome[1][2]);
+    $display("EDGE_HOLD cleared: %0d frames kept the old value, %0d used the new one, %0d either", outcome[0][0],
+             outcome[0][1], outcome[0][2]);
+    for (int direction = 0; direction < 2; direction++)
+      if (outcome[direction][0] == 0 || outcome[direction][1] == 0)
+        fail($sformatf("bench: the offers %s EDGE_HOLD did not fall on both sides of the predictor update",
+                       direction ? "setting" : "clearing"));
+  endtask
+
+  // a core reset with EDGE_HOLD applied and CTRL since written without APPLY
+  task automatic test_hold_core_reset();
+    logic [7:0] status;
+    logic [23:0] data;
+    config_t written;
+    apply_set(config_b);
+    capture_next();
+    for (int frame = 0; frame < case_frames; frame++) queue_frame(frame);
+    wait_claims(claims_total + 3);
+    register_write(REG_CTRL, CTRL_TRACK);
+    written = config_b;
+    written[0] = CTRL_TRACK;
+    background_start();
+    wait_cycles(pick(0, 3700));
+    reset_pulse(17.0 + pick(0, 40), 0.0);
+
+    // a frame in the first cycle after the reset
+    while (!(rst_n === 1'b1 && core_high_edges == 2)) @(core_tick);
+    cam_hold_frame = 0;
+    queue_frame(0);
+    background_end();
+    capture_next();
+    cam_hold_frame = HOLD_NONE;
+    wait_core_up();
+    wait_ring_up();
+    wait_xfer_idle();
+    for (int frame = 1; frame < case_frames; frame++) queue_frame(frame);
+    wait_camera_done();
+    wait_flights();
+    read_core_registers();
+    check_restart_set(config_b, "frames after a core reset");
+    register_read(REG_CTRL, status, data);
+    if (status != ST_OK || data !== {8'h00, CTRL_TRACK})
+      fail($sformatf("CTRL read %s %06h after a core reset, expected %06h (interface, Resets)", status_name(status), data,
+                     {8'h00, CTRL_TRACK}));
+
+    // one APPLY then takes CTRL as written
+    apply_now(status);
+    if (status != ST_OK) fail($sformatf("APPLY after the core reset returned %s", status_name(status)));
+    wait_xfer_idle();
+    capture_next();
+    for (int frame = 0; frame < case_frames; frame++) queue_frame(frame);
+    wait_camera_done();
+    wait_flights();
+    read_core_registers();
+    check_restart_set(written, "APPLY after the core reset");
+  endtask
+
+  // a ring reset with EDGE_HOLD applied, which the core keeps
+  task automatic test_hold_ring_reset();
+    logic [7:0] status;
+    logic [23:0] data;
+    apply_set(config_b);
+    capture_next();
+    for (int frame = 0; frame < case_frames; frame++) queue_frame(frame);
+    wait_claims(claims_total + 3);
+    wait_cycles(pick(0, 3000));
+    reset_pulse(0.0, 80.0 + pick(0, 40));
+
+    // a packet in the first ring cycle after the reset
+    while (ring_high_edges != 1) @(ring_tick);
+    ring_op(OP_READ, REG_CTRL, 16'h0000, status);
+    ring_result(status, data);
+    if (status != ST_OK || data !== 24'h000000)
+      fail($sformatf("CTRL read %s %06h in the first ring cycle after a ring reset, expected 000000 (interface, Resets)",
+                     status_name(status), data));
+    wait_ring_up();
+    wait_xfer_idle();
+    for (int frame = 1; frame < case_frames; frame++) queue_frame(frame);
+    wait_camera_done();
+    wait_flights();
+    read_core_registers();
+    check_restart_set(config_b, "frames after a ring reset");
+
+    // the next APPLY clears the bit
+    apply_set(config_a);
+    for (int frame = 1; frame < case_frames; frame++) queue_frame(frame);
+    wait_camera_done();
+    wait_flights();
+    read_core_registers();
+    check_restart_set(config_a, "APPLY after the ring reset");
+  endtask
+
   function automatic string first_case(string name);
     case (name)
       "roles": return "roles";
@@ -1208,8 +1453,54 @@
     endcase
   endfunction
 
+  // edge-hold parts, each after the release 1.1 body of its run
+
+  function automatic void hold_parts_of(string name, ref string parts [$]);
+    case (name)
+      "apply": parts = '{"hold_apply"};
+      "reset": parts = '{"hold_ring_reset"};
+      "reset_apply": parts = '{"hold_core_reset"};
+      "cases_a": parts = '{"hold_x_edge", "hold_y_edge", "hold_both_edges", "hold_saturate"};
+      "cases_b": parts = '{"hold_flat", "hold_run", "hold_clear", "hold_capture"};
+      default: parts = {};
+    endcase
+  endfunction
+
+  function automatic string hold_case_of(string part);
+    case (part)
+      "hold_apply", "hold_core_reset", "hold_ring_reset": return "edge_hold/apply";
+      default: return {"edge_hold/", part.substr(5, part.len() - 1)};
+    endcase
+  endfunction
+
+  // both resets between parts, as between the cases of one run
+  task automatic run_hold_part(string part);
+    int errors_before;
+    wait_camera_done();
+    wait_flights();
+    ring_drain();
+    part_name = part;
+    $display("part %s: case %s from cycle %0d", part, hold_case_of(part), cycle);
+    errors_before = errors;
+    reset_pulse(60.0 + pick(0, 40), 100.0 + pick(0, 40), pick(-30, 30) * 1.0);
+    case_mode = 0;
+    load_case(hold_case_of(part));
+    recover_after_reset(1);
+    case (part)
+      "hold_apply": test_hold_apply();
+      "hold_core_reset": test_hold_core_reset();
+      "hold_ring_reset": test_hold_ring_reset();
+      default: test_hold_case();
+    endcase
+    wait_camera_done();
+    wait_flights();
+    $display("part %s: %0d errors", part, errors - errors_before);
+    part_name = "";
+  endtask
+
   task automatic run_test(string name);
     string more [$];
+    string parts [$];
     load_case(first_case(name));
     bring_up();
     case (name)
@@ -1234,6 +1525,8 @@
     endcase
     more_parts_of(name, more);
     foreach (more[i]) run_more_part(more[i]);
+    hold_parts_of(name, parts);
+    foreach (parts[i]) run_hold_part(parts[i]);
   endtask
 
   // simulated time allowed, in microseconds
