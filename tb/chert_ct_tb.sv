`timescale 1ns/1ps

module chert_ct_tb;
  import chert_ct_tb_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic [63:0] cam_data = '0;
  logic cam_valid = 1'b0;
  logic cam_sof = 1'b0;
  logic cam_eol = 1'b0;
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

  localparam int KIND_SEARCH = 1;
  localparam int KIND_COPY = 2;
  localparam int KIND_RESET = 3;

  localparam int ROLE_RELEASE = 0;
  localparam int ROLE_SEARCH = 1;
  localparam int ROLE_COPY = 2;
  localparam int ROLE_UNDECIDED = 3;

  localparam int CAPTURE_NONE = 0;
  localparam int CAPTURE_INFLIGHT = 1;
  localparam int CAPTURE_PENDING = 2;
  localparam int CAPTURE_UNKNOWN = 3;

  localparam int ERR_NONE = 0;
  localparam int ERR_MISSING_EOL = 1;
  localparam int ERR_EXTRA_EOL = 2;
  localparam int ERR_TRUNCATE = 3;
  localparam int ERR_EOL_ON_SOF = 4;

  localparam int HISTORY = 8192;
  localparam longint NEVER = 64'h7fff_ffff_ffff;

  // run setup
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 8.47;
  real ring_period_ns = 40.0;
  real ring_phase_ns = 0.0;
  int errors = 0;
  bit debug = 0;
  longint cycle = 0;
  longint ring_cycle = 0;
  int unsigned random_state = 32'h1234_5678;

  // every wait on bench state loops on these, because each wait on an expression costs Verilator a trigger per call site
  event core_tick;
  event ring_tick;
  event ring_answer;
  event ring_request;
  event camera_request;
  event pulse_request;

  // figures
  longint loop_max = 0;
  longint interval_max = 0;
  longint last_strobe_cycle = -1000;
  bit measure_intervals = 1'b0;
  longint strobes_seen = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d ring cycle %0d (%0.3f ns): %s", cycle, ring_cycle, $realtime, message);
    if (errors == 20) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  // a condition that persists is reported once, until it clears
  bit latched [16];

  function automatic bit new_fault(int check, bit ok);
    if (ok) latched[check] = 0;
    else if (!latched[check]) begin
      latched[check] = 1;
      return 1;
    end
    return 0;
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // case files

  string case_name = "";
  int case_frames = 0;
  int case_searched = 0;
  int case_alternatives = 0;
  logic [31:0] case_info [0:2];
  logic [63:0] case_words [0:MAX_FRAMES*800-1];
  logic [3:0] case_roles [0:MAX_FRAMES-1];
  logic [15:0] case_config_a [0:12];
  logic [15:0] case_config_b [0:12];
  logic [127:0] case_expect [0:MAX_EXPECT-1];
  logic [23:0] case_scores [0:MAX_SEARCHED*SCORES-1];
  byte unsigned pixels [MAX_FRAMES*6400];
  byte unsigned reference [2304];
  int reference_offset [2304];
  config_t config_a = '0;
  config_t config_b = '0;

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_case(string name);
    string folder;
    string needed [$];
    folder = {"tests/cases/", name, "/"};
    needed = '{"info.hex", "frames.hex", "roles.hex", "config.hex", "expect.hex", "scores.hex"};
    foreach (needed[i])
      if (!file_exists({folder, needed[i]})) begin
        fail($sformatf("case file %s%s is missing", folder, needed[i]));
        finish_run();
      end
    $readmemh({folder, "info.hex"}, case_info);
    case_frames = int'(case_info[0]);
    case_searched = int'(case_info[1]);
    case_alternatives = int'(case_info[2]);
    if (case_frames < 1 || case_frames > MAX_FRAMES || case_searched > MAX_SEARCHED || case_alternatives < 1
        || case_alternatives * case_searched > MAX_EXPECT) begin
      fail($sformatf("case %s has N=%0d M=%0d K=%0d beyond the bench's arrays", name, case_frames, case_searched,
                     case_alternatives));
      finish_run();
    end
    $readmemh({folder, "frames.hex"}, case_words, 0, case_frames * 800 - 1);
    $readmemh({folder, "roles.hex"}, case_roles, 0, case_frames - 1);
    $readmemh({folder, "config.hex"}, case_config_a);
    $readmemh({folder, "expect.hex"}, case_expect, 0, case_alternatives * case_searched - 1);
    if (case_searched > 0) $readmemh({folder, "scores.hex"}, case_scores, 0, case_searched * SCORES - 1);
    for (int i = 0; i < 13; i++) config_a[i] = case_config_a[i];
    config_b = config_a;
    if (case_alternatives > 1) begin
      if (!file_exists({folder, "config_b.hex"})) begin
        fail($sformatf("case file %sconfig_b.hex is missing", folder));
        finish_run();
      end
      $readmemh({folder, "config_b.hex"}, case_config_b);
      for (int i = 0; i < 13; i++) config_b[i] = case_config_b[i];
    end
    for (int pixel = 0; pixel < case_frames * 6400; pixel++)
      pixels[pixel] = case_words[pixel / 8][(pixel % 8) * 8 +: 8];
    case_name = name;
    search_cache_valid = 0;
    validate_model();
  endtask

  // reference model

  bit search_cache_valid = 0;
  int search_cache_frame = 0;
  int search_cache_px = 0;
  int search_cache_py = 0;
  int reference_version = 0;
  int search_cache_version = 0;
  model_state search_cache;

  function automatic void model_search(int frame, model_state state);
    int px;
    int py;
    int sum;
    int diff;
    int row;
    int best;
    int mx;
    int my;
    int left;
    int right;
    int centre;
    int curvature;
    int fraction [2];
    if (search_cache_valid && search_cache_frame == frame && search_cache_px == state.pred[0]
        && search_cache_py == state.pred[1] && search_cache_version == reference_version) begin
      state.scores = search_cache.scores;
      state.min_index = search_cache.min_index;
      state.min_score = search_cache.min_score;
      state.meas = search_cache.meas;
      state.edge_flag = search_cache.edge_flag;
      state.meas_defined = 1;
      state.scores_defined = 1;
      return;
    end
    px = state.pred[0];
    py = state.pred[1];
    for (int shift = 0; shift < SCORES; shift++) begin
      row = frame * 6400 + (16 + py + shift / 15 - 7) * 80 + 16 + px + shift % 15 - 7;
      sum = 0;
      for (int i = 0; i < 2304; i++) begin
        diff = int'(reference[i]) - int'(pixels[row + reference_offset[i]]);
        sum += (diff < 0) ? -diff : diff;
      end
      state.scores[shift] = sum;
    end
    best = 0;
    for (int i = 1; i < SCORES; i++)
      if (state.scores[i] < state.scores[best]) best = i;
    state.min_index = best;
    state.min_score = state.scores[best];
    mx = best % 15 - 7;
    my = best / 15 - 7;

    // parabolic fit per axis
    for (int axis = 0; axis < 2; axis++) begin
      int step;
      int offset;
      step = (axis == 0) ? 1 : 15;
      offset = (axis == 0) ? mx : my;
      fraction[axis] = 0;
      state.edge_flag[axis] = 1;
      if (offset != -7 && offset != 7) begin
        left = state.scores[best - step];
        right = state.scores[best + step];
        centre = state.scores[best];
        curvature = left + right - 2 * centre;
        if (curvature != 0) begin
          fraction[axis] = (128 * (left - right)) / curvature;
          state.edge_flag[axis] = 0;
        end
      end
    end
    state.meas[0] = 256 * (px + mx) + fraction[0];
    state.meas[1] = 256 * (py + my) + fraction[1];
    state.meas_defined = 1;
    state.scores_defined = 1;

    search_cache = state.copy();
    search_cache_valid = 1;
    search_cache_frame = frame;
    search_cache_px = px;
    search_cache_py = py;
    search_cache_version = reference_version;
  endfunction

  function automatic void model_copy(int frame);
    for (int i = 0; i < 2304; i++) reference[i] = pixels[frame * 6400 + 16 * 80 + 16 + reference_offset[i]];
    reference_version++;
  endfunction

  function automatic logic [127:0] expectation_word(model_state state);
    logic [127:0] word;
    word = '0;
    word[127:120] = state.min_index[7:0];
    word[119:96] = state.min_score[23:0];
    word[95:80] = state.meas[0][15:0];
    word[79:64] = state.meas[1][15:0];
    word[63:56] = state.pred[0][7:0];
    word[55:48] = state.pred[1][7:0];
    word[41] = state.edge_flag[1];
    word[40] = state.edge_flag[0];
    word[31:16] = state.command[0][15:0];
    word[15:0] = state.command[1][15:0];
    return word;
  endfunction

  // the model must reproduce the case files before it judges anything
  function automatic void validate_model_path(int alternative, bit with_scores);
    model_state state;
    int searched;
    state = new();
    searched = 0;
    for (int frame = 0; frame < case_frames; frame++) begin
      if (case_roles[frame] == 0) begin
        model_copy(frame);
        state.restart_predictor();
      end else if (case_roles[frame] == 1) begin
        model_search(frame, state);
        state.filter((case_alternatives > 1 && searched >= alternative) ? config_b : config_a);
        if (expectation_word(state) !== case_expect[alternative * case_searched + searched])
          fail($sformatf("model and %s/expect.hex differ at alternative %0d, searched frame %0d: %032h against %032h",
                         case_name, alternative, searched, expectation_word(state),
                         case_expect[alternative * case_searched + searched]));
        if (with_scores)
          for (int i = 0; i < SCORES; i++)
            if (state.scores[i] !== int'(case_scores[searched * SCORES + i])) begin
              fail($sformatf("model and %s/scores.hex differ at searched frame %0d, index %0d: %0d against %0d",
                             case_name, searched, i, state.scores[i], case_scores[searched * SCORES + i]));
              break;
            end
        searched++;
      end
    end
  endfunction

  function automatic void validate_model();
    if (case_alternatives == 1) validate_model_path(0, 1);
    else begin
      validate_model_path(0, 1);
      validate_model_path(case_alternatives - 1, 0);
      validate_model_path(case_alternatives / 2, 0);
    end
    reference_version++;
  endfunction

  // configuration offers and model hypotheses

  config_offer offers [$];
  model_state hypotheses [$];

  function automatic void offer_push(config_t set, longint earliest, bit may_skip);
    config_offer offer;
    offer = new(set, earliest);
    offer.may_skip = may_skip;
    offers.push_back(offer);
  endfunction

  function automatic void offers_settle(longint at);
    foreach (offers[i])
      if (offers[i].latest == NEVER) offers[i].latest = at;
  endfunction

  function automatic void offers_cut(longint at);
    foreach (offers[i])
      if (offers[i].latest == NEVER) begin
        offers[i].latest = at;
        offers[i].may_skip = 1;
      end
  endfunction

  // the last offer surely taken by a time, where a core reset leaves one that counts as taken at once
  function automatic int offer_floor(longint at);
    for (int i = offers.size() - 1; i > 0; i--)
      if (!offers[i].may_skip && offers[i].latest < at) return i;
    return 0;
  endfunction

  function automatic int offer_ceiling(longint at);
    for (int i = offers.size() - 1; i > 0; i--)
      if (offers[i].earliest <= at) return i;
    return 0;
  endfunction

  // TRACK of the applied set at a time, or -1 while a transfer may land
  function automatic int track_at(longint at, int margin);
    int low;
    int high;
    int value;
    low = offer_floor(at - margin);
    high = offer_ceiling(at);
    value = int'(offers[low].set[0][0]);
    for (int i = low + 1; i <= high; i++)
      if (int'(offers[i].set[0][0]) != value) return -1;
    return value;
  endfunction

  // frames in flight and finished

  frame_record flights [$];
  frame_record history [$];
  frame_record aborted_frames [$];
  frame_record copy_record;

  function automatic void history_push(frame_record record);
    history.push_back(record);
    while (history.size() > 12) void'(history.pop_front());
  endfunction

  function automatic longint entry_low(frame_record record);
    if (record.kind == KIND_SEARCH) return record.accept + 3600;
    return record.accept;
  endfunction

  function automatic longint entry_high(frame_record record);
    if (record.kind == KIND_SEARCH) return record.strobe;
    if (record.kind == KIND_COPY) return (record.strobe != 0) ? record.strobe : record.accept + 340;
    return record.accept;
  endfunction

  // case expectations
  bit case_mode = 0;
  int case_index = 0;
  bit alternative_alive [0:MAX_EXPECT-1];

  function automatic void case_mode_start();
    case_mode = 1;
    case_index = 0;
    for (int j = 0; j < MAX_EXPECT; j++) alternative_alive[j] = (j < case_alternatives);
  endfunction

  function automatic void case_check_strobe();
    logic [127:0] word;
    bit any;
    string seen;
    if (case_index >= case_searched) begin
      fail($sformatf("more mir_valid strobes than the %0d searched frames of case %s", case_searched, case_name));
      return;
    end
    any = 0;
    seen = "";
    for (int j = 0; j < case_alternatives; j++)
      if (alternative_alive[j]) begin
        word = case_expect[j * case_searched + case_index];
        if (word[31:16] === mir_tip && word[15:0] === mir_tilt && (word[40] | word[41]) === sts_edge) any = 1;
        else begin
          alternative_alive[j] = 0;
          if (seen.len() < 200) seen = {seen, $sformatf(" [%0d] %04h/%04h/%0d", j, word[31:16], word[15:0], word[40] | word[41])};
        end
      end
    if (!any)
      fail($sformatf("case %s searched frame %0d: mir_tip/mir_tilt/sts_edge %04h/%04h/%0d match no alternative of expect.hex:%s (interface, Mirror and status outputs)",
                     case_name, case_index, mir_tip, mir_tilt, sts_edge, seen));
    case_index++;
  endfunction

  // expected state of the core outputs

  int core_high_edges = 0;
  bit core_reset_since_edge = 1;
  longint core_reset_cycle = 0;
  longint core_up_cycle = 0;
  longint core_release_ring = 0;
  logic [15:0] held_tip = '0;
  logic [15:0] held_tilt = '0;
  logic held_edge = 1'b0;
  logic last_mir_valid = 1'b0;

  bit ref_held = 0;
  bit ref_expect = 0;
  longint ref_either_until = 0;
  bit copy_running = 0;
  longint copy_start = 0;
  longint copy_end_cycle = -1000;

  int capture_state = CAPTURE_NONE;
  longint capture_either_until = 0;

  bit error_expect = 0;
  longint error_either_until = 0;
  bit clear_pending = 0;
  longint clear_issued = 0;
  longint adopt_error_at = -1;
  longint last_drop_cycle = -1000;

  int strobe_count = 0;
  int drop_count = 0;
  int claims_total = 0;

  // camera frame format
  int fw_count = 0;
  int fw_tag = -1;
  int valid_gap = 100;
  int refused_run = 0;
  bit cam_awake = 0;
  longint last_accept_cycle = -1000;
  longint last_frame_accept = -1000;

  // per-cycle history for core register reads
  logic [3:0] history_ports [HISTORY];
  logic [1:0] history_capture [HISTORY];
  logic [1:0] history_active [HISTORY];
  logic [15:0] history_frames [HISTORY];
  logic [15:0] history_drops [HISTORY];

  read_check value_checks [$];
  read_check port_checks [$];

  function automatic int decide_role(longint at);
    int track;
    if (capture_state == CAPTURE_PENDING) return ROLE_COPY;
    if (capture_state == CAPTURE_INFLIGHT || capture_state == CAPTURE_UNKNOWN) return ROLE_UNDECIDED;
    if (!ref_held) return ROLE_RELEASE;
    track = track_at(at, 0);
    if (track < 0) return ROLE_UNDECIDED;
    return (track == 1) ? ROLE_SEARCH : ROLE_RELEASE;
  endfunction

  function automatic bit role_decidable();
    int track;
    if (capture_state == CAPTURE_INFLIGHT || capture_state == CAPTURE_UNKNOWN) return 0;
    if (capture_state == CAPTURE_PENDING || !ref_held) return 1;
    track = track_at(cycle, 0);
    return track >= 0;
  endfunction

  function automatic bit search_in_flight();
    foreach (flights[i])
      if (flights[i].kind == KIND_SEARCH) return 1;
    return 0;
  endfunction

  function automatic void process_copies();
    frame_record record;
    while (flights.size() > 0 && flights[0].kind == KIND_COPY) begin
      record = flights.pop_front();
      model_copy(record.tag);
      foreach (hypotheses[i]) hypotheses[i].restart_predictor();
      foreach (hypotheses[i]) record.states.push_back(hypotheses[i].copy());
      history_push(record);
    end
  endfunction

  function automatic void on_frame_complete(int tag);
    int role;
    frame_record record;
    role = decide_role(cycle);
    if (debug) $display("debug cycle %0d: frame %0d complete, role %0d", cycle, tag, role);
    claims_total++;
    last_frame_accept = cycle;
    if (tag < 0) begin
      fail("bench: a frame completed from words without a frame tag");
      return;
    end
    case (role)
      ROLE_SEARCH: begin
        record = new(tag, KIND_SEARCH, cycle);
        flights.push_back(record);
      end
      ROLE_COPY: begin
        record = new(tag, KIND_COPY, cycle);
        flights.push_back(record);
        copy_record = record;
        capture_state = CAPTURE_NONE;
        capture_either_until = cycle + 5;
        ref_held = 1;
        ref_expect = 0;
        ref_either_until = cycle + 6;
        copy_running = 1;
        copy_start = cycle;
        process_copies();
      end
      ROLE_RELEASE: ;
      default: fail("bench: a frame completed while its role was undecided");
    endcase
  endfunction

  function automatic void frame_dropped(string reason);
    if (debug) $display("debug cycle %0d: frame %0d dropped at word %0d, %s", cycle, fw_tag, fw_count, reason);
    drop_count++;
    last_drop_cycle = cycle;
    error_expect = 1;
    if (error_either_until < cycle + 5) error_either_until = cycle + 5;
  endfunction

  function automatic void camera_word(logic sof, logic eol, int tag, bit restarted);
    last_accept_cycle = cycle;
    // a word that ends a pause at the 16-cycle limit may meet the branch stopping
    cam_awake = valid_gap < 14 || restarted;
    if (sof) begin
      if (fw_count > 0) frame_dropped("cam_sof inside a frame");
      fw_count = 0;
      fw_tag = tag;
      if (eol) frame_dropped("cam_eol on the first word");
      else fw_count = 1;
    end else if (fw_count > 0) begin
      if (eol !== (fw_count % 10 == 9)) begin
        frame_dropped(eol ? "extra cam_eol" : "missing cam_eol");
        fw_count = 0;
      end else begin
        fw_count++;
        if (fw_count == 800) begin
          fw_count = 0;
          on_frame_complete(fw_tag);
        end
      end
    end
  endfunction

  function automatic bit hold_allowed();
    int role;
    if (fw_count != 799) return 0;

    // a word with cam_sof or without cam_eol cannot complete the frame, so it is not held once its pins are registered
    if (cam_valid === 1'b1 && (cam_sof !== 1'b0 || cam_eol !== 1'b1) && refused_run >= 4) return 0;
    role = decide_role(cycle);
    if (role == ROLE_RELEASE) return 0;
    if (role == ROLE_UNDECIDED) return 1;
    if (search_in_flight()) return 1;
    if (cycle <= last_strobe_cycle + 1) return 1;
    if (copy_running || cycle <= copy_end_cycle + 1) return 1;
    return 0;
  endfunction

  function automatic bit reads_running();
    foreach (flights[i])
      if (flights[i].kind == KIND_SEARCH && cycle >= flights[i].accept + 6 && cycle <= flights[i].accept + 3590) return 1;
    if (copy_running && cycle >= copy_start + 6 && cycle <= copy_start + 280) return 1;
    return 0;
  endfunction

  function automatic bit reads_possible();
    if (search_in_flight()) return 1;
    if (cycle <= last_strobe_cycle + 20) return 1;
    if (copy_running || cycle <= copy_end_cycle + 20) return 1;
    return 0;
  endfunction

  function automatic bit frame_busy_possible(longint t0, longint t1);
    foreach (flights[i])
      if (flights[i].kind == KIND_SEARCH && flights[i].accept <= t1) return 1;
    foreach (aborted_frames[i])
      if (aborted_frames[i].accept <= t1 && aborted_frames[i].strobe >= t0) return 1;
    foreach (history[i])
      if (history[i].kind == KIND_SEARCH && history[i].accept <= t1 && history[i].strobe >= t0) return 1;
    return 0;
  endfunction

  function automatic bit frame_busy_certain(longint t0, longint t1);
    foreach (flights[i])
      if (flights[i].kind == KIND_SEARCH && flights[i].accept + 5 <= t0 && t1 <= flights[i].accept + 3600) return 1;
    foreach (history[i])
      if (history[i].kind == KIND_SEARCH && history[i].accept + 5 <= t0 && t1 <= history[i].accept + 3600) return 1;
    return 0;
  endfunction

  // each strobe is compared with every hypothesis that the transfers allow
  function automatic void evaluate_strobe(frame_record record);
    model_state results [$];
    model_state searched;
    model_state next;
    int low;
    int high;
    bit duplicate;
    string seen;
    low = offer_floor(record.accept + 3600);
    high = offer_ceiling(cycle);
    seen = "";
    if (debug) $display("debug cycle %0d: strobe of frame %0d, sets %0d to %0d possible", cycle, record.tag, low, high);
    foreach (hypotheses[h]) begin
      searched = hypotheses[h].copy();
      model_search(record.tag, searched);
      for (int s = (low > hypotheses[h].set_index) ? low : hypotheses[h].set_index; s <= high; s++) begin
        next = searched.copy();
        next.set_index = s;
        next.filter(offers[s].set);
        if (next.command[0][15:0] === mir_tip && next.command[1][15:0] === mir_tilt
            && (next.edge_flag[0] | next.edge_flag[1]) === sts_edge) begin
          duplicate = 0;
          foreach (results[r])
            if (results[r].same_as(next)) duplicate = 1;
          if (!duplicate && results.size() < 8) results.push_back(next);
        end else if (seen.len() < 240)
          seen = {seen, $sformatf(" %04h/%04h/%0d (set %0d)", next.command[0][15:0], next.command[1][15:0],
                                  next.edge_flag[0] | next.edge_flag[1], s)};
      end
    end
    if (results.size() == 0) begin
      fail($sformatf("frame %0d (accepted at cycle %0d): mir_tip/mir_tilt/sts_edge %04h/%04h/%0d, the model expects%s (specification, Arithmetic)",
                     record.tag, record.accept, mir_tip, mir_tilt, sts_edge, seen));
      foreach (hypotheses[h]) begin
        searched = hypotheses[h].copy();
        model_search(record.tag, searched);
        next = searched.copy();
        next.set_index = (high > hypotheses[h].set_index) ? high : hypotheses[h].set_index;
        next.filter(offers[next.set_index].set);
        results.push_back(next);
      end
    end
    hypotheses = results;
    if (debug) $display("debug cycle %0d: prediction after frame %0d is x %0d y %0d", cycle, record.tag, hypotheses[0].pred[0],
                        hypotheses[0].pred[1]);
  endfunction

  function automatic void on_strobe();
    frame_record record;
    longint loop;
    if (flights.size() == 0 || flights[0].kind != KIND_SEARCH) begin
      fail("mir_valid without a searched frame in flight (interface, Mirror and status outputs)");
      held_tip = mir_tip;
      held_tilt = mir_tilt;
      held_edge = sts_edge;
      return;
    end
    record = flights.pop_front();
    record.strobe = cycle;
    loop = cycle - record.accept;
    if (loop > LOOP_LIMIT)
      fail($sformatf("loop delay of frame %0d is %0d cycles, over %0d (interface, Mirror and status outputs)",
                     record.tag, loop, LOOP_LIMIT));
    if (loop > loop_max) loop_max = loop;
    if (measure_intervals && last_strobe_cycle > 0 && cycle - last_strobe_cycle > interval_max)
      interval_max = cycle - last_strobe_cycle;
    evaluate_strobe(record);
    foreach (hypotheses[i]) record.states.push_back(hypotheses[i].copy());
    history_push(record);
    if (case_mode) case_check_strobe();
    held_tip = mir_tip;
    held_tilt = mir_tilt;
    held_edge = sts_edge;
    strobe_count++;
    strobes_seen++;
    last_strobe_cycle = cycle;
    process_copies();
  endfunction

  // core reset bookkeeping, at the falling edge of rst_n
  function automatic void core_reset_begin();
    frame_record record;
    model_state fresh;
    bit scores_lost;
    core_reset_since_edge = 1;
    core_reset_cycle = cycle;
    core_high_edges = 0;
    core_high_at_ring = 0;
    xfer_reset_since = 1;
    scores_lost = 0;
    foreach (flights[i])
      if (flights[i].kind == KIND_SEARCH) begin
        if (cycle > flights[i].accept + 200) scores_lost = 1;
        flights[i].strobe = cycle;
        aborted_frames.push_back(flights[i]);
        if (aborted_frames.size() > 4) void'(aborted_frames.pop_front());
      end
    flights.delete();
    offers_cut(cycle);
    offer_push(default_config(), cycle, 0);
    offers[offers.size() - 1].latest = cycle;

    record = new(-1, KIND_RESET, cycle);
    record.strobe = cycle;
    if (history.size() > 0) begin
      foreach (history[history.size() - 1].states[i]) begin
        fresh = new();
        fresh.scores = history[history.size() - 1].states[i].scores;
        fresh.scores_defined = history[history.size() - 1].states[i].scores_defined && !scores_lost;
        fresh.set_index = offers.size() - 1;
        record.states.push_back(fresh);
      end
    end
    if (record.states.size() == 0) begin
      fresh = new();
      fresh.set_index = offers.size() - 1;
      record.states.push_back(fresh);
    end
    history_push(record);
    hypotheses.delete();
    fresh = new();
    fresh.set_index = offers.size() - 1;
    hypotheses.push_back(fresh);

    ref_held = 0;
    ref_expect = 0;
    copy_running = 0;
    capture_state = CAPTURE_NONE;
    clear_pending = 0;
    adopt_error_at = -1;
    error_expect = 0;
    error_either_until = 0;
    fw_count = 0;
    held_tip = '0;
    held_tilt = '0;
    held_edge = 1'b0;
    strobe_count = 0;
    drop_count = 0;
    cam_awake = 0;
    if (access_active) access_reset_overlap = 1;
  endfunction

  always @(negedge rst_n) core_reset_begin();

  always @(posedge rst_n) core_release_ring = ring_cycle;

  // core-domain monitor
  always @(posedge clk) begin
    bit zero_expected;
    int track;
    bit hold;
    bit ready_ok;
    string why;
    cycle++;
    zero_expected = core_reset_since_edge || core_high_edges < 3;
    core_reset_since_edge = 0;

    // a random start may hold the synchronized reset low without an edge, so that it acts only at the first clock edge
    if (zero_expected && cycle <= 2) refused_run = 0;
    else if (zero_expected) begin
      if (new_fault(0, mir_valid === 1'b0 && mir_tip === 16'h0 && mir_tilt === 16'h0 && sts_ref_valid === 1'b0
                       && sts_tracking === 1'b0 && sts_edge === 1'b0 && sts_error === 1'b0 && cam_ready === 1'b0))
        fail($sformatf("outputs not zero during core reset: cam_ready %b mir_valid %b tip %h tilt %h sts %b%b%b%b (interface, Resets)",
                       cam_ready, mir_valid, mir_tip, mir_tilt, sts_ref_valid, sts_tracking, sts_edge, sts_error));
      refused_run = 0;
    end else begin
      // mirror outputs
      if (mir_valid === 1'b1) begin
        if (last_mir_valid === 1'b1) fail("mir_valid high for two cycles (interface, Mirror and status outputs)");
        else on_strobe();
      end else begin
        if (new_fault(1, mir_valid === 1'b0 && mir_tip === held_tip && mir_tilt === held_tilt))
          fail($sformatf("mir_tip/mir_tilt changed to %04h/%04h without mir_valid, held %04h/%04h (interface, Mirror and status outputs)",
                         mir_tip, mir_tilt, held_tip, held_tilt));
        if (new_fault(2, sts_edge === held_edge))
          fail("sts_edge changed without mir_valid (interface, Mirror and status outputs)");
      end
      if (flights.size() > 0 && flights[0].kind == KIND_SEARCH && cycle == flights[0].accept + LOOP_LIMIT + 1)
        fail($sformatf("no mir_valid within %0d cycles of frame %0d's last word (interface, Mirror and status outputs)",
                       LOOP_LIMIT, flights[0].tag));

      // reference flag
      if (copy_running && sts_ref_valid === 1'b1 && cycle > copy_start + 6) begin
        if (cycle < copy_start + 289)
          fail($sformatf("sts_ref_valid rose %0d cycles after the copy's last word, a copy takes 288 (specification, Data flow)",
                         cycle - copy_start));
        copy_running = 0;
        copy_end_cycle = cycle;
        ref_expect = 1;
        if (copy_record != null) copy_record.strobe = cycle;
      end
      if (copy_running && cycle == copy_start + 341) begin
        fail("reference copy did not end within 340 cycles of its last word (interface, Mirror and status outputs)");
        copy_running = 0;
        ref_expect = 1;
      end
      if (new_fault(3, cycle <= ref_either_until || sts_ref_valid === (copy_running ? 1'b0 : ref_expect)))
        fail($sformatf("sts_ref_valid is %b, expected %b (interface, Mirror and status outputs)", sts_ref_valid,
                       copy_running ? 1'b0 : ref_expect));

      // tracking flag
      track = track_at(cycle, 3);
      if (new_fault(4, (track >= 0) ? sts_tracking === (track[0] & sts_ref_valid) : !(sts_tracking === 1'b1 && sts_ref_valid !== 1'b1)))
        fail($sformatf("sts_tracking is %b with TRACK %s and sts_ref_valid %b (interface, Mirror and status outputs)",
                       sts_tracking, (track < 0) ? "changing" : (track == 1) ? "1" : "0", sts_ref_valid));

      // error flag
      if (adopt_error_at >= 0 && cycle >= adopt_error_at) begin
        error_expect = sts_error;
        adopt_error_at = -1;
      end
      if (new_fault(5, clear_pending || adopt_error_at >= 0 || cycle <= error_either_until || sts_error === error_expect))
        fail($sformatf("sts_error is %b, expected %b (interface, Mirror and status outputs)", sts_error, error_expect));

      // camera handshake
      hold = hold_allowed();
      ready_ok = 1;
      why = "";
      if (cam_ready !== 1'b1) begin
        if (cam_ready !== 1'b0) begin
          ready_ok = 0;
          why = "cam_ready unknown";
        end else if (!hold) begin
          if (reads_running() || (cam_awake && valid_gap < 14)) begin
            ready_ok = 0;
            why = $sformatf("cam_ready low with %0d words of frame %0d in, %0d cycles after the last word, while the memory branch runs (interface, Camera interface)",
                            fw_count, fw_tag, cycle - last_accept_cycle);
          end else if (cam_valid === 1'b1 && refused_run >= 4) begin
            ready_ok = 0;
            why = "cam_ready did not rise within 4 cycles of cam_valid (interface, Camera interface)";
          end
        end
        if (cam_valid === 1'b1) refused_run++;
      end else begin
        if (cam_valid !== 1'b1 && valid_gap >= 20 && !reads_possible() && cycle > core_up_cycle + 20) begin
          ready_ok = 0;
          why = "cam_ready high although the memory branch must have stopped (interface, Camera interface)";
        end
        if (cam_valid === 1'b1) camera_word(cam_sof, cam_eol, cam_word_tag, refused_run > 0);
        refused_run = 0;
      end
      if (new_fault(6, ready_ok)) fail(why);
      if (cam_valid === 1'b1) valid_gap = 0;
      else begin
        refused_run = 0;
        if (valid_gap < 1000000) valid_gap++;
        if (valid_gap >= 14) cam_awake = 0;
      end
    end
    last_mir_valid = mir_valid;

    if (!rst_n) core_high_edges = 0;
    else if (core_high_edges < 3) begin
      core_high_edges++;
      if (core_high_edges == 3) core_up_cycle = cycle;
    end

    record_history();
    evaluate_pending();
    ->core_tick;
  end

  function automatic void record_history();
    int slot;
    bit active_sure;
    bit active_maybe;
    slot = int'(cycle % HISTORY);
    history_ports[slot] = {sts_error, sts_edge, sts_tracking, sts_ref_valid};
    case (capture_state)
      CAPTURE_PENDING: history_capture[slot] = 2'b10;
      CAPTURE_NONE: history_capture[slot] = (cycle <= capture_either_until) ? 2'b11 : 2'b01;
      default: history_capture[slot] = 2'b11;
    endcase
    active_sure = 0;
    active_maybe = 0;
    foreach (flights[i])
      if (flights[i].kind == KIND_SEARCH) begin
        active_maybe = 1;
        if (cycle > flights[i].accept + 4) active_sure = 1;
      end
    if (cycle <= last_strobe_cycle + 2) active_maybe = 1;
    if (copy_running) begin
      active_maybe = 1;
      if (cycle > copy_start + 4 && cycle < copy_start + 288) active_sure = 1;
    end
    if (cycle <= copy_end_cycle + 2) active_maybe = 1;
    history_active[slot] = active_sure ? 2'b10 : (active_maybe ? 2'b11 : 2'b01);
    history_frames[slot] = strobe_count[15:0];
    history_drops[slot] = drop_count[15:0];
  endfunction

  // register reads that wait for their answer window to be complete
  function automatic bit timeline_ready(longint answered);
    foreach (flights[i]) begin
      if (flights[i].kind == KIND_SEARCH && flights[i].accept + 3600 <= answered) return 0;
      if (flights[i].kind == KIND_COPY && flights[i].accept <= answered) return 0;
    end
    if (copy_running && copy_start <= answered) return 0;
    return 1;
  endfunction

  function automatic bit state_value(model_state state, read_check check, output logic [23:0] value);
    value = '0;
    if (check.op == OP_SCORE_READ) begin
      if (!state.scores_defined) return 0;
      value = state.scores[check.address][23:0];
      return 1;
    end
    case (check.address)
      REG_MEAS_X: value = {8'h00, state.meas[0][15:0]};
      REG_MEAS_Y: value = {8'h00, state.meas[1][15:0]};
      REG_PRED: value = {8'h00, state.pred[1][7:0], state.pred[0][7:0]};
      REG_MIN_INDEX: value = {8'h00, state.min_index[15:0]};
      REG_MIN_SCORE: value = state.min_score[23:0];
      default: return 0;
    endcase
    if (check.address != REG_PRED && !state.meas_defined) return 0;
    return 1;
  endfunction

  function automatic void check_value_read(read_check check);
    bit matched;
    bit undefined;
    bit any_entry;
    logic [23:0] value;
    string seen;
    matched = 0;
    undefined = 0;
    any_entry = 0;
    seen = "";
    for (int i = 0; i < history.size(); i++) begin
      if (entry_low(history[i]) > check.answered) continue;
      if (i + 1 < history.size() && entry_high(history[i + 1]) < check.issued) continue;
      any_entry = 1;
      foreach (history[i].states[s]) begin
        if (!state_value(history[i].states[s], check, value)) undefined = 1;
        else if (value === check.data) matched = 1;
        else if (seen.len() < 120) seen = {seen, $sformatf(" %06h", value)};
      end
    end
    if (!any_entry || undefined || matched) return;
    if (check.op == OP_SCORE_READ)
      fail($sformatf("score %0d read %06h, the last search gives%s (interface, Registers)", check.address, check.data, seen));
    else
      fail($sformatf("register 0x%02h read %06h, expected%s (interface, Registers)", check.address, check.data, seen));
  endfunction

  function automatic void check_port_read(read_check check);
    logic [1:0] allowed [6];
    bit frame_ok;
    int slot;
    if (check.answered - check.issued > HISTORY / 2) return;
    case (check.address)
      REG_FRAME_COUNT, REG_DROP_COUNT: begin
        frame_ok = 0;
        for (longint t = check.issued - ((check.address == REG_DROP_COUNT) ? 8 : 2); t <= check.answered + 1; t++) begin
          slot = int'(t % HISTORY);
          if (check.address == REG_FRAME_COUNT && check.data === {8'h00, history_frames[slot]}) frame_ok = 1;
          if (check.address == REG_DROP_COUNT && check.data === {8'h00, history_drops[slot]}) frame_ok = 1;
        end
        if (!frame_ok)
          fail($sformatf("register 0x%02h read %06h, the count was %0d to %0d in the read's window (interface, Registers)",
                         check.address, check.data,
                         (check.address == REG_FRAME_COUNT) ? history_frames[int'(check.issued % HISTORY)] : history_drops[int'(check.issued % HISTORY)],
                         (check.address == REG_FRAME_COUNT) ? history_frames[int'(check.answered % HISTORY)] : history_drops[int'(check.answered % HISTORY)]));
      end
      REG_STATUS: begin
        for (int b = 0; b < 6; b++) allowed[b] = 2'b00;
        for (longint t = check.issued - 3; t <= check.answered + 3; t++) begin
          slot = int'(t % HISTORY);
          for (int b = 0; b < 4; b++) allowed[b] |= history_ports[slot][b] ? 2'b10 : 2'b01;
        end
        for (longint t = check.issued - 1; t <= check.answered + 1; t++) begin
          slot = int'(t % HISTORY);
          allowed[4] |= history_capture[slot];
          allowed[5] |= history_active[slot];
        end
        if (check.data[23:6] !== '0) fail($sformatf("STATUS read %06h has bits above bit 5 (interface, Registers)", check.data));
        for (int b = 0; b < 6; b++)
          if (!allowed[b][check.data[b]])
            fail($sformatf("STATUS read %06h: bit %0d is %b, which it never was during the read (interface, Registers)",
                           check.data, b, check.data[b]));
      end
      default: ;
    endcase
  endfunction

  function automatic void evaluate_pending();
    read_check check;
    for (int i = 0; i < value_checks.size(); i++)
      if (timeline_ready(value_checks[i].answered)) begin
        check_value_read(value_checks[i]);
        value_checks.delete(i);
        i--;
      end
    for (int i = 0; i < port_checks.size(); i++)
      if (cycle >= port_checks[i].answered + 4) begin
        check = port_checks[i];
        check_port_read(check);
        port_checks.delete(i);
        i--;
      end
  endfunction

  // ring node model

  typedef struct packed {
    logic valid;
    logic sop;
    logic [7:0] data;
    logic [31:0] packet;
    logic [3:0] index;
    logic [63:0] serial;
  } ring_item_t;

  localparam int EXP_EXACT = 0;
  localparam int EXP_D2_OPEN = 1;
  localparam int EXP_RESULT = 2;
  localparam int EXP_STATUS = 3;
  localparam int EXP_XFER_D0 = 4;

  localparam int HOLD_EMPTY = 0;
  localparam int HOLD_RING = 1;
  localparam int HOLD_CORE = 2;

  localparam int FETCH_NONE = 0;
  localparam int FETCH_EMPTY = 1;
  localparam int FETCH_OPEN = 2;
  localparam int FETCH_MISS = 3;
  localparam int FETCH_HIT_RING = 4;
  localparam int FETCH_HIT_CORE = 5;

  localparam int ACT_FIXED = 0;
  localparam int ACT_RING_WRITE = 1;
  localparam int ACT_APPLY = 2;
  localparam int ACT_CORE = 3;
  localparam int ACT_RING_READ = 4;
  localparam int ACT_XFER_READ = 5;
  localparam int ACT_FETCH = 6;

  localparam int XFER_IDLE = 0;
  localparam int XFER_BUSY = 1;
  localparam int XFER_UNKNOWN = 2;

  ring_item_t ring_queue [$];
  ring_item_t ring_driven = '0;
  ring_item_t ring_sampled = '0;
  longint item_next = 1;
  longint items_checked = 0;
  longint first_packet = -1;
  longint status_packet = -1;
  int packet_next = 0;
  logic [7:0] packet_out [0:255][0:6];
  int ring_gap_max = 0;
  int ring_gap_percent = 0;

  int ring_high_edges = 0;
  bit ring_reset_since_edge = 1;
  int core_high_at_ring = 0;

  bit expect_valid = 0;
  logic expect_sop = 1'b0;
  logic [7:0] expect_data = '0;
  int expect_kind = EXP_EXACT;
  logic [15:0] expect_allowed = '0;

  bit packet_active = 0;
  int packet_index = 0;
  logic [7:0] packet_bytes [0:6];
  int fetch_mode = FETCH_NONE;
  logic [23:0] fetch_data = '0;
  longint fetch_cycle = 0;

  bit act_pending = 0;
  int act_kind = ACT_FIXED;
  logic [7:0] act_op = '0;
  logic [7:0] act_address = '0;
  logic [15:0] act_value = '0;
  longint act_cycle = 0;
  longint act_ring_cycle = 0;

  logic [15:0] ring_regs [0:12];
  config_t holding = '0;
  bit holding_uncertain = 0;
  int xfer_state = XFER_IDLE;
  longint xfer_start = 0;
  bit xfer_reset_since = 0;

  int holder = HOLD_EMPTY;
  logic [23:0] holder_value = '0;
  bit holder_is_xfer = 0;
  logic [1:0] holder_xfer_allowed = 2'b00;
  longint holder_read_cycle = 0;

  bit access_active = 0;
  logic [7:0] access_op = '0;
  logic [7:0] access_address = '0;
  logic [15:0] access_value = '0;
  longint access_issued = 0;
  longint access_ring_issued = 0;
  bit access_reset_overlap = 0;
  bit access_reset_at_issue = 0;


  function automatic void ring_regs_default();
    config_t set;
    set = default_config();
    for (int i = 0; i < 13; i++) ring_regs[i] = set[i];
  endfunction

  function automatic config_t ring_regs_set();
    config_t set;
    for (int i = 0; i < 13; i++) set[i] = ring_regs[i];
    return set;
  endfunction

  function automatic void ring_reset_begin();
    ring_reset_since_edge = 1;
    ring_high_edges = 0;
    ring_regs_default();
    holding = default_config();
    holding_uncertain = !rst_n || core_high_at_ring < 3;
    offers_cut(cycle + 2);
    xfer_state = XFER_IDLE;
    holder = HOLD_EMPTY;
    holder_is_xfer = 0;
    packet_active = 0;
    act_pending = 0;
    fetch_mode = FETCH_NONE;
    expect_valid = 0;
    if (access_active) begin
      access_active = 0;
      if (access_op == OP_WRITE && access_address == REG_COMMAND) begin
        if (access_value[0] && capture_state == CAPTURE_INFLIGHT) capture_state = CAPTURE_UNKNOWN;
        if (access_value[1] && clear_pending) begin
          clear_pending = 0;
          adopt_error_at = cycle + 60;
          error_either_until = cycle + 60;
        end
      end
    end
  endfunction

  always @(negedge ring_rst_n) ring_reset_begin();

  function automatic void xfer_expectation(output logic [1:0] allowed);
    longint age;
    age = ring_cycle - xfer_start;
    case (xfer_state)
      XFER_IDLE: allowed = 2'b01;
      XFER_BUSY: begin
        if (age < 4) allowed = 2'b10;
        else if (age > 40 && !xfer_reset_since && rst_n) allowed = 2'b01;
        else allowed = 2'b11;
      end
      default: allowed = 2'b11;
    endcase
  endfunction

  function automatic void core_reoffer();
    if (ring_rst_n && ring_high_edges >= 3 && !holding_uncertain) begin
      offer_push(holding, cycle, 0);
      xfer_state = XFER_BUSY;
      xfer_start = ring_cycle;
      xfer_reset_since = 0;
    end else begin
      offer_push(holding, cycle, 1);
      xfer_state = XFER_UNKNOWN;
    end
  endfunction

  function automatic logic [15:0] status_bit(logic [7:0] code);
    logic [15:0] bits;
    bits = '0;
    bits[code[3:0]] = 1'b1;
    return bits;
  endfunction

  // decode at the STATUS byte of a packet for this node
  function automatic void packet_act();
    logic [7:0] op;
    logic [7:0] address;
    logic [1:0] xfer_allowed;
    op = packet_bytes[1];
    address = packet_bytes[2];
    act_pending = 1;
    act_op = op;
    act_address = address;
    act_value = {packet_bytes[4], packet_bytes[5]};
    act_cycle = cycle;
    act_ring_cycle = ring_cycle;
    act_kind = ACT_FIXED;
    expect_kind = EXP_STATUS;
    case (op)
      OP_NOP: expect_allowed = status_bit(ST_OK);
      OP_WRITE: begin
        if (address <= 8'h0C) begin
          act_kind = ACT_RING_WRITE;
          expect_allowed = status_bit(ST_OK);
        end else if (address == REG_APPLY) begin
          act_kind = ACT_APPLY;
          if (!packet_bytes[5][0]) expect_allowed = status_bit(ST_OK);
          else begin
            xfer_expectation(xfer_allowed);
            if (!rst_n || core_high_at_ring < 3) xfer_allowed = 2'b11;
            expect_allowed = (xfer_allowed[0] ? status_bit(ST_OK) : '0) | (xfer_allowed[1] ? status_bit(ST_BUSY) : '0);
          end
        end else if (address == REG_COMMAND) begin
          act_kind = ACT_CORE;
          expect_allowed = (holder == HOLD_EMPTY) ? status_bit(ST_OK) : status_bit(ST_BUSY);
        end else expect_allowed = status_bit(ST_BAD_ADDRESS);
      end
      OP_READ: begin
        if (address <= 8'h0C || address == REG_XFER) begin
          act_kind = (address == REG_XFER) ? ACT_XFER_READ : ACT_RING_READ;
          expect_allowed = status_bit(ST_OK);
          if (holder != HOLD_EMPTY) fail("bench: ring register read while the result holder is full");
        end else if (address >= REG_STATUS && address <= REG_MIN_SCORE) begin
          act_kind = ACT_CORE;
          expect_allowed = (holder == HOLD_EMPTY) ? status_bit(ST_OK) : status_bit(ST_BUSY);
        end else expect_allowed = status_bit(ST_BAD_ADDRESS);
      end
      OP_FETCH: begin
        act_kind = ACT_FETCH;
        case (fetch_mode)
          FETCH_EMPTY: expect_allowed = status_bit(ST_NO_RESULT);
          FETCH_MISS: expect_allowed = status_bit(ST_NOT_READY) | status_bit(ST_NO_RESULT);
          FETCH_HIT_RING: expect_allowed = status_bit(ST_OK);
          FETCH_HIT_CORE: begin
            expect_allowed = status_bit(ST_OK);
            if (access_reset_overlap) expect_allowed |= status_bit(ST_CORE_RESET);
            if (access_op == OP_SCORE_READ && frame_busy_possible(access_issued, fetch_cycle))
              expect_allowed |= status_bit(ST_CORE_BUSY);
            if (access_reset_at_issue && (!rst_n || core_release_ring >= access_ring_issued + 3))
              expect_allowed = status_bit(ST_CORE_RESET);
          end
          default: expect_allowed = '1;
        endcase
      end
      OP_SCORE_READ: begin
        if (address <= 8'd224) begin
          act_kind = ACT_CORE;
          expect_allowed = (holder == HOLD_EMPTY) ? status_bit(ST_OK) : status_bit(ST_BUSY);
        end else expect_allowed = status_bit(ST_BAD_ADDRESS);
      end
      default: expect_allowed = status_bit(ST_BAD_OP);
    endcase
  endfunction

  // effects, once the status leaving the node is known
  function automatic void packet_effect(logic [7:0] status);
    logic [1:0] xfer_allowed;
    act_pending = 0;
    case (act_kind)
      ACT_RING_WRITE: ring_regs[act_address] = (act_address == REG_CTRL) ? {15'h0, act_value[0]} : act_value;
      ACT_APPLY: begin
        if (act_value[0] && status == ST_OK) begin
          offers_settle(act_cycle);
          holding = ring_regs_set();
          holding_uncertain = 0;
          offer_push(holding, act_cycle, !rst_n || core_high_at_ring < 3);
          xfer_state = XFER_BUSY;
          xfer_start = act_ring_cycle;
          xfer_reset_since = 0;
        end else if (act_value[0] && status == ST_BUSY && xfer_state != XFER_BUSY) begin
          xfer_state = XFER_BUSY;
          xfer_start = act_ring_cycle - 5;
        end
      end
      ACT_RING_READ: begin
        holder = HOLD_RING;
        holder_value = {8'h00, ring_regs[act_address]};
        holder_is_xfer = 0;
      end
      ACT_XFER_READ: begin
        xfer_expectation(xfer_allowed);
        holder = HOLD_RING;
        holder_value = '0;
        holder_is_xfer = 1;
        holder_xfer_allowed = xfer_allowed;
        holder_read_cycle = act_cycle;
      end
      ACT_CORE: begin
        if (status == ST_OK) begin
          holder = HOLD_CORE;
          access_active = 1;
          access_op = act_op;
          access_address = act_address;
          access_value = act_value;
          access_issued = act_cycle;
          access_ring_issued = act_ring_cycle;
          access_reset_at_issue = !rst_n;
          access_reset_overlap = !rst_n || core_high_at_ring < 3 || core_high_edges < 3 || core_reset_cycle >= act_cycle - 2;
          if (act_op == OP_WRITE) begin
            if (act_value[0]) capture_state = (capture_state == CAPTURE_PENDING) ? CAPTURE_PENDING : CAPTURE_INFLIGHT;
            if (act_value[1]) begin
              clear_pending = 1;
              clear_issued = act_cycle;
            end
          end
        end
      end
      ACT_FETCH: begin
        if (fetch_mode == FETCH_HIT_RING) begin
          if (holder_is_xfer) begin
            if (fetch_data[0] == 1'b0) begin
              offers_settle(holder_read_cycle);
              xfer_state = XFER_IDLE;
            end else if (xfer_state != XFER_BUSY) begin
              xfer_state = XFER_BUSY;
              xfer_start = ring_cycle - 10;
            end
          end
          holder = HOLD_EMPTY;
          holder_is_xfer = 0;
        end else if (fetch_mode == FETCH_HIT_CORE) begin
          core_result(fetch_data, status);
          holder = HOLD_EMPTY;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void core_result(logic [23:0] data, logic [7:0] status);
    read_check check;
    if (debug) $display("debug cycle %0d: op %02h address %02h answered %s %06h", cycle, access_op, access_address, status_name(status), data);
    access_active = 0;
    if (status != ST_OK && data !== '0)
      fail($sformatf("result with status %s carries data %06h (interface, Register ring)", status_name(status), data));
    if (status == ST_OK) begin
      if (access_op == OP_READ) begin
        check = new(access_op, access_address, data, status, access_issued, fetch_cycle);
        if (access_address == REG_MIN_SCORE) begin
          if (data[23:20] !== 4'h0) fail($sformatf("MIN_SCORE read %06h has more than 20 bits", data));
        end else if (data[23:16] !== 8'h00)
          fail($sformatf("register 0x%02h read %06h, D2 must be zero for a 16-bit register", access_address, data));
        if (access_address == REG_STATUS || access_address == REG_FRAME_COUNT || access_address == REG_DROP_COUNT)
          port_checks.push_back(check);
        else value_checks.push_back(check);
      end else if (access_op == OP_SCORE_READ) begin
        if (frame_busy_certain(access_issued, fetch_cycle))
          fail($sformatf("score read answered OK while a frame was in its passes (cycles %0d to %0d) (interface, Where requests meet)",
                         access_issued, fetch_cycle));
        check = new(access_op, access_address, data, status, access_issued, fetch_cycle);
        value_checks.push_back(check);
      end else if (access_op == OP_WRITE) begin
        if (access_value[0] && capture_state == CAPTURE_INFLIGHT) capture_state = CAPTURE_PENDING;
        if (access_value[1] && clear_pending) begin
          clear_pending = 0;
          if (last_drop_cycle >= clear_issued - 6) begin
            adopt_error_at = cycle + 3;
            error_either_until = cycle + 3;
          end else begin
            error_expect = 0;
            error_either_until = cycle + 3;
          end
        end
      end
    end else begin
      if (access_op == OP_WRITE) begin
        if (capture_state == CAPTURE_INFLIGHT) capture_state = CAPTURE_NONE;
        if (clear_pending) begin
          clear_pending = 0;
          adopt_error_at = cycle + 3;
          error_either_until = cycle + 3;
        end
      end
    end
  endfunction

  // a byte sampled by the node at this edge, and what must leave one cycle later
  function automatic void ring_process(logic valid, logic sop, logic [7:0] data, bit active);
    expect_valid = 0;
    expect_kind = EXP_EXACT;
    if (!active || valid !== 1'b1) return;
    expect_valid = 1;
    expect_sop = sop;
    expect_data = data;
    if (sop) begin
      packet_active = 1;
      packet_index = 0;
      packet_bytes[0] = data;
      fetch_mode = FETCH_NONE;
      expect_data = data - 8'd1;
      return;
    end
    if (!packet_active) return;
    packet_index++;
    packet_bytes[packet_index] = data;
    if (packet_bytes[0] == 8'h00) begin
      case (packet_index)
        3: if (packet_bytes[1] == OP_FETCH) begin
          fetch_cycle = cycle;
          if (holder == HOLD_EMPTY) fetch_mode = FETCH_EMPTY;
          else if (holder == HOLD_RING) begin
            fetch_mode = FETCH_HIT_RING;
            fetch_data = holder_value;
            expect_data = holder_value[23:16];
          end else begin
            fetch_mode = FETCH_OPEN;
            expect_kind = EXP_D2_OPEN;
          end
        end
        4, 5: if (packet_bytes[1] == OP_FETCH) begin
          if (fetch_mode == FETCH_HIT_RING) begin
            expect_data = (packet_index == 4) ? holder_value[15:8] : holder_value[7:0];
            if (packet_index == 5 && holder_is_xfer) expect_kind = EXP_XFER_D0;
          end else if (fetch_mode == FETCH_HIT_CORE) expect_kind = EXP_RESULT;
        end
        6: packet_act();
        default: ;
      endcase
    end
    if (packet_index == 6) packet_active = 0;
  endfunction

  function automatic void ring_check();
    logic [7:0] observed;
    if (ring_reset_since_edge) expect_valid = 0;
    if (!expect_valid) begin
      if (ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid high without a forwarded byte (data %02h) (interface, Register ring)", ring_out_data));
      act_pending = 0;
      return;
    end
    if (ring_out_valid !== 1'b1) begin
      fail("a ring byte was not forwarded one cycle later (interface, Register ring)");
      if (act_pending) act_pending = 0;
      return;
    end
    if (ring_out_sop !== expect_sop) fail($sformatf("ring_out_sop is %b, expected %b", ring_out_sop, expect_sop));
    observed = ring_out_data;
    if (ring_sampled.packet != 32'hFFFF_FFFF && ring_sampled.index <= 6)
      packet_out[ring_sampled.packet[7:0]][ring_sampled.index] = observed;
    case (expect_kind)
      EXP_EXACT:
        if (observed !== expect_data)
          fail($sformatf("ring_out byte %0d of a packet is %02h, expected %02h (interface, Register ring)",
                         ring_sampled.index, observed, expect_data));
      EXP_D2_OPEN: begin
        if (observed === expect_data) begin
          fetch_mode = FETCH_MISS;
          if (ring_cycle - access_ring_issued > 17)
            fail($sformatf("a core access gave no result within %0d ring cycles (interface, Register ring)",
                           ring_cycle - access_ring_issued));
        end else begin
          fetch_mode = FETCH_HIT_CORE;
          fetch_data[23:16] = observed;
        end
      end
      EXP_RESULT: begin
        if (ring_sampled.index == 4) fetch_data[15:8] = observed;
        else fetch_data[7:0] = observed;
      end
      EXP_XFER_D0: begin
        if (!holder_xfer_allowed[observed[0]] || observed[7:1] !== '0)
          fail($sformatf("XFER read %02h, expected %s (interface, Configuration transfer)", observed,
                         (holder_xfer_allowed == 2'b01) ? "0" : (holder_xfer_allowed == 2'b10) ? "1" : "0 or 1"));
        fetch_data[7:0] = observed;
      end
      EXP_STATUS: begin
        if (!expect_allowed[observed[3:0]] || observed[7:4] !== 4'h0) begin
          fail($sformatf("status of op %02h at address %02h is %s, expected one of %04h (bit per code) (interface, Register ring)",
                         act_op, act_address, status_name(observed), expect_allowed));
        end
        if (act_pending) packet_effect(observed);
      end
      default: ;
    endcase
  endfunction

  // ring-domain monitor and driver
  always @(posedge ring_clk) begin
    bit active;
    ring_item_t item;
    ring_cycle++;

    if (ring_cycle > 2) ring_check();
    if (ring_sampled.serial > items_checked) items_checked = ring_sampled.serial;
    ring_reset_since_edge = 0;

    if (!ring_rst_n) ring_high_edges = 0;
    else if (ring_high_edges < 3) ring_high_edges++;
    if (!rst_n) begin
      core_high_at_ring = 0;
      xfer_reset_since = 1;
    end else if (core_high_at_ring < 3) begin
      core_high_at_ring++;
      if (core_high_at_ring == 2) core_reoffer();
    end
    active = ring_rst_n && ring_high_edges >= 3;

    ring_sampled = ring_driven;
    if (ring_sampled.valid && ring_sampled.packet != 32'hFFFF_FFFF) begin
      if (ring_sampled.index == 0) first_packet = ring_sampled.packet;
      if (ring_sampled.index == 6) status_packet = ring_sampled.packet;
    end
    ring_process(ring_in_valid, ring_in_sop, ring_in_data, active);

    if (ring_queue.size() > 0) item = ring_queue.pop_front();
    else begin
      item = '0;
      item.packet = 32'hFFFF_FFFF;
      item.serial = 64'(item_next);
      item_next++;
    end
    ring_in_valid <= item.valid;
    ring_in_sop <= item.sop;
    ring_in_data <= item.valid ? item.data : 8'h00;
    ring_driven <= item;
    ->ring_tick;
  end

  // ring host: one process sends every packet, and the tasks below only post requests to it

  localparam int REQUEST_PACKET = 0;
  localparam int REQUEST_PARTIAL = 1;
  localparam int REQUEST_STRAY = 2;
  localparam int REQUEST_IDLE = 3;
  localparam int REQUEST_RESULT = 4;
  localparam int REQUEST_ACCESS = 5;

  typedef logic [6:0][7:0] packet_t;

  typedef struct packed {
    logic [3:0] kind;
    logic [15:0] count;
    packet_t bytes;
  } ring_request_t;

  ring_request_t ring_requests [$];
  longint ring_tickets = 0;
  longint ring_answered = 0;
  logic [7:0] answer_status [0:255];
  logic [23:0] answer_data [0:255];

  function automatic packet_t packet(logic [7:0] hop, logic [7:0] op, logic [7:0] address, logic [7:0] d2,
                                     logic [7:0] d1, logic [7:0] d0, logic [7:0] status);
    packet_t bytes;
    bytes[0] = hop;
    bytes[1] = op;
    bytes[2] = address;
    bytes[3] = d2;
    bytes[4] = d1;
    bytes[5] = d0;
    bytes[6] = status;
    return bytes;
  endfunction

  task automatic queue_item(logic valid, logic sop, logic [7:0] data, int packet_id, int index);
    ring_item_t item;
    item.valid = valid;
    item.sop = sop;
    item.data = data;
    item.packet = packet_id;
    item.index = index[3:0];
    item.serial = 64'(item_next);
    item_next++;
    ring_queue.push_back(item);
  endtask

  task automatic queue_idle(int count);
    for (int i = 0; i < count; i++) queue_item(1'b0, 1'b0, 8'h00, -1, 15);
  endtask

  // one packet, with random gaps when the run asks for them
  task automatic send_packet(packet_t bytes, output logic [7:0] status, output logic [23:0] data);
    int id;
    longint last;
    id = packet_next;
    packet_next++;
    for (int i = 0; i < 7; i++) packet_out[id & 255][i] = '0;
    for (int i = 0; i < 7; i++) begin
      if (i > 0 && ring_gap_max > 0 && pick(0, 99) < ring_gap_percent) queue_idle(pick(1, ring_gap_max));
      queue_item(1'b1, i == 0, bytes[i], id, i);
    end
    last = item_next - 1;
    while (items_checked < last) @(ring_tick);
    status = packet_out[id & 255][6];
    data = {packet_out[id & 255][3], packet_out[id & 255][4], packet_out[id & 255][5]};
  endtask

  // fetch until the held result comes back
  task automatic fetch_result(output logic [7:0] status, output logic [23:0] data);
    int tries;
    tries = 0;
    do begin
      send_packet(packet(8'h00, OP_FETCH, 8'h00, 8'hA5, 8'h5A, 8'hC3, 8'h00), status, data);
      tries++;
    end while ((status == ST_NOT_READY || (status == ST_NO_RESULT && holder == HOLD_CORE)) && tries < 8);
  endtask

  task automatic ring_agent();
    ring_request_t request;
    logic [7:0] status;
    logic [23:0] data;
    int id;
    forever begin
      while (ring_requests.size() == 0) @(ring_request);
      request = ring_requests.pop_front();
      status = '0;
      data = '0;
      case (request.kind)
        REQUEST_PACKET: send_packet(request.bytes, status, data);
        REQUEST_PARTIAL: begin
          id = packet_next;
          packet_next++;
          for (int i = 0; i < int'(request.count); i++) queue_item(1'b1, i == 0, request.bytes[i], id, i);
        end
        REQUEST_STRAY:
          for (int i = 0; i < int'(request.count); i++) queue_item(1'b1, 1'b0, next_random(), -1, 15);
        REQUEST_IDLE: queue_idle(int'(request.count));
        REQUEST_RESULT: fetch_result(status, data);
        REQUEST_ACCESS: begin
          send_packet(request.bytes, status, data);
          data = '0;
          if (status == ST_OK) fetch_result(status, data);
        end
        default: ;
      endcase
      answer_status[ring_answered & 255] = status;
      answer_data[ring_answered & 255] = data;
      ring_answered++;
      ->ring_answer;
    end
  endtask

  task automatic ring_call(int kind, packet_t bytes, int count, output logic [7:0] status, output logic [23:0] data);
    ring_request_t request;
    longint ticket;
    request.kind = kind[3:0];
    request.count = count[15:0];
    request.bytes = bytes;
    ticket = ring_tickets;
    ring_tickets++;
    ring_requests.push_back(request);
    ->ring_request;
    while (ring_answered <= ticket) @(ring_answer);
    status = answer_status[ticket & 255];
    data = answer_data[ticket & 255];
  endtask

  task automatic ring_transact(logic [7:0] hop, logic [7:0] op, logic [7:0] address, logic [7:0] d2, logic [7:0] d1,
                               logic [7:0] d0, logic [7:0] status_in, output logic [7:0] status, output logic [23:0] data);
    ring_call(REQUEST_PACKET, packet(hop, op, address, d2, d1, d0, status_in), 0, status, data);
  endtask

  task automatic ring_op(logic [7:0] op, logic [7:0] address, logic [15:0] value, output logic [7:0] status);
    logic [23:0] data;
    ring_call(REQUEST_PACKET, packet(8'h00, op, address, 8'h00, value[15:8], value[7:0], 8'h00), 0, status, data);
  endtask

  task automatic ring_fetch(output logic [7:0] status, output logic [23:0] data);
    ring_call(REQUEST_PACKET, packet(8'h00, OP_FETCH, 8'h00, 8'hA5, 8'h5A, 8'hC3, 8'h00), 0, status, data);
  endtask

  task automatic ring_result(output logic [7:0] status, output logic [23:0] data);
    ring_call(REQUEST_RESULT, '0, 0, status, data);
  endtask

  task automatic ring_idle(int count);
    logic [7:0] status;
    logic [23:0] data;
    ring_call(REQUEST_IDLE, '0, count, status, data);
  endtask

  task automatic ring_partial(packet_t bytes, int count);
    logic [7:0] status;
    logic [23:0] data;
    ring_call(REQUEST_PARTIAL, bytes, count, status, data);
  endtask

  task automatic ring_stray(int count);
    logic [7:0] status;
    logic [23:0] data;
    ring_call(REQUEST_STRAY, '0, count, status, data);
  endtask

  task automatic ring_drain();
    longint last;
    while (ring_answered != ring_tickets) @(ring_answer);
    last = item_next - 1;
    while (items_checked < last) @(ring_tick);
  endtask

  task automatic register_read(logic [7:0] address, output logic [7:0] status, output logic [23:0] data);
    ring_call(REQUEST_ACCESS, packet(8'h00, OP_READ, address, 8'h00, 8'h00, 8'h00, 8'h00), 0, status, data);
  endtask

  task automatic score_read(int index, output logic [7:0] status, output logic [23:0] data);
    ring_call(REQUEST_ACCESS, packet(8'h00, OP_SCORE_READ, index[7:0], 8'h00, 8'h00, 8'h00, 8'h00), 0, status, data);
  endtask

  task automatic register_write(logic [7:0] address, logic [15:0] value);
    logic [7:0] status;
    ring_op(OP_WRITE, address, value, status);
  endtask

  task automatic send_command(logic [15:0] bits, output logic [7:0] status);
    logic [23:0] data;
    ring_call(REQUEST_ACCESS, packet(8'h00, OP_WRITE, REG_COMMAND, 8'h00, bits[15:8], bits[7:0], 8'h00), 0, status, data);
  endtask

  task automatic capture_next();
    logic [7:0] status;
    send_command(CMD_CAPTURE, status);
    if (status != ST_OK) fail($sformatf("CAPTURE returned %s", status_name(status)));
  endtask

  task automatic wait_xfer_idle();
    logic [7:0] status;
    logic [23:0] data;
    int tries;
    tries = 0;
    do begin
      register_read(REG_XFER, status, data);
      tries++;
    end while (!(status == ST_OK && data[0] == 1'b0) && tries < 40);
    if (tries >= 40) fail("XFER stayed 1: the configuration handshake hangs (interface, Configuration transfer)");
  endtask

  task automatic write_set(config_t set);
    for (int i = 0; i < 13; i++) register_write(i[7:0], set[i]);
  endtask

  task automatic apply_now(output logic [7:0] status);
    ring_op(OP_WRITE, REG_APPLY, 16'h0001, status);
  endtask

  task automatic apply_set(config_t set);
    logic [7:0] status;
    int tries;
    write_set(set);
    tries = 0;
    do begin
      apply_now(status);
      tries++;
      if (status != ST_OK) ring_idle(4);
    end while (status != ST_OK && tries < 40);
    if (status != ST_OK) fail("APPLY stayed BUSY (interface, Configuration transfer)");
    wait_xfer_idle();
  endtask

  // camera driver

  typedef struct {
    int frame;
    int error;
    int error_word;
    int stray;
    int gap_percent;
    int idle_before;
    int length;
    int gap_max;
    int pause_word;
    int pause_cycles;
    int decoy;
    int decoy_cycles;
  } camera_job_t;

  localparam int HOLD_NONE = -1;
  localparam int HOLD_ANY = -2;

  // malformed words offered in place of the last word and withdrawn
  localparam int DECOY_NONE = 0;
  localparam int DECOY_NO_EOL = 1;
  localparam int DECOY_SOF = 2;

  camera_job_t camera_jobs [$];
  int camera_jobs_done = 0;
  int camera_jobs_queued = 0;
  int cam_word_tag = -1;
  int cam_hold_frame = HOLD_NONE;
  bit camera_abort = 0;
  int cam_refusals = 0;
  bit decoy_taken = 0;

  task automatic queue_frame(int frame, int error = ERR_NONE, int error_word = 0, int stray = 0, int gap_percent = 0,
                             int idle_before = 0, int length = 800, int gap_max = 3, int pause_word = -1,
                             int pause_cycles = 0, int decoy = DECOY_NONE, int decoy_cycles = 0);
    camera_job_t job;
    job.frame = frame;
    job.error = error;
    job.error_word = error_word;
    job.stray = stray;
    job.gap_percent = gap_percent;
    job.idle_before = idle_before;
    job.length = length;
    job.gap_max = gap_max;
    job.pause_word = pause_word;
    job.pause_cycles = pause_cycles;
    job.decoy = decoy;
    job.decoy_cycles = decoy_cycles;
    camera_jobs.push_back(job);
    camera_jobs_queued++;
    ->camera_request;
  endtask

  // camera pins change on the falling edge, so that no monitor sampling on the rising edge races with them

  // with idle_junk set, the other camera pins change at random while cam_valid is low
  bit idle_junk = 0;

  task automatic cam_idle(int count);
    @(negedge clk);
    cam_valid = 1'b0;
    if (!idle_junk) repeat (count) @(posedge clk);
    else
      for (int i = 0; i < count; i++) begin
        if (i > 0) @(negedge clk);
        cam_data = {next_random(), next_random()};
        cam_sof = next_random() % 2;
        cam_eol = next_random() % 2;
        @(posedge clk);
      end
  endtask

  // a word is withdrawn only when an abort meets the core in reset
  task automatic cam_word(logic [63:0] data, logic sof, logic eol, int tag, output bit accepted);
    bit waiting;
    @(negedge clk);
    cam_data = data;
    cam_sof = sof;
    cam_eol = eol;
    cam_valid = 1'b1;
    cam_word_tag = tag;
    accepted = 0;
    waiting = 1;
    cam_refusals = 0;
    while (waiting) begin
      @(posedge clk);
      if (cam_ready === 1'b1) begin
        accepted = 1;
        waiting = 0;
      end else if (camera_abort && (rst_n !== 1'b1 || core_high_edges < 3)) waiting = 0;
      else cam_refusals++;
    end
  endtask

  // offered for a few edges, and withdrawn if still refused
  task automatic cam_offer(logic [63:0] data, logic sof, logic eol, int tag, int edges, output bit accepted);
    @(negedge clk);
    cam_data = data;
    cam_sof = sof;
    cam_eol = eol;
    cam_valid = 1'b1;
    cam_word_tag = tag;
    accepted = 0;
    for (int i = 0; i < edges && !accepted; i++) begin
      @(posedge clk);
      if (cam_ready === 1'b1) accepted = 1;
    end
  endtask

  task automatic camera_send(camera_job_t job);
    logic sof;
    logic eol;
    bit accepted;
    if (job.idle_before > 0) cam_idle(job.idle_before);
    for (int i = 0; i < job.stray && !camera_abort; i++)
      cam_word({next_random(), next_random()}, 1'b0, pick(0, 9) == 9, -1, accepted);
    for (int word = 0; word < job.length; word++) begin
      if (camera_abort) break;
      if (job.error == ERR_TRUNCATE && word == job.error_word) break;
      sof = (word == 0);
      eol = (word % 10 == 9);
      if (job.error == ERR_MISSING_EOL && word == job.error_word) eol = 1'b0;
      if (job.error == ERR_EXTRA_EOL && word == job.error_word) eol = 1'b1;
      if (job.error == ERR_EOL_ON_SOF && word == 0) eol = 1'b1;
      if (job.gap_percent > 0 && pick(0, 99) < job.gap_percent) cam_idle(pick(1, job.gap_max));
      if (word == job.pause_word) cam_idle(job.pause_cycles);
      if (word == 799)
        while (!camera_abort && (cam_hold_frame == HOLD_ANY || cam_hold_frame == job.frame || !role_decidable()))
          cam_idle(1);
      if (camera_abort) break;
      if (word == 799 && job.decoy != DECOY_NONE) begin
        cam_offer(case_words[job.frame * 800 + word], job.decoy == DECOY_SOF, job.decoy == DECOY_SOF, job.frame,
                  job.decoy_cycles, decoy_taken);
        cam_idle(1);
      end
      cam_word(case_words[job.frame * 800 + word], sof, eol, job.frame, accepted);
    end
  endtask

  task automatic camera_driver();
    camera_job_t job;
    forever begin
      if (camera_jobs.size() == 0) begin
        @(negedge clk);
        cam_valid = 1'b0;
      end
      while (camera_jobs.size() == 0) @(camera_request);
      job = camera_jobs[0];
      camera_send(job);
      if (camera_abort) begin
        camera_jobs.delete();
        camera_jobs_done = camera_jobs_queued;
        camera_abort = 0;
      end else begin
        void'(camera_jobs.pop_front());
        camera_jobs_done++;
      end
    end
  endtask

  task automatic camera_abort_queue();
    if (camera_jobs.size() == 0) return;
    camera_abort = 1;
    while (camera_abort) @(core_tick);
  endtask

  task automatic wait_camera_done();
    while (camera_jobs_done != camera_jobs_queued) @(core_tick);
  endtask

  task automatic wait_strobes(longint count);
    while (strobes_seen < count) @(core_tick);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // resets

  function automatic real posedge_gap(real at);
    real half;
    real phase;
    real gap;
    real ring_gap;
    half = period_ns / 2.0;
    phase = (at - half) - $floor((at - half) / period_ns) * period_ns;
    gap = (phase < period_ns - phase) ? phase : period_ns - phase;
    phase = (at - ring_phase_ns) - $floor((at - ring_phase_ns) / ring_period_ns) * ring_period_ns;
    ring_gap = (phase < ring_period_ns - phase) ? phase : ring_period_ns - phase;
    return (gap < ring_gap) ? gap : ring_gap;
  endfunction

  task automatic clear_of_edges(real length_ns);
    while (posedge_gap($realtime) < 0.3 || posedge_gap($realtime + length_ns) < 0.3) #0.117;
  endtask

  // reset pulses come from one process, and a length of zero leaves that pin alone
  real pulse_core_ns = 0.0;
  real pulse_ring_ns = 0.0;
  real pulse_skew_ns = 0.0;
  bit pulse_abort = 0;
  int pulse_requests = 0;
  int pulses_done = 0;

  task automatic reset_agent();
    forever begin
      while (pulse_requests == pulses_done) @(pulse_request);
      fork
        if (pulse_core_ns > 0.0) begin
          if (pulse_skew_ns < 0.0) #(-pulse_skew_ns);
          clear_of_edges(pulse_core_ns);
          rst_n = 1'b0;
          #(pulse_core_ns);
          rst_n = 1'b1;
        end
        if (pulse_core_ns > 0.0 && pulse_abort) begin
          if (rst_n !== 1'b0) @(negedge rst_n);
          camera_abort_queue();
        end
        if (pulse_ring_ns > 0.0) begin
          if (pulse_skew_ns > 0.0) #(pulse_skew_ns);
          clear_of_edges(pulse_ring_ns);
          ring_rst_n = 1'b0;
          #(pulse_ring_ns);
          ring_rst_n = 1'b1;
        end
      join
      pulses_done++;
    end
  endtask

  // the ring pulse starts skew_ns after the core pulse, or before it when skew_ns is negative
  task automatic reset_pulse(real core_ns, real ring_ns, real skew_ns = 0.0, bit abort = 1);
    pulse_core_ns = core_ns;
    pulse_ring_ns = ring_ns;
    pulse_skew_ns = skew_ns;
    pulse_abort = abort;
    pulse_requests++;
    ->pulse_request;
    while (pulses_done != pulse_requests) @(core_tick);
  endtask

  task automatic wait_core_up();
    while (!(rst_n === 1'b1 && core_high_edges >= 3)) @(core_tick);
  endtask

  task automatic wait_ring_up();
    while (!(ring_rst_n === 1'b1 && ring_high_edges >= 3 && core_high_at_ring >= 3)) @(ring_tick);
  endtask

  task automatic bring_up();
    repeat (5) @(posedge ring_clk);
    #(pick(1, 30) * 1.0 + 0.37);
    clear_of_edges(0.0);
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    #(pick(1, 30) * 1.0 + 0.21);
    clear_of_edges(0.0);
    rst_n = 1'b1;
    wait_core_up();
    wait_ring_up();
    repeat (3) @(posedge ring_clk);
    wait_xfer_idle();
  endtask

  // the run's end

  task automatic finish_run();
    for (int i = 0; i < 8000 && flights.size() > 0; i++) @(posedge clk);
    repeat (20) @(posedge clk);
    ring_drain();
    repeat (8) @(posedge clk);
    if (value_checks.size() > 0) begin
      foreach (value_checks[i]) check_value_read(value_checks[i]);
      value_checks.delete();
    end
    if (flights.size() > 0 && flights[0].kind == KIND_SEARCH)
      fail($sformatf("frame %0d was claimed for a search but gave no mir_valid", flights[0].tag));
    $display("simulated %0.1f us, %0d core cycles", $realtime / 1000.0, cycle);
    $display("FIGURE loop_cycles %0d", loop_max);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
    // the simulator completes the time step after $finish, so the caller must not resume
    forever @(posedge clk);
  endtask

  `include "chert_ct_tb_tests.svh"

  initial begin : main
    real watchdog_us;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    debug = $test$plusargs("debug");
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.47;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 32'd7);
    void'(next_random());
    ring_phase_ns = 1.3 + (seed * 7.919) - $floor(seed * 7.919 / 37.0) * 37.0;
    for (int i = 0; i < 16; i++) latched[i] = 0;
    for (int i = 0; i < HISTORY; i++) begin
      history_ports[i] = '0;
      history_capture[i] = 2'b11;
      history_active[i] = 2'b11;
      history_frames[i] = '0;
      history_drops[i] = '0;
    end
    for (int i = 0; i < 256; i++) begin
      for (int j = 0; j < 7; j++) packet_out[i][j] = '0;
      answer_status[i] = '0;
      answer_data[i] = '0;
    end
    for (int i = 0; i < 7; i++) packet_bytes[i] = '0;
    for (int i = 0; i < 2304; i++) begin
      reference_offset[i] = (i / 48) * 80 + i % 48;
      reference[i] = 0;
    end
    ring_regs_default();
    holding = default_config();
    offer_push(default_config(), 0, 0);
    offers[0].latest = 0;
    begin
      model_state fresh;
      fresh = new();
      hypotheses.push_back(fresh);
    end
    // both resets fall before the first clock edge, so that they act at once on a random start
    fork
      begin
        #0.5;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
      end
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(ring_phase_ns);
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
      camera_driver();
      ring_agent();
      reset_agent();
    join_none

    watchdog_us = watchdog_for(test_name);
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    $display("test %s seed %0d period %0.3f ns ring phase %0.3f ns", test_name, seed, period_ns, ring_phase_ns);
    run_test(test_name);
    finish_run();
  end

endmodule
