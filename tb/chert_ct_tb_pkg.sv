package chert_ct_tb_pkg;

  localparam int MAX_FRAMES = 16;
  localparam int MAX_SEARCHED = 16;
  localparam int MAX_EXPECT = 128;
  localparam int SCORES = 225;
  localparam int LOOP_LIMIT = 3800;

  // ring operations
  localparam logic [7:0] OP_NOP = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_FETCH = 8'h03;
  localparam logic [7:0] OP_SCORE_READ = 8'h06;

  // status codes
  localparam logic [7:0] ST_OK = 8'h01;
  localparam logic [7:0] ST_BUSY = 8'h02;
  localparam logic [7:0] ST_NOT_READY = 8'h03;
  localparam logic [7:0] ST_NO_RESULT = 8'h04;
  localparam logic [7:0] ST_BAD_ADDRESS = 8'h05;
  localparam logic [7:0] ST_BAD_OP = 8'h06;
  localparam logic [7:0] ST_CORE_RESET = 8'h07;
  localparam logic [7:0] ST_CORE_BUSY = 8'h08;

  // register map
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_K_POS = 8'h01;
  localparam logic [7:0] REG_K_VEL = 8'h02;
  localparam logic [7:0] REG_X_B0 = 8'h03;
  localparam logic [7:0] REG_X_B1 = 8'h04;
  localparam logic [7:0] REG_Y_A1 = 8'h0B;
  localparam logic [7:0] REG_XFER = 8'h0E;
  localparam logic [7:0] REG_APPLY = 8'h0F;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_FRAME_COUNT = 8'h11;
  localparam logic [7:0] REG_DROP_COUNT = 8'h12;
  localparam logic [7:0] REG_MEAS_X = 8'h13;
  localparam logic [7:0] REG_MEAS_Y = 8'h14;
  localparam logic [7:0] REG_PRED = 8'h15;
  localparam logic [7:0] REG_MIN_INDEX = 8'h16;
  localparam logic [7:0] REG_MIN_SCORE = 8'h17;
  localparam logic [7:0] REG_COMMAND = 8'h18;

  localparam logic [15:0] CMD_CAPTURE = 16'h0001;
  localparam logic [15:0] CMD_CLEAR_ERROR = 16'h0002;

  // one configuration set: CTRL, K_POS, K_VEL, X_B0..X_A2, Y_B0..Y_A2
  typedef logic [12:0][15:0] config_t;

  function automatic config_t default_config();
    config_t set = '0;
    set[1] = 16'h2000;
    set[2] = 16'h0800;
    set[3] = 16'h4000;
    set[8] = 16'h4000;
    return set;
  endfunction

  function automatic string status_name(logic [7:0] code);
    case (code)
      ST_OK: return "OK";
      ST_BUSY: return "BUSY";
      ST_NOT_READY: return "NOT_READY";
      ST_NO_RESULT: return "NO_RESULT";
      ST_BAD_ADDRESS: return "BAD_ADDRESS";
      ST_BAD_OP: return "BAD_OP";
      ST_CORE_RESET: return "CORE_RESET";
      ST_CORE_BUSY: return "CORE_BUSY";
      default: return $sformatf("0x%02h", code);
    endcase
  endfunction

  // arithmetic of the specification
  function automatic int sat16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic longint rnd14(longint value);
    return (value + 8192) >>> 14;
  endfunction

  function automatic int signed16(logic [15:0] word);
    return int'($signed(word));
  endfunction

  class model_state;
    int p [2];
    int v [2];
    int pred [2];
    int x1 [2];
    int x2 [2];
    int y1 [2];
    int y2 [2];
    int command [2];
    int set_index;

    // results of the last search
    bit meas_defined;
    int meas [2];
    bit edge_flag [2];
    int min_index;
    int min_score;
    bit scores_defined;
    int scores [SCORES];

    function new();
      for (int axis = 0; axis < 2; axis++) begin
        p[axis] = 0;
        v[axis] = 0;
        pred[axis] = 0;
        x1[axis] = 0;
        x2[axis] = 0;
        y1[axis] = 0;
        y2[axis] = 0;
        command[axis] = 0;
        meas[axis] = 0;
        edge_flag[axis] = 0;
      end
      set_index = 0;
      meas_defined = 0;
      min_index = 0;
      min_score = 0;
      scores_defined = 0;
      for (int i = 0; i < SCORES; i++) scores[i] = 0;
    endfunction

    function model_state copy();
      model_state other = new();
      other.p = p;
      other.v = v;
      other.pred = pred;
      other.x1 = x1;
      other.x2 = x2;
      other.y1 = y1;
      other.y2 = y2;
      other.command = command;
      other.set_index = set_index;
      other.meas_defined = meas_defined;
      other.meas = meas;
      other.edge_flag = edge_flag;
      other.min_index = min_index;
      other.min_score = min_score;
      other.scores_defined = scores_defined;
      other.scores = scores;
      return other;
    endfunction

    // a reference copy restarts the predictor and keeps the controllers
    function void restart_predictor();
      for (int axis = 0; axis < 2; axis++) begin
        p[axis] = 0;
        v[axis] = 0;
        pred[axis] = 0;
      end
    endfunction

    function void filter(config_t set);
      int k_pos;
      int k_vel;
      int prior;
      int error;
      int next;
      int base;
      longint sum;
      k_pos = signed16(set[1]);
      k_vel = signed16(set[2]);
      for (int axis = 0; axis < 2; axis++) begin
        prior = sat16(longint'(p[axis]) + v[axis]);
        error = sat16(longint'(meas[axis]) - prior);
        p[axis] = sat16(longint'(prior) + rnd14(longint'(k_pos) * error));
        v[axis] = sat16(longint'(v[axis]) + rnd14(longint'(k_vel) * error));
        next = sat16(longint'(p[axis]) + v[axis]);
        pred[axis] = (next + 128) >>> 8;
        if (pred[axis] > 9) pred[axis] = 9;
        if (pred[axis] < -9) pred[axis] = -9;

        base = (axis == 0) ? 3 : 8;
        sum = rnd14(longint'(signed16(set[base])) * meas[axis])
            + rnd14(longint'(signed16(set[base + 1])) * x1[axis])
            + rnd14(longint'(signed16(set[base + 2])) * x2[axis])
            + rnd14(longint'(signed16(set[base + 3])) * y1[axis])
            + rnd14(longint'(signed16(set[base + 4])) * y2[axis]);
        command[axis] = sat16(sum);
        x2[axis] = x1[axis];
        x1[axis] = meas[axis];
        y2[axis] = y1[axis];
        y1[axis] = command[axis];
      end
    endfunction

    function bit same_as(model_state other);
      return p == other.p && v == other.v && pred == other.pred && x1 == other.x1 && x2 == other.x2
          && y1 == other.y1 && y2 == other.y2 && command == other.command && set_index == other.set_index
          && meas == other.meas && edge_flag == other.edge_flag && min_index == other.min_index
          && min_score == other.min_score && scores == other.scores
          && meas_defined == other.meas_defined && scores_defined == other.scores_defined;
    endfunction
  endclass

  // a transfer offered to the core, taken somewhere in [earliest, latest] or possibly never
  class config_offer;
    config_t set;
    longint earliest;
    longint latest;
    bit may_skip;
    function new(config_t value, longint at);
      set = value;
      earliest = at;
      latest = 64'h7fff_ffff_ffff;
      may_skip = 0;
    endfunction
  endclass

  // a searched frame in flight, or one that has finished
  class frame_record;
    int tag;
    int kind;
    longint accept;
    longint strobe;
    model_state states [$];
    function new(int frame_tag, int frame_kind, longint at);
      tag = frame_tag;
      kind = frame_kind;
      accept = at;
      strobe = 0;
    endfunction
  endclass

  // a core register or score read whose data waits for its check
  class read_check;
    logic [7:0] op;
    logic [7:0] address;
    logic [23:0] data;
    logic [7:0] status;
    longint issued;
    longint answered;
    function new(logic [7:0] op_code, logic [7:0] addr, logic [23:0] value, logic [7:0] code, longint t0,
                 longint t1);
      op = op_code;
      address = addr;
      data = value;
      status = code;
      issued = t0;
      answered = t1;
    endfunction
  endclass

endpackage
