// Self-checking testbench of one transform lane.
`timescale 1ns / 1ps

module tb_lane
  import ats_pkg::*;
#(
  parameter int N = COEFS_PER_CYCLE
);

  // A packer read passes the input register, the bank's input register, the
  // macro, its read register and the output register.
  localparam int READ_LAT  = 5;
  localparam int MAX_UNITS = 1024;
  localparam int MAX_BEATS = MAX_UNITS * 64;
  localparam int COST_WAIT = 2000;

  // CLOCK AND CYCLE COUNT
  // Inputs change and outputs are sampled at the falling edge. A value set
  // in cycle t is taken by the lane at the rising edge that ends cycle t.
  logic clk = 1'b0;
  int   cycle = 0;

  always #0.3545 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE UNDER TEST
  logic                  rst_n = 1'b0;
  logic                  cand_valid = 1'b0;
  logic [3:0]            cand_pair = '0;
  logic                  cand_size = 1'b0;
  logic [QP_W-1:0]       cand_qp = '0;
  logic                  cand_bank = 1'b0;
  logic                  res_valid = 1'b0;
  logic [RES_DATA_W-1:0] res_data = '0;
  logic                  cost_valid;
  logic [RATE_W-1:0]     cost_rate;
  logic [DIST_W-1:0]     cost_dist;
  logic [LAST_W-1:0]     cost_last;
  logic                  lvl_win = 1'b0;
  logic                  lvl_bank = 1'b0;
  logic                  lvl_rd_en = 1'b0;
  logic                  lvl_rd_bank = 1'b0;
  logic [5:0]            lvl_rd_addr = '0;
  logic                  lvl_valid;
  logic                  lvl_dest;
  logic [LVL_DATA_W-1:0] lvl_data;
  logic                  bist_en = 1'b0;
  logic                  bist_valid = 1'b0;
  logic                  bist_write = 1'b0;
  logic [7:0]            bist_addr = '0;
  logic                  bist_data = 1'b0;
  logic [1:0]            bist_group = '0;
  logic [3:0]            bist_fail;
  logic [31:0]           scan_out;

  ats_lane #(.N(N)) u_lane (
    .clk         (clk),
    .rst_n       (rst_n),
    .cand_valid  (cand_valid),
    .cand_pair   (cand_pair),
    .cand_size   (cand_size),
    .cand_qp     (cand_qp),
    .cand_bank   (cand_bank),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .cost_valid  (cost_valid),
    .cost_rate   (cost_rate),
    .cost_dist   (cost_dist),
    .cost_last   (cost_last),
    .lvl_win     (lvl_win),
    .lvl_bank    (lvl_bank),
    .lvl_rd_en   (lvl_rd_en),
    .lvl_rd_bank (lvl_rd_bank),
    .lvl_rd_addr (lvl_rd_addr),
    .lvl_valid   (lvl_valid),
    .lvl_dest    (lvl_dest),
    .lvl_data    (lvl_data),
    .bist_en     (bist_en),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_group  (bist_group),
    .bist_fail   (bist_fail),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // VECTORS
  logic [23:0] unit_mem [MAX_UNITS];
  logic [43:0] res_mem [MAX_BEATS];
  logic [47:0] cost_mem [MAX_UNITS];
  logic [63:0] level_mem [MAX_BEATS];
  logic [31:0] count_mem [1];
  int          unit_count;
  int          unit_base [MAX_UNITS];
  int          errors = 0;
  bit          checking = 1'b0;                   // outputs are checked from the end of the first reset

  function automatic int beats_of(int unit);
    return unit_mem[unit][4] ? 64 : 16;
  endfunction

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // LEVEL BEAT CHECK
  // Every request enters the cycle in which its beat must appear. Any other
  // beat and any missing beat is an error.
  typedef struct {
    logic        dest;
    logic [63:0] data;
    string       what;
  } beat_t;

  beat_t expect_beat [int];
  int    beats_seen = 0;

  task automatic expect_at(int at, logic dest, logic [63:0] data, string what);
    if (expect_beat.exists(at)) begin
      fail($sformatf("testbench scheduled two beats for cycle %0d", at));
    end
    expect_beat[at] = '{dest: dest, data: data, what: what};
  endtask

  always @(negedge clk) begin
    if (!checking) begin
      // before the first reset
    end else if (expect_beat.exists(cycle)) begin
      if (!lvl_valid) begin
        fail($sformatf("missing level beat (%s)", expect_beat[cycle].what));
      end else if (lvl_dest !== expect_beat[cycle].dest || lvl_data !== expect_beat[cycle].data) begin
        fail($sformatf("level beat (%s): dest %0d data %h, expected dest %0d data %h", expect_beat[cycle].what,
                       lvl_dest, lvl_data, expect_beat[cycle].dest, expect_beat[cycle].data));
      end
      beats_seen++;
      expect_beat.delete(cycle);
    end else if (lvl_valid !== 1'b0) begin
      fail($sformatf("unexpected level beat, dest %0d data %h", lvl_dest, lvl_data));
    end
  end

  // COST CHECK
  int cost_expected = -1;                         // unit whose cost may arrive
  int cost_seen = 0;
  int cand_cycle;
  int latency16 = 0;                              // least cycles from cand_valid to cost_valid
  int latency8 = 0;

  always @(negedge clk) begin
    if (!checking) begin
      // before the first reset
    end else if (cost_valid === 1'b1) begin
      if (cost_expected < 0) begin
        fail("unexpected cost_valid");
      end else begin
        logic [47:0] want;
        want = cost_mem[cost_expected];
        if (cost_rate !== want[13:0] || cost_dist !== want[37:14] || cost_last !== want[45:38]) begin
          fail($sformatf("unit %0d cost: rate %0d dist %0d last %0d, expected rate %0d dist %0d last %0d",
                         cost_expected, cost_rate, cost_dist, cost_last, want[13:0], want[37:14], want[45:38]));
        end
        if (unit_mem[cost_expected][4] && (latency16 == 0 || cycle - cand_cycle < latency16)) begin
          latency16 = cycle - cand_cycle;
        end
        if (!unit_mem[cost_expected][4] && (latency8 == 0 || cycle - cand_cycle < latency8)) begin
          latency8 = cycle - cand_cycle;
        end
        cost_seen++;
        cost_expected = -1;
      end
    end else if (cost_valid !== 1'b0) begin
      fail("cost_valid unknown");
    end
  end

  // PACKER READS
  // While enabled, a background process reads random words of one unit's
  // bank, as the output packer does.
  bit packer_enable = 1'b0;
  int packer_unit = 0;
  int packer_reads = 0;

  always @(negedge clk) begin
    lvl_rd_en <= 1'b0;
    if (packer_enable && $urandom_range(2) == 0) begin
      int word;
      word = $urandom_range(beats_of(packer_unit) - 1);
      lvl_rd_en   <= 1'b1;
      lvl_rd_bank <= unit_mem[packer_unit][11];
      lvl_rd_addr <= 6'(word);
      expect_at(cycle + READ_LAT, 1'b1, level_mem[unit_base[packer_unit] + word],
                $sformatf("packer read of unit %0d word %0d", packer_unit, word));
      packer_reads++;
    end
  end

  task automatic packer_stop();
    packer_enable = 1'b0;
    repeat (READ_LAT + 1) @(negedge clk);
  endtask

  // UNIT
  // Residual beats come one every 4/N cycles, or one a cycle with
  // +beats_every_cycle.
  int beat_spacing = 4 / N;

  task automatic run_unit(int unit);
    logic [23:0] fields;
    int delay;
    fields = unit_mem[unit];
    delay = int'(fields[15:12]);

    cand_valid <= 1'b1;
    cand_pair  <= fields[3:0];
    cand_size  <= fields[4];
    cand_qp    <= fields[10:5];
    cand_bank  <= fields[11];
    cand_cycle = cycle;
    cost_expected = unit;
    for (int t = 0; t < delay; t++) begin
      @(negedge clk);
      cand_valid <= 1'b0;
    end
    for (int b = 0; b < beats_of(unit); b++) begin
      res_valid <= 1'b1;
      res_data  <= res_mem[unit_base[unit] + b];
      @(negedge clk);
      cand_valid <= 1'b0;
      for (int gap = 1; gap < beat_spacing; gap++) begin
        res_valid <= 1'b0;
        @(negedge clk);
      end
    end
    res_valid <= 1'b0;
    for (int t = 0; cost_expected >= 0; t++) begin
      if (t == COST_WAIT) begin
        fail($sformatf("unit %0d: no cost_valid within %0d cycles of its last residual beat", unit, COST_WAIT));
        $fatal(1, "lane testbench failed");
      end
      @(negedge clk);
    end
  endtask

  task automatic stream(int unit);
    int count;
    count = beats_of(unit);
    lvl_win  <= 1'b1;
    lvl_bank <= unit_mem[unit][11];
    for (int b = 0; b < count; b++) begin
      expect_at(cycle + LANE_WIN_LAT + b, 1'b0, level_mem[unit_base[unit] + b],
                $sformatf("stream of unit %0d beat %0d", unit, b));
    end
    @(negedge clk);
    lvl_win <= 1'b0;
    repeat (count + LANE_WIN_LAT) @(negedge clk);
  endtask

  // BIST
  // The reference keeps the sticky bits. A read that sees the stuck bit
  // differ from the background sets the macro's bit BIST_LAT cycles later.
  int   stuck_macro = -1;
  int   stuck_addr = -1;                          // every word
  int   stuck_value = 0;
  logic [3:0] fail_model = '0;
  logic [3:0] fail_at [int];
  int         clear_at = -1;

  always @(negedge clk) begin
    if (cycle == clear_at) begin
      fail_model = '0;
    end
    if (fail_at.exists(cycle)) begin
      fail_model = fail_model | fail_at[cycle];
      fail_at.delete(cycle);
    end
    if (checking && bist_fail !== fail_model) begin
      fail($sformatf("bist_fail %b, expected %b", bist_fail, fail_model));
    end
  end

  task automatic bist_op(logic write, logic value, int addr, int group);
    bist_valid <= 1'b1;
    bist_write <= write;
    bist_data  <= value;
    bist_addr  <= 8'(addr);
    bist_group <= 2'(group);
    if (!write && group == BIST_GROUP_64 && stuck_macro >= 0 && value != 1'(stuck_value)
        && (stuck_addr < 0 || addr == stuck_addr)) begin
      logic [3:0] bits;
      bits = fail_at.exists(cycle + BIST_LAT) ? fail_at[cycle + BIST_LAT] : '0;
      bits[stuck_macro] = 1'b1;
      fail_at[cycle + BIST_LAT] = bits;
    end
    @(negedge clk);
    bist_valid <= 1'b0;
  endtask

  task automatic bist_run();
    bist_en <= 1'b1;
    clear_at = cycle + 2;
    repeat (BIST_SETTLE) @(negedge clk);

    // March C- on the 64-word group, with the other groups' commands mixed
    // in, which must leave the lane's macros alone.
    for (int a = 0; a < 64; a++) begin
      bist_op(1'b1, 1'b0, a, BIST_GROUP_64);
    end
    for (int a = 0; a < 64; a++) begin
      bist_op(1'b0, 1'b0, a, BIST_GROUP_64);
      bist_op(1'b1, 1'b1, a, BIST_GROUP_64);
      bist_op(1'b1, 1'b0, a, BIST_GROUP_256);
    end
    for (int a = 0; a < 64; a++) begin
      bist_op(1'b0, 1'b1, a, BIST_GROUP_64);
      bist_op(1'b1, 1'b0, a, BIST_GROUP_64);
      bist_op(1'b0, 1'b1, a, BIST_GROUP_32);
    end
    for (int a = 63; a >= 0; a--) begin
      bist_op(1'b0, 1'b0, a, BIST_GROUP_64);
      bist_op(1'b1, 1'b1, a, BIST_GROUP_64);
    end
    for (int a = 63; a >= 0; a--) begin
      bist_op(1'b0, 1'b1, a, BIST_GROUP_64);
      bist_op(1'b1, 1'b0, a, BIST_GROUP_64);
    end
    for (int a = 0; a < 64; a++) begin
      bist_op(1'b0, 1'b0, a, BIST_GROUP_64);
    end
    repeat (BIST_LAT + 2) @(negedge clk);
    bist_en <= 1'b0;
    repeat (BIST_SETTLE) @(negedge clk);
  endtask

  // RESET
  task automatic reset_for(int cycles);
    rst_n <= 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
  endtask

  // SEQUENCE
  initial begin
    string path;
    bit    bist_only;
    int    first_unit;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = ".";
    end
    $readmemh({path, "/units.mem"}, unit_mem);
    $readmemh({path, "/res.mem"}, res_mem);
    $readmemh({path, "/cost.mem"}, cost_mem);
    $readmemh({path, "/levels.mem"}, level_mem);
    $readmemh({path, "/count.mem"}, count_mem);
    unit_count = int'(count_mem[0]);
    for (int u = 0, base = 0; u < unit_count; u++) begin
      unit_base[u] = base;
      base += beats_of(u);
    end
    void'($value$plusargs("units=%d", unit_count));
    void'($value$plusargs("expect_stuck_macro=%d", stuck_macro));
    void'($value$plusargs("expect_stuck_addr=%d", stuck_addr));
    void'($value$plusargs("stuck_value=%d", stuck_value));
    bist_only = $test$plusargs("bist_only");
    if ($test$plusargs("beats_every_cycle")) begin
      beat_spacing = 1;
    end
    first_unit = 0;
    void'($value$plusargs("first_unit=%d", first_unit));

    repeat (3) @(negedge clk);
    reset_for(4);
    checking = 1'b1;

    if (!bist_only) begin
      for (int u = first_unit; u < unit_count; u++) begin
        if (u > first_unit && unit_mem[u][11] == unit_mem[packer_unit][11]) begin
          packer_stop();
        end

        // A reset in the middle of a unit drops it. The second reset comes
        // while the quantizer holds levels, 40 cycles into an 8x8 unit or 100
        // into a 16x16 one. The next unit is sent in the first cycle in which
        // the lane takes commands again.
        if (u == unit_count / 2 || u == unit_count / 2 + 1) begin
          packer_stop();
          fork
            run_unit(u);
          join_none
          repeat ((u == unit_count / 2 || !unit_mem[u][4]) ? 40 : 100) @(negedge clk);
          disable fork;
          cand_valid <= 1'b0;
          res_valid <= 1'b0;
          cost_expected = -1;
          reset_for(3);
        end
        run_unit(u);
        repeat (int'(unit_mem[u][23:16])) @(negedge clk);
        packer_stop();
        stream(u);
        if (u > first_unit && unit_mem[u][11] != unit_mem[u-1][11] && u % 7 == 0) begin
          stream(u - 1);
        end
        packer_unit = u;
        packer_enable = 1'b1;
        repeat (8) @(negedge clk);
      end
      packer_stop();
    end

    bist_run();
    bist_run();

    if (!bist_only) begin
      for (int u = first_unit; u < first_unit + 4 && u < unit_count; u++) begin
        run_unit(u);
        stream(u);
      end
    end
    repeat (10) @(negedge clk);

    if (expect_beat.size() != 0) begin
      fail($sformatf("%0d level beats never came", expect_beat.size()));
    end
    if (stuck_macro >= 0 && fail_model == '0) begin
      fail("the stuck bit was never seen");
    end
    $display("FIGURE lane_cost_cycles_16x16 %0d", latency16);
    $display("FIGURE lane_cost_cycles_8x8 %0d", latency8);
    $display("units %0d, costs %0d, level beats %0d, packer reads %0d, bist_fail %b",
             unit_count, cost_seen, beats_seen, packer_reads, bist_fail);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "lane testbench failed");
    end
    $finish;
  end

endmodule
