// Unit testbench of ats_top with behavioural partitions.
`timescale 1ps / 1ps

module tb_top;

  import ats_pkg::*;
  import standin_pkg::*;

  int           clk_period = 710;
  localparam int REG_PERIOD = 5000;
  localparam int MAX_UNITS  = 512;

  // CLOCKS
  logic clk     = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    void'($value$plusargs("clk_period=%d", clk_period));
    forever #(clk_period / 2) clk = ~clk;
  end

  initial begin
    #1234;
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // DEVICE
  logic                   rst_n;
  logic                   ip_desc_valid;
  logic                   ip_desc_ready;
  logic [DESC_W-1:0]      ip_desc_data;
  logic                   ip_res_valid;
  logic                   ip_res_ready;
  logic [RES_DATA_W-1:0]  ip_res_data;
  logic                   ip_pred_valid;
  logic                   ip_pred_ready;
  logic [PRED_DATA_W-1:0] ip_pred_data;
  logic                   ip_tpl_valid;
  logic                   ip_tpl_ready;
  logic [PRED_DATA_W-1:0] ip_tpl_data;
  logic                   ec_valid;
  logic                   ec_ready;
  logic [LVL_DATA_W-1:0]  ec_levels;
  logic [SIDE_W-1:0]      ec_side;
  logic                   reg_rst_n;
  logic                   reg_req;
  logic                   reg_we;
  logic [7:0]             reg_addr;
  logic [31:0]            reg_wdata;
  logic                   reg_ack;
  logic [31:0]            reg_rdata;
  logic                   test_mode;
  logic                   scan_en;
  logic [31:0]            scan_in;
  logic [31:0]            scan_out;

  ats_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ip_desc_valid (ip_desc_valid),
    .ip_desc_ready (ip_desc_ready),
    .ip_desc_data  (ip_desc_data),
    .ip_res_valid  (ip_res_valid),
    .ip_res_ready  (ip_res_ready),
    .ip_res_data   (ip_res_data),
    .ip_pred_valid (ip_pred_valid),
    .ip_pred_ready (ip_pred_ready),
    .ip_pred_data  (ip_pred_data),
    .ip_tpl_valid  (ip_tpl_valid),
    .ip_tpl_ready  (ip_tpl_ready),
    .ip_tpl_data   (ip_tpl_data),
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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // FAILURES
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // UNITS
  logic [DESC_W-1:0]      unit_desc [MAX_UNITS];
  logic [RES_DATA_W-1:0]  unit_res  [MAX_UNITS][64];
  logic [PRED_DATA_W-1:0] unit_pred [MAX_UNITS][28];
  logic [PRED_DATA_W-1:0] unit_tpl  [MAX_UNITS][32];
  int                     unit_count = 0;

  function automatic int res_beats(input int u);
    return unit_desc[u][DESC_SIZE_BIT] ? 64 : 16;
  endfunction

  function automatic int pred_beats(input int u);
    return unit_desc[u][DESC_SIZE_BIT] ? 28 : 12;
  endfunction

  function automatic int tpl_beats(input int u);
    return unit_desc[u][DESC_SIZE_BIT] ? 32 : 16;
  endfunction

  task automatic make_units(input int count, input int size_mode);
    for (int u = unit_count; u < unit_count + count; u++) begin
      logic       size;
      logic [8:0] x;
      logic [3:0] y;

      size = (size_mode == 2) ? 1'($urandom_range(0, 1)) : 1'(size_mode);
      x    = 9'($urandom_range(0, 479));
      y    = 4'($urandom_range(0, 15));
      if (size) begin
        x[0] = 1'b0;
        y[0] = 1'b0;
      end
      unit_desc[u] = {1'($urandom_range(0, 1)), 1'($urandom_range(0, 1)), y, x, size};
      for (int b = 0; b < 64; b++)
        for (int i = 0; i < 4; i++)
          unit_res[u][b][11 * i +: 11] = 11'($urandom_range(0, 2047));
      for (int b = 0; b < 28; b++)
        unit_pred[u][b] = {10'($urandom), 10'($urandom), 10'($urandom), 10'($urandom)};
      for (int b = 0; b < 32; b++)
        unit_tpl[u][b] = {10'($urandom), 10'($urandom), 10'($urandom), 10'($urandom)};
    end
    unit_count += count;
  endtask

  // SOURCES
  int   unit_limit    = 0;
  int   gap_percent   = 0;
  int   restart_unit  = 0;
  logic sources_reset = 1'b1;

  int desc_unit;
  int res_unit;
  int res_beat;
  int pred_unit;
  int pred_beat;
  int tpl_unit;
  int tpl_beat;

  function automatic logic offer();
    return $urandom_range(0, 99) >= gap_percent;
  endfunction

  always @(posedge clk) begin
    if (sources_reset) begin
      ip_desc_valid <= 1'b0;
      desc_unit     <= restart_unit;
    end else begin
      int next;
      next = desc_unit;
      if (ip_desc_valid && ip_desc_ready)
        next = desc_unit + 1;
      desc_unit <= next;
      if (!ip_desc_valid || ip_desc_ready) begin
        ip_desc_valid <= (next < unit_limit) && offer();
        ip_desc_data  <= unit_desc[next];
      end
    end
  end

  always @(posedge clk) begin
    if (sources_reset) begin
      ip_res_valid <= 1'b0;
      res_unit     <= restart_unit;
      res_beat     <= 0;
    end else begin
      int u;
      int b;
      u = res_unit;
      b = res_beat;
      if (ip_res_valid && ip_res_ready) begin
        b++;
        if (b == res_beats(u)) begin
          u++;
          b = 0;
        end
      end
      res_unit <= u;
      res_beat <= b;
      if (!ip_res_valid || ip_res_ready) begin
        ip_res_valid <= (u < unit_limit) && offer();
        ip_res_data  <= unit_res[u][b];
      end
    end
  end

  always @(posedge clk) begin
    if (sources_reset) begin
      ip_pred_valid <= 1'b0;
      pred_unit     <= restart_unit;
      pred_beat     <= 0;
    end else begin
      int u;
      int b;
      u = pred_unit;
      b = pred_beat;
      if (ip_pred_valid && ip_pred_ready) begin
        b++;
        if (b == pred_beats(u)) begin
          u++;
          b = 0;
        end
      end
      pred_unit <= u;
      pred_beat <= b;
      if (!ip_pred_valid || ip_pred_ready) begin
        ip_pred_valid <= (u < unit_limit) && offer();
        ip_pred_data  <= unit_pred[u][b];
      end
    end
  end

  always @(posedge clk) begin
    if (sources_reset) begin
      ip_tpl_valid <= 1'b0;
      tpl_unit     <= restart_unit;
      tpl_beat     <= 0;
    end else begin
      int u;
      int b;
      u = tpl_unit;
      b = tpl_beat;
      if (ip_tpl_valid && ip_tpl_ready) begin
        b++;
        if (b == tpl_beats(u)) begin
          u++;
          b = 0;
        end
      end
      tpl_unit <= u;
      tpl_beat <= b;
      if (!ip_tpl_valid || ip_tpl_ready) begin
        ip_tpl_valid <= (u < unit_limit) && offer();
        ip_tpl_data  <= unit_tpl[u][b];
      end
    end
  end

  // EXPECTED RESULTS
  // Built when a descriptor is accepted, with the lambda the device latches.
  logic [79:0]            expect_beats [$];
  logic [PRED_DATA_W-1:0] expect_tpl [$];
  logic [PRED_DATA_W-1:0] expect_pred [$];
  logic [LVL_DATA_W-1:0]  expect_levels [$];
  logic [3:0]             expect_pair [$];
  logic [DESC_W-1:0]      expect_desc [$];
  logic [QP_W-1:0]        expect_qp [$];
  int                     accepted = 0;
  int                     ties = 0;

  task automatic expect_unit(input int u, input logic [LAMBDA_W-1:0] lambda, input logic [QP_W-1:0] qp);
    logic [31:0]       digest;
    logic [15:0]       pairs;
    logic [31:0]       best;
    int                winner;
    logic [3:0]        pair;
    logic [LAST_W-1:0] last;
    int                n;

    digest = '0;
    n      = res_beats(u);
    for (int b = 0; b < n; b++)
      digest = fold(digest, unit_res[u][b]);
    pairs  = pairs_of(unit_desc[u]);
    winner = 0;
    best   = '1;
    for (int i = 0; i < 4; i++) begin
      logic [31:0] cost;
      cost = 32'(dist_of(digest, pairs[4 * i +: 4])) + 32'(lambda) * 32'(rate_of(digest, pairs[4 * i +: 4]));
      if (cost < best) begin
        best   = cost;
        winner = i;
      end
    end
    if (tie_unit(digest) || parity_unit(digest))
      ties++;
    pair = pairs[4 * winner +: 4];
    last = last_of(digest, pair);
    for (int b = 0; b < n; b++) begin
      logic [SIDE_W-1:0] side;
      side = {1'b0, 1'(b == n - 1), 1'(b == 0), last, unit_desc[u][DESC_SIZE_BIT], pair};
      expect_beats.push_back({side, levels_of(unit_res[u][b], pair)});
      expect_levels.push_back(levels_of(unit_res[u][b], pair));
    end
    for (int b = 0; b < tpl_beats(u); b++)
      expect_tpl.push_back(unit_tpl[u][b]);
    for (int b = 0; b < pred_beats(u); b++)
      expect_pred.push_back(unit_pred[u][b]);
    expect_pair.push_back(pair);
    expect_desc.push_back(unit_desc[u]);
    expect_qp.push_back(qp);
  endtask

  always @(posedge clk) begin
    if (ip_desc_valid && ip_desc_ready && !sources_reset) begin
      expect_unit(desc_unit, dut.cfg_lambda, dut.cfg_qp);
      accepted++;
    end
  end

  // SINK
  int      ready_percent = 100;
  logic    sink_reset    = 1'b1;
  int      beats_out     = 0;
  int      units_out     = 0;
  longint  first_beat_cycle [$];

  always @(posedge clk) begin
    if (sink_reset) begin
      ec_ready <= 1'b0;
    end else begin
      if (ec_valid && ec_ready) begin
        if (expect_beats.size() == 0) begin
          fail("output beat with none expected");
        end else begin
          logic [79:0] want;
          want = expect_beats.pop_front();
          if ({ec_side, ec_levels} != want)
            fail($sformatf("output beat %0d: side %h levels %h, expected side %h levels %h",
                           beats_out, ec_side, ec_levels, want[79:64], want[63:0]));
        end
        if (ec_side[SIDE_FIRST_BIT])
          first_beat_cycle.push_back(cycle);
        if (ec_side[SIDE_END_BIT])
          units_out++;
        beats_out++;
      end
      ec_ready <= $urandom_range(0, 99) < ready_percent;
    end
  end

  // REGISTER PORT
  // The device's register port clock passes its test clock mux, so the
  // requester drives a little after the edge, as a real one would.
  localparam int REG_SKEW = 200;

  int reg_timeout = 400;

  task automatic reg_edge();
    @(posedge reg_clk);
    #(REG_SKEW);
  endtask

  task automatic reg_access(input logic we, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    reg_edge();
    reg_req   = 1'b1;
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited == reg_timeout) begin
        fail($sformatf("no reg_ack for address %h", addr));
        break;
      end
    end while (!reg_ack);
    rdata = reg_rdata;
    #(REG_SKEW);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited == reg_timeout) begin
        fail("reg_ack stays high");
        break;
      end
    end while (reg_ack);
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, addr, data, ignored);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, '0, data);
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] want, input logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (want & mask))
      fail($sformatf("register %h reads %h, expected %h under %h", addr, data, want, mask));
  endtask

  // Accesses the clk side has performed, from its own strobe.
  int write_performs = 0;
  int read_performs  = 0;

  always @(posedge clk) begin
    if (dut.u_reg_back.taken && dut.u_reg_back.rst_n) begin
      if (dut.u_reg_back.access_we)
        write_performs++;
      else
        read_performs++;
    end
  end

  // RESET AND BIST MONITORS
  logic [3:0] readies;
  logic       pipe_reset_previous;
  int         block_cycles;

  assign readies = {ip_desc_ready, ip_res_ready, ip_pred_ready, ip_tpl_ready};

  always @(posedge clk) begin
    pipe_reset_previous <= !dut.top_rst_n;
    if (pipe_reset_previous && readies != '0)
      fail("a ready is high while the pipe is in reset");
    block_cycles <= dut.u_bist.block ? block_cycles + 1 : 0;
    if (block_cycles >= 2 && readies != '0)
      fail("a ready is high while the BIST controller holds the inputs");
    if (dut.u_bist.block && ip_desc_valid && ip_desc_ready && block_cycles >= 1)
      fail("descriptor accepted while the BIST controller holds the inputs");
  end

  logic reg_reset_previous;

  always @(posedge reg_clk) begin
    reg_reset_previous <= !dut.reg_side_rst_n;
    if (reg_reset_previous && reg_ack)
      fail("reg_ack high while the register port is in reset");
  end

  logic watch_quiet = 1'b0;
  int   quiet_run;
  int   longest_quiet;

  always @(posedge clk) begin
    quiet_run <= (watch_quiet && readies == '0) ? quiet_run + 1 : 0;
    if (quiet_run > longest_quiet)
      longest_quiet <= quiet_run;
  end

  // HELPERS
  task automatic clocks(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic power_up();
    rst_n        = 1'b0;
    reg_rst_n    = 1'b0;
    reg_req      = 1'b0;
    reg_we       = 1'b0;
    reg_addr     = '0;
    reg_wdata    = '0;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
    clocks(40);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    clocks(10);
    sources_reset = 1'b0;
    sink_reset    = 1'b0;
  endtask

  task automatic wait_drained(input int units, input int limit);
    int waited;
    waited = 0;
    while (units_out < units && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (units_out < units)
      fail($sformatf("%0d of %0d units left after %0d cycles", units_out, units, limit));
  endtask

  task automatic check_template_records();
    if (dut.u_template.seen_desc.size() != expect_desc.size())
      fail($sformatf("template saw %0d descriptors, expected %0d", dut.u_template.seen_desc.size(), expect_desc.size()));
    for (int i = 0; i < expect_desc.size() && i < dut.u_template.seen_desc.size(); i++) begin
      if (dut.u_template.seen_desc[i] != expect_desc[i] || dut.u_template.seen_qp[i] != expect_qp[i])
        fail($sformatf("template descriptor %0d is %h qp %0d, expected %h qp %0d", i,
                       dut.u_template.seen_desc[i], dut.u_template.seen_qp[i], expect_desc[i], expect_qp[i]));
    end
    if (dut.u_template.seen_tpl != expect_tpl)
      fail("template prediction beats differ");
    if (dut.u_template.seen_pred != expect_pred)
      fail("prediction edge beats differ");
    if (dut.u_template.seen_levels != expect_levels)
      fail("levels streamed to the template differ");
    if (dut.u_template.seen_pair != expect_pair)
      fail("lvl_pair differs");
  endtask

  task automatic run_units(input int count, input int size_mode, input int limit);
    make_units(count, size_mode);
    unit_limit = unit_count;
    wait_drained(units_out + count, limit);
  endtask

  task automatic start_bist_and_wait(output logic [31:0] status);
    int polls;
    reg_write(REG_BIST_CTRL, 32'd1);
    polls = 0;
    do begin
      reg_read(REG_BIST_STATUS, status);
      polls++;
    end while (status[0] && polls < 2000);
    if (status[0])
      fail("BIST still running");
  endtask

  // TESTS
  task automatic test_registers();
    reg_expect(REG_ID, ATS_ID);
    reg_expect(REG_CONTROL, 32'd0);
    reg_expect(REG_QP, 32'd32);
    reg_expect(REG_LAMBDA, 32'd64);
    reg_expect(REG_UNIT_COUNT, 32'd0);
    reg_expect(REG_STATUS, 32'h2);
    reg_expect(REG_BIST_CTRL, 32'd0);
    reg_expect(REG_BIST_STATUS, 32'd0);
    reg_expect(REG_BIST_FAIL_LO, 32'd0);
    reg_expect(REG_BIST_FAIL_HI, 32'd0);
    reg_expect(REG_BIST_FIRST, 32'd0);
    reg_expect(REG_BIST_CYCLES, 32'd0);
    reg_expect(8'h06, 32'd0);
    reg_expect(8'hFF, 32'd0);

    reg_write(REG_QP, 32'd17);
    reg_expect(REG_QP, 32'd17);
    reg_write(REG_QP, 32'd51);
    reg_expect(REG_QP, 32'd51);
    reg_write(REG_QP, 32'd52);
    reg_expect(REG_QP, 32'd51);
    reg_write(REG_QP, 32'd63);
    reg_expect(REG_QP, 32'd51);
    reg_write(REG_QP, 32'h100);
    reg_expect(REG_QP, 32'd0);
    reg_write(REG_QP, 32'h7F);
    reg_expect(REG_QP, 32'd51);
    reg_write(REG_QP, 32'd0);
    reg_expect(REG_QP, 32'd0);
    reg_write(REG_LAMBDA, 32'hABCD_1234);
    reg_expect(REG_LAMBDA, 32'h1234);
    reg_write(REG_CONTROL, 32'hFFFF_FFFF);
    reg_expect(REG_CONTROL, 32'd1);
    reg_write(REG_CONTROL, 32'd0);
    reg_expect(REG_CONTROL, 32'd0);

    reg_write(REG_ID, 32'd0);
    reg_expect(REG_ID, ATS_ID);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h2);
    reg_write(REG_UNIT_COUNT, 32'd5);
    reg_expect(REG_UNIT_COUNT, 32'd0);
    reg_write(8'h20, 32'd5);
    reg_expect(8'h20, 32'd0);

    for (int i = 0; i < 8; i++) begin
      reg_write(REG_LAMBDA, 32'(i * 977));
      reg_expect(REG_LAMBDA, 32'(i * 977));
    end
    if (write_performs != 22 || read_performs != 36)
      fail($sformatf("%0d writes and %0d reads performed, expected 22 and 36", write_performs, read_performs));
  endtask

  task automatic test_flow(input int count, input int size_mode);
    logic [31:0] lambda;
    lambda = 32'($urandom_range(0, 200));
    reg_write(REG_LAMBDA, lambda);
    reg_write(REG_QP, 32'($urandom_range(0, 51)));
    run_units(count, size_mode, (400 + 40 * gap_percent) * count + 2000);
    clocks(200);
    check_template_records();
    if (expect_beats.size() != 0)
      fail($sformatf("%0d expected beats never left", expect_beats.size()));
    reg_expect(REG_UNIT_COUNT, 32'(count));
    reg_expect(REG_STATUS, 32'h2);
    reg_write(REG_CONTROL, 32'h2);
    reg_expect(REG_UNIT_COUNT, 32'd0);
    $display("%0d units, %0d ties", count, ties);
  endtask

  task automatic test_throughput();
    longint total;
    int     intervals;
    make_units(20, 1);
    unit_limit = unit_count;
    wait_drained(20, 20000);
    total     = 0;
    intervals = 0;
    for (int i = 5; i < first_beat_cycle.size(); i++) begin
      total += first_beat_cycle[i] - first_beat_cycle[i - 1];
      intervals++;
    end
    $display("FIGURE standin_dep16_cycles %0d", total / intervals);
  endtask

  task automatic test_hold();
    int held_units;
    reg_write(REG_CONTROL, 32'd1);
    make_units(4, 2);
    unit_limit = unit_count;
    clocks(300);
    if (accepted != 0)
      fail("descriptor accepted while hold is set");
    reg_expect(REG_STATUS, 32'h2);
    reg_write(REG_CONTROL, 32'd0);
    wait_drained(4, 4000);

    // Hold set while units flow: the accepted ones finish.
    make_units(6, 1);
    unit_limit = unit_count;
    wait (accepted == 5);
    reg_write(REG_CONTROL, 32'd1);
    held_units = accepted;
    clocks(2000);
    if (units_out != held_units)
      fail($sformatf("%0d units left with %0d accepted", units_out, held_units));
    reg_write(REG_CONTROL, 32'd0);
    wait_drained(10, 6000);
    check_template_records();
  endtask

  task automatic test_stall();
    // Entropy coder stalled: the pipe finishes two units and stops.
    ready_percent = 0;
    make_units(6, 1);
    unit_limit = unit_count;
    clocks(3000);
    if (dut.u_template.starts != 2 || dut.u_scheduler.bank_busy != 2'b11)
      fail($sformatf("%0d units started under a stalled entropy coder, expected 2", dut.u_template.starts));
    ready_percent = 100;
    wait_drained(6, 6000);
    check_template_records();
  endtask

  task automatic test_register_reset();
    logic [31:0] data;
    int          writes_before;
    int          writes;
    int          completed;

    reg_write(REG_LAMBDA, 32'd777);
    completed = 0;
    for (int held = 1; held <= 2; held++) begin
      for (int k = 0; k < 10; k++) begin
        reg_write(REG_QP, 32'd10);
        reg_expect(REG_QP, 32'd10);
        writes_before = write_performs;

        // Write 20 and cut it with reg_rst_n at reg_clk cycle k of the access.
        reg_edge();
        reg_req   = 1'b1;
        reg_we    = 1'b1;
        reg_addr  = REG_QP;
        reg_wdata = 32'd20;
        repeat (k) reg_edge();
        reg_rst_n = 1'b0;
        reg_req   = 1'b0;
        repeat (held) reg_edge();
        reg_rst_n = 1'b1;

        // The first access after the reset is served as usual, and an
        // acknowledge left from the cut access is not taken for its own.
        reg_expect(REG_LAMBDA, 32'd777);
        reg_read(REG_QP, data);
        writes = write_performs - writes_before;
        if (writes > 1)
          fail($sformatf("cut write performed %0d times", writes));
        if (data != ((writes == 1) ? 32'd20 : 32'd10))
          fail($sformatf("QP reads %0d after %0d writes", data, writes));
        completed += writes;
      end
    end
    $display("reg_rst_n at every cycle of a write: %0d of 20 writes completed", completed);
    if (completed == 0 || completed == 20)
      fail("the sweep missed one of the outcomes");
  endtask

  task automatic test_pipe_reset_access(input int held_cycles);
    logic [31:0] data;
    int          writes_before;
    int          writes;
    int          waited;
    int          waits;
    int          earlier;

    // Reset the pipe at every clk cycle of a write, over nine reg_clk cycles.
    waits   = 0;
    earlier = 0;
    for (int k = 0; k < 64; k++) begin
      reg_write(REG_QP, 32'd10);
      writes_before = write_performs;

      reg_edge();
      reg_req   = 1'b1;
      reg_we    = 1'b1;
      reg_addr  = REG_QP;
      reg_wdata = 32'd20;
      repeat (k) @(negedge clk);
      @(negedge clk);
      rst_n = 1'b0;
      repeat (held_cycles) @(negedge clk);
      rst_n = 1'b1;
      waited = 0;
      while (!reg_ack && waited < reg_timeout) begin
        @(posedge reg_clk);
        waited++;
      end
      if (!reg_ack)
        fail("cut access never acknowledged");
      #(REG_SKEW);
      reg_req = 1'b0;
      while (reg_ack)
        @(posedge reg_clk);
      writes = write_performs - writes_before;
      if (writes != 1)
        fail($sformatf("cut write performed %0d times", writes));

      // Performed before the reset the write is cleared by it, after it stays.
      reg_read(REG_QP, data);
      if (data == 32'd20)
        waits++;
      else if (data == 32'd32)
        earlier++;
      else
        fail($sformatf("QP reads %0d", data));
    end
    $display("rst_n held %0d cycles: %0d writes waited for the reset, %0d were cleared by it", held_cycles, waits, earlier);
    if (waits == 0 || earlier == 0)
      fail("the sweep missed one of the outcomes");

    // Access in the first reg_clk cycle after the pipe leaves reset.
    @(negedge clk);
    rst_n = 1'b0;
    clocks(held_cycles);
    @(negedge clk);
    rst_n = 1'b1;
    reg_read(REG_QP, data);
    if (data != 32'd32)
      fail($sformatf("QP reads %0d after reset", data));
  endtask

  task automatic test_ack_through_reset();
    logic [31:0] data;
    int          writes_before;

    // rst_n while reg_ack is high: the ack falls and rises again.
    writes_before = write_performs;
    reg_edge();
    reg_req   = 1'b1;
    reg_we    = 1'b1;
    reg_addr  = REG_LAMBDA;
    reg_wdata = 32'd99;
    while (!reg_ack)
      @(posedge reg_clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(posedge reg_clk);
    if (reg_ack)
      fail("reg_ack high while the pipe is in reset");
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge reg_clk);
    if (!reg_ack)
      fail("reg_ack not raised again after the pipe reset");
    #(REG_SKEW);
    reg_req = 1'b0;
    while (reg_ack)
      @(posedge reg_clk);
    if (write_performs - writes_before != 1)
      fail("acknowledged write repeated");
    reg_read(REG_LAMBDA, data);
    if (data != 32'd64)
      fail($sformatf("LAMBDA reads %0d after reset", data));
  endtask

  task automatic test_traffic_reset();
    int hold_cycles;

    // Reset the pipe in mid-traffic; the sources and the sink restart with it.
    reg_write(REG_LAMBDA, 32'd21);
    make_units(12, 2);
    unit_limit = unit_count;
    wait (units_out == 3);
    clocks($urandom_range(0, 150));
    @(negedge clk);
    rst_n         = 1'b0;
    sources_reset = 1'b1;
    sink_reset    = 1'b1;
    hold_cycles   = $urandom_range(8, 40);
    clocks(hold_cycles);
    if (readies != '0 || reg_ack)
      fail("a ready or reg_ack is high while rst_n is low");
    @(negedge clk);
    rst_n = 1'b1;
    expect_beats.delete();
    expect_tpl.delete();
    expect_pred.delete();
    expect_levels.delete();
    expect_pair.delete();
    expect_desc.delete();
    expect_qp.delete();
    units_out     = 0;
    restart_unit  = desc_unit;
    clocks(2);
    if (readies != '0)
      fail("a ready is high before the pipe is out of reset");
    sources_reset = 1'b0;
    sink_reset    = 1'b0;

    // Registers are cleared, so lambda is back to its reset value.
    wait_drained(unit_limit - restart_unit, 8000);
    clocks(100);
    check_template_records();
    reg_expect(REG_UNIT_COUNT, 32'(unit_limit - restart_unit));
    reg_expect(REG_LAMBDA, 32'd64);
    $display("reset after %0d units held %0d cycles, restarted at unit %0d", 3, hold_cycles, restart_unit);
  endtask

  task automatic test_bist_run();
    logic [31:0] status;
    logic [31:0] data;

    // A descriptor offered during the run waits for it.
    run_units(3, 2, 3000);
    clocks(50);
    reg_write(REG_BIST_CTRL, 32'd1);
    wait (dut.u_bist.running);
    clocks(100);
    reg_expect(REG_BIST_STATUS, 32'h1);
    reg_expect(REG_STATUS, 32'h6);
    make_units(2, 2);
    unit_limit = unit_count;
    reg_write(REG_BIST_CTRL, 32'd1);
    wait (!dut.u_bist.block);
    if (accepted != 3)
      fail("descriptor accepted during BIST");
    reg_read(REG_BIST_STATUS, status);
    if (status != 32'h2)
      fail($sformatf("BIST_STATUS %h after a clean run", status));
    reg_expect(REG_BIST_FAIL_LO, 32'd0);
    reg_expect(REG_BIST_FAIL_HI, 32'd0);
    reg_expect(REG_BIST_FIRST, 32'd0);
    reg_read(REG_BIST_CYCLES, data);
    if (data < 3520 || data > 3700)
      fail($sformatf("BIST took %0d cycles", data));
    $display("BIST run of %0d cycles", data);
    wait_drained(5, 4000);
    check_template_records();
  endtask

  task automatic test_bist_refuse();
    logic [31:0] status;

    // A buffered unit makes the controller refuse, after the readies have
    // been low for a few cycles while it looked.
    make_units(1, 1);
    unit_limit = unit_count;
    wait (accepted == 1);
    clocks(4);
    if (!ip_desc_ready)
      fail("descriptor ready low before the start");
    longest_quiet = 0;
    watch_quiet   = 1'b1;
    start_bist_and_wait(status);
    watch_quiet   = 1'b0;
    if (status != 32'h8)
      fail($sformatf("BIST_STATUS %h after a refused start", status));
    if (longest_quiet < 3)
      fail($sformatf("readies low for only %0d cycles around a refused start", longest_quiet));
    wait_drained(1, 3000);
    reg_expect(REG_BIST_CYCLES, 32'd0);

    // The refused bit clears on the next run, which goes ahead.
    start_bist_and_wait(status);
    if (status != 32'h2)
      fail($sformatf("BIST_STATUS %h after a clean run", status));
    run_units(2, 2, 3000);
    check_template_records();
  endtask

  task automatic test_bist_fail();
    logic [31:0] status;
    logic [31:0] data;
    int          macro;
    int          address;

    if (!$value$plusargs("expect_macro=%d", macro) || !$value$plusargs("expect_addr=%d", address))
      fail("+expect_macro and +expect_addr are needed");
    start_bist_and_wait(status);
    if (status != 32'h6)
      fail($sformatf("BIST_STATUS %h after a failing run", status));
    reg_read(REG_BIST_FAIL_LO, data);
    if (macro < 32 && data != (32'd1 << macro))
      fail($sformatf("BIST_FAIL_LO %h", data));
    reg_read(REG_BIST_FAIL_HI, data);
    if (macro >= 32 && data != (32'd1 << (macro - 32)))
      fail($sformatf("BIST_FAIL_HI %h", data));
    reg_expect(REG_BIST_FIRST, 32'h8000_0000 | (32'(macro) << 16) | 32'(address));
  endtask

  // MAIN
  string test;
  int    seed;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "registers";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    power_up();

    case (test)
      "registers":        test_registers();
      "flow":             test_flow(40, 2);
      "flow8":            test_flow(40, 0);
      "throughput":       test_throughput();
      "hold":             test_hold();
      "stall":            test_stall();
      "register_reset":   test_register_reset();
      "pipe_reset_short": test_pipe_reset_access(3);
      "pipe_reset_long":  test_pipe_reset_access(40);
      "ack_reset":        test_ack_through_reset();
      "traffic_reset":    test_traffic_reset();
      "bist_run":         test_bist_run();
      "bist_refuse":      test_bist_refuse();
      "bist_fail":        test_bist_fail();
      default:            fail($sformatf("unknown test %s", test));
    endcase

    clocks(20);
    if (errors == 0)
      $display("PASS %s", test);
    else
      $display("FAIL %s: %0d errors", test, errors);
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    fail("timeout");
    $finish;
  end

endmodule
