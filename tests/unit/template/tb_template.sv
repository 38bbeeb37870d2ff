// Unit testbench of the template partition, driven as the top would drive it.
module tb_template;
  import ats_pkg::*;

  localparam int MAX_UNITS = 1024;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   tpl_desc_valid = 1'b0;
  logic [DESC_W-1:0]      tpl_desc = '0;
  logic [QP_W-1:0]        tpl_qp = '0;
  logic                   tpl_valid = 1'b0;
  logic [PRED_DATA_W-1:0] tpl_data = '0;
  logic                   tpl_release;
  logic                   tpl_start = 1'b0;
  logic                   tpl_pred_valid = 1'b0;
  logic [PRED_DATA_W-1:0] tpl_pred_data = '0;
  logic                   tpl_done;
  logic                   cand_valid;
  logic [15:0]            cand_pair;
  logic                   cand_size;
  logic [QP_W-1:0]        cand_qp;
  logic                   lvl_valid = 1'b0;
  logic [3:0]             lvl_pair = '0;
  logic [LVL_DATA_W-1:0]  lvl_data = '0;
  logic                   bist_en = 1'b0;
  logic                   bist_valid = 1'b0;
  logic                   bist_write = 1'b0;
  logic [7:0]             bist_addr = '0;
  logic                   bist_data = 1'b0;
  logic [1:0]             bist_group = '0;
  logic [11:0]            bist_fail;
  logic                   scan_en = 1'b0;
  logic [31:0]            scan_in = '0;
  logic [31:0]            scan_out;

  always #1 clk = ~clk;

  ats_template dut (.*);

  // VECTORS
  logic [43:0]  units [MAX_UNITS];
  logic [39:0]  tpl_mem [MAX_UNITS * 32];
  logic [39:0]  pred_mem [MAX_UNITS * 28];
  logic [63:0]  lvl_mem [MAX_UNITS * 64];
  int           tpl_base [MAX_UNITS];
  int           pred_base [MAX_UNITS];
  int           lvl_base [MAX_UNITS];
  int           segment_count [4];
  string        folder;

  function automatic int unit_size(int u);
    return units[u][0] ? 16 : 8;
  endfunction

  task automatic load_vectors();
    int file;
    int tpl_next = 0;
    int pred_next = 0;
    int lvl_next = 0;
    int total;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors folder");
    end
    $readmemh({folder, "/units.mem"}, units);
    $readmemh({folder, "/tpl.mem"}, tpl_mem);
    $readmemh({folder, "/pred.mem"}, pred_mem);
    $readmemh({folder, "/lvl.mem"}, lvl_mem);
    file = $fopen({folder, "/segments.txt"}, "r");
    void'($fscanf(file, "%d %d %d %d", segment_count[0], segment_count[1], segment_count[2], segment_count[3]));
    $fclose(file);
    total = segment_count[0] + segment_count[1] + segment_count[2] + segment_count[3];
    for (int u = 0; u < total; u++) begin
      tpl_base[u]  = tpl_next;
      pred_base[u] = pred_next;
      lvl_base[u]  = lvl_next;
      tpl_next  += 2 * unit_size(u);
      pred_next += 2 * unit_size(u) - 4;
      lvl_next  += unit_size(u) * unit_size(u) / 4;
    end
  endtask

  // COUNTERS AND MONITORS
  int cycle = 0;
  int errors = 0;
  int releases = 0;
  int done_count = 0;
  int cand_count = 0;
  int fail_change_cycle = -1;
  logic [11:0] fail_seen = '0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if (tpl_release) begin
        releases++;
      end
      if (tpl_done) begin
        done_count++;
      end
      if (cand_valid) begin
        cand_count++;
      end
      if (bist_fail != fail_seen && fail_change_cycle < 0) begin
        fail_change_cycle = cycle;
      end
      fail_seen = bist_fail;
    end
  end

  // COVERAGE
  // A cost run that a level stream interrupts starts again after the row
  // pass. A template read waits while the write-back has the above port.
  // Pairings ready before tpl_start leave as soon as it arrives.
  int interrupted = 0;
  int deferred_reads = 0;
  int early_rankings = 0;

  always @(negedge clk) begin
    if (dut.u_cost.above_req && !dut.u_store.above_grant) begin
      deferred_reads++;
    end
    if (dut.ranked && !dut.desc_started && dut.unit_busy == 1'b0) begin
      early_rankings++;
    end
    if (dut.u_cost.run_side == 1'b0 && !dut.u_cost.mul_free && dut.u_cost.s_valid[0]
        && dut.u_cost.state != dut.u_cost.LEFT_WAIT && dut.u_cost.state != dut.u_cost.IDLE) begin
      interrupted++;
    end
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  // LATENCIES
  // Counted at the pins for units whose set-up was complete well before the
  // levels of the unit before began, as in steady operation, so that only the
  // loop is measured.
  int start_to_cand_min [2] = '{1000, 1000};
  int start_to_cand_max [2] = '{0, 0};
  int done_to_cand_min [2] = '{1000, 1000};
  int done_to_cand_max [2] = '{0, 0};
  int lvl_to_done_min [2] = '{1000, 1000};
  int lvl_to_done_max [2] = '{0, 0};
  int measured [2] = '{0, 0};

  // SET-UP SIDE
  int setup_sent = 0;                                   // descriptors sent since the last reset
  int setup_ready [MAX_UNITS];
  int setup_cycle [MAX_UNITS];

  task automatic send_setup(int u);
    int size = unit_size(u);
    while (setup_sent >= releases + 1) begin
      @(negedge clk);
    end
    if (setup_sent != 0) begin
      repeat ($urandom_range(0, 3) == 0 ? $urandom_range(0, 150) : $urandom_range(0, 6)) @(negedge clk);
    end
    tpl_desc_valid = 1'b1;
    tpl_desc       = units[u][15:0];
    tpl_qp         = units[u][21:16];
    setup_sent++;
    @(negedge clk);
    tpl_desc_valid = 1'b0;
    for (int beat = 0; beat < 2 * size; beat++) begin
      repeat ($urandom_range(0, 3) == 0 ? $urandom_range(1, 3) : 0) @(negedge clk);
      tpl_valid = 1'b1;
      tpl_data  = tpl_mem[tpl_base[u] + beat];
      @(negedge clk);
      tpl_valid = 1'b0;
    end
    setup_ready[u] = 1;
    setup_cycle[u] = cycle;
  endtask

  task automatic setup_side(int first, int count);
    for (int u = first; u < first + count; u++) begin
      send_setup(u);
    end
  endtask

  // START SIDE
  int pred_sent = 0;                                    // units whose prediction edge beats are all sent

  task automatic send_pred(int u);
    int size = unit_size(u);
    for (int beat = 0; beat < 2 * size - 4; beat++) begin
      tpl_pred_valid = 1'b1;
      tpl_pred_data  = pred_mem[pred_base[u] + beat];
      @(negedge clk);
      tpl_pred_valid = 1'b0;
      repeat ($urandom_range(0, 3) == 0 ? $urandom_range(1, 2) : 0) @(negedge clk);
    end
    pred_sent++;
  endtask

  int last_done_cycle = -1;
  int last_lvl_cycle = -1;

  // Runs one unit from tpl_start to its write-back. With drop set, returns in
  // the middle of the level stream so that the caller can reset.
  task automatic start_unit(int u, bit drop);
    int size = unit_size(u);
    int index = size == 16 ? 1 : 0;
    int start_cycle;
    int lvl_cycle;
    int cands;
    int dones;
    int preds;
    int latency;
    logic [15:0] expected_pairs = units[u][37:22];

    while (!setup_ready[u]) begin
      @(negedge clk);
    end
    repeat ($urandom_range(0, 4) == 0 ? $urandom_range(6, 40) : $urandom_range(1, 4)) @(negedge clk);
    cands = cand_count;
    dones = done_count;
    preds = pred_sent;
    tpl_start   = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    tpl_start = 1'b0;
    fork
      send_pred(u);
    join_none

    while (cand_count == cands) begin
      @(negedge clk);
    end
    latency = cycle - start_cycle;
    if (cand_pair !== expected_pairs || cand_size !== units[u][0] || cand_qp !== units[u][21:16]) begin
      fail($sformatf("unit %0d: pairs %h size %b qp %0d, expected %h %b %0d", u, cand_pair, cand_size,
                     cand_qp, expected_pairs, units[u][0], units[u][21:16]));
    end
    if (last_done_cycle >= 0 && setup_cycle[u] + 60 < last_lvl_cycle) begin
      measured[index]++;
      if (latency < start_to_cand_min[index]) start_to_cand_min[index] = latency;
      if (latency > start_to_cand_max[index]) start_to_cand_max[index] = latency;
      if (cycle - last_done_cycle < done_to_cand_min[index]) done_to_cand_min[index] = cycle - last_done_cycle;
      if (cycle - last_done_cycle > done_to_cand_max[index]) done_to_cand_max[index] = cycle - last_done_cycle;
    end

    // The lanes take about 170 cycles. A shorter wait keeps the run short
    // and still overlaps the next unit's set-up with this unit's loop.
    repeat ($urandom_range(0, 3) == 0 ? $urandom_range(100, 200) : $urandom_range(2, 30)) @(negedge clk);
    while (pred_sent == preds) begin
      @(negedge clk);
    end
    lvl_cycle = cycle;
    last_lvl_cycle = cycle;
    for (int beat = 0; beat < size * size / 4; beat++) begin
      lvl_valid = 1'b1;
      lvl_pair  = units[u][41:38];
      lvl_data  = lvl_mem[lvl_base[u] + beat];
      @(negedge clk);
      if (drop && beat == 9) begin
        lvl_valid = 1'b0;
        return;
      end
    end
    lvl_valid = 1'b0;
    lvl_pair  = $urandom();

    while (done_count == dones) begin
      @(negedge clk);
    end
    latency = cycle - lvl_cycle;
    last_done_cycle = cycle;
    if (latency < lvl_to_done_min[index]) lvl_to_done_min[index] = latency;
    if (latency > lvl_to_done_max[index]) lvl_to_done_max[index] = latency;
  endtask

  task automatic run_segment(int first, int count);
    fork
      setup_side(first, count);
      begin
        for (int u = first; u < first + count; u++) begin
          start_unit(u, 1'b0);
        end
      end
    join
  endtask

  // RESET
  task automatic pipe_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    tpl_desc_valid = 1'b0;
    tpl_valid = 1'b0;
    tpl_start = 1'b0;
    tpl_pred_valid = 1'b0;
    lvl_valid = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    // Reset reaches the logic through the partition's input register.
    @(negedge clk);
    setup_sent = 0;
    releases = 0;
    last_done_cycle = -1;
  endtask

  // STORE CHECK
  logic [159:0] expect_above [1024];
  logic [159:0] above_mask [1024];
  logic [39:0]  expect_left [128];
  logic [39:0]  left_mask [128];
  logic [495:0] expect_valid [1];

  function automatic logic [159:0] above_word(int row, int word);
    case (row)
      0: return {dut.u_store.g_above[0].u_narrow.u_ram.mem[word], dut.u_store.g_above[0].u_wide.u_ram.mem[word]};
      1: return {dut.u_store.g_above[1].u_narrow.u_ram.mem[word], dut.u_store.g_above[1].u_wide.u_ram.mem[word]};
      2: return {dut.u_store.g_above[2].u_narrow.u_ram.mem[word], dut.u_store.g_above[2].u_wide.u_ram.mem[word]};
      default: return {dut.u_store.g_above[3].u_narrow.u_ram.mem[word], dut.u_store.g_above[3].u_wide.u_ram.mem[word]};
    endcase
  endfunction

  function automatic logic [39:0] left_word(int column, int word);
    case (column)
      0: return dut.u_store.g_left[0].u_column.u_ram.mem[word][39:0];
      1: return dut.u_store.g_left[1].u_column.u_ram.mem[word][39:0];
      2: return dut.u_store.g_left[2].u_column.u_ram.mem[word][39:0];
      default: return dut.u_store.g_left[3].u_column.u_ram.mem[word][39:0];
    endcase
  endfunction

  task automatic check_store(string name);
    int compared = 0;
    $readmemh({folder, "/", name, "_above.mem"}, expect_above);
    $readmemh({folder, "/", name, "_above_mask.mem"}, above_mask);
    $readmemh({folder, "/", name, "_left.mem"}, expect_left);
    $readmemh({folder, "/", name, "_left_mask.mem"}, left_mask);
    $readmemh({folder, "/", name, "_valid.mem"}, expect_valid);
    if ({dut.u_store.left_valid, dut.u_store.above_valid} !== expect_valid[0]) begin
      fail($sformatf("%s: valid bits differ", name));
    end
    for (int row = 0; row < 4; row++) begin
      for (int word = 0; word < 256; word++) begin
        if (above_mask[256 * row + word] != 0) begin
          compared++;
          if (((above_word(row, word) ^ expect_above[256 * row + word]) & above_mask[256 * row + word]) != 0) begin
            fail($sformatf("%s: above row %0d word %0d is %h, expected %h", name, row, word,
                           above_word(row, word), expect_above[256 * row + word]));
          end
        end
      end
    end
    for (int column = 0; column < 4; column++) begin
      for (int word = 0; word < 32; word++) begin
        if (left_mask[32 * column + word] != 0) begin
          compared++;
          if (left_word(column, word) !== expect_left[32 * column + word]) begin
            fail($sformatf("%s: left column %0d word %0d is %h, expected %h", name, column, word,
                           left_word(column, word), expect_left[32 * column + word]));
          end
        end
      end
    end
    $display("store %s: %0d words compared", name, compared);
  endtask

  // BIST
  int stuck_index = -1;                                 // fail bit of the faulty macro
  int stuck_value = 0;
  int stuck_addr = -1;
  int first_fail_read = -1;

  task automatic bist_op(int group, bit write, int addr, bit data);
    bist_valid = 1'b1;
    bist_group = 2'(group);
    bist_write = write;
    bist_addr  = 8'(addr);
    bist_data  = data;
    if (!write && first_fail_read < 0 && stuck_index >= 0 && data != stuck_value[0]
        && (stuck_index >= 8) == (group == BIST_GROUP_32) && (stuck_addr < 0 || stuck_addr == addr)) begin
      first_fail_read = cycle;
    end
    @(negedge clk);
    bist_valid = 1'b0;
  endtask

  // March C-: w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0.
  task automatic march(int group, int depth);
    for (int a = 0; a < depth; a++) begin
      bist_op(group, 1, a, 0);
    end
    for (int a = 0; a < depth; a++) begin
      bist_op(group, 0, a, 0);
      bist_op(group, 1, a, 1);
    end
    for (int a = 0; a < depth; a++) begin
      bist_op(group, 0, a, 1);
      bist_op(group, 1, a, 0);
    end
    for (int a = depth - 1; a >= 0; a--) begin
      bist_op(group, 0, a, 0);
      bist_op(group, 1, a, 1);
    end
    for (int a = depth - 1; a >= 0; a--) begin
      bist_op(group, 0, a, 1);
      bist_op(group, 1, a, 0);
    end
    for (int a = 0; a < depth; a++) begin
      bist_op(group, 0, a, 0);
    end
  endtask

  task automatic run_bist();
    logic [11:0] expected;
    int rise_cycle;
    expected = stuck_index >= 0 ? 12'(1) << stuck_index : '0;
    first_fail_read = -1;
    @(negedge clk);
    bist_en = 1'b1;
    rise_cycle = cycle;
    last_done_cycle = -1;
    repeat (BIST_SETTLE) @(negedge clk);
    fail_change_cycle = -1;
    march(BIST_GROUP_256, 256);
    march(BIST_GROUP_32, 32);
    repeat (BIST_LAT + 2) @(negedge clk);
    if (bist_fail !== expected) begin
      fail($sformatf("bist_fail %h, expected %h", bist_fail, expected));
    end
    if (stuck_index >= 0) begin
      if (fail_change_cycle - first_fail_read != BIST_LAT) begin
        fail($sformatf("fail bit rose %0d cycles after the failing read, expected %0d",
                       fail_change_cycle - first_fail_read, BIST_LAT));
      end else begin
        $display("fail bit %0d rose %0d cycles after the first failing read", stuck_index, BIST_LAT);
      end
    end
    bist_en = 1'b0;
    repeat (BIST_SETTLE) @(negedge clk);
    if (dut.u_store.above_valid !== '0 || dut.u_store.left_valid !== '0) begin
      fail("valid bits not cleared by BIST");
    end
  endtask

  // SEQUENCE
  initial begin
    int first;
    load_vectors();
    void'($value$plusargs("stuck_index=%d", stuck_index));
    void'($value$plusargs("stuck_value=%d", stuck_value));
    void'($value$plusargs("stuck_addr=%d", stuck_addr));
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    if ($test$plusargs("bist_only")) begin
      run_bist();
      // A second run clears the sticky bits when bist_en rises.
      @(negedge clk);
      bist_en = 1'b1;
      repeat (4) @(negedge clk);
      if (bist_fail !== '0) begin
        fail($sformatf("bist_fail %h not cleared when bist_en rose", bist_fail));
      end
      bist_en = 1'b0;
      repeat (BIST_SETTLE) @(negedge clk);
    end else begin
      run_segment(0, segment_count[0]);
      check_store("store1");

      // Pipe reset in the middle of a unit's level stream.
      first = segment_count[0];
      fork
        send_setup(first);
      join
      start_unit(first, 1'b1);
      pipe_reset(20);

      first += segment_count[1];
      run_segment(first, segment_count[2]);

      run_bist();

      first += segment_count[2];
      run_segment(first, segment_count[3]);
      repeat (20) @(negedge clk);
      check_store("store2");

      $display("COVERAGE cost runs interrupted by a level stream %0d, template reads deferred by the write-back %0d, cycles with pairings waiting for tpl_start %0d",
               interrupted, deferred_reads, early_rankings);
      for (int index = 0; index < 2; index++) begin
        $display("LATENCY %0s: first lvl beat to tpl_done %0d..%0d; over %0d dependent units, tpl_start to cand_valid %0d..%0d, tpl_done to cand_valid %0d..%0d",
                 index ? "16x16" : "8x8", lvl_to_done_min[index], lvl_to_done_max[index], measured[index],
                 start_to_cand_min[index], start_to_cand_max[index], done_to_cand_min[index], done_to_cand_max[index]);
      end
    end

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
