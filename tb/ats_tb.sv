// Self-checking top-level testbench, driven by the cases in tests/cases.
module ats_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // CASE SIZES
  localparam int MAX_UNITS = 1024;
  localparam int MAX_BEATS = MAX_UNITS * 64;
  localparam int MAX_EDGE  = MAX_UNITS * 32;
  localparam int MAX_OPS   = 4096;

  // STREAMS
  localparam int DESC    = 0;
  localparam int RES     = 1;
  localparam int PRED    = 2;
  localparam int TPL     = 3;
  localparam int STREAMS = 4;

  // OPERATION CODES
  localparam logic [7:0] OP_UNITS    = 8'h01;
  localparam logic [7:0] OP_WRITE    = 8'h02;
  localparam logic [7:0] OP_READ     = 8'h03;
  localparam logic [7:0] OP_DRAIN    = 8'h04;
  localparam logic [7:0] OP_RESET    = 8'h05;
  localparam logic [7:0] OP_REGRESET = 8'h06;
  localparam logic [7:0] OP_BIST     = 8'h07;
  localparam logic [7:0] OP_WAIT     = 8'h08;
  localparam logic [7:0] OP_READMASK = 8'h09;
  localparam logic [7:0] OP_SKIP     = 8'h0A;
  localparam logic [7:0] OP_SINK     = 8'h0B;
  localparam logic [7:0] OP_STALL    = 8'h0C;
  localparam logic [7:0] OP_PACE     = 8'h0D;
  localparam logic [7:0] OP_ACKRESET = 8'h0E;
  localparam logic [7:0] OP_RACEREAD = 8'h0F;
  localparam logic [7:0] OP_END      = 8'hFF;

  // REGISTER MAP
  localparam logic [7:0]  ADDR_ID           = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL      = 8'h01;
  localparam logic [7:0]  ADDR_QP           = 8'h02;
  localparam logic [7:0]  ADDR_LAMBDA       = 8'h03;
  localparam logic [7:0]  ADDR_BIST_CONTROL = 8'h08;
  localparam logic [7:0]  ADDR_BIST_STATUS  = 8'h09;
  localparam logic [7:0]  ADDR_BIST_CYCLES  = 8'h0D;
  localparam logic [31:0] ID_VALUE          = 32'h4154_5301;

  // SINK MODES
  localparam int SINK_FULL   = 0;
  localparam int SINK_HALF   = 1;
  localparam int SINK_RANDOM = 2;

  // CHECK MARGINS
  // Each reset reaches the ports through a two-stage synchronizer and the
  // reset registers behind it, so transfers go on for a few edges after
  // rst_n falls. The pipe then stays in reset for a fixed count after the
  // synchronizer, so the ports accept again a fixed number of edges after
  // rst_n rises, whatever the pulse.
  localparam int RESET_TAIL       = 5;          // last clk edge after rst_n falls with a transfer
  localparam int RESET_ENTRY      = 6;          // clk edges after rst_n falls
  localparam int RESET_EXIT       = 21;         // clk edges after rst_n rises
  localparam int RESET_ACCEPT     = 22;         // clk edge of the first take after rst_n rises
  localparam int MAX_PULSES       = 8;
  localparam int PULSE_WIDTHS [4] = '{1, 2, 4, 15};   // clk cycles of the rst_n pulses unless +pulses is given
  localparam int PULSE_BUDGET     = 6000;       // watchdog cycles for one pulse and its rerun
  localparam int RESET_READ_HOLD  = 100;        // clk cycles of a RESET with a read inside
  localparam int REG_ENTRY        = 5;          // reg_clk edges after a reset falls
  localparam int REG_RECOVERY     = 12;         // reg_clk edges after a reset rises
  localparam int REG_RESET_HOLD   = 8;          // reg_clk cycles of reg_rst_n low
  localparam int REG_TIMEOUT      = 400;        // reg_clk cycles for one handshake phase
  // March C- takes ten operations on each of the 352 words of the three depth
  // groups, one a cycle. The settle intervals, read latency and group changes
  // add the rest.
  localparam int BIST_MIN_CYCLES  = 3520;
  localparam int BIST_MAX_CYCLES  = 3600;
  localparam int BIST_TIMEOUT     = 80000;      // clk cycles from start to done
  localparam int BIST_START_POLLS = 20;
  localparam int BIST_RACE_POLLS  = 2;          // reads that show a racing start refused
  localparam int BIST_LOOK_LIMIT  = 2000;       // clk cycles from a racing start to its readies falling
  localparam int STALL_INPUTS     = 2;
  localparam int STALL_UNITS      = 4;          // two level banks and two input contexts
  localparam int ERROR_LINGER     = 200;        // clk cycles of further checks after an error
  localparam int END_QUIET        = 200;        // clk cycles without a stray beat at the end
  localparam int READY_LEAD       = 4;          // clk edges from a descriptor's take to its unit's readies
  localparam int BIST_READY_TAIL  = 40;         // clk cycles after a BIST operation until the readies rise

  // CLOCKS
  localparam realtime REG_HALF_NS = 2.5;

  real     period_ns   = 0.709;
  real     clk_high_ns = 0.354;
  logic    clk         = 1'b0;
  logic    reg_clk     = 1'b0;
  realtime clk_rise_ns = 0.0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    end
    forever begin
      #(period_ns - clk_high_ns);
      clk = 1'b1;
      clk_rise_ns = $realtime;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  // The register clock starts at an odd offset so that its edges drift across clk.
  initial begin
    #1.237;
    forever begin
      reg_clk = 1'b1;
      #(REG_HALF_NS);
      reg_clk = 1'b0;
      #(REG_HALF_NS);
    end
  end

  // DESIGN UNDER TEST
  logic        rst_n     = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        ec_ready  = 1'b0;
  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [7:0]  reg_addr  = '0;
  logic [31:0] reg_wdata = '0;

  logic [STREAMS-1:0] source_valid = '0;
  logic [43:0]        source_data [STREAMS] = '{default: '0};
  wire  [STREAMS-1:0] source_ready;

  wire        ec_valid;
  wire [63:0] ec_levels;
  wire [15:0] ec_side;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire [31:0] scan_out;

  ats_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ip_desc_valid (source_valid[DESC]),
    .ip_desc_ready (source_ready[DESC]),
    .ip_desc_data  (source_data[DESC][15:0]),
    .ip_res_valid  (source_valid[RES]),
    .ip_res_ready  (source_ready[RES]),
    .ip_res_data   (source_data[RES][43:0]),
    .ip_pred_valid (source_valid[PRED]),
    .ip_pred_ready (source_ready[PRED]),
    .ip_pred_data  (source_data[PRED][39:0]),
    .ip_tpl_valid  (source_valid[TPL]),
    .ip_tpl_ready  (source_ready[TPL]),
    .ip_tpl_data   (source_data[TPL][39:0]),
    .ec_valid      (ec_valid),
    .ec_ready      (ec_ready),
    .ec_levels     (ec_levels),
    .ec_side       (ec_side),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (32'd0),
    .scan_out      (scan_out)
  );

  // CASE FILES
  // The bit above each word marks a line that the file did not fill.
  logic [16:0] desc_mem [MAX_UNITS];
  logic [44:0] res_mem  [MAX_BEATS];
  logic [40:0] pred_mem [MAX_EDGE];
  logic [40:0] tpl_mem  [MAX_EDGE];
  logic [80:0] ec_mem   [MAX_BEATS];
  logic [64:0] ops_mem  [MAX_OPS];

  string test_name  = "";
  int    gaps       = 0;
  int    seed       = 1;
  int    unit_count = 0;

  logic unit_large [MAX_UNITS];                 // 16x16
  int   beat_base  [MAX_UNITS];                 // first residual and output beat
  int   pred_base  [MAX_UNITS];
  int   tpl_base   [MAX_UNITS];

  // RUN STATE
  int unsigned cycle         = 0;
  int unsigned watchdog      = 200000;
  int          released      = 0;
  int          skip_to       = 0;
  int          restart_unit  = 0;
  int          sink_mode     = SINK_FULL;
  logic        stall         = 1'b0;
  int          error_count   = 0;
  int unsigned first_error   = 0;
  string       current_op    = "power-on reset";
  int unsigned beats_checked = 0;
  int unsigned reads_checked = 0;
  logic        bist_op       = 1'b0;          // a BIST start may hold the readies low
  int unsigned bist_op_end   = 0;
  int          release_start = 0;             // first unit of the last UNITS
  logic        reset_state   = 1'b1;          // no operation but reads and waits since the last reset
  logic        release_reset = 1'b0;          // the last UNITS came in reset_state
  int          pulse_width   [MAX_PULSES];
  int          pulse_count   = 0;
  logic        pulses_done   = 1'b0;
  logic        input_since_reset = 1'b0;      // a unit has sent all its input since rst_n was low

  // SOURCE STATE
  int          source_unit   [STREAMS] = '{default: 0};
  int          source_beat   [STREAMS] = '{default: 0};
  int          source_gap    [STREAMS] = '{default: 0};
  logic [31:0] source_random [STREAMS] = '{default: 32'd1};
  logic        source_reset  = 1'b0;

  // PEER RESET
  // The sources and the sink restart at the edge at which rst_n is first
  // seen low and count every transfer up to RESET_TAIL edges after it as
  // part of the traffic before the reset, which only matters for a pulse
  // shorter than that.
  logic                  rst_n_seen = 1'b0;
  logic [RESET_TAIL-2:0] fall_edges = '0;
  wire                   peer_reset = !rst_n || fall_edges != '0;

  always @(posedge clk) begin
    rst_n_seen <= rst_n;
    fall_edges <= {fall_edges[RESET_TAIL-3:0], rst_n_seen && !rst_n};
  end

  logic        desc_taken    [MAX_UNITS];
  int unsigned desc_time     [MAX_UNITS];
  int          input_streams [MAX_UNITS];     // streams that have sent the whole unit
  int unsigned input_time    [MAX_UNITS];     // cycle in which the last of them finished

  // REQUESTER STATE
  int unsigned request_ready_cycles = 0;        // ready_cycles when reg_req last rose
  int unsigned ack_ready_cycles     = 0;        // ready_cycles when reg_ack was last seen
  realtime     ack_seen_ns          = 0.0;
  logic [31:0] requester_random     = 32'd1;

  // SINK STATE
  int          sink_unit       = 0;
  int          sink_beat       = 0;
  logic        sink_holding    = 1'b0;
  logic [79:0] sink_held       = '0;
  logic        sink_toggle     = 1'b0;
  logic [31:0] sink_random     = 32'd1;
  int unsigned first_beat_time [MAX_UNITS];

  // ERRORS
  task automatic report(input string message);
    error_count++;
    if (error_count == 1) begin
      first_error = cycle;
    end
    if (error_count <= 8) begin
      $display("ERROR at clk cycle %0d (%s): %s", cycle, current_op, message);
    end
  endtask

  task automatic finish_fail(input string message);
    $display("ERROR at clk cycle %0d (%s): %s", cycle, current_op, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  // STREAM GEOMETRY
  function automatic int beats_of(input int stream, input logic sixteen);
    case (stream)
      DESC:    return 1;
      RES:     return sixteen ? 64 : 16;
      PRED:    return sixteen ? 28 : 12;
      default: return sixteen ? 32 : 16;
    endcase
  endfunction

  function automatic logic [43:0] beat_of(input int stream, input int unit, input int beat);
    case (stream)
      DESC:    return {28'd0, desc_mem[unit][15:0]};
      RES:     return res_mem[beat_base[unit] + beat][43:0];
      PRED:    return {4'd0, pred_mem[pred_base[unit] + beat][39:0]};
      default: return {4'd0, tpl_mem[tpl_base[unit] + beat][39:0]};
    endcase
  endfunction

  function automatic string stream_name(input int stream);
    case (stream)
      DESC:    return "descriptor";
      RES:     return "residual";
      PRED:    return "prediction";
      default: return "template";
    endcase
  endfunction

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // LOADING
  function automatic int lines_of(input int which, input int depth);
    for (int i = 0; i < depth; i++) begin
      case (which)
        0:       if (desc_mem[i][16]) return i;
        1:       if (res_mem[i][44]) return i;
        2:       if (pred_mem[i][40]) return i;
        3:       if (tpl_mem[i][40]) return i;
        4:       if (ec_mem[i][80]) return i;
        default: if (ops_mem[i][64]) return i;
      endcase
    end
    return depth;
  endfunction

  task automatic check_lines(input string name, input int which, input int depth, input int needed);
    int found;
    found = lines_of(which, depth);
    if (found != needed) begin
      finish_fail($sformatf("%s holds %0d lines, the descriptors need %0d", name, found, needed));
    end
  endtask

  task automatic parse_pulses(input string list);
    int  value;
    byte character;

    value = 0;
    for (int i = 0; i <= list.len(); i++) begin
      character = (i < list.len()) ? list.getc(i) : ",";
      if (character == ",") begin
        if (value == 0 || pulse_count == MAX_PULSES) begin
          finish_fail($sformatf("+pulses takes up to %0d widths of 1 cycle or more, got %s", MAX_PULSES, list));
        end
        pulse_width[pulse_count] = value;
        pulse_count++;
        value = 0;
      end else if (character >= "0" && character <= "9") begin
        value = value * 10 + int'(character - "0");
      end else begin
        finish_fail({"+pulses takes widths in clk cycles with commas between them, got ", list});
      end
    end
  endtask

  task automatic load_case();
    string folder;
    string pulse_list;
    int    beats;
    int    pred_beats;
    int    tpl_beats;

    if (!$value$plusargs("test=%s", test_name)) begin
      finish_fail("no +test=NAME given");
    end
    void'($value$plusargs("gaps=%d", gaps));
    void'($value$plusargs("seed=%d", seed));
    if ($test$plusargs("ec=half")) begin
      sink_mode = SINK_HALF;
    end
    if ($test$plusargs("ec=random")) begin
      sink_mode = SINK_RANDOM;
    end
    if ($value$plusargs("pulses=%s", pulse_list)) begin
      parse_pulses(pulse_list);
    end else begin
      foreach (PULSE_WIDTHS[i]) begin
        pulse_width[i] = PULSE_WIDTHS[i];
      end
      pulse_count = $size(PULSE_WIDTHS);
    end

    for (int i = 0; i < MAX_UNITS; i++) begin
      desc_mem[i] = {1'b1, 16'd0};
    end
    for (int i = 0; i < MAX_BEATS; i++) begin
      res_mem[i] = {1'b1, 44'd0};
      ec_mem[i] = {1'b1, 80'd0};
    end
    for (int i = 0; i < MAX_EDGE; i++) begin
      pred_mem[i] = {1'b1, 40'd0};
      tpl_mem[i] = {1'b1, 40'd0};
    end
    for (int i = 0; i < MAX_OPS; i++) begin
      ops_mem[i] = {1'b1, 64'd0};
    end

    folder = {"tests/cases/", test_name, "/"};
    $readmemh({folder, "desc.mem"}, desc_mem);
    $readmemh({folder, "res.mem"}, res_mem);
    $readmemh({folder, "pred.mem"}, pred_mem);
    $readmemh({folder, "tpl.mem"}, tpl_mem);
    $readmemh({folder, "ec.mem"}, ec_mem);
    $readmemh({folder, "ops.mem"}, ops_mem);

    // Unit offsets
    unit_count = lines_of(0, MAX_UNITS);
    if (unit_count == 0) begin
      finish_fail({folder, "desc.mem holds no descriptor"});
    end
    beats = 0;
    pred_beats = 0;
    tpl_beats = 0;
    for (int unit = 0; unit < unit_count; unit++) begin
      unit_large[unit] = desc_mem[unit][0];
      beat_base[unit] = beats;
      pred_base[unit] = pred_beats;
      tpl_base[unit] = tpl_beats;
      beats += beats_of(RES, unit_large[unit]);
      pred_beats += beats_of(PRED, unit_large[unit]);
      tpl_beats += beats_of(TPL, unit_large[unit]);
    end
    check_lines("res.mem", 1, MAX_BEATS, beats);
    check_lines("pred.mem", 2, MAX_EDGE, pred_beats);
    check_lines("tpl.mem", 3, MAX_EDGE, tpl_beats);
    check_lines("ec.mem", 4, MAX_BEATS, beats);

    // Run state of every unit
    for (int unit = 0; unit < MAX_UNITS; unit++) begin
      desc_taken[unit] = 1'b0;
      desc_time[unit] = 0;
      input_streams[unit] = 0;
      input_time[unit] = 0;
      first_beat_time[unit] = 0;
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      source_random[stream] = next_random(32'(seed) * 32'h9E37_79B9 + 32'(stream) * 32'h0001_0F01 + 32'h1234_5679);
    end
    sink_random = next_random(32'(seed) * 32'h85EB_CA6B + 32'h2545_F491);
    requester_random = next_random(32'(seed) * 32'hC2B2_AE35 + 32'h27D4_EB2F);

    $display("case %s: %0d units, gaps %0d, seed %0d", test_name, unit_count, gaps, seed);
  endtask

  task automatic plan_watchdog();
    longint      bound;
    logic [63:0] op;

    bound = 30000 + 2000 * longint'(unit_count) + longint'(PULSE_BUDGET) * longint'(pulse_count);
    for (int pc = 0; pc < MAX_OPS; pc++) begin
      op = ops_mem[pc][63:0];
      if (ops_mem[pc][64]) begin
        finish_fail("ops.mem ends with no END");
      end
      case (op[63:56])
        OP_WAIT, OP_STALL:       bound += longint'(op[31:0]);
        OP_RESET:                bound += longint'(op[47:32]) + longint'(op[31:16]) + 100;
        OP_BIST:                 bound += longint'(BIST_TIMEOUT);
        OP_REGRESET:             bound += 500;
        OP_ACKRESET:             bound += longint'(op[55:48]) + 3000;
        OP_WRITE, OP_READ, OP_READMASK, OP_RACEREAD: bound += 100;
        default: ;
      endcase
      if (op[63:56] == OP_END) begin
        break;
      end
    end
    watchdog = (bound > longint'(32'h7FFF_FFFF)) ? 32'h7FFF_FFFF : 32'(bound);
  endtask

  // SOURCES
  // A gap is drawn after every taken beat, with a rare long wait among short ones.
  function automatic int draw_gap(input int stream);
    logic [31:0] value;
    if (gaps == 0) begin
      return 0;
    end
    value = next_random(source_random[stream]);
    source_random[stream] = value;
    if (value[13:7] == 7'd0) begin
      return 32 + int'(value[21:15]);
    end
    if (value[1:0] == 2'd0) begin
      return 1 + int'(value[4:2]);
    end
    return 0;
  endfunction

  task automatic source_taken(input int stream, input int unit, input int beat);
    if (stream == DESC) begin
      desc_taken[unit] = 1'b1;
      desc_time[unit] = cycle;
    end else if (!desc_taken[unit]) begin
      report($sformatf("%s beat %0d of unit %0d taken before its descriptor", stream_name(stream), beat, unit));
    end
    if (beat == beats_of(stream, unit_large[unit]) - 1) begin
      input_streams[unit]++;
      if (input_streams[unit] == STREAMS) begin
        input_time[unit] = cycle;
        input_since_reset = 1'b1;
      end
    end
  endtask

  // The descriptor stream is handled first, so a beat taken with its descriptor is allowed.
  always @(posedge clk) begin
    if (peer_reset && !source_reset) begin
      for (int unit = restart_unit; unit < MAX_UNITS; unit++) begin
        desc_taken[unit] = 1'b0;
        input_streams[unit] = 0;
      end
    end
    source_reset = peer_reset;

    for (int stream = 0; stream < STREAMS; stream++) begin
      // A sample stream has room for every unit whose descriptor is in, as
      // only the two units in the input buffers are ever taken.
      if (!peer_reset && stream != DESC && !source_ready[stream] && !bist_op && cycle > bist_op_end + BIST_READY_TAIL
          && source_unit[stream] < unit_count && desc_taken[source_unit[stream]]
          && cycle - desc_time[source_unit[stream]] >= READY_LEAD) begin
        report($sformatf("%s ready low for unit %0d, whose descriptor was taken %0d cycles before",
                         stream_name(stream), source_unit[stream], cycle - desc_time[source_unit[stream]]));
      end

      if (peer_reset) begin
        source_valid[stream] <= 1'b0;
        source_unit[stream] = restart_unit;
        source_beat[stream] = 0;
        source_gap[stream] = 0;
      end else if (!(source_valid[stream] && !source_ready[stream])) begin
        if (source_valid[stream]) begin
          source_taken(stream, source_unit[stream], source_beat[stream]);
          source_beat[stream]++;
          if (source_beat[stream] == beats_of(stream, unit_large[source_unit[stream]])) begin
            source_unit[stream]++;
            source_beat[stream] = 0;
          end
          source_gap[stream] = draw_gap(stream);
        end

        if (source_beat[stream] == 0 && source_unit[stream] < skip_to) begin
          source_unit[stream] = skip_to;
        end

        if (source_gap[stream] > 0) begin
          source_gap[stream]--;
          source_valid[stream] <= 1'b0;
        end else if (source_unit[stream] < released) begin
          source_valid[stream] <= 1'b1;
          source_data[stream] <= beat_of(stream, source_unit[stream], source_beat[stream]);
        end else begin
          source_valid[stream] <= 1'b0;
        end
      end
    end
  end

  // SINK
  task automatic sink_take();
    logic [79:0] expected;
    int          base;

    if (sink_unit >= released || sink_unit >= unit_count) begin
      report($sformatf("output beat beyond the expected list: side %04h levels %016h", ec_side, ec_levels));
      return;
    end
    base = beat_base[sink_unit];
    expected = ec_mem[base + sink_beat][79:0];
    if ({ec_side, ec_levels} != expected) begin
      report($sformatf("unit %0d beat %0d: expected side %04h levels %016h, got side %04h levels %016h",
                       sink_unit, sink_beat, expected[79:64], expected[63:0], ec_side, ec_levels));
    end
    beats_checked++;
    if (sink_beat == 0) begin
      first_beat_time[sink_unit] = cycle;
    end
    sink_beat++;
    if (sink_beat == beats_of(RES, unit_large[sink_unit])) begin
      sink_unit++;
      sink_beat = 0;
    end
  endtask

  always @(posedge clk) begin
    if (peer_reset) begin
      sink_unit = restart_unit;
      sink_beat = 0;
      sink_holding = 1'b0;
      input_since_reset = 1'b0;
    end else begin
      if (sink_holding && (!ec_valid || {ec_side, ec_levels} != sink_held)) begin
        report($sformatf("an output beat changed before it was taken: side %04h levels %016h, then valid %0b side %04h levels %016h",
                         sink_held[79:64], sink_held[63:0], ec_valid, ec_side, ec_levels));
      end
      sink_holding = ec_valid && !ec_ready;
      sink_held = {ec_side, ec_levels};

      if (sink_beat == 0 && sink_unit < skip_to) begin
        sink_unit = skip_to;
      end
      // No unit has reached the pipe in full since the reset, so a beat can
      // only belong to a unit that the reset dropped.
      if (ec_valid && !input_since_reset) begin
        report($sformatf("ec_valid with no unit sent in full since the reset: side %04h levels %016h", ec_side, ec_levels));
      end
      if (ec_valid && ec_ready) begin
        sink_take();
      end
    end

    // ec_ready for the next cycle
    sink_toggle = !sink_toggle;
    sink_random = next_random(sink_random);
    if (stall) begin
      ec_ready <= 1'b0;
    end else if (sink_mode == SINK_HALF) begin
      ec_ready <= sink_toggle;
    end else if (sink_mode == SINK_RANDOM) begin
      ec_ready <= sink_random[9];
    end else begin
      ec_ready <= 1'b1;
    end
  end

  // PIPE RESET AND WATCHDOG
  int          pipe_reset_age = 0;              // clk edges seen with rst_n low
  int          pipe_run_age   = 0;              // clk edges seen with rst_n high
  int          pipe_reset_len = 0;              // clk edges of the last rst_n low
  logic        pipe_held      = 1'b1;           // rst_n low or the pipe still in reset after it
  int unsigned ready_cycles   = 0;              // clk cycles with any ip ready high

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      pipe_reset_age++;
      pipe_reset_len = pipe_reset_age;
      pipe_run_age = 0;
    end else begin
      pipe_run_age++;
      pipe_reset_age = 0;
    end
    pipe_held = !rst_n || pipe_run_age <= RESET_EXIT;
    if (source_ready != '0) begin
      ready_cycles++;
    end

    // Every pulse, however short, holds the pipe in reset to the exit margin.
    if ((!rst_n && pipe_reset_age >= RESET_ENTRY) ||
        (rst_n && pipe_run_age <= RESET_EXIT && pipe_reset_len + pipe_run_age >= RESET_ENTRY)) begin
      if (source_ready != '0) begin
        report($sformatf("ip ready high while the pipe is in reset (tpl, pred, res, desc: %b)", source_ready));
      end
      if (ec_valid) begin
        report("ec_valid high while the pipe is in reset");
      end
    end

    if (error_count > 0 && cycle >= first_error + ERROR_LINGER) begin
      $display("BENCH FAIL");
      $finish;
    end
    if (cycle >= watchdog) begin
      $display("released %0d units; sources at units %0d %0d %0d %0d; sink at unit %0d beat %0d",
               released, source_unit[DESC], source_unit[RES], source_unit[PRED], source_unit[TPL], sink_unit, sink_beat);
      finish_fail($sformatf("watchdog: no END after %0d clk cycles", watchdog));
    end
  end

  // SCAN OUTPUTS
  // Every scan output leaves through a lockup latch that is open while clk
  // is low, so none may change while clk is high.
  always @(scan_out) begin
    if (clk) begin
      report($sformatf("scan_out changed to %08h while clk was high", scan_out));
    end
  end

  // REGISTER PORT CHECKS
  int          reg_reset_age  = 0;              // reg_clk edges seen with reg_rst_n low
  int          pipe_reset_reg = 0;              // reg_clk edges seen with rst_n low
  int          reg_calm       = 0;              // reg_clk edges since either reset was on
  logic        ack_before     = 1'b0;
  logic        req_before     = 1'b0;
  logic        we_before      = 1'b0;
  logic [31:0] rdata_before   = '0;

  always @(posedge reg_clk) begin
    reg_reset_age = reg_rst_n ? 0 : reg_reset_age + 1;
    pipe_reset_reg = rst_n ? 0 : pipe_reset_reg + 1;
    reg_calm = (reg_rst_n && !pipe_held) ? reg_calm + 1 : 0;

    if (reg_reset_age >= REG_ENTRY && reg_ack) begin
      report("reg_ack high while reg_rst_n is low");
    end
    if (pipe_reset_reg >= REG_ENTRY && reg_ack) begin
      report("reg_ack high while rst_n is low");
    end
    if (reg_calm > REG_RECOVERY) begin
      if (reg_ack && !ack_before && !req_before) begin
        report("reg_ack rose with no request");
      end
      if (!reg_ack && ack_before && req_before) begin
        report("reg_ack fell while reg_req was high");
      end
      if (reg_ack && ack_before && req_before && !we_before && reg_rdata != rdata_before) begin
        report($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high", rdata_before, reg_rdata));
      end
    end
    ack_before = reg_ack;
    req_before = reg_req;
    we_before = reg_we;
    rdata_before = reg_rdata;
  end

  // REGISTER PORT DRIVER
  // A fresh access starts at once without looking at reg_ack, as a requester
  // does when a reset ends, so the block sees it in the first reg_clk cycle.
  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            input logic fresh, output logic [31:0] value);
    int waited;

    if (!fresh) begin
      @(negedge reg_clk);
    end
    waited = 0;
    while (!fresh && reg_ack) begin
      @(negedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT) begin
        finish_fail($sformatf("reg_ack stayed high before an access to 0x%02h", address));
      end
    end
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    request_ready_cycles = ready_cycles;

    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT) begin
        finish_fail($sformatf("no reg_ack for the %s of 0x%02h", write ? "write" : "read", address));
      end
    end while (!reg_ack);
    value = reg_rdata;
    ack_ready_cycles = ready_cycles;
    ack_seen_ns = $realtime;

    // The requester sometimes keeps reg_req up a little after reg_ack.
    requester_random = next_random(requester_random);
    if (requester_random[3:2] == 2'd0) begin
      repeat (int'(requester_random[1:0]) + 1) @(negedge reg_clk);
    end
    reg_req = 1'b0;

    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT) begin
        finish_fail($sformatf("reg_ack stayed high after the access to 0x%02h", address));
      end
    end while (reg_ack);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, 1'b0, ignored);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    reg_access(1'b0, address, 32'd0, 1'b0, value);
  endtask

  task automatic reg_check(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    reg_read(address, value);
    reads_checked++;
    if ((value & mask) != (expected & mask)) begin
      report($sformatf("read of 0x%02h: expected %08h under mask %08h, got %08h", address, expected, mask, value));
    end
  endtask

  // QP and LAMBDA apply from the next descriptor, so every released descriptor
  // is taken before such a write and no other is offered until it completes.
  task automatic settle_descriptors(input logic [7:0] address);
    if (address == ADDR_QP || address == ADDR_LAMBDA) begin
      while (source_unit[DESC] < released) begin
        @(negedge clk);
      end
    end
  endtask

  // MEASUREMENT
  int   segment_start    = 0;                   // first unit since the last DRAIN
  logic segment_clean    = 1'b1;                // one release, no gap, stall, reset or slow sink
  logic segment_released = 1'b0;
  real  pace_reference = 0.0;

  task automatic close_segment();
    int    last;
    logic  same_size;
    real   interval;
    string figure;

    last = sink_unit - 1;
    if (segment_clean && last > segment_start) begin
      same_size = 1'b1;
      for (int unit = segment_start; unit <= last; unit++) begin
        same_size &= unit_large[unit] == unit_large[segment_start];
      end
      interval = real'(first_beat_time[last] - first_beat_time[segment_start]) / real'(last - segment_start);
      $display("units %0d to %0d: first output beats %.1f cycles apart", segment_start, last, interval);
      if (same_size) begin
        figure = unit_large[last] ? "dep16_cycles" : "dep8_cycles";
        $display("FIGURE %s %.1f", figure, interval);
      end
    end
    segment_start = sink_unit;
    segment_clean = gaps == 0 && sink_mode == SINK_FULL;
    segment_released = 1'b0;
  endtask

  // OPERATIONS
  task automatic op_drain();
    if (pulse_count > 0 && !pulses_done && release_reset && released == unit_count && release_start < released) begin
      op_pulses();
      pulses_done = 1'b1;
    end
    while (sink_unit < released) begin
      @(negedge clk);
    end
    close_segment();
  endtask

  // The ID read goes either into the first reg_clk cycle after rst_n rises
  // or, with during set, into the reset itself, where it must wait.
  task automatic op_reset(input int delay, input int held, input int restart, input logic during);
    logic [31:0] value;
    realtime     rise_ns;

    repeat (delay) @(negedge clk);
    restart_unit = restart;
    rst_n = 1'b0;
    segment_clean = 1'b0;

    if (!during) begin
      repeat (held) @(negedge clk);
      rst_n = 1'b1;
      reg_access(1'b0, ADDR_ID, 32'd0, 1'b1, value);
      if (value != ID_VALUE) begin
        report($sformatf("read of ID in the first reg_clk cycle after rst_n: got %08h", value));
      end
      return;
    end

    if (held < RESET_READ_HOLD) begin
      finish_fail($sformatf("a RESET with a read inside holds rst_n for %0d cycles, under %0d", held, RESET_READ_HOLD));
    end
    rise_ns = 0.0;
    fork
      begin
        repeat (held) @(negedge clk);
        rst_n = 1'b1;
        rise_ns = $realtime;
      end
      begin
        repeat (RESET_ENTRY) @(negedge clk);
        reg_access(1'b0, ADDR_ID, 32'd0, 1'b0, value);
      end
    join
    if (value != ID_VALUE) begin
      report($sformatf("read of ID raised while rst_n was low: got %08h", value));
    end
    if (ack_seen_ns < rise_ns) begin
      report("a read raised while rst_n was low was acknowledged before rst_n rose");
    end
  endtask

  // Pulses of rst_n while the last release leaves, in a case whose last
  // release starts from the reset state, each at a later beat of its first
  // unit. Each pulse drops the release's units, and the sources offer them
  // again at once, so the model's beats still hold. The descriptor must be
  // taken at the first edge at which the ports accept, and an ID read is
  // raised in the clk cycle of that take.
  int pulse_take_edge [STREAMS];                // clk edge after rst_n rises of each stream's first take

  task automatic op_pulses();
    int          seen;
    int          edges;
    int          ready_edge;
    logic [31:0] value;

    for (int pulse = 0; pulse < pulse_count; pulse++) begin
      current_op = $sformatf("rst_n pulse of %0d cycles", pulse_width[pulse]);
      seen = beats_checked;
      while (beats_checked - seen < 2 + (4 * pulse) % 14) begin
        @(negedge clk);
        if (sink_unit >= released) begin
          finish_fail("the last release left before its rst_n pulses");
        end
      end
      restart_unit = release_start;
      rst_n = 1'b0;
      segment_clean = 1'b0;
      repeat (pulse_width[pulse]) @(negedge clk);
      rst_n = 1'b1;

      // Edges are counted from rst_n rising. A ready seen before the reset
      // has reached the ports is still the one from before it.
      edges = 0;
      ready_edge = 0;
      pulse_take_edge = '{default: 0};
      fork
        begin
          while (pulse_take_edge[DESC] * pulse_take_edge[RES] * pulse_take_edge[PRED] * pulse_take_edge[TPL] == 0
                 && edges < RESET_ACCEPT + 100) begin
            @(posedge clk);
            edges++;
            if (ready_edge == 0 && source_ready != '0 && edges + pulse_width[pulse] > RESET_TAIL) begin
              ready_edge = edges;
            end
            for (int stream = 0; stream < STREAMS; stream++) begin
              if (pulse_take_edge[stream] == 0 && source_valid[stream] && source_ready[stream]) begin
                pulse_take_edge[stream] = edges;
              end
            end
          end
        end
        begin
          wait (pulse_take_edge[DESC] != 0 || edges >= RESET_ACCEPT + 100);
          @(negedge clk);
          reg_access(1'b0, ADDR_ID, 32'd0, 1'b1, value);
        end
      join
      $display("rst_n pulse of %0d cycles at output beat %0d: first ready at edge %0d, first takes at %0d %0d %0d %0d",
               pulse_width[pulse], beats_checked - seen, ready_edge,
               pulse_take_edge[DESC], pulse_take_edge[RES], pulse_take_edge[PRED], pulse_take_edge[TPL]);
      if (pulse_take_edge[DESC] != RESET_ACCEPT || ready_edge != RESET_ACCEPT) begin
        report($sformatf("after a pulse of %0d cycles the first ready came at edge %0d and the descriptor was taken at %0d, not at %0d",
                         pulse_width[pulse], ready_edge, pulse_take_edge[DESC], RESET_ACCEPT));
      end
      if (value != ID_VALUE) begin
        report($sformatf("read of ID raised with the first take after a pulse: got %08h", value));
      end
    end
  endtask

  // reg_rst_n falls the given number of reg_clk cycles after reg_req rises,
  // and the requester drops reg_req a cycle later, as it restarts with the reset.
  task automatic op_regreset(input logic [7:0] address, input int at, input logic [31:0] data);
    logic [31:0] old_value;
    logic [31:0] read_back;

    settle_descriptors(address);
    reg_read(address, old_value);

    @(negedge reg_clk);
    reg_we = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    for (int edge_index = 0; edge_index < at; edge_index++) begin
      @(negedge reg_clk);
      if (reg_ack) begin
        reg_req = 1'b0;
      end
    end
    reg_rst_n = 1'b0;
    @(negedge reg_clk);
    reg_req = 1'b0;
    repeat (REG_RESET_HOLD - 1) @(negedge reg_clk);
    reg_rst_n = 1'b1;

    reg_access(1'b0, address, 32'd0, 1'b1, read_back);
    if (read_back != old_value && read_back != data) begin
      report($sformatf("0x%02h reads %08h after reg_rst_n at cycle %0d of a write of %08h over %08h",
                       address, read_back, at, data, old_value));
    end
  endtask

  // A racing start releases units a set number of clk cycles after reg_req
  // rises, so that they are offered while the controller looks for idle.
  task automatic op_bist(input logic refuse, input logic either, input logic fail, input int units, input int delay);
    logic [31:0] status_before;
    logic [31:0] status;
    logic [31:0] cycles;
    int unsigned start;
    int unsigned window_start;
    logic        running_seen;
    logic        window_open;
    int          polls;
    int          racing;
    int unsigned request_cycle;
    int unsigned look_cycle;                    // first edge with ip_desc_ready low after the request
    logic        look_seen;

    segment_clean = 1'b0;

    // A refusal needs a unit that is taken and has not begun to leave.
    start = cycle;
    if (refuse && !either) begin
      while (!(source_unit[DESC] > sink_unit + 1 || (source_unit[DESC] > sink_unit && sink_beat == 0))) begin
        @(negedge clk);
        if (cycle - start > 20000) begin
          finish_fail("no unit in flight for a refused BIST start");
        end
      end
    end

    reg_read(ADDR_BIST_STATUS, status_before);
    racing = released;
    if (either) begin
      if (units > unit_count || units <= released) begin
        finish_fail($sformatf("a racing BIST start releases units up to %0d of %0d, from %0d", units, unit_count, released));
      end
      look_cycle = 0;
      fork
        reg_write(ADDR_BIST_CONTROL, 32'd1);
        begin
          @(posedge reg_req);
          request_cycle = cycle;
          repeat (delay) @(negedge clk);
          released = units;
        end
        begin
          @(posedge reg_req);
          do begin
            @(posedge clk);
          end while (source_ready[DESC] && cycle - request_cycle < BIST_LOOK_LIMIT);
          look_cycle = cycle;
          look_seen = !source_ready[DESC];
        end
      join
      if (!look_seen) begin
        report($sformatf("ip_desc_ready still high %0d cycles after a BIST start", BIST_LOOK_LIMIT));
      end
    end else begin
      reg_write(ADDR_BIST_CONTROL, 32'd1);
    end
    start = cycle;

    if (refuse && !either) begin
      polls = 0;
      do begin
        reg_read(ADDR_BIST_STATUS, status);
        if (status[0]) begin
          report("BIST runs although a unit was in flight");
        end
        polls++;
        if (polls > 20) begin
          finish_fail($sformatf("BIST start while busy not refused, BIST_STATUS %08h", status));
        end
      end while (!status[3]);
      if (status[1] != status_before[1]) begin
        report("BIST done changed on a refused start");
      end
      $display("BIST start refused while busy");
      return;
    end

    // Between two reads that both see the run, every ip ready must stay low.
    running_seen = 1'b0;
    window_open = 1'b0;
    window_start = 0;
    polls = 0;
    forever begin
      reg_read(ADDR_BIST_STATUS, status);
      polls++;
      if (!running_seen && polls > BIST_START_POLLS) begin
        finish_fail($sformatf("BIST not running after %0d reads of BIST_STATUS, last %08h", polls, status));
      end
      if (either && !running_seen && !status[0] && status[3] && polls >= BIST_RACE_POLLS) begin
        if (status[1] != status_before[1]) begin
          report("BIST done changed on a refused start");
        end
        if (!desc_taken[racing] || desc_time[racing] >= look_cycle) begin
          report("BIST start refused although no descriptor was taken before the readies fell");
        end
        $display("BIST start with unit %0d released %0d cycles after the request: refused, readies low at %0d",
                 racing, delay, look_cycle - request_cycle);
        return;
      end
      if (!either && status[3] && !status_before[3]) begin
        finish_fail("BIST start refused while idle");
      end
      if (status[0]) begin
        if (window_open && request_ready_cycles != window_start) begin
          report("ip ready high while BIST runs");
        end
        window_open = 1'b1;
        window_start = ack_ready_cycles;
        running_seen = 1'b1;
      end else begin
        window_open = 1'b0;
        if (running_seen && status[1]) begin
          break;
        end
      end
      if (cycle - start > BIST_TIMEOUT) begin
        finish_fail($sformatf("BIST not done after %0d cycles, BIST_STATUS %08h", BIST_TIMEOUT, status));
      end
    end
    if (status[2] && !fail) begin
      report($sformatf("BIST reports a failing macro, BIST_STATUS %08h", status));
    end
    if (!status[2] && fail) begin
      report($sformatf("BIST finds no failing macro, BIST_STATUS %08h", status));
    end
    if (either) begin
      if (desc_taken[racing] && desc_time[racing] < look_cycle) begin
        report("BIST ran although a descriptor was taken before the readies fell");
      end
      $display("BIST start with unit %0d released %0d cycles after the request: run, readies low at %0d",
               racing, delay, look_cycle - request_cycle);
    end

    reg_read(ADDR_BIST_CYCLES, cycles);
    if (cycles < BIST_MIN_CYCLES || cycles > BIST_MAX_CYCLES) begin
      report($sformatf("BIST_CYCLES %0d, not within %0d to %0d", cycles, BIST_MIN_CYCLES, BIST_MAX_CYCLES));
    end
    $display("FIGURE bist_cycles %0d", cycles);
  endtask

  // With first_beat set the wait starts once the next output beat has left.
  task automatic op_wait(input int cycles, input logic first_beat);
    int unsigned seen;

    seen = beats_checked;
    while (first_beat && beats_checked == seen) begin
      @(negedge clk);
    end
    repeat (cycles) @(negedge clk);
  endtask

  // rst_n falls while reg_ack of a write is high, and reg_req stays high
  // through the reset until reg_ack returns, so a block that forgets the
  // completed access performs it again.
  task automatic op_ackreset(input logic [7:0] address, input logic [31:0] data, input int held);
    int waited;

    @(negedge reg_clk);
    waited = 0;
    while (reg_ack) begin
      @(negedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT) begin
        finish_fail($sformatf("reg_ack stayed high before an access to 0x%02h", address));
      end
    end
    reg_we = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT) begin
        finish_fail($sformatf("no reg_ack for the write of 0x%02h", address));
      end
    end while (!reg_ack);

    @(negedge clk);
    restart_unit = released;
    rst_n = 1'b0;
    segment_clean = 1'b0;
    repeat (held) @(negedge clk);
    rst_n = 1'b1;

    repeat (REG_RECOVERY) @(negedge reg_clk);
    waited = 0;
    while (!reg_ack) begin
      @(negedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT) begin
        report($sformatf("reg_ack did not return after rst_n with reg_req held for the write of 0x%02h", address));
        break;
      end
    end
    reg_req = 1'b0;

    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT) begin
        finish_fail($sformatf("reg_ack stayed high after the access to 0x%02h", address));
      end
    end while (reg_ack);
  endtask

  // ip_desc_valid of the first released unit rises at a set clk edge around
  // the one at which the block first sees reg_req of a read. Edges are
  // counted from the first clk edge after the reg_clk edge that samples
  // reg_req, so the offset holds whatever the phase of the two clocks.
  task automatic op_raceread(input logic [7:0] address, input int offer_edge, input int units,
                             input logic [31:0] first_value, input logic [31:0] second_value);
    logic [31:0] value;
    realtime     sample_ns;
    realtime     request_ns;
    int          sample_edge;
    int          wait_edges;

    if (units > unit_count || units <= released) begin
      finish_fail($sformatf("RACEREAD releases units up to %0d of %0d, from %0d", units, unit_count, released));
    end
    release_start = released;
    release_reset = reset_state;
    segment_clean &= !segment_released;
    segment_released = 1'b1;

    // The last handshake settles first, so that reg_req rises at the next
    // falling reg_clk edge and is sampled at the rising edge after it.
    repeat (4) @(negedge reg_clk);
    @(posedge reg_clk);
    sample_ns = $realtime + 2.0 * REG_HALF_NS;
    sample_edge = int'($floor((sample_ns - clk_rise_ns) / period_ns)) + 1;
    wait_edges = sample_edge + offer_edge - 1;
    if (wait_edges < 0) begin
      finish_fail($sformatf("RACEREAD offers a descriptor %0d clk edges before it can", -wait_edges));
    end
    fork
      reg_read(address, value);
      begin
        @(posedge reg_req);
        request_ns = $realtime;
      end
      begin
        if (wait_edges > 0) begin
          repeat (wait_edges) @(posedge clk);
          @(negedge clk);
        end
        released = units;
      end
    join
    if (request_ns + REG_HALF_NS < sample_ns - 0.001 || request_ns + REG_HALF_NS > sample_ns + 0.001) begin
      finish_fail("reg_req of RACEREAD did not rise at the falling reg_clk edge before its sampling edge");
    end

    reads_checked++;
    $display("read of 0x%02h with a descriptor offered from clk edge %0d: %08h", address, offer_edge, value);
    if (value != first_value && value != second_value) begin
      report($sformatf("read of 0x%02h with a descriptor offered from clk edge %0d: expected %08h or %08h, got %08h",
                       address, offer_edge, first_value, second_value, value));
    end
  endtask

  task automatic op_stall(input int length);
    int unsigned start;
    int          completed;

    stall = 1'b1;
    segment_clean = 1'b0;
    start = cycle;
    repeat (length) @(negedge clk);
    stall = 1'b0;

    completed = 0;
    for (int unit = 0; unit < unit_count; unit++) begin
      if (input_streams[unit] == STREAMS && input_time[unit] >= start && input_time[unit] < cycle) begin
        completed++;
      end
    end
    $display("stall of %0d cycles: %0d units completed their input, %0d taken and not out",
             length, completed, source_unit[DESC] - sink_unit);
    if (completed > STALL_INPUTS) begin
      report($sformatf("%0d units completed their input during a stall of ec_ready", completed));
    end
    if (source_unit[DESC] - sink_unit > STALL_UNITS) begin
      report($sformatf("%0d units taken and not out at the end of a stall of ec_ready", source_unit[DESC] - sink_unit));
    end
  endtask

  task automatic op_pace(input int first, input int last, input logic compare);
    real interval;

    if (last <= first || last >= unit_count || !desc_taken[first] || !desc_taken[last]) begin
      finish_fail($sformatf("PACE over units %0d to %0d, whose descriptors were not both taken", first, last));
    end
    interval = real'(desc_time[last] - desc_time[first]) / real'(last - first);
    $display("units %0d to %0d: descriptors taken %.1f cycles apart", first, last, interval);
    if (!compare) begin
      pace_reference = interval;
    end else if (interval > pace_reference + 1.0 || interval < pace_reference - 1.0) begin
      report($sformatf("descriptors taken %.1f cycles apart, against %.1f with ec_ready high", interval, pace_reference));
    end
  endtask

  task automatic run_ops();
    logic [63:0] op;
    int          pc;

    pc = 0;
    forever begin
      @(negedge clk);
      op = ops_mem[pc][63:0];
      current_op = $sformatf("op %0d: %016h", pc, op);
      case (op[63:56])
        OP_UNITS: begin
          if (int'(op[31:0]) > unit_count) begin
            finish_fail($sformatf("UNITS %0d beyond the %0d descriptors", op[31:0], unit_count));
          end
          release_start = released;
          release_reset = reset_state;
          released = int'(op[31:0]);
          segment_clean &= !segment_released;
          segment_released = 1'b1;
        end
        OP_WRITE: begin
          settle_descriptors(op[47:40]);
          reg_write(op[47:40], op[31:0]);
          if (op[47:40] == ADDR_CONTROL) begin
            segment_clean = 1'b0;
          end
        end
        OP_READ: begin
          reg_check(op[47:40], op[31:0], 32'hFFFF_FFFF);
        end
        OP_READMASK: begin
          pc++;
          reg_check(op[47:40], op[31:0], ops_mem[pc][31:0]);
        end
        OP_DRAIN: begin
          op_drain();
        end
        OP_RESET: begin
          op_reset(int'(op[47:32]), int'(op[31:16]), int'(op[15:0]), op[48]);
        end
        OP_REGRESET: begin
          op_regreset(op[47:40], int'(op[39:32]), op[31:0]);
        end
        OP_BIST: begin
          bist_op = 1'b1;
          op_bist(op[0], op[1], op[2], int'(op[47:32]), int'(op[15:8]));
          bist_op = 1'b0;
          bist_op_end = cycle;
        end
        OP_ACKRESET: begin
          op_ackreset(op[47:40], op[31:0], int'(op[55:48]));
        end
        OP_WAIT: begin
          op_wait(int'(op[31:0]), op[32]);
        end
        OP_SKIP: begin
          skip_to = int'(op[31:0]);
          segment_clean = 1'b0;
        end
        OP_SINK: begin
          sink_mode = int'(op[1:0]);
          if (op[1:0] != 2'(SINK_FULL)) begin
            segment_clean = 1'b0;
          end
        end
        OP_STALL: begin
          op_stall(int'(op[31:0]));
        end
        OP_PACE: begin
          op_pace(int'(op[47:32]), int'(op[31:16]), op[0]);
        end
        OP_RACEREAD: begin
          op_raceread(op[47:40], int'($signed(op[39:32])), int'(op[15:0]),
                      ops_mem[pc + 1][31:0], ops_mem[pc + 2][31:0]);
          pc += 2;
        end
        OP_END: begin
          op_drain();
          repeat (END_QUIET) @(negedge clk);
          $display("%0d output beats and %0d register reads compared in %0d clk cycles",
                   beats_checked, reads_checked, cycle);
          if (error_count == 0) begin
            $display("BENCH PASS");
            $finish;
          end
          forever @(negedge clk);
        end
        default: begin
          finish_fail($sformatf("unknown operation %016h", op));
        end
      endcase
      if (op[63:56] == OP_RESET || op[63:56] == OP_ACKRESET) begin
        reset_state = 1'b1;
      end else if (op[63:56] != OP_READ && op[63:56] != OP_READMASK && op[63:56] != OP_WAIT) begin
        reset_state = 1'b0;
      end
      pc++;
    end
  endtask

  // MAIN SEQUENCE
  initial begin
    load_case();
    plan_watchdog();
    segment_clean = gaps == 0 && sink_mode == SINK_FULL;

    // Power-on reset of both domains
    repeat (REG_RESET_HOLD) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (50) @(negedge clk);
    rst_n = 1'b1;

    run_ops();
  end

endmodule
